import numpy as np
import pytest

import pyrite_model as pm
import scene

# Two frames at one pixel: y = 4000 and 8000, t = 4100 and 8300
TWO_FRAMES = (2, 12000, 12400, 80000000, 82800000)


# SINGLE PIXEL

def test_full_fit_by_hand():
    # With DET_THR = 0 there is no ridge term.
    # det = 2 * 80e6 - 12000^2 = 16e6, cov = 2 * 82.8e6 - 12000 * 12400 = 16.8e6
    # a = floor(16.8e6 * 16384 / 16e6) = floor(17203.2)
    # b = floor((12400 * 16384 - 17203 * 12000) / 32768) = floor(-99.93)
    assert pm.fit(*TWO_FRAMES, 0) == (17203, -100)


def test_ridge_by_hand():
    # DET_THR = 16 adds r = 2 * 16 * 65536 = 2,097,152 to det and cov
    # a = floor(18,897,152 * 16384 / 18,097,152) = floor(17108.27)
    # b = floor((12400 * 16384 - 17108 * 12000) / 32768) = floor(-65.14)
    assert pm.fit(*TWO_FRAMES, 16) == (17108, -66)


@pytest.mark.parametrize("g, o, step, expected", [
    (16384, 0, 256, (17203, -100)),
    (20000, -400, 256, (20999, -520)),     # floor(20999.76), floor(-419.99) - 100
    (16384, 0, 128, (16793, -50)),         # a2 = 16384 + floor(409.5)
    (16384, 0, 1, (16387, -1)),            # b2 = floor(-100 / 256)
    (65000, 32767, 256, (65535, 32767)),   # floor(68249.4), floor(34404.9) - 100
])
def test_update_by_hand(g, o, step, expected):
    assert pm.solve_pixel(*TWO_FRAMES, g, o, step, 0) == expected


def test_slope_limits():
    # t = 4000, 16000 gives a slope of 3 and t = 8000, 4000 a slope of -1
    assert pm.fit(2, 12000, 20000, 80000000, 144000000, 16) == (24576, 1000)
    assert pm.fit(2, 12000, 12000, 80000000, 64000000, 16) == (8192, 3000)


def test_ridge_holds_slope_of_small_range():
    # y = 6000, 6001 and t = 6400, 6403 give det = 1 and cov = 3, a slope of 3 without the ridge
    sums = (2, 12001, 12803, 6000 ** 2 + 6001 ** 2, 6000 * 6400 + 6001 * 6403)
    assert pm.fit(*sums, 0) == (24576, -2600)
    assert pm.fit(*sums, 16) == (16384, 401)
    assert pm.solve_pixel(*sums, 23456, -700, 256, 16) == (23456, -299)
    assert pm.fit(2, 12001, 11998, 6000 ** 2 + 6001 ** 2, 6000 * 5999 + 6001 * 5999, 16)[1] == -2   # floor(-3 / 2)


def test_ridge_weight():
    # y = 7488 and 8512 give det = 4 * 512^2 = 1,048,576 and t = 7232 and 8768 a slope of 1.5.
    # DET_THR = 8 adds r = det, so a = (1.5 det + det) / (2 det) = 1.25.
    sums = (2, 2 * 8000, 2 * 8000, 2 * 8000 ** 2 + 2 * 512 ** 2, 2 * 8000 ** 2 + 3 * 512 ** 2)
    assert pm.fit(*sums, 0) == (24576, -4000)
    assert pm.fit(*sums, 8) == (20480, -2000)
    # DET_THR = 1024 adds r = 128 det: a = floor(16384 * 129.5 / 129), b = floor(16000 * (16384 - 16447) / 32768)
    assert pm.fit(*sums, 1024) == (16447, -31)


def test_zero_determinant_with_zero_ridge():
    assert pm.fit(2, 10000, 10400, 2 * 5000 ** 2, 2 * 5000 * 5200, 0) == (16384, 200)


def test_offset_limits():
    assert pm.solve_pixel(1, 0, 65535, 0, 0, 16384, 32000, 256, 16) == (16384, 32767)
    assert pm.solve_pixel(1, 65535, 0, 65535 ** 2, 0, 16384, -32000, 256, 16) == (16384, -32768)


def test_empty_pixel_keeps_coefficients():
    assert pm.solve_pixel(0, 0, 0, 0, 0, 12345, -678, 256, 0) == (12345, -678)
    assert pm.fit(0, 0, 0, 0, 0, 16) is None


# BAND

def test_band_solve_touches_only_its_band():
    rng = np.random.default_rng(2)
    gain = rng.integers(8000, 30000, (pm.HEIGHT, pm.WIDTH))
    offset = rng.integers(-4000, 4000, (pm.HEIGHT, pm.WIDTH))
    sums = pm.empty_sums()
    sums[:] = TWO_FRAMES
    sums[5] = 0
    before = sums.copy()

    new_gain, new_offset = pm.solve(sums, gain, offset, 3, 256, 16)
    assert (sums == before).all()
    assert (new_gain[:36] == gain[:36]).all() and (new_gain[48:] == gain[48:]).all()
    assert (new_offset[:36] == offset[:36]).all() and (new_offset[48:] == offset[48:]).all()
    assert (new_gain[36, 5], new_offset[36, 5]) == (gain[36, 5], offset[36, 5])
    row, column = 40, 77
    assert (new_gain[row, column], new_offset[row, column]) == pm.solve_pixel(
        *TWO_FRAMES, int(gain[row, column]), int(offset[row, column]), 256, 16)


def test_border_pixels_without_targets_keep_coefficients():
    view = scene.textured_scene(3)
    pattern = scene.fixed_pattern(3)
    sums = pm.empty_sums()
    for x in (30, 50):
        previous = scene.cut_frame(view, x, 40, pattern) * 4
        current = scene.cut_frame(view, x + 2, 40, pattern) * 4
        sums = pm.accumulate(sums, previous, current, 0, 32, 0)
    gain = np.full((pm.HEIGHT, pm.WIDTH), 20000)
    offset = np.full((pm.HEIGHT, pm.WIDTH), -100)

    new_gain, new_offset = pm.solve(sums, gain, offset, 0, 256, 16)
    assert (sums.reshape(12, 160, 5)[:, 157:, 0] == 0).all()
    assert (new_gain[:12, 157:] == 20000).all() and (new_offset[:12, 157:] == -100).all()
    assert (new_offset[:12, :157] != -100).any()


def test_flat_scene_keeps_unit_gains_at_two_frames():
    view = scene.flat_scene(4)
    pattern = scene.fixed_pattern(4)
    gain = np.full((pm.HEIGHT, pm.WIDTH), 16384)
    offset = np.zeros((pm.HEIGHT, pm.WIDTH), dtype=np.int64)

    sums = pm.empty_sums()
    for frame in range(2):
        x = 40.0 + 7.0 * frame
        y = 40.0 + 3.0 * frame
        previous = scene.cut_frame(view, x, y, pattern, noise=3.0, seed=10 * frame)
        current = scene.cut_frame(view, x + 1.5, y - 1.75, pattern, noise=3.0, seed=10 * frame + 1)
        y_previous, _ = pm.correct_frame(previous, gain, offset)
        y_current, _ = pm.correct_frame(current, gain, offset)
        sums = pm.accumulate(sums, y_previous, y_current, 2, 24, -28)

    n, Sy, St, Syy = (sums[:, i] for i in range(4))
    counts = n.reshape(pm.BAND_ROWS, pm.WIDTH)
    assert (counts[:, :158] == 2).all() and not counts[:, 158:].any()
    assert (n * Syy - Sy * Sy < 16 * 65536).all()

    # At the reset DET_THR the ridge holds the slope at one, but for the floor of a slope just below it, which
    # raises the intercept by y / 16384 (about 2 Q.2 units here) above that of the offset-only fit.
    new_gain, new_offset = pm.solve(sums, gain, offset, 2, 256, 1024)
    assert (np.abs(new_gain - gain) <= 1).all()
    band = new_offset[24:36].reshape(-1)
    expected = np.where(n > 0, (St - Sy) // np.maximum(n, 1), 0)
    assert (np.abs(band - expected) <= 3).all()
    assert np.abs(band).max() > 100


# NORMALIZATION

def test_normalize_unit_gains_unchanged():
    offset = np.random.default_rng(1).integers(-32768, 32768, (pm.HEIGHT, pm.WIDTH))
    gain = np.full((pm.HEIGHT, pm.WIDTH), 16384)
    new_gain, new_offset = pm.normalize(gain, offset)
    assert (new_gain == gain).all() and (new_offset == offset).all()


def test_normalize_half_gain():
    gain = np.full((pm.HEIGHT, pm.WIDTH), 8192)
    offset = np.zeros((pm.HEIGHT, pm.WIDTH), dtype=np.int64)
    offset[0, 0] = 16384
    assert pm.normalize_factor(gain) == 32768
    new_gain, new_offset = pm.normalize(gain, offset)
    assert (new_gain == 16384).all()
    assert new_offset[0, 0] == 0               # (16384 - 32768) * 2 + 32768
    assert new_offset[0, 1] == -32768


def test_normalize_mixed_gains():
    gain = np.full((pm.HEIGHT, pm.WIDTH), 16000)
    gain[60:] = 17000
    offset = np.full((pm.HEIGHT, pm.WIDTH), 100)
    # k = floor(2^28 / 16500) = 16268, offset floor(-32668 * 16268 / 16384) + 32768
    assert pm.normalize_factor(gain) == 16268
    new_gain, new_offset = pm.normalize(gain, offset)
    assert new_gain[0, 0] == 15886 and new_gain[119, 0] == 16879
    assert (new_offset == 331).all()


def test_normalize_mean_is_floored():
    gain = np.full((pm.HEIGHT, pm.WIDTH), 16384)
    gain[60:] = 16385                          # mean 16384.5
    assert pm.normalize_factor(gain) == 16384


def test_normalize_limits():
    gain = np.zeros((pm.HEIGHT, pm.WIDTH), dtype=np.int64)
    offset = np.zeros((pm.HEIGHT, pm.WIDTH), dtype=np.int64)
    assert pm.normalize_factor(gain) == 16384
    same_gain, same_offset = pm.normalize(gain, offset)
    assert not same_gain.any() and not same_offset.any()

    gain[7, 7] = 65535                         # mean 3, k = 89478485
    new_gain, new_offset = pm.normalize(gain, offset)
    assert new_gain[7, 7] == 65535 and new_gain.sum() == 65535
    assert (new_offset == -32768).all()
