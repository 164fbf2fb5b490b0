# ----------------------------------------------------------------------------
# stream_gds.py    routed DEF and cell layouts merged into GDS
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys

import klayout.db as db


def components(def_path):
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"\s*COMPONENTS\s+(\d+)", line)
            if found:
                return int(found.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("outputs", nargs="+")
    args = parser.parse_args()

    # LEF files are named in full here. The technology file's own list
    # counts from the DEF's folder, and a DEF read from elsewhere then
    # loses its vias with only a warning.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    lefdef.produce_via_geometry = True
    lefdef.produce_pins = True
    lefdef.produce_lef_pins = True
    lefdef.produce_labels = True
    lefdef.produce_routing = True
    lefdef.produce_special_routing = True
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_path}")

    # Cells take their drawn layout from the kit's GDS, not their LEF view
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Checks: no empty cell, every component placed, vias present
    errors = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            errors.append(f"cell {cell.name} has no layout")

    placed = 0
    vias = 0
    via_kinds = {}
    for instance in merged_top.each_inst():
        name = instance.cell.name
        count = instance.size()
        if name.startswith("VIA_"):
            vias += count
            via_kinds[name] = via_kinds.get(name, 0) + count
        else:
            placed += count
    expected = components(args.def_path)
    if expected is None or placed != expected:
        errors.append(f"{placed} cell instances against {expected} DEF components")
    if vias == 0:
        errors.append("no vias")

    with open(args.report, "w") as report:
        report.write(f"{'def':<24} {args.def_path}\n")
        report.write(f"{'def_components':<24} {expected}\n")
        report.write(f"{'cell_instances':<24} {placed}\n")
        report.write(f"{'via_instances':<24} {vias}\n")
        for name in sorted(via_kinds):
            report.write(f"  {name:<40} {via_kinds[name]}\n")
        for error in errors:
            report.write(f"error {error}\n")

    # Written once without timestamps and then copied, so that every output
    # is the same file and a rebuild of the same DEF gives the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(args.outputs[0], options)
    for path in args.outputs[1:]:
        shutil.copyfile(args.outputs[0], path)
    print(f"stream: {placed} cells, {vias} vias, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
