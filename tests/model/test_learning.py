import numpy as np
import pytest

import pyrite_model as pm
import scene


def unit_coefficients():
    return np.full((pm.HEIGHT, pm.WIDTH), pm.GAIN_ONE, dtype=np.int64), np.zeros((pm.HEIGHT, pm.WIDTH), dtype=np.int64)


def visit_bands(visits, noise, norm, seed=5):
    """Solver-level learning loop over whole-pixel moves of a low-contrast scene, four frame pairs a visit.

    Returns the final coefficients, the mean gain after every tenth visit and
    the contrast of a fixed noise-free view, taken as the slope of its
    corrected values against those at unit coefficients. The slope is used
    instead of a ratio of deviations because the learned coefficients carry
    some noise of their own, which would add to the deviation.
    """
    view = scene.textured_scene(seed, low=6000.0, high=10000.0)
    rng = np.random.default_rng(seed)
    gain, offset = unit_coefficients()
    probe = scene.cut_frame(view, 40, 40)
    reference = pm.correct_frame(probe, gain, offset)[0].reshape(-1)

    mean_gains = []
    for visit in range(visits):
        band = visit % pm.BANDS
        sums = pm.empty_sums()
        for _ in range(4):
            x, y = rng.integers(25, 55, 2)
            dx, dy = rng.integers(-4, 5, 2)
            if dx == 0 and dy == 0:
                dx = 1
            previous = scene.cut_frame(view, x, y, noise=noise, seed=int(rng.integers(1 << 31)))
            current = scene.cut_frame(view, x + dx, y + dy, noise=noise, seed=int(rng.integers(1 << 31)))
            y_previous, _ = pm.correct_frame(previous, gain, offset)
            y_current, _ = pm.correct_frame(current, gain, offset)
            sums = pm.accumulate(sums, y_previous, y_current, band, 16 * int(dx), 16 * int(dy))
        gain, offset = pm.solve(sums, gain, offset, band, 256, 16)

        if band == pm.BANDS - 1:
            if norm:
                gain, offset = pm.normalize(gain, offset)
            mean_gains.append(gain.mean())

    corrected = pm.correct_frame(probe, gain, offset)[0].reshape(-1)
    contrast = np.polyfit(reference, corrected, 1)[0]
    return gain, offset, np.array(mean_gains), contrast


def test_no_noise_no_drift():
    gain, offset, _, contrast = visit_bands(20, noise=0.0, norm=False)
    unit_gain, unit_offset = unit_coefficients()
    assert (gain == unit_gain).all() and (offset == unit_offset).all()
    assert contrast == pytest.approx(1.0, abs=1e-9)


def test_noise_shrinks_gain_without_normalization():
    _, _, mean_gains, contrast = visit_bands(300, noise=40.0, norm=False)
    assert (np.diff(mean_gains) < 0).all()
    assert mean_gains[-1] < 0.9 * pm.GAIN_ONE
    assert contrast < 0.7


def test_normalization_keeps_mean_gain():
    _, _, mean_gains, contrast = visit_bands(300, noise=40.0, norm=True)
    assert np.abs(mean_gains - pm.GAIN_ONE).max() <= 4.0
    assert 0.9 < contrast < 1.1
