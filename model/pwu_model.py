#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pwu_model.py    bit-exact reference model of the warp
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

COLUMNS          = 1280
ROWS             = 800
QUARTERS         = 4
QUARTER_COLUMNS  = 320
BEATS_PER_ROW    = 20
WINDOW_MARGIN    = 96
WINDOW_COLUMNS   = 512
ROW_TRAIL        = 25
ROW_LEAD         = 26
STRIP_ROWS       = 25
WORDS_PER_ROW    = 10
QUARTER_WORDS    = ROWS * WORDS_PER_ROW
RUN_WIDTHS       = (8, 10, 16)
RUN_WIDTH        = 8

# Fraction bits of h0 to h7
FRACTION_BITS    = (24, 24, 16, 24, 24, 16, 40, 40)

IMAGE_CENTRE     = ((COLUMNS - 1) / 2, (ROWS - 1) / 2)

# Every integer product and sum must stay clear of int64
VALUE_LIMIT      = 1 << 47

MASK32           = (1 << 32) - 1
MASK64           = (1 << 64) - 1

# Source fault kinds
SHORT_ROW        = 1
LONG_ROW         = 2
INNER_USER       = 3
MISSING_USER     = 4


# ----------------------------------------------------------------------------
# Words and coefficients
# ----------------------------------------------------------------------------

def signed32(word):
    word &= MASK32
    return word - (1 << 32) if word & 0x80000000 else word


def coefficient_values(words):
    return [signed32(word) / 2.0 ** bits for word, bits in zip(words, FRACTION_BITS)]


def pose_matrix(shift=(0.0, 0.0), angle=0.0, scale=1.0, centre=IMAGE_CENTRE,
                perspective=(0.0, 0.0), shear=(0.0, 0.0)):
    """Output-to-source homography as a 3 x 3 matrix with m[2, 2] = 1.

    Output pixel (x, y) samples the source at (u, v).  About the centre
    (cx, cy), the output is first tilted by the perspective terms (gx, gy),
    so that D = 1 + gx (x - cx) + gy (y - cy), then scaled (source pixels per
    output pixel, one value or an (x, y) pair), sheared (u gains shear[0]
    (y - cy), v gains shear[1] (x - cx)), rotated by angle degrees from the
    x axis toward the y axis, and finally moved by shift in source pixels.
    """
    scale_x, scale_y = (scale, scale) if np.isscalar(scale) else scale
    centre_x, centre_y = centre
    cosine = math.cos(math.radians(angle))
    sine = math.sin(math.radians(angle))

    to_centre = np.array([[1.0, 0.0, -centre_x], [0.0, 1.0, -centre_y], [0.0, 0.0, 1.0]])
    tilt = np.array([[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [perspective[0], perspective[1], 1.0]])
    stretch = np.array([[scale_x, shear[0], 0.0], [shear[1], scale_y, 0.0], [0.0, 0.0, 1.0]])
    rotate = np.array([[cosine, -sine, 0.0], [sine, cosine, 0.0], [0.0, 0.0, 1.0]])
    back = np.array([[1.0, 0.0, centre_x + shift[0]], [0.0, 1.0, centre_y + shift[1]],
                     [0.0, 0.0, 1.0]])

    matrix = back @ rotate @ stretch @ tilt @ to_centre
    return matrix / matrix[2, 2]


def matrix_words(matrix):
    terms = (matrix[0, 0], matrix[0, 1], matrix[0, 2],
             matrix[1, 0], matrix[1, 1], matrix[1, 2],
             matrix[2, 0], matrix[2, 1])
    words = []
    for index, (value, bits) in enumerate(zip(terms, FRACTION_BITS)):
        code = math.floor(value * 2.0 ** bits + 0.5)
        if not -(1 << 31) <= code < (1 << 31):
            raise ValueError(f"h{index} = {value!r} does not fit its 32-bit format")
        words.append(code & MASK32)
    return words


def pose_words(**geometry):
    return matrix_words(pose_matrix(**geometry))


def identity_words():
    return pose_words()


# ----------------------------------------------------------------------------
# Source image
# ----------------------------------------------------------------------------

def source_beat(seed, row, beat):
    z = (seed * 0x9E3779B97F4A7C15 + row * 0xD1B54A32D192ED03
         + beat * 0x8CB92BA72F3D8DD7 + 0x632BE59BD9B4E019) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def source_beats(seed):
    rows = np.arange(ROWS, dtype=np.uint64)[:, None]
    beats = np.arange(BEATS_PER_ROW, dtype=np.uint64)[None, :]
    base = np.uint64((seed * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & MASK64)

    # uint64 arrays wrap modulo 2^64, which the mixing function relies on
    z = base + rows * np.uint64(0xD1B54A32D192ED03) + beats * np.uint64(0x8CB92BA72F3D8DD7)
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def beats_to_pixels(beats):
    octets = np.ascontiguousarray(beats, dtype="<u8").view(np.uint8).reshape(ROWS, COLUMNS // 8)
    return np.unpackbits(octets, axis=1, bitorder="little")


# ----------------------------------------------------------------------------
# Source faults
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Fault:
    kind: int
    plane: int
    row: int = 0
    count: int = 0
    beat: int = 0

    def __post_init__(self):
        if self.kind not in (SHORT_ROW, LONG_ROW, INNER_USER, MISSING_USER):
            raise ValueError(f"unknown fault kind {self.kind}")
        if not (0 <= self.plane < 16 and 0 <= self.row < ROWS
                and 0 <= self.count < 512 and 0 <= self.beat < BEATS_PER_ROW):
            raise ValueError(f"fault field out of range: {self}")
        if self.kind == SHORT_ROW and self.beat >= BEATS_PER_ROW - 1:
            raise ValueError("a short row ends before beat 19")
        if self.kind in (LONG_ROW, MISSING_USER) and self.count == 0:
            raise ValueError("a long row or a missing src_tuser needs a beat count")
        if self.kind == MISSING_USER and self.row != 0:
            raise ValueError("a missing src_tuser has row 0")

    def word(self):
        return (self.kind << 28) | (self.plane << 24) | (self.row << 14) | (self.count << 5) | self.beat

    @classmethod
    def from_word(cls, word):
        return cls(kind=(word >> 28) & 0xF, plane=(word >> 24) & 0xF, row=(word >> 14) & 0x3FF,
                   count=(word >> 5) & 0x1FF, beat=word & 0x1F)


def normalise_beats(beats, faults):
    """Beats as the distributor writes them once the intake has framed the stream."""
    framed = beats.copy()
    for fault in faults:
        if fault.kind == SHORT_ROW:
            framed[fault.row, fault.beat + 1:] = 0
    return framed


# ----------------------------------------------------------------------------
# Run arithmetic
# ----------------------------------------------------------------------------

def check_width(width):
    if width not in RUN_WIDTHS:
        raise ValueError(f"run width {width} is not one of {RUN_WIDTHS}")


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def bounded(*values):
    for value in values:
        if int(np.max(np.abs(value))) >= VALUE_LIMIT:
            raise OverflowError("an intermediate value reached 2^47")


def run_starts(width):
    check_width(width)
    runs = QUARTER_COLUMNS // width
    return (np.arange(QUARTERS, dtype=np.int64)[:, None] * QUARTER_COLUMNS
            + np.arange(runs, dtype=np.int64)[None, :] * width)


def reciprocal(denominator):
    clamped = np.clip(np.asarray(denominator, dtype=np.int64) >> 18, 1 << 21, (1 << 23) - 1)
    return clamped, (1 << 44) // clamped


def run_terms(words, width=RUN_WIDTH, x0=None, y=None):
    """Every quantity of the run evaluation, one array element per run.

    By default the runs of all four quarters and all rows are evaluated with
    shape (quarter, row, run).  x0 and y may be given instead as arrays that
    broadcast together.
    """
    h = [signed32(word) for word in words]
    if x0 is None:
        x0 = run_starts(width)[:, None, :]
        y = np.arange(ROWS, dtype=np.int64)[None, :, None]
    x0 = np.asarray(x0, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)

    # Exact linear terms
    Nu = h[0] * x0 + h[1] * y + h[2] * (1 << 8)
    Nv = h[3] * x0 + h[4] * y + h[5] * (1 << 8)
    Dn = h[6] * x0 + h[7] * y + (1 << 40)
    bounded(Nu, Nv, Dn)

    # Reciprocal
    Dc, R = reciprocal(Dn)

    # Run start at full precision
    nu = saturate(Nu >> 16, 22)
    nv = saturate(Nv >> 16, 22)
    nu_product = nu * R
    nv_product = nv * R
    u0 = nu_product >> 14
    v0 = nv_product >> 14

    # Differences from shortened operands
    hx = saturate(h[0] >> 10, 18)
    hy = saturate(h[3] >> 10, 18)
    hd = h[6] >> 13
    Rs = R >> 6
    a_product = hx * Rs
    b_product = hy * Rs
    e_product = hd * Rs
    a = a_product >> 16
    b = b_product >> 16
    e = e_product >> 17

    u_product = (u0 >> 12) * e
    v_product = (v0 >> 12) * e
    du = a - (u_product >> 16)
    dv = b - (v_product >> 16)
    dut = saturate(du, 18)
    dvt = saturate(dv, 18)

    mu_product = (dut >> 4) * (e >> 5)
    mv_product = (dvt >> 4) * (e >> 5)
    mu = (mu_product + (1 << 15)) >> 16
    mv = (mv_product + (1 << 15)) >> 16
    bounded(R, nu_product, nv_product, a_product, b_product, e_product,
            u_product, v_product, mu_product, mv_product)

    return dict(Nu=Nu, Nv=Nv, Dn=Dn, Dc=Dc, R=R, nu=nu, nv=nv, u0=u0, v0=v0,
                hx=hx, hy=hy, hd=hd, Rs=Rs, a=a, b=b, e=e, du=du, dv=dv,
                dut=dut, dvt=dvt, mu=mu, mv=mv,
                DU=4 * dut - 2 * mu, DDU=-4 * mu, DV=4 * dvt - 2 * mv, DDV=-4 * mv)


def expand(start, step, second, width):
    positions = np.empty(np.shape(start) + (width,), dtype=np.int64)
    position = np.array(start, dtype=np.int64)
    difference = np.array(step, dtype=np.int64)
    for k in range(width):
        positions[..., k] = position
        position = position + difference
        difference = difference + second
    bounded(positions)
    return positions


# ----------------------------------------------------------------------------
# Sample rules
# ----------------------------------------------------------------------------

@dataclass
class Samples:
    """Per-sample results with shape (quarter, row, quarter column)."""
    pu: np.ndarray
    pv: np.ndarray
    column: np.ndarray
    row: np.ndarray
    rule: np.ndarray
    terms: dict = field(repr=False)


def sample(words, width=RUN_WIDTH):
    terms = run_terms(words, width)
    pu = expand(terms["u0"], terms["DU"], terms["DDU"], width)
    pv = expand(terms["v0"], terms["DV"], terms["DDV"], width)
    column = (pu + (1 << 15)) >> 16
    row = (pv + (1 << 15)) >> 16

    quarter = np.arange(QUARTERS, dtype=np.int64)[:, None, None, None]
    output_row = np.arange(ROWS, dtype=np.int64)[None, :, None, None]
    window_column = column - (QUARTER_COLUMNS * quarter - WINDOW_MARGIN)

    # Read base of each run
    row_base = np.minimum(row[..., :1], row[..., -1:])
    column_base = np.minimum(window_column[..., :1], window_column[..., -1:])
    word_base = column_base >> 5
    read_offset = window_column - 32 * word_base

    # Rules 1 to 4, first match wins
    outside_image = (column < 0) | (column >= COLUMNS) | (row < 0) | (row >= ROWS)
    outside_window = (window_column < 0) | (window_column >= WINDOW_COLUMNS)
    outside_rows = (row < output_row - ROW_TRAIL) | (row > output_row + ROW_LEAD)
    outside_read = (((row != row_base) & (row != row_base + 1))
                    | (read_offset < 0) | (read_offset > 63))

    rule = np.full(column.shape, 5, dtype=np.int8)
    rule[outside_read] = 4
    rule[outside_rows] = 3
    rule[outside_window] = 2
    rule[outside_image] = 1

    shape = (QUARTERS, ROWS, QUARTER_COLUMNS)
    return Samples(pu=pu.reshape(shape), pv=pv.reshape(shape), column=column.reshape(shape),
                   row=row.reshape(shape), rule=rule.reshape(shape), terms=terms)


def clamp_counts(rule):
    clamped = (rule >= 2) & (rule <= 4)
    return [int(np.count_nonzero(clamped[quarter])) for quarter in range(QUARTERS)]


# ----------------------------------------------------------------------------
# Planes and strips
# ----------------------------------------------------------------------------

def pack_quarters(bits):
    """Output bits (quarter, row, quarter column) to strip words (quarter, 8000)."""
    grouped = np.ascontiguousarray(bits, dtype=np.uint8).reshape(QUARTERS, ROWS, WORDS_PER_ROW, 32)
    octets = np.packbits(grouped, axis=-1, bitorder="little")
    return np.ascontiguousarray(octets).view("<u4").reshape(QUARTERS, QUARTER_WORDS).astype(np.uint32)


def unpack_quarters(quarters):
    octets = np.ascontiguousarray(quarters, dtype="<u4").view(np.uint8)
    bits = np.unpackbits(octets.reshape(QUARTERS, ROWS, WORDS_PER_ROW, 4), axis=-1, bitorder="little")
    return bits.reshape(QUARTERS, ROWS, QUARTER_COLUMNS)


def quarters_to_image(quarters):
    return np.concatenate(list(unpack_quarters(quarters)), axis=1)


@dataclass
class PlaneResult:
    quarters: np.ndarray
    clamps: list
    samples: Samples = field(repr=False)


def warp_pixels(words, pixels, fill, width=RUN_WIDTH):
    samples = sample(words, width)
    inside = samples.rule == 5
    bits = np.full(samples.rule.shape, fill & 1, dtype=np.uint8)
    bits[inside] = pixels[samples.row[inside], samples.column[inside]]
    return PlaneResult(quarters=pack_quarters(bits), clamps=clamp_counts(samples.rule), samples=samples)


def warp_plane(words, seed, fill, faults=(), width=RUN_WIDTH):
    pixels = beats_to_pixels(normalise_beats(source_beats(seed), faults))
    return warp_pixels(words, pixels, fill, width)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@dataclass
class Plane:
    seed: int
    fill: int
    words: list
    faulted: bool = False

    def record(self):
        return [self.seed & MASK32, self.fill & 1, *(word & MASK32 for word in self.words),
                int(self.faulted)]

    @classmethod
    def from_record(cls, record):
        return cls(seed=record[0], fill=record[1], words=list(record[2:10]), faulted=bool(record[10] & 1))


PLANE_RECORD = 11


def write_hex(path, values):
    Path(path).write_text("".join(f"{int(value):x}\n" for value in values))


def read_hex(path):
    return [int(token, 16) for token in Path(path).read_text().split()]


def read_case(directory):
    directory = Path(directory)
    records = read_hex(directory / "planes.hex")
    if len(records) % PLANE_RECORD:
        raise ValueError(f"{directory / 'planes.hex'} does not hold whole plane records")
    planes = [Plane.from_record(records[start:start + PLANE_RECORD])
              for start in range(0, len(records), PLANE_RECORD)]
    fault_file = directory / "faults.hex"
    faults = [Fault.from_word(word) for word in read_hex(fault_file)] if fault_file.exists() else []
    return planes, faults


def run_case(planes, faults, width=RUN_WIDTH):
    results = []
    for index, plane in enumerate(planes):
        plane_faults = [fault for fault in faults if fault.plane == index] if plane.faulted else []
        results.append(warp_plane(plane.words, plane.seed, plane.fill, plane_faults, width))
    return results


def write_case(directory, planes, faults, results):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "planes.hex", [value for plane in planes for value in plane.record()])
    for quarter in range(QUARTERS):
        write_hex(directory / f"q{quarter}.hex",
                  np.concatenate([result.quarters[quarter] for result in results]))
    write_hex(directory / "clamp.hex", [count for result in results for count in result.clamps])
    fault_file = directory / "faults.hex"
    if faults:
        write_hex(fault_file, [fault.word() for fault in faults])
    elif fault_file.exists():
        fault_file.unlink()


def check_case(directory, width=RUN_WIDTH):
    """Recompute a case directory and return a list of mismatch descriptions."""
    directory = Path(directory)
    planes, faults = read_case(directory)
    results = run_case(planes, faults, width)
    problems = []

    for quarter in range(QUARTERS):
        stored = np.array(read_hex(directory / f"q{quarter}.hex"), dtype=np.uint64)
        expected = np.concatenate([result.quarters[quarter] for result in results]).astype(np.uint64)
        if stored.shape != expected.shape:
            problems.append(f"q{quarter}.hex holds {stored.size} words, expected {expected.size}")
            continue
        wrong = np.flatnonzero(stored != expected)
        if wrong.size:
            first = int(wrong[0])
            problems.append(f"q{quarter}.hex: {wrong.size} words differ, first at plane "
                            f"{first // QUARTER_WORDS} word {first % QUARTER_WORDS}")

    stored_clamps = read_hex(directory / "clamp.hex")
    expected_clamps = [count for result in results for count in result.clamps]
    if stored_clamps != expected_clamps:
        problems.append(f"clamp.hex holds {stored_clamps}, expected {expected_clamps}")
    return problems


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def parse_word(text):
    return int(text, 0) & MASK32


def command_pose(arguments):
    words = pose_words(shift=tuple(arguments.shift), angle=arguments.angle,
                       scale=arguments.scale[0] if len(arguments.scale) == 1 else tuple(arguments.scale),
                       centre=tuple(arguments.centre), perspective=tuple(arguments.perspective),
                       shear=tuple(arguments.shear))
    for index, (word, value) in enumerate(zip(words, coefficient_values(words))):
        print(f"h{index}  {word:08x}  {value:.12g}")
    return 0


def command_warp(arguments):
    result = warp_plane(arguments.words, arguments.seed, arguments.fill, width=arguments.width)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for quarter in range(QUARTERS):
        write_hex(output / f"q{quarter}.hex", result.quarters[quarter])
    write_hex(output / "clamp.hex", result.clamps)
    print("clamped samples by lane: " + " ".join(str(count) for count in result.clamps))
    return 0


def command_check(arguments):
    status = 0
    for directory in arguments.directories:
        problems = check_case(directory, arguments.width)
        print(f"{directory}: " + ("match" if not problems else "MISMATCH"))
        for problem in problems:
            print(f"  {problem}")
        status |= bool(problems)
    return status


def main(argv=None):
    parser = argparse.ArgumentParser(description="Outcrop-PWU warp reference model")
    parser.add_argument("--width", type=int, default=RUN_WIDTH, choices=RUN_WIDTHS,
                        help="run width W (default %(default)s)")
    commands = parser.add_subparsers(dest="command", required=True)

    pose = commands.add_parser("pose", help="print the eight coefficient words of a pose")
    pose.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("DX", "DY"))
    pose.add_argument("--angle", type=float, default=0.0, help="degrees")
    pose.add_argument("--scale", type=float, nargs="+", default=[1.0], metavar="S")
    pose.add_argument("--centre", type=float, nargs=2, default=IMAGE_CENTRE, metavar=("CX", "CY"))
    pose.add_argument("--perspective", type=float, nargs=2, default=(0.0, 0.0), metavar=("GX", "GY"))
    pose.add_argument("--shear", type=float, nargs=2, default=(0.0, 0.0), metavar=("SU", "SV"))
    pose.set_defaults(handler=command_pose)

    warp = commands.add_parser("warp", help="warp one plane and write its strip words")
    warp.add_argument("--seed", type=lambda text: int(text, 0), required=True)
    warp.add_argument("--fill", type=int, choices=(0, 1), default=0)
    warp.add_argument("--output", required=True, help="directory for q0.hex to q3.hex and clamp.hex")
    warp.add_argument("words", type=parse_word, nargs=8, metavar="H", help="h0 to h7")
    warp.set_defaults(handler=command_warp)

    check = commands.add_parser("check", help="recompute case directories and compare")
    check.add_argument("directories", nargs="+")
    check.set_defaults(handler=command_check)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
