# ----------------------------------------------------------------------------
# test_model.py    checks of the warp reference model
# ----------------------------------------------------------------------------

import random
import re
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pwu_model as model                                        # noqa: E402

SEED = 0x5EED0001

# Poses inside the envelope, as pose_words() arguments
ENVELOPE_POSES = [
    dict(shift=(96.0, 0.0)),
    dict(shift=(-40.0, 24.0)),
    dict(angle=1.5),
    dict(angle=-1.0, shift=(20.0, -10.0)),
    dict(scale=(1.25, 1.03), shift=(10.0, 5.0)),
    dict(scale=(0.8, 0.97), shift=(-20.0, 0.0)),
    dict(scale=(1.08, 0.98), angle=0.7, perspective=(1e-5, -1e-5), shift=(12.3, -4.7)),
    dict(perspective=(-2e-5, 1.5e-5), angle=-0.4, shift=(-7.25, 3.5)),
    dict(shift=(-40.44, -15.17), angle=0.291, scale=(0.986, 0.996), perspective=(-7.22e-5, -1.187e-4),
         shear=(0.03, -0.0024)),
    dict(shift=(20.09, -11.2), angle=1.652, scale=(1.03, 0.968), perspective=(-2.66e-5, -1.067e-4),
         shear=(0.067, -0.0225)),
]

# Worst position error allowed over the envelope, in pixels
POSITION_TOLERANCE = 0.01


@pytest.fixture(scope="module")
def pixels():
    return model.beats_to_pixels(model.source_beats(SEED))


def pixel_x():
    return (np.arange(model.QUARTERS)[:, None, None] * model.QUARTER_COLUMNS
            + np.arange(model.QUARTER_COLUMNS)[None, None, :])


def expected_bits(pixels, samples, fill):
    bits = np.full(samples.rule.shape, fill, dtype=np.uint8)
    inside = samples.rule == 5
    bits[inside] = pixels[samples.row[inside], samples.column[inside]]
    return bits


# ----------------------------------------------------------------------------
# Source image and faults
# ----------------------------------------------------------------------------

def test_source_beats_match_scalar_definition():
    beats = model.source_beats(0xDEADBEEF)
    for row, beat in [(0, 0), (0, 19), (1, 0), (417, 9), (799, 19)]:
        assert int(beats[row, beat]) == model.source_beat(0xDEADBEEF, row, beat)


def test_beat_bit_order(pixels):
    beats = model.source_beats(SEED)
    for row, column in [(0, 0), (3, 63), (3, 64), (799, 1279), (400, 700)]:
        expected = (int(beats[row, column // 64]) >> (column % 64)) & 1
        assert pixels[row, column] == expected


def test_short_row_zeroes_rest_of_row_only():
    beats = model.source_beats(SEED)
    faults = [model.Fault(model.SHORT_ROW, plane=0, row=100, beat=5),
              model.Fault(model.LONG_ROW, plane=0, row=200, count=3),
              model.Fault(model.INNER_USER, plane=0, row=300, beat=7),
              model.Fault(model.MISSING_USER, plane=0, row=0, count=45)]
    framed = model.normalise_beats(beats, faults)
    assert np.array_equal(framed[100, :6], beats[100, :6])
    assert not framed[100, 6:].any()
    framed[100] = beats[100]
    assert np.array_equal(framed, beats)


def test_fault_word_round_trip():
    fault = model.Fault(model.SHORT_ROW, plane=2, row=799, count=0, beat=18)
    assert fault.word() == (1 << 28) | (2 << 24) | (799 << 14) | 18
    assert model.Fault.from_word(fault.word()) == fault
    with pytest.raises(ValueError):
        model.Fault(model.SHORT_ROW, plane=0, row=5, beat=19)


# ----------------------------------------------------------------------------
# Pose words and packing
# ----------------------------------------------------------------------------

def test_pose_words_formats():
    assert model.identity_words() == [1 << 24, 0, 0, 0, 1 << 24, 0, 0, 0]
    words = model.pose_words(shift=(0.5, -24.0))
    assert words[2] == 0x8000
    assert model.signed32(words[5]) == -24 << 16
    values = model.coefficient_values(model.pose_words(perspective=(1e-6, 0.0)))
    assert values[6] == pytest.approx(1e-6 / (1 - 1e-6 * 639.5), abs=2 ** -41)
    with pytest.raises(ValueError):
        model.pose_words(scale=130.0)


def test_strip_word_packing():
    bits = np.zeros((model.QUARTERS, model.ROWS, model.QUARTER_COLUMNS), dtype=np.uint8)
    bits[2, 37, 100] = 1
    quarters = model.pack_quarters(bits)
    assert np.count_nonzero(quarters) == 1
    assert quarters[2, 10 * 37 + 100 // 32] == 1 << (100 % 32)
    assert np.array_equal(model.unpack_quarters(quarters), bits)


# ----------------------------------------------------------------------------
# Identity
# ----------------------------------------------------------------------------

def test_default_width_is_package_width():
    text = (Path(__file__).resolve().parents[2] / "rtl" / "pwu_pkg.sv").read_text()
    match = re.search(r"RUN_WIDTH\s*=\s*(\d+)\s*;", text)
    assert match and int(match.group(1)) == model.RUN_WIDTH


@pytest.mark.parametrize("width", model.RUN_WIDTHS)
def test_identity_gives_source(pixels, width):
    result = model.warp_pixels(model.identity_words(), pixels, fill=1, width=width)
    assert np.array_equal(model.quarters_to_image(result.quarters), pixels)
    assert result.clamps == [0, 0, 0, 0]


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="deliberately wrong expectation: one strip bit flipped")
def test_identity_check_sees_one_flipped_bit(pixels):
    result = model.warp_pixels(model.identity_words(), pixels, fill=0)
    wrong = pixels.copy()
    wrong[523, 811] ^= 1
    assert np.array_equal(model.quarters_to_image(result.quarters), wrong)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_reciprocal_range_ends():
    cases = [
        (-(1 << 44), 1 << 21),
        (0, 1 << 21),
        ((1 << 39) - 1, 1 << 21),
        (1 << 39, 1 << 21),
        (1 << 40, 1 << 22),
        (((1 << 23) - 1) << 18, (1 << 23) - 1),
        (1 << 41, (1 << 23) - 1),
        ((1 << 44) - 1, (1 << 23) - 1),
    ]
    for denominator, clamped in cases:
        Dc, R = model.reciprocal(denominator)
        assert int(Dc) == clamped
        assert int(R) == (1 << 44) // clamped
    assert int(model.reciprocal(0)[1]) == 1 << 23
    assert int(model.reciprocal(1 << 41)[1]) == 1 << 21


def test_reciprocal_sweep_against_division():
    Dc = np.arange(1 << 21, 1 << 23, 997, dtype=np.int64)
    _, R = model.reciprocal(Dc << 18)
    assert np.all(R == (1 << 44) // Dc)
    assert np.all(np.abs(R - 2.0 ** 44 / Dc) < 1)


def random_words(generator, count):
    extremes = [[0x7FFFFFFF] * 8, [0x80000000] * 8,
                [0x7FFFFFFF, 0x7FFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000000, 0x80000000,
                 0x80000000, 0x80000000],
                [0x7FFFFFFF, 0x80000000, 0x80000000, 0x7FFFFFFF, 0x80000000, 0x80000000,
                 0x7FFFFFFF, 0x80000000],
                [0x80000000, 0x7FFFFFFF, 0x7FFFFFFF, 0x80000000, 0x7FFFFFFF, 0x7FFFFFFF,
                 0x7FFFFFFF, 0x80000000]]
    return extremes + [[generator.getrandbits(32) for _ in range(8)] for _ in range(count)]


@pytest.mark.parametrize("width", model.RUN_WIDTHS)
def test_recurrence_equals_closed_form(width):
    generator = random.Random(width)
    words_list = random_words(generator, 20) + [model.pose_words(**pose) for pose in ENVELOPE_POSES]
    k = np.arange(width, dtype=np.int64)
    for words in words_list:
        terms = model.run_terms(words, width)
        for start, step, second in (("u0", "DU", "DDU"), ("v0", "DV", "DDV")):
            positions = model.expand(terms[start], terms[step], terms[second], width)
            closed = (terms[start][..., None] + k * terms[step][..., None]
                      + (k * (k - 1) // 2) * terms[second][..., None])
            assert np.array_equal(positions, closed)


# Signed widths as specified, and as reached by the extreme words
SPECIFIED_WIDTHS = dict(Nu=44, Nv=44, Dn=44, u0=31, v0=31, hx=18, hy=18, hd=19, a=19, b=19,
                        e=19, du=22, dv=22, mu=12, mv=12, DU=21, DV=21, DDU=14, DDV=14)
REACHED_WIDTHS = dict(Nu=44, Nv=44, Dn=44, u0=31, v0=31, hx=18, hy=18, hd=19, a=19, b=19,
                      e=19, du=22, dv=22, mu=12, mv=12, DU=21, DV=21, DDU=14, DDV=14)


def signed_width(low, high):
    bits = 1
    while low < -(1 << (bits - 1)) or high > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


@pytest.mark.parametrize("width", model.RUN_WIDTHS)
def test_intermediate_widths_hold_every_value(width, capsys):
    generator = random.Random(47 + width)
    low = dict.fromkeys(SPECIFIED_WIDTHS, 0)
    high = dict.fromkeys(SPECIFIED_WIDTHS, 0)
    r_low, r_high, rs_low, rs_high = 1 << 30, 0, 1 << 30, 0
    for words in random_words(generator, 200):
        terms = model.run_terms(words, width)
        for name in SPECIFIED_WIDTHS:
            low[name] = min(low[name], int(np.min(terms[name])))
            high[name] = max(high[name], int(np.max(terms[name])))
        r_low, r_high = min(r_low, int(terms["R"].min())), max(r_high, int(terms["R"].max()))
        rs_low, rs_high = min(rs_low, int(terms["Rs"].min())), max(rs_high, int(terms["Rs"].max()))

    reached = {name: signed_width(low[name], high[name]) for name in SPECIFIED_WIDTHS}
    with capsys.disabled():
        print(f"\nW = {width}: " + " ".join(f"{name} {low[name]}..{high[name]} ({reached[name]} of "
                                           f"{SPECIFIED_WIDTHS[name]} bits)" for name in SPECIFIED_WIDTHS))
    assert all(reached[name] <= SPECIFIED_WIDTHS[name] for name in SPECIFIED_WIDTHS), reached
    assert reached == REACHED_WIDTHS
    assert (r_low, r_high) == (1 << 21, 1 << 23)
    assert (rs_low, rs_high) == (1 << 15, 1 << 17)


def scalar_run(words, quarter, y, j, width):
    """One run evaluated with plain integers, line by line, as an independent transcription."""
    h = [model.signed32(word) for word in words]
    x0 = 320 * quarter + width * j

    def sat(value, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))

    Nu = h[0] * x0 + h[1] * y + h[2] * 2 ** 8
    Nv = h[3] * x0 + h[4] * y + h[5] * 2 ** 8
    Dn = h[6] * x0 + h[7] * y + 2 ** 40
    Dc = max(2 ** 21, min(2 ** 23 - 1, Dn >> 18))
    R = 2 ** 44 // Dc
    u0 = (sat(Nu >> 16, 22) * R) >> 14
    v0 = (sat(Nv >> 16, 22) * R) >> 14
    Rs = R >> 6
    a = (sat(h[0] >> 10, 18) * Rs) >> 16
    b = (sat(h[3] >> 10, 18) * Rs) >> 16
    e = ((h[6] >> 13) * Rs) >> 17
    dut = sat(a - (((u0 >> 12) * e) >> 16), 18)
    dvt = sat(b - (((v0 >> 12) * e) >> 16), 18)
    mu = ((dut >> 4) * (e >> 5) + 2 ** 15) >> 16
    mv = ((dvt >> 4) * (e >> 5) + 2 ** 15) >> 16
    pu, du, ddu = u0, 4 * dut - 2 * mu, -4 * mu
    pv, dv, ddv = v0, 4 * dvt - 2 * mv, -4 * mv

    columns, rows = [], []
    for _ in range(width):
        columns.append((pu + 2 ** 15) >> 16)
        rows.append((pv + 2 ** 15) >> 16)
        pu, du = pu + du, du + ddu
        pv, dv = pv + dv, dv + ddv

    window = [column - (320 * quarter - 96) for column in columns]
    rb = min(rows[0], rows[-1])
    wb = min(window[0], window[-1]) // 32
    rules = []
    for column, row, c in zip(columns, rows, window):
        if not (0 <= column <= 1279 and 0 <= row <= 799):
            rules.append(1)
        elif not 0 <= c <= 511:
            rules.append(2)
        elif not y - 25 <= row <= y + 26:
            rules.append(3)
        elif row not in (rb, rb + 1) or not 0 <= c - 32 * wb <= 63:
            rules.append(4)
        else:
            rules.append(5)
    return columns, rows, rules


@pytest.mark.parametrize("width", model.RUN_WIDTHS)
def test_model_matches_scalar_transcription(width):
    generator = random.Random(1000 + width)
    words_list = (random_words(generator, 6)
                  + [model.pose_words(**pose) for pose in ENVELOPE_POSES]
                  + [model.pose_words(scale=0.8), model.pose_words(angle=12.0),
                     model.pose_words(scale=(3.5, 1.0), perspective=(4e-4, -3e-4))])
    for words in words_list:
        samples = model.sample(words, width)
        for _ in range(60):
            quarter = generator.randrange(4)
            y = generator.randrange(800)
            j = generator.randrange(320 // width)
            columns, rows, rules = scalar_run(words, quarter, y, j, width)
            span = slice(width * j, width * (j + 1))
            assert samples.column[quarter, y, span].tolist() == columns
            assert samples.row[quarter, y, span].tolist() == rows
            assert samples.rule[quarter, y, span].tolist() == rules


# ----------------------------------------------------------------------------
# Against the floating-point homography
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width", model.RUN_WIDTHS)
def test_envelope_poses_against_float(width, capsys):
    worst = 0.0
    different = 0
    total = 0
    by_pose = []
    x = pixel_x().astype(float)
    y = np.arange(model.ROWS, dtype=float)[None, :, None]
    for pose in ENVELOPE_POSES:
        words = model.pose_words(**pose)
        h = model.coefficient_values(words)
        samples = model.sample(words, width)
        denominator = h[6] * x + h[7] * y + 1
        u = (h[0] * x + h[1] * y + h[2]) / denominator
        v = (h[3] * x + h[4] * y + h[5]) / denominator
        error_u = samples.pu / 2.0 ** 16 - u
        error_v = samples.pv / 2.0 ** 16 - v
        error = max(np.abs(error_u).max(), np.abs(error_v).max())
        worst = max(worst, error)

        # A sample may round differently only where the float position is within the error of a half
        for position, rounded in ((u, samples.column), (v, samples.row)):
            other = np.floor(position + 0.5) != rounded
            assert np.all(np.abs(position[other] - np.floor(position[other]) - 0.5) <= error)
        same = (np.floor(u + 0.5) == samples.column) & (np.floor(v + 0.5) == samples.row)
        different += int(np.count_nonzero(~same))
        total += same.size
        by_pose.append(f"{error:.5f}/{100.0 * np.count_nonzero(~same) / same.size:.3f}/"
                       f"{min(error_u.mean(), error_v.mean()):+.5f}")
    with capsys.disabled():
        print(f"\nW = {width}: worst position error {worst:.5f} px, {100.0 * different / total:.3f}% of "
              f"{total} samples round to another pixel than the float result")
        print("by pose (worst px / differing % / most negative mean px): " + " ".join(by_pose))
    assert worst < POSITION_TOLERANCE
    assert different / total < 0.02


def test_envelope_runs_fit_one_read():
    for width in model.RUN_WIDTHS:
        for pose in ENVELOPE_POSES:
            samples = model.sample(model.pose_words(**pose), width)
            shape = samples.rule.shape[:2] + (model.QUARTER_COLUMNS // width, width)
            rows = samples.row.reshape(shape)
            columns = samples.column.reshape(shape)
            assert (rows.max(axis=-1) - rows.min(axis=-1)).max() <= 1
            assert (columns.max(axis=-1) - columns.min(axis=-1)).max() <= 19
            assert model.clamp_counts(samples.rule) == [0, 0, 0, 0]


def test_rounded_mv_keeps_a_flat_run_flat():
    # Tiny dv against positive e: a floored mv would be -1 and DDV = 4 would bend
    # the run across a half row, so mu and mv are rounded
    words = model.pose_words(shift=(39.42, -0.49), angle=0.049, scale=(0.912, 0.998),
                             perspective=(2.44e-6, 7.93e-6))
    samples = model.sample(words, 8)
    terms = samples.terms
    assert int(terms["dvt"][1, 794, 34]) == -4 and int(terms["e"][1, 794, 34]) > 0
    assert int(terms["mv"][1, 794, 34]) == 0 and int(terms["DDV"][1, 794, 34]) == 0
    assert model.clamp_counts(samples.rule) == [0, 0, 0, 0]


# ----------------------------------------------------------------------------
# Sample rules
# ----------------------------------------------------------------------------

def test_rule_1_outside_image_is_fill_and_not_clamped(pixels):
    for fill in (0, 1):
        result = model.warp_pixels(model.pose_words(shift=(50.0, -10.0)), pixels, fill)
        samples = result.samples
        x = np.broadcast_to(pixel_x(), samples.rule.shape)
        y = np.broadcast_to(np.arange(model.ROWS)[None, :, None], samples.rule.shape)
        outside = (x >= 1230) | (y < 10)
        assert np.array_equal(samples.rule == 1, outside)
        assert np.all(model.unpack_quarters(result.quarters)[outside] == fill)
        assert result.clamps == [0, 0, 0, 0]


def test_rule_2_window_columns(pixels):
    result = model.warp_pixels(model.pose_words(shift=(120.0, 0.0)), pixels, fill=1)
    rule = result.samples.rule
    assert result.clamps == [24 * 800, 24 * 800, 24 * 800, 0]
    assert np.all(rule[:3, :, 296:] == 2)
    assert np.all(rule[:3, :, :296] == 5)
    bits = model.unpack_quarters(result.quarters)
    assert np.all(bits[rule == 2] == 1)
    assert np.array_equal(bits, expected_bits(pixels, result.samples, 1))


def test_rule_3_rows(pixels):
    result = model.warp_pixels(model.pose_words(shift=(0.0, 30.0)), pixels, fill=1)
    rule = result.samples.rule
    assert result.clamps == [770 * 320] * 4
    assert np.all(rule[:, :770, :] == 3)
    assert np.all(rule[:, 770:, :] == 1)
    assert np.all(model.unpack_quarters(result.quarters) == 1)


@pytest.mark.parametrize("width", model.RUN_WIDTHS)
def test_rule_4_rows(pixels, width):
    # v = y + (x - 640) / 4, exact in every format, so run x0 = 640 spans up to five rows
    words = model.matrix_words(np.array([[1.0, 0.0, 0.0], [0.25, 1.0, -160.0], [0.0, 0.0, 1.0]]))
    result = model.warp_pixels(words, pixels, fill=0, width=width)
    rule = result.samples.rule[2, 100:700, :width]
    offsets = result.samples.row[2, 100:700, :width] - np.arange(100, 700)[:, None]
    assert np.array_equal(offsets[0], (np.arange(width) + 2) // 4)
    assert np.all(rule == [5] * 6 + [4] * (width - 6))
    assert result.clamps[2] >= 600 * (width - 6)
    assert np.array_equal(model.unpack_quarters(result.quarters), expected_bits(pixels, result.samples, 0))


@pytest.mark.parametrize("width, slope, inside", [(8, 7, 7), (10, 7, 7), (16, 4, 12)])
def test_rule_4_columns(pixels, width, slope, inside):
    # u = slope (x - 720) + 720, so run x0 = 720 of lane 2 starts at window column 176 and
    # its read covers window columns 160 to 223
    words = model.matrix_words(np.array([[float(slope), 0.0, 720.0 * (1 - slope)],
                                         [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]))
    result = model.warp_pixels(words, pixels, fill=0, width=width)
    run = slice(80, 80 + width)
    rule = result.samples.rule[2, :, run]
    assert np.array_equal(result.samples.column[2, 0, run], 720 + slope * np.arange(width))
    assert np.all(rule == [5] * inside + [4] * (width - inside))
    assert np.array_equal(model.unpack_quarters(result.quarters), expected_bits(pixels, result.samples, 0))
