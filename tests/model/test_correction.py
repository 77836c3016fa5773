import numpy as np
import pytest

import pyrite_model as pm


@pytest.mark.parametrize("x, g, o, y, out", [
    (1000, 0x4000, 0, 4000, 1000),
    (1001, 0x6000, -6, 6000, 1500),        # 1.5 * 1001 - 1.5 = 1500.0
    (2048, 1, 0, 1, 0),                    # product 2048 rounds up to one quarter
    (2047, 1, 0, 0, 0),
    (100, 0x4000, 2, 402, 101),            # 100.5 rounds up
    (100, 0x4000, 1, 401, 100),            # 100.25 rounds down
    (16383, 0x4000, 2, 65534, 16383),      # 16383.5 must not wrap to 0
    (16383, 0x4000, 3, 65535, 16383),      # 16383.75 must not wrap to 0
    (16383, 0xFFFF, 0, 65535, 16383),      # 262124 quarters, saturated
    (100, 0x4000, -1000, 0, 0),            # 400 - 1000 quarters, clipped at 0
    (16383, 0x4000, -32768, 32764, 8191),
    (0, 0xFFFF, 32767, 32767, 8192),
])
def test_pixel_cases(x, g, o, y, out):
    assert pm.correct_pixel(x, g, o) == (y, out)


def test_frame_matches_pixel():
    rng = np.random.default_rng(11)
    raw = rng.integers(0, 16384, (pm.HEIGHT, pm.WIDTH))
    gain = rng.integers(0, 65536, (pm.HEIGHT, pm.WIDTH))
    offset = rng.integers(-32768, 32768, (pm.HEIGHT, pm.WIDTH))

    # Corners of every input range
    raw[0, :4] = [0, 16383, 16383, 0]
    gain[0, :4] = [65535, 65535, 0, 0]
    offset[0, :4] = [-32768, 32767, -32768, 32767]

    y, out = pm.correct_frame(raw, gain, offset)
    for row in range(pm.HEIGHT):
        for column in range(pm.WIDTH):
            expected = pm.correct_pixel(int(raw[row, column]), int(gain[row, column]), int(offset[row, column]))
            assert (int(y[row, column]), int(out[row, column])) == expected, (row, column)


@pytest.mark.parametrize("x, g, o", [(16384, 0x4000, 0), (-1, 0x4000, 0), (0, 65536, 0), (0, 0x4000, 32768)])
def test_out_of_range_inputs_rejected(x, g, o):
    with pytest.raises(ValueError):
        pm.correct_pixel(x, g, o)


def test_register_patterns():
    assert pm.to_signed(0xFC18, 16) == -1000
    assert pm.to_unsigned(-1000, 16) == 0xFC18
    assert pm.to_signed(0x7FFF, 16) == 32767
    assert pm.to_signed(0x188, 9) == -120
