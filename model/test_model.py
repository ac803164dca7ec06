import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vfb_model as model

TABLES = model.Tables.default()
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def config(east, north, gain=0):
    count = model.HYPOTHESES
    return model.Config(tuple(east) * (count // len(east)), tuple(north) * (count // len(north)), gain)


def sincos_word(sine, cosine):
    return ((cosine & 0xffff) << 16) | (sine & 0xffff)


def constant_lines(before, center, after):
    return [[before] * model.CELLS, [center] * model.CELLS, [after] * model.CELLS]


# ROUNDING

@pytest.mark.parametrize("value, shift, expected", [
    (32, 6, 1),
    (31, 6, 0),
    (96, 6, 2),
    (-32, 6, 0),
    (-33, 6, -1),
    (-96, 6, -1),
    (-128, 8, 0),
    (8192, 14, 1),
    (-8192, 14, 0),
])
def test_round_shift_ties_up(value, shift, expected):
    assert model.round_shift(value, shift) == expected


def test_interpolation_ties_up():
    assert model.interpolate(10, 11, 32) == 11
    assert model.interpolate(11, 10, 32) == 11
    assert model.interpolate(10, 13, 32) == 12
    assert model.interpolate(13, 10, 32) == 12
    assert model.average(100, 101, 128) == 101
    assert model.average(101, 100, 128) == 101
    assert model.average(0, 127, 1) == 0
    assert model.average(127, 0, 1) == 127
    assert model.interpolate(0, 31, 1) == 0


# TABLES

def test_table_words():
    assert TABLES.sincos[0] == 0x40000000
    assert TABLES.sincos[255] == 0x00654000
    assert TABLES.recip[0] == 0xffffffff
    assert TABLES.recip[1] == 0xd94dffff
    assert TABLES.recip[511] == 0x00a300a3


@pytest.mark.parametrize("r, expected", [(0, 65535), (1, 65535), (2, 65535), (3, 55629), (512, 326), (1023, 163)])
def test_reciprocal_lookup(r, expected):
    assert model.reciprocal_of(r, TABLES.recip) == expected


def test_reciprocal_halves():
    recip = [((2 * k + 1) << 16) | (2 * k) for k in range(512)]
    assert [model.reciprocal_of(r, recip) for r in range(model.CELLS)] == list(range(model.CELLS))


# QUADRANT MAPPING

QUADRANT_TABLE = [sincos_word(1000 + i, -2000 - i) for i in range(256)]


@pytest.mark.parametrize("a, expected", [
    (0, (1000, -2000)),
    (255, (1255, -2255)),
    (256, (-2000, -1000)),
    (511, (-2255, -1255)),
    (767, (-1255, 2255)),
    (1023, (2255, 1255)),
])
def test_quadrant_mapping(a, expected):
    assert model.sin_cos(a, QUADRANT_TABLE) == expected


@pytest.mark.parametrize("a, expected", [
    (0, (0, 16384)),
    (255, (16384, 101)),
    (256, (16384, 0)),
    (511, (101, -16384)),
    (767, (-16384, -101)),
    (1023, (-101, 16384)),
])
def test_quadrant_mapping_of_written_table(a, expected):
    assert model.sin_cos(a, TABLES.sincos) == expected


def test_negation_in_17_bits():
    sincos = [0] * 256
    sincos[7] = sincos_word(-32768, -32768)
    assert model.sin_cos(512 + 7, sincos) == (32768, 32768)

    d, c = model.geometry(512 + 7, config([1], [0]), sincos)
    assert (d[0], c[0]) == (2, 2)
    d, c = model.geometry(7, config([1], [0]), sincos)
    assert (d[0], c[0]) == (-2, -2)


# GEOMETRY

def test_geometry_one_cell_per_scan():
    d, c = model.geometry(256, config([64], [0]), TABLES.sincos)
    assert (d[0], c[0]) == (64, 0)
    d, c = model.geometry(0, config([64], [0]), TABLES.sincos)
    assert (d[0], c[0]) == (0, 64)
    d, c = model.geometry(512, config([0], [64]), TABLES.sincos)
    assert (d[0], c[0]) == (-64, 0)


@pytest.mark.parametrize("e, n, expected", [
    (1, 0, (1, 0)),
    (-1, 0, (0, 1)),
    (0, 1, (0, -1)),
    (3, 0, (2, -1)),
    (1, 1, (1, -1)),
])
def test_geometry_rounds_each_product(e, n, expected):
    sincos = [sincos_word(8192, -8192)] * 256
    d, c = model.geometry(0, config([e], [n]), sincos)
    assert (d[0], c[0]) == expected


# ANGULAR SHIFT AND CLAMP

@pytest.mark.parametrize("c, R, expected", [
    (64, 1024, 64),
    (65, 1024, 64),
    (5000, 65535, 64),
    (127, 512, 64),
    (-63, 1024, -63),
    (-64, 1024, -64),
    (-65, 1024, -64),
    (-5000, 65535, -64),
    (-127, 512, -63),
    (-128, 512, -64),
    (-129, 512, -64),
    (1, 512, 1),
    (-1, 512, 0),
])
def test_angular_shift_rounding_and_clamp(c, R, expected):
    assert model.angular_shift(c, R) == expected


@pytest.mark.parametrize("c, expected", [
    (64, 10),
    (9999, 10),
    (32, 15),
    (0, 20),
    (-32, 52),
    (-63, 83),
    (-64, 84),
    (-9999, 84),
])
def test_azimuth_position(c, expected):
    lines = constant_lines(10, 20, 84)
    assert model.interpolated_prior(300, 0, c, 1024, lines) == expected


def test_clamp_towards_next_line_takes_it_alone():
    # c * R(r) rounds beyond one line towards line a + 1: s is clamped to -64, so pa = 64
    # and the prior is line a + 1 alone, interpolated in range only.
    lines = constant_lines(0, 0, 0)
    lines[2][8] = 255
    lines[2][9] = 129
    assert model.angular_shift(-1368, 0xffff) == -64
    assert model.interpolated_prior(0, -518, -1368, 0xffff, lines) == 243
    assert model.cell(0, 217, -518, -1368, 0xffff, 125, lines) == 230


def test_clamp_towards_previous_line_takes_it_alone():
    lines = constant_lines(0, 0, 0)
    lines[0][8] = 255
    lines[0][9] = 129
    assert model.angular_shift(1368, 0xffff) == 64
    assert model.interpolated_prior(0, -518, 1368, 0xffff, lines) == 243


# RANGE CELLS OUTSIDE 0 TO 1023

@pytest.mark.parametrize("r, d, expected", [
    (0, 0, 201),
    (0, 64, 0),
    (0, 32, 101),
    (0, -128, 201),
    (5, 64 * 6, 0),
    (5, 64 * 5 + 16, 151),
    (1023, -32, 101),
    (1023, -64, 0),
    (1020, -193, 198),
    (1020, -256, 0),
])
def test_range_outside_reads_zero(r, d, expected):
    lines = constant_lines(201, 201, 201)
    assert model.interpolated_prior(r, d, 0, 1024, lines) == expected


# SATURATION

def test_average_extremes():
    assert model.average(0, 255, 255) == 254
    assert model.average(255, 255, 255) == 255
    assert model.average(255, 0, 255) == 1
    assert model.average(0, 0, 255) == 0


def test_saturation_outside_legal_inputs():
    assert model.average(300, 255, 0) == 255
    assert model.average(-20, 0, 0) == 0
    assert model.average(256, 255, 1) == 255
    assert model.saturate(-1) == 0
    assert model.saturate(256) == 255


# RECORD AND DETECTION

def test_record_byte_order():
    assert model.record([0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]) == 0x8877665544332211
    assert model.unpack(0x8877665544332211) == [0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]


@pytest.mark.parametrize("values, expected", [
    ([7] * 8, 0x0007),
    ([0] * 8, 0x0000),
    ([1, 9, 3, 9, 9, 0, 0, 9], 0x0109),
    ([0, 0, 0, 0, 0, 0, 200, 200], 0x06c8),
    ([0, 0, 0, 0, 0, 0, 0, 254], 0x07fe),
])
def test_detection_lowest_index_wins(values, expected):
    assert model.detection(values) == expected


@pytest.mark.parametrize("values, expected", [
    ([0, 0, 0, 0, 0, 0, 0, 255], 0x0fff),
    ([255] * 8, 0x08ff),
    ([3, 255, 254, 255, 0, 0, 0, 0], 0x09ff),
    ([254, 254, 0, 0, 0, 0, 0, 253], 0x00fe),
    ([0] * 8, 0x0000),
])
def test_saturation_flag(values, expected):
    assert model.detection(values) == expected


# GOLDEN CASES

def test_first_golden_cell_by_hand():
    # Hypothesis 0 of set A does not move, so p = P(1022, 0, 0) = 210 and
    # x(1022, 0) = 182, and y = 210 + round(96 * -28 / 256) = 210 - 10.
    path = os.path.join(REPOSITORY, "tests", "cases", "golden_a.exp.hex")
    with open(path) as cases:
        first = int(cases.readline(), 16)
    assert first & 0xff == 200

    d, c = model.geometry(1022, config([0], [0]), TABLES.sincos)
    lines = constant_lines(0, 210, 0)
    assert model.cell(0, 182, d[0], c[0], model.reciprocal_of(0, TABLES.recip), 0x60, lines) == 200


def golden_maxima(name):
    path = os.path.join(REPOSITORY, "tests", "cases", f"golden_{name}.exp.hex")
    with open(path) as cases:
        return [int(line[:4], 16) for line in cases]


def test_golden_saturation_train():
    detections = golden_maxima("c")
    maxima = [det & 0xff for det in detections]
    assert len(detections) == 4096
    for value in (255, 254, 0):
        assert maxima.count(value) > 0
    assert sum(1 for value in maxima if value not in (255, 254, 0)) > 3000


@pytest.mark.parametrize("name", ["a", "b", "c"])
def test_golden_flag_bits(name):
    for det in golden_maxima(name):
        assert det >> 12 == 0
        assert (det >> 11) & 1 == ((det & 0xff) == 255)


# PROPERTIES

def random_inputs(generator):
    r = generator.randrange(model.CELLS)
    d = generator.randrange(-8192, 8192)
    c = generator.choice([generator.randrange(-8192, 8192), generator.randrange(-64, 65)])
    R = model.reciprocal_of(r, TABLES.recip)
    lines = [[generator.randrange(256) for _ in range(model.CELLS)] for _ in range(3)]
    return r, d, c, R, lines


def test_results_within_byte_range():
    generator = random.Random(1)
    for _ in range(300):
        r, d, c, R, lines = random_inputs(generator)
        x = generator.randrange(256)
        g = generator.choice([0, 1, 128, 255, generator.randrange(256)])
        assert 0 <= model.interpolated_prior(r, d, c, R, lines) <= 255
        assert 0 <= model.cell(r, x, d, c, R, g, lines) <= 255


def test_sweep_results_within_byte_range():
    generator = random.Random(2)
    window = [[generator.getrandbits(64) for _ in range(model.CELLS)] for _ in range(3)]
    video = [generator.randrange(256) for _ in range(model.CELLS)]
    east = [generator.randrange(-2048, 2048) for _ in range(6)] + [-2048, 2047]
    north = [generator.randrange(-2048, 2048) for _ in range(6)] + [2047, -2048]
    cfg = model.Config(tuple(east), tuple(north), 0xff)

    for a in (0, 255, 256, 700, 1023):
        for rec, det in model.sweep(a, video, window, cfg, TABLES):
            values = model.unpack(rec)
            assert det >> 12 == 0
            assert (det >> 11) & 1 == (max(values) == 255)
            assert det == model.detection(values)


def test_zero_gain_gives_prior():
    generator = random.Random(3)
    for _ in range(300):
        r, d, c, R, lines = random_inputs(generator)
        x = generator.randrange(256)
        assert model.cell(r, x, d, c, R, 0, lines) == model.interpolated_prior(r, d, c, R, lines)


def test_zero_displacement_gives_zero_geometry():
    cfg = config([0], [0], 0)
    for a in range(model.LINES):
        assert model.geometry(a, cfg, TABLES.sincos) == ([0] * 8, [0] * 8)


def test_zero_displacement_reads_center_line():
    generator = random.Random(4)
    window = [[generator.getrandbits(64) for _ in range(model.CELLS)] for _ in range(3)]
    video = [generator.randrange(256) for _ in range(model.CELLS)]
    results = model.sweep(300, video, window, config([0], [0], 0), TABLES)
    assert [rec for rec, det in results] == window[1]
