import numpy as np
import pytest

import pyrite_model as pm
import scene


def stored_pair(seed, x_shift, y_shift, noise=0.0):
    """Corrected values of two frames at unit coefficients, the second moved by the given shift."""
    view = scene.textured_scene(seed)
    previous = scene.cut_frame(view, 40.0, 40.0, noise=noise, seed=seed)
    current = scene.cut_frame(view, 40.0 + x_shift, 40.0 + y_shift, noise=noise, seed=seed + 1)
    return previous * 4, current * 4


@pytest.mark.parametrize("low, centre, high, fraction", [
    (300, 100, 200, 2),        # 800 / 300
    (200, 100, 300, -2),       # truncated toward zero, not floored to -3
    (1000, 0, 0, 8),
    (500, 100, 500, 0),
    (1000, 10, 11, 7),         # 7912 / 991
])
def test_subpixel_fit(low, centre, high, fraction):
    assert pm.subpixel(low, centre, high) == fraction


@pytest.mark.parametrize("seed, x_shift, y_shift", [(1, 3, -2), (2, -5, 4), (3, 0, 7), (4, -7, -1)])
def test_integer_shift(seed, x_shift, y_shift):
    result = pm.search(*stored_pair(seed, x_shift, y_shift))
    assert result["code"] == pm.ACCEPT
    assert (result["sx"], result["sy"]) == (16 * x_shift, 16 * y_shift)
    assert result["sad_min"] == 0


@pytest.mark.parametrize("seed, x_shift, y_shift", [(1, 2.5, -1.5), (2, -3.5, 0.5), (5, 0.5, 4.5)])
def test_half_pixel_shift(seed, x_shift, y_shift):
    result = pm.search(*stored_pair(seed, x_shift, y_shift, noise=2.0))
    assert result["code"] == pm.ACCEPT
    assert abs(result["sx"] - 16 * x_shift) <= 1
    assert abs(result["sy"] - 16 * y_shift) <= 1


@pytest.mark.parametrize("seed, x_shift, y_shift", [(1, 2.25, -1.75), (3, -4.75, 3.25), (6, 1.125, 2.875)])
def test_quarter_pixel_shift(seed, x_shift, y_shift):
    """A parabola through a V-shaped SAD can be off by up to about 2.4/16 pixel between half pixels."""
    result = pm.search(*stored_pair(seed, x_shift, y_shift, noise=2.0))
    assert result["code"] == pm.ACCEPT
    assert abs(result["sx"] - 16 * x_shift) <= 3
    assert abs(result["sy"] - 16 * y_shift) <= 3
    assert round(result["sx"] / 16) == round(x_shift)


@pytest.mark.parametrize("x_move, y_move, dx, dy", [(10.0, 0.0, 8, 0), (0.0, -9.5, 0, -8), (-10.0, 3.0, -8, 3), (5.0, 11.0, 5, 8)])
def test_edge_rejection(x_move, y_move, dx, dy):
    previous, current = scene.edge_frames(7, x_move, y_move)
    result = pm.search(previous * 4, current * 4)
    assert result["code"] == pm.EDGE
    assert (result["dx"], result["dy"]) == (dx, dy)
    assert (result["sx"], result["sy"]) == (16 * dx, 16 * dy)


def sad_bowl(dx, dy, centre, left, right, up, down):
    """SAD table with its minimum at (dx, dy), the four given neighbours and 10^6 elsewhere."""
    table = np.full((17, 17), 1000000)
    table[dy + 8, dx + 8] = centre
    if dx > -8:
        table[dy + 8, dx + 7] = left
    if dx < 8:
        table[dy + 8, dx + 9] = right
    if dy > -8:
        table[dy + 7, dx + 8] = up
    if dy < 8:
        table[dy + 9, dx + 8] = down
    return table


@pytest.mark.parametrize("table, code, sx, sy", [
    (sad_bowl(3, -2, 1000, 1256, 1256, 1300, 1400), pm.ACCEPT, 48, -33),      # fy = -floor(800 / 700)
    (sad_bowl(3, -2, 1000, 1255, 1300, 1300, 1300), pm.WEAK, 48, -32),        # depth 255 below 16 * 16
    (sad_bowl(0, 8, 1000, 5000, 5000, 5000, 0), pm.EDGE, 0, 128),
    (sad_bowl(-8, 0, 1000, 0, 5000, 5000, 5000), pm.EDGE, -128, 0),
    (sad_bowl(0, 0, 1000, 2000, 1500, 2000, 2000), pm.MOTION, 2, 0),          # 4000 / 1500 = 2.67
    (sad_bowl(0, 1, 1000, 2000, 2000, 2000, 2000), pm.ACCEPT, 0, 16),         # 16 reaches MOTION_THR 8
])
def test_decision_on_hand_tables(table, code, sx, sy):
    result = pm.decide(table)
    assert (result["code"], result["sx"], result["sy"]) == (code, sx, sy)
    assert result["sad_min"] == table.min()


def test_tie_takes_lowest_candidate():
    """A pattern repeating every 8 columns matches equally at dx = -8, 0 and 8, and k picks dx = -8."""
    rng = np.random.default_rng(3)
    tile = rng.integers(0, 65536, (pm.HEIGHT, 8))
    frame = np.tile(tile, (1, pm.WIDTH // 8))
    result = pm.search(frame, frame)
    assert (result["dx"], result["dy"], result["sad_min"]) == (-8, 0, 0)
    assert result["code"] == pm.EDGE


def test_motion_rejection():
    previous, current = stored_pair(2, 0, 0)
    result = pm.search(previous, current)
    assert (result["code"], result["sx"], result["sy"]) == (pm.MOTION, 0, 0)

    previous, current = stored_pair(2, 0.25, 0.25, noise=2.0)
    result = pm.search(previous, current)
    assert result["code"] == pm.MOTION
    assert 0 < abs(result["sx"]) + abs(result["sy"]) < 8
    motion = abs(result["sx"]) + abs(result["sy"])
    assert pm.search(previous, current, motion_thr=motion)["code"] == pm.ACCEPT
    assert pm.search(previous, current, motion_thr=motion + 1)["code"] == pm.MOTION


def test_weak_peak_threshold():
    previous, current = stored_pair(4, 2, 3, noise=20.0)
    result = pm.search(previous, current, peak_thr=0)
    depth = min(result["L"], result["R"], result["U"], result["D"]) - result["sad_min"]

    passing = pm.search(previous, current, peak_thr=depth // 16)
    failing = pm.search(previous, current, peak_thr=depth // 16 + 1)
    assert passing["code"] == pm.ACCEPT
    assert failing["code"] == pm.WEAK
    assert (failing["sx"], failing["sy"]) == (16 * failing["dx"], 16 * failing["dy"])


def test_half_pixel_on_one_axis_is_weak():
    """At exactly half a pixel two candidates tie, so the peak has no depth."""
    result = pm.search(*stored_pair(1, 0.5, 0))
    assert result["code"] == pm.WEAK
    assert result["R"] - result["sad_min"] < 16 * 16


def test_search_cycles():
    assert pm.search_cycles(16) == 233472
    assert pm.search_cycles(24) == 159744
    assert pm.search_cycles(8) == 37 * 12288
