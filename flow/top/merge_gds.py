# ----------------------------------------------------------------------------
# merge_gds.py    lane layout merged into the top's GDS
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def count_instances(layout, parent, child):
    """Placements of cell child anywhere below cell parent."""
    total = 0
    target = layout.cell(child)
    if target is None:
        return 0
    for path in layout.cell(parent).begin_instances_rec():
        if path.inst_cell().cell_index() == target.cell_index():
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="CELL=COUNT placements expected below the top")
    parser.add_argument("--report", required=True)
    parser.add_argument("top_gds")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top_gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.top_gds}")

    # The block's cells replace those of the same name. Its standard cells
    # and SRAMs come from the same kit layouts, so only the block's own empty
    # placeholder changes.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block_gds, options)

    errors = []
    block = layout.cell(args.block)
    if block is None or block.is_empty():
        errors.append(f"block {args.block} has no layout")

    counts = {}
    for entry in args.expect:
        name, expected = entry.split("=")
        found = count_instances(layout, args.top, name)
        counts[name] = (found, int(expected))
        if found != int(expected):
            errors.append(f"{found} placements of {name}, expected {expected}")

    # Nothing but the top's own tree goes into the output
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            errors.append(f"stray top cell {cell.name}")

    with open(args.report, "w") as report:
        report.write(f"{'top':<40} {args.top}\n")
        report.write(f"{'block_gds':<40} {args.block_gds}\n")
        for name, (found, expected) in counts.items():
            report.write(f"{name:<40} {found} (expected {expected})\n")
        for error in errors:
            report.write(f"error {error}\n")

    # No timestamps, so that a rebuild of the same layouts gives the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"merge: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
