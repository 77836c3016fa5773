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
        gain, offset = pm.solve(sums, gain, offset, band, 256, 1024)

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
    assert mean_gains[-1] < 0.99 * pm.GAIN_ONE
    assert contrast < 0.99


def test_normalization_keeps_mean_gain():
    _, _, mean_gains, contrast = visit_bands(300, noise=40.0, norm=True)
    assert np.abs(mean_gains - pm.GAIN_ONE).max() <= 4.0
    assert 0.9 < contrast < 1.1


# CHANGING MOTION
# A camera with a pattern of 4% gain and 120 counts watches a smooth scene that moves 2.3 pixels a frame, in a new
# direction for each learning cycle or turning between two directions. Three frames pass between cycles, as during
# a search. Flat frames at three levels, corrected before and after each round of ten bands, measure the pattern
# left in the output.
FLAT_LEVELS = (2500.0, 5000.0, 7500.0)


def flat_spread(chip, pattern, rng):
    spreads = []
    for level in FLAT_LEVELS:
        raw = scene.sensor_frame(np.full((pm.HEIGHT, pm.WIDTH), level), pattern, 1.0, rng)
        _, out = pm.correct_frame(raw, chip.gain, chip.offset)
        spreads.append(out.std())
    return np.array(spreads)


def learn_rounds(seed, nframes, motion, rounds):
    rng = np.random.default_rng(seed)
    view = scene.blurred_noise_scene(seed)
    pattern = (1.0 + 0.04 * rng.standard_normal((pm.HEIGHT, pm.WIDTH)), 120.0 * rng.standard_normal((pm.HEIGHT, pm.WIDTH)))
    chip = pm.Chip(lanes=24, nframes=nframes)
    spreads = [flat_spread(chip, pattern, rng)]
    x, y = 100.0, 100.0
    cycle = 0
    while len(spreads) <= rounds:
        if motion == "random":
            angle = rng.uniform(0.0, 2.0 * np.pi)
            step = (2.3 * np.cos(angle), 2.3 * np.sin(angle))
        elif motion == "turning":
            step = (2.3, 0.4) if cycle % 2 == 0 else (-0.4, 2.3)
        else:
            step = (2.3, 0.4)
        cycle += 1
        for _ in range(2):
            chip.frame(scene.sensor_frame(scene.sample_wrapped(view, x, y), pattern, 1.0, rng))
            x, y = x + step[0], y + step[1]
        assert chip.decision == pm.ACCEPT, f"cycle {cycle} rejected with code {chip.decision}"
        x, y = x + 3 * step[0], y + 3 * step[1]
        if chip.band_solved and chip.band == 0:
            spreads.append(flat_spread(chip, pattern, rng))
        chip.clear_status()
    return np.array(spreads)


@pytest.mark.parametrize("seed, nframes, motion, rounds", [
    (1, 2, "random", 2),
    (2, 4, "random", 2),
    (3, 15, "random", 1),
    (4, 2, "turning", 2),
    (5, 2, "one direction", 2),
])
def test_changing_motion_flattens_every_level(seed, nframes, motion, rounds):
    spreads = learn_rounds(seed, nframes, motion, rounds)
    assert (np.diff(spreads, axis=0) < 0).all(), spreads.round(1).tolist()
