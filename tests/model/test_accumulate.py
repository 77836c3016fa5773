import numpy as np
import pytest

import pyrite_model as pm


def frame_with_square():
    frame = np.zeros((pm.HEIGHT, pm.WIDTH), dtype=np.int64)
    frame[10, 20] = 1000
    frame[10, 21] = 2000
    frame[11, 20] = 3000
    frame[11, 21] = 4000
    return frame


def constant(value):
    return np.full((pm.HEIGHT, pm.WIDTH), value, dtype=np.int64)


# TARGET

@pytest.mark.parametrize("x, y, sx, sy, t", [
    (18, 9, 36, 20, 1750),     # (144*1000 + 48*2000 + 48*3000 + 16*4000 + 128) >> 8
    (22, 10, -20, 0, 1750),    # ix = 20, fx = 12: (64*1000 + 192*2000 + 128) >> 8
    (20, 10, 0, 0, 1000),
    (19, 10, 24, 8, 2500),     # ix = 20, fx = fy = 8: (64 * 10000 + 128) >> 8
])
def test_target_values(x, y, sx, sy, t):
    assert pm.target(frame_with_square(), x, y, sx, sy) == (t, True)


@pytest.mark.parametrize("x, y, sx, sy, valid", [
    (158, 50, 0, 0, True),
    (159, 50, 0, 0, False),    # A(160, y) has weight 0 and still counts
    (150, 50, 128, 0, True),
    (151, 50, 128, 0, False),
    (151, 50, 127, 0, True),
    (0, 50, 0, 0, True),
    (0, 50, -1, 0, False),     # ix = -1 for any negative fraction
    (8, 50, -128, 0, True),
    (7, 50, -128, 0, False),
    (80, 118, 0, 0, True),
    (80, 119, 0, 0, False),
    (80, 0, 0, -1, False),
    (80, 110, 0, 136, True),
    (80, 111, 0, 136, False),
])
def test_target_validity(x, y, sx, sy, valid):
    assert pm.target(constant(8000), x, y, sx, sy)[1] is valid


@pytest.mark.parametrize("band, sx, sy", [(0, 37, -21), (5, -136, 100), (9, 15, 16), (3, 0, 0)])
def test_band_targets_match_pixel_targets(band, sx, sy):
    frame = np.random.default_rng(band).integers(0, 65536, (pm.HEIGHT, pm.WIDTH))
    t, valid = pm.band_targets(frame, band, sx, sy)
    for word in range(pm.BAND_PIXELS):
        row = band * pm.BAND_ROWS + word // pm.WIDTH
        column = word % pm.WIDTH
        assert (int(t[word]), bool(valid[word])) == pm.target(frame, column, row, sx, sy)


# ACCUMULATION

def test_accumulate_constant_frames():
    sums = pm.accumulate(pm.empty_sums(), constant(4000), constant(4400), 1, 0, 0)
    sums = pm.accumulate(sums, constant(4000), constant(4400), 1, 0, 0)

    # Column 159 has no right-hand neighbour, so its words stay empty.
    inside = sums.reshape(pm.BAND_ROWS, pm.WIDTH, 5)[:, :159].reshape(-1, 5)
    edge = sums.reshape(pm.BAND_ROWS, pm.WIDTH, 5)[:, 159]
    assert (inside == [2, 8800, 8000, 38720000, 35200000]).all()
    assert (edge == 0).all()


def test_accumulate_leaves_input_alone():
    sums = pm.empty_sums()
    pm.accumulate(sums, constant(4000), constant(4400), 0, 0, 0)
    assert not sums.any()


def test_accumulate_bottom_band_border():
    sums = pm.accumulate(pm.empty_sums(), constant(100), constant(200), 9, 0, 16)
    counts = sums[:, 0].reshape(pm.BAND_ROWS, pm.WIDTH)
    assert counts[:10, :159].all()
    assert not counts[10:].any()
    assert not counts[:, 159].any()
    assert sums[:, 0].sum() == 10 * 159


def test_accumulate_uses_target_and_own_value():
    previous = frame_with_square()
    current = constant(500)
    sums = pm.accumulate(pm.empty_sums(), previous, current, 0, 36, 20)
    word = pm.sum_address(9, 18)
    assert word == 9 * 160 + 18
    assert tuple(sums[word]) == (1, 500, 1750, 250000, 875000)


def test_count_saturates_at_15():
    sums = pm.empty_sums()
    for _ in range(17):
        sums = pm.accumulate(sums, constant(65535), constant(65535), 4, 0, 0)
    row = sums[0]
    assert tuple(row) == (15, 15 * 65535, 15 * 65535, 15 * 65535 ** 2, 15 * 65535 ** 2)
    assert pm.unpack_sums(pm.pack_sums(row)) == tuple(int(v) for v in row)


# SUM WORD

def test_pack_field_positions():
    assert pm.pack_sums((1, 0, 0, 0, 0)) == 1
    assert pm.pack_sums((0, 1, 0, 0, 0)) == 1 << 4
    assert pm.pack_sums((0, 0, 1, 0, 0)) == 1 << 24
    assert pm.pack_sums((0, 0, 0, 1, 0)) == 1 << 44
    assert pm.pack_sums((0, 0, 0, 0, 1)) == 1 << 80
    assert pm.pack_sums((15, 2 ** 20 - 1, 2 ** 20 - 1, 2 ** 36 - 1, 2 ** 36 - 1)) == 2 ** 116 - 1


def test_pack_round_trip_and_halves():
    row = (3, 12000, 12300, 48000000, 49200000)
    word = pm.pack_sums(row)
    assert pm.unpack_sums(word) == row
    low, high = pm.split_word(word)
    assert low < 2 ** 64 and high < 2 ** 52
    assert pm.join_word(low, high) == word


@pytest.mark.parametrize("row", [(16, 0, 0, 0, 0), (0, 2 ** 20, 0, 0, 0), (0, 0, 0, 2 ** 36, 0), (0, -1, 0, 0, 0)])
def test_pack_rejects_overflow(row):
    with pytest.raises(ValueError):
        pm.pack_sums(row)


def test_unpack_rejects_upper_bits():
    with pytest.raises(ValueError):
        pm.unpack_sums(1 << 116)
