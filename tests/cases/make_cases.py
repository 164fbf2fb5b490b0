#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py    generates the warp test cases
# ----------------------------------------------------------------------------

import argparse
import random
import re
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pwu_model as model                                        # noqa: E402
from pwu_model import Fault, Plane                               # noqa: E402

CASES_DIRECTORY = Path(__file__).resolve().parent


def package_run_width():
    text = (ROOT / "rtl" / "pwu_pkg.sv").read_text()
    match = re.search(r"RUN_WIDTH\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("RUN_WIDTH not found in rtl/pwu_pkg.sv")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Poses
# ----------------------------------------------------------------------------

def describe(geometry):
    if not geometry:
        return "identity"
    parts = []
    for name, value in geometry.items():
        if isinstance(value, tuple):
            value = "(" + ", ".join(f"{item:.10g}" for item in value) + ")"
        else:
            value = f"{value:.10g}"
        parts.append(f"{name} {value}")
    return ", ".join(parts)


def draw_mild(generator):
    return dict(shift=(round(generator.uniform(-40, 40), 2), round(generator.uniform(-10, 10), 2)),
                angle=round(generator.uniform(-0.75, 0.75), 3),
                scale=(round(generator.uniform(0.9, 1.1), 3), round(generator.uniform(0.97, 1.03), 3)),
                perspective=(round(generator.uniform(-1e-5, 1e-5), 8),
                             round(generator.uniform(-1e-5, 1e-5), 8)))


def mild_pose(generator, width, outside=0):
    """A mild warp with no clamped sample, row 799 mostly inside the image in
    every quarter (so that the last row of a plane reads source bits), and at
    least `outside` samples off the image (so that the fill value shows)."""
    for _ in range(200):
        geometry = draw_mild(generator)
        words = model.pose_words(**geometry)
        samples = model.sample(words, width)
        last_row_inside = (samples.rule[:, -1, :] == 5).mean(axis=1)
        if (sum(model.clamp_counts(samples.rule)) == 0
                and last_row_inside.min() >= 0.5
                and np.count_nonzero(samples.rule == 1) >= outside):
            return geometry
    raise RuntimeError("no mild pose found")


def seeds(generator, count):
    values = []
    while len(values) < count:
        value = generator.getrandbits(32)
        if value not in values:
            values.append(value)
    return values


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

def case_workload(generator, width):
    seed_list = seeds(generator, 10)
    planes = []
    for index in range(10):
        geometry = mild_pose(generator, width)
        if planes:
            words = model.pose_words(**geometry)
            previous = model.pose_words(**planes[-1][1])
            if words[0] == previous[0] or words[6] == previous[6] or words[2] == previous[2]:
                raise RuntimeError("consecutive workload planes share h0, h6 or translation")
        planes.append((seed_list[index], geometry, index % 2))
    text = ("Ten back-to-back planes of mild warps inside the envelope, for the sustained\n"
            "workload. Consecutive planes differ in h0, h6 and translation, so the last\n"
            "runs of row 799 in every quarter show whether they used their own plane's\n"
            "coefficients. Horizontal scale is drawn from 0.9 to 1.1 and vertical scale\n"
            "from 0.97 to 1.03, because a vertical scale of 0.9 or 1.1 would move rows\n"
            "near the top or bottom by more than 24 and clamp them. Every pose was\n"
            "checked to clamp no sample.")
    return text, planes, []


def case_latency(generator, width):
    first, second, third = seeds(generator, 3)
    planes = [(first, {}, 0), (second, dict(shift=(1.0, -1.0)), 0), (third, dict(shift=(-1.0, 1.0)), 0)]
    text = ("Three identity-like planes for the pose-to-strip latency measurements.\n"
            "Plane 0 is the identity, plane 1 moves the source by one column and row,\n"
            "and plane 2 moves it back past the identity by one column and row.")
    return text, planes, []


def case_core_reset(generator, width):
    first, second = seeds(generator, 2)
    planes = [(first, mild_pose(generator, width, outside=5000), 1),
              (second, mild_pose(generator, width, outside=5000), 1)]
    text = ("The two planes that follow a core reset. CTRL.fill is 1 before the reset and\n"
            "keeps that value through it, so both planes use fill 1, and each pose has\n"
            "enough samples off the image for the fill value to show.")
    return text, planes, []


def case_apb_reset(generator, width):
    first, second = seeds(generator, 2)
    planes = [(first, mild_pose(generator, width, outside=5000), 1),
              (second, mild_pose(generator, width, outside=5000), 0)]
    text = ("An APB reset during plane 0, which keeps fill 1 because the plane finishes\n"
            "with its own configuration. Plane 1 follows the reset with the default fill\n"
            "0 once software sets CTRL.enable again.")
    return text, planes, []


def case_backpressure(generator, width):
    seed_list = seeds(generator, 3)
    planes = [(seed_list[index], mild_pose(generator, width), index % 2) for index in range(3)]
    text = "Three mild warps for strip-bus backpressure."
    return text, planes, []


def visible_pose(generator, width, seed, faults):
    """A mild warp under which every short row of `faults` changes some strip words,
    and which samples the last source row at least 150 times when a long row ends
    the plane."""
    last_long = any(fault.kind == model.LONG_ROW and fault.row == model.ROWS - 1 for fault in faults)
    for _ in range(50):
        geometry = mild_pose(generator, width)
        words = model.pose_words(**geometry)
        result = model.warp_plane(words, seed, 0, (), width)
        clean = result.quarters
        last_read = np.count_nonzero((result.samples.rule == 5) & (result.samples.row == model.ROWS - 1)) >= 150
        if (last_read or not last_long) and all(
                np.any(model.warp_plane(words, seed, 0, [fault], width).quarters != clean)
                for fault in faults if fault.kind == model.SHORT_ROW):
            return geometry
    raise RuntimeError("no pose shows the short rows and the last row")


def case_source_faults(generator, width):
    seed_list = seeds(generator, 3)
    faults = [
        Fault(model.SHORT_ROW, plane=0, row=0, beat=0),
        Fault(model.SHORT_ROW, plane=0, row=100, beat=5),
        Fault(model.LONG_ROW, plane=0, row=300, count=3),
        Fault(model.INNER_USER, plane=0, row=500, beat=7),
        Fault(model.LONG_ROW, plane=0, row=799, count=4),
        Fault(model.MISSING_USER, plane=1, row=0, count=45),
        Fault(model.SHORT_ROW, plane=1, row=799, beat=0),
        Fault(model.LONG_ROW, plane=2, row=0, count=20),
        Fault(model.SHORT_ROW, plane=2, row=400, beat=18),
    ]
    planes = []
    for index in range(3):
        plane_faults = [fault for fault in faults if fault.plane == index]
        planes.append((seed_list[index], visible_pose(generator, width, seed_list[index], plane_faults),
                       index % 2))
    text = ("Three mild warps whose source stream carries framing faults. Short rows\n"
            "leave zero beats for the rest of the row, the other faults leave the image\n"
            "unchanged. Plane 0 begins with a one-beat row, whose only beat has both\n"
            "src_tuser and src_tlast, and ends with a long row, whose dropped tail runs\n"
            "into the wait for plane 1. The 45 beats before plane 1 are not a whole\n"
            "number of rows, the short row of plane 1 is its last row, and the long row\n"
            "of plane 2 is its first row with a full row's worth of extra beats. Each\n"
            "pose samples the rows of its plane's short rows, so every short row\n"
            "changes some strip words, and plane 0's pose samples row 799, so that\n"
            "beats written into it after its long row would show. SRC_ERRORS must\n"
            "count 9.")
    return text, planes, faults


def case_envelope(generator, width):
    seed_list = seeds(generator, 8)
    geometries = [
        dict(shift=(0.0, 24.0)),
        dict(shift=(0.0, -24.0)),
        dict(shift=(96.0, 0.0)),
        dict(shift=(-96.0, 0.0)),
        dict(scale=0.8),
        dict(scale=1.25),
        dict(scale=(1280 / 1279, 800 / 799)),
        dict(shear=(97 / 399.5, 0.0)),
    ]
    planes = [(seed_list[index], geometry, index % 2) for index, geometry in enumerate(geometries)]
    text = ("The limits of the warp envelope. Planes 0 to 3 move the source by exactly\n"
            "24 rows or 96 columns and clamp nothing. Planes 4 and 5 scale by 0.8 and\n"
            "1.25 about the image centre. Such a scale moves the image edges by up to\n"
            "80 rows and 128 columns, beyond the envelope, so both planes clamp many\n"
            "samples near the top and bottom and at the lane edges. Plane 6 stretches\n"
            "the image so that column 0 and 1279 and row 0 and 799 sample at u and v\n"
            "close to -0.5 and 1279.5 and to -0.5 and 799.5, where rounding decides\n"
            "between the border pixel and the fill value. Plane 7 shears u by 97/399.5\n"
            "per row about row 399.5, so the horizontal shift runs from -97 at row 0 to\n"
            "+97 at row 799. Window columns 0 and 511 are read in every lane where the\n"
            "image allows it (lane 0 has no column 0 and lane 3 no column 511 inside\n"
            "the image), and rows 0 to 2 and 797 to 799 reach one column beyond, which\n"
            "clamps 3 samples in lanes 0 and 3 and 6 in lanes 1 and 2.")
    return text, planes, []


def case_out_of_envelope(generator, width):
    first, second, third = seeds(generator, 3)

    # The strongest perspective that h6 and h7 can hold, about pixel (0, 0)
    tilt = dict(centre=(0.0, 0.0), perspective=(-2.0 ** -9, 2.0 ** -9 - 2.0 ** -40))
    planes = [(first, dict(shift=(0.0, 30.0)), 1), (second, dict(shift=(120.0, 0.0)), 0),
              (third, dict(shift=(700.0, 200.0), **tilt), 1)]
    text = ("Poses beyond the envelope. Plane 0 moves the source by 30 rows, so every\n"
            "sample inside the image breaks rule 3. Plane 1 moves it by 120 columns, so\n"
            "the last 24 columns of lanes 0 to 2 break rule 2. Both give clamped\n"
            "samples with the fill value. Plane 2 moves the source by 700 columns and\n"
            "200 rows with h6 = -2^-9 and h7 close to +2^-9, so that D runs from about\n"
            "-1.5 to 2.6 and is clamped at both ends of the reciprocal's range. Most\n"
            "run bounds on the image, window and near rows then lie beyond their 8-bit\n"
            "limits, lane 1 samples across column 1279, and most samples are clamped or\n"
            "off the image.")
    return text, planes, []


def case_pose_replace(generator, width):
    seed_list = seeds(generator, 3)
    planes = [(seed_list[index], mild_pose(generator, width), 0) for index in range(3)]
    text = ("The three planes that follow a burst of pose updates and a malformed\n"
            "update. Each plane must use the pose listed here, which is the newest\n"
            "complete update before its start.")
    return text, planes, []


def case_fill_change(generator, width):
    first, second = seeds(generator, 2)
    geometry = dict(shift=(90.0, 22.0))
    planes = [(first, geometry, 0), (second, geometry, 1)]
    text = ("One pose with about 10% of its samples off the image (columns from 1190\n"
            "and rows from 778 on). Plane 0 uses fill 0, plane 1 uses fill 1, because\n"
            "the CTRL write during plane 0 takes effect at the next plane start.")
    return text, planes, []


def case_late_source(generator, width):
    first, second = seeds(generator, 2)
    planes = [(first, mild_pose(generator, width), 0), (second, mild_pose(generator, width), 1)]
    text = "Two mild warps for a start-up in which the source stream starts late."
    return text, planes, []


def last_row_step_shows(words, seed, fill, step, width):
    """True when quarter 3's row 799 changes if its row step adds `step` in
    place of h4. Nv of that row then moves by step - h4, which h4 + a and
    h5 + b give exactly at y = 799 for 799 a + 256 b = step - h4 (799 is odd,
    so a always exists)."""
    change = model.signed32(step) - model.signed32(words[4])
    a = (change * pow(799, -1, 256)) % 256
    a = a - 256 if a >= 128 else a
    b = (change - 799 * a) // 256
    moved = list(words)
    moved[4] = (words[4] + a) & model.MASK32
    moved[5] = (words[5] + b) & model.MASK32
    pixels = model.beats_to_pixels(model.source_beats(seed))
    clean = model.warp_pixels(words, pixels, fill, width).quarters[3]
    stepped = model.warp_pixels(moved, pixels, fill, width).quarters[3]
    last_row = slice((model.ROWS - 1) * model.WORDS_PER_ROW, model.ROWS * model.WORDS_PER_ROW)
    return bool(np.any(clean[last_row] != stepped[last_row]))


def case_boundary_reset(generator, width):
    seed_list = seeds(generator, 7)
    fills = [0, 1, 0, 1, 0, 0, 0]
    step = 1 << 24 >> 6
    planes = []
    for index in range(7):
        for _ in range(200):
            geometry = mild_pose(generator, width)
            words = model.pose_words(**geometry)
            seed, fill = seed_list[index], fills[index]
            if not all(last_row_step_shows(words, seed, fill, words[4] + change, width)
                       for change in (step, -step)):
                continue
            if not planes:
                break
            previous_seed, previous_geometry, previous_fill = planes[-1]
            previous = model.pose_words(**previous_geometry)
            if (words[4] != previous[4] and words[5] != previous[5]
                    and last_row_step_shows(previous, previous_seed, previous_fill, words[4], width)):
                break
        else:
            raise RuntimeError("no mild pose whose h4 shows in row 799 of the plane before")
        planes.append((seed_list[index], geometry, fills[index]))
    text = ("Planes 0 to 4 run back to back with lane 3 finishing each plane last, and\n"
            "a core reset cuts plane 4. Planes 5 and 6 each start at once after a core\n"
            "reset, before their source, and a second reset cuts plane 5. Consecutive\n"
            "planes differ in h4 and h5. Quarter 3's strip words of row 799 change when\n"
            "the step to that row adds the next plane's h4, or its own h4 moved by 1/64\n"
            "either way, in place of its own. CTRL keeps its fill through a core reset,\n"
            "so planes 4 to 6 share fill 0.")
    return text, planes, []


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "core_reset": case_core_reset,
    "apb_reset": case_apb_reset,
    "backpressure": case_backpressure,
    "source_faults": case_source_faults,
    "envelope": case_envelope,
    "out_of_envelope": case_out_of_envelope,
    "pose_replace": case_pose_replace,
    "fill_change": case_fill_change,
    "late_source": case_late_source,
    "boundary_reset": case_boundary_reset,
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def info_text(name, width, text, planes, faults, entries, results):
    lines = [f"{name}", "", text, "",
             f"Generated by tests/cases/make_cases.py with model/pwu_model.py at run width {width}.",
             "Poses are given as model.pose_words() arguments (pixels, degrees, centre",
             "(639.5, 399.5) unless given), then as the eight words h0 to h7.", ""]
    lines.append("plane  seed        fill  faults  clamps by lane              pose")
    for index, ((seed, geometry, fill), plane, result) in enumerate(zip(entries, planes, results)):
        clamps = " ".join(f"{count:6d}" for count in result.clamps)
        lines.append(f"{index:<5d}  0x{seed:08x}  {fill:<4d}  {'yes' if plane.faulted else 'no':<6}  "
                     f"{clamps}  {describe(geometry)}")
    lines.append("")
    for index, plane in enumerate(planes):
        lines.append(f"plane {index} words: " + " ".join(f"{word:08x}" for word in plane.words))
    if faults:
        lines.append("")
        lines.append("fault  word      kind           plane  row  count  beat  strip words changed")
        kinds = {model.SHORT_ROW: "short row", model.LONG_ROW: "long row",
                 model.INNER_USER: "inner tuser", model.MISSING_USER: "missing tuser"}
        for index, fault in enumerate(faults):
            plane = planes[fault.plane]
            clean = model.warp_plane(plane.words, plane.seed, plane.fill, (), width).quarters
            alone = model.warp_plane(plane.words, plane.seed, plane.fill, [fault], width).quarters
            changed = int(np.count_nonzero(alone != clean))
            lines.append(f"{index:<5d}  {fault.word():08x}  {kinds[fault.kind]:<13}  {fault.plane:<5d}  "
                         f"{fault.row:<3d}  {fault.count:<5d}  {fault.beat:<4d}  {changed}")
    return "\n".join(lines) + "\n"


def make_case(name, width):
    generator = random.Random(f"outcrop-pwu {name}")
    text, entries, faults = CASES[name](generator, width)
    faults = sorted(faults, key=lambda fault: (fault.plane, fault.row))
    faulted = {fault.plane for fault in faults}
    planes = [Plane(seed=seed, fill=fill, words=model.pose_words(**geometry), faulted=index in faulted)
              for index, (seed, geometry, fill) in enumerate(entries)]
    results = model.run_case(planes, faults, width)

    directory = CASES_DIRECTORY / name
    model.write_case(directory, planes, faults, results)
    (directory / "info.txt").write_text(info_text(name, width, text, planes, faults, entries, results))
    return results


def main():
    parser = argparse.ArgumentParser(description="write the warp test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    width = package_run_width()
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    for name in names:
        start = time.monotonic()
        results = make_case(name, width)
        clamps = sum(sum(result.clamps) for result in results)
        print(f"{name:16s} {len(results):2d} planes  {clamps:8d} clamped  {time.monotonic() - start:5.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
