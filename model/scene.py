import numpy as np

HEIGHT = 120
WIDTH = 160
SCENE_HEIGHT = 240
SCENE_WIDTH = 320
RAW_MAX = 16383


def _low_pass(noise, sigma):
    rows, columns = noise.shape
    frequency_y = np.fft.fftfreq(rows)[:, None]
    frequency_x = np.fft.rfftfreq(columns)[None, :]
    response = np.exp(-2.0 * (np.pi * sigma) ** 2 * (frequency_y ** 2 + frequency_x ** 2))
    return np.fft.irfft2(np.fft.rfft2(noise) * response, s=noise.shape)


def textured_scene(seed, height=SCENE_HEIGHT, width=SCENE_WIDTH, low=2000.0, high=14000.0):
    """Smooth radiance map larger than a frame: a few sinusoids plus low-pass noise, spanning low..high."""
    rng = np.random.default_rng(seed)
    rows, columns = np.mgrid[0:height, 0:width].astype(float)

    field = np.zeros((height, width))
    for _ in range(4):
        period = rng.uniform(16.0, 64.0)
        angle = rng.uniform(0.0, np.pi)
        phase = rng.uniform(0.0, 2.0 * np.pi)
        amplitude = rng.uniform(0.5, 1.0)
        along = columns * np.cos(angle) + rows * np.sin(angle)
        field += amplitude * np.sin(2.0 * np.pi * along / period + phase)

    texture = _low_pass(rng.standard_normal((height, width)), sigma=2.5)
    field += 1.5 * texture / texture.std()

    field -= field.min()
    return low + (high - low) * field / field.max()


def flat_scene(seed, height=SCENE_HEIGHT, width=SCENE_WIDTH, level=None):
    """Uniform radiance map. Without a level, the seed picks one between 4000 and 12000."""
    if level is None:
        level = float(np.random.default_rng(seed).integers(4000, 12001))
    return np.full((height, width), float(level))


def fixed_pattern(seed, gain_spread=0.05, offset_spread=150.0):
    """Per-pixel sensor gain (around 1) and offset (raw counts) of the uncorrected camera."""
    rng = np.random.default_rng(seed)
    gain = 1.0 + gain_spread * rng.standard_normal((HEIGHT, WIDTH))
    offset = offset_spread * rng.standard_normal((HEIGHT, WIDTH))
    return gain, offset


def sample(scene, x, y):
    """Bilinear view of the scene with frame pixel (0, 0) at scene position (x, y)."""
    rows = y + np.arange(HEIGHT)[:, None]
    columns = x + np.arange(WIDTH)[None, :]
    top = np.floor(rows).astype(int)
    left = np.floor(columns).astype(int)
    if top.min() < 0 or left.min() < 0 or top.max() + 1 >= scene.shape[0] or left.max() + 1 >= scene.shape[1]:
        raise ValueError(f"frame at ({x}, {y}) leaves the scene")
    fy = rows - top
    fx = columns - left
    return ((1 - fx) * (1 - fy) * scene[top, left] + fx * (1 - fy) * scene[top, left + 1]
            + (1 - fx) * fy * scene[top + 1, left] + fx * fy * scene[top + 1, left + 1])


def cut_frame(scene, x, y, pattern=None, noise=0.0, seed=0):
    """Raw 14-bit frame seen at scene position (x, y), through the fixed pattern, with optional temporal noise."""
    radiance = sample(scene, x, y)
    if pattern is not None:
        gain, offset = pattern
        radiance = gain * radiance + offset
    if noise > 0.0:
        radiance = radiance + noise * np.random.default_rng(seed).standard_normal((HEIGHT, WIDTH))
    return np.clip(np.rint(radiance), 0, RAW_MAX).astype(np.int64)


def edge_frames(seed, x_move=10.0, y_move=0.0, pattern=None, noise=0.0):
    """Previous and current raw frames moved beyond the search range, so the best match in range lies on its edge."""
    scene = textured_scene(seed)
    rng = np.random.default_rng(seed)
    x = float(rng.integers(20, 60))
    y = float(rng.integers(20, 60))
    previous = cut_frame(scene, x, y, pattern, noise, seed)
    current = cut_frame(scene, x + x_move, y + y_move, pattern, noise, seed + 1)
    return previous, current


def blurred_noise_scene(seed, size=512, low=1000.0, high=7000.0):
    """Uniform noise on a square that wraps at its edges, blurred by three passes of a 5x5 box, spanning low..high."""
    field = np.random.default_rng(seed).uniform(size=(size, size))
    for _ in range(3):
        field = sum(np.roll(field, (dy, dx), axis=(0, 1)) for dy in range(-2, 3) for dx in range(-2, 3)) / 25.0
    field -= field.min()
    return low + (high - low) * field / field.max()


def sample_wrapped(scene, x, y):
    """Bilinear view of a scene that wraps at its edges, with frame pixel (0, 0) at scene position (x, y)."""
    rows = y + np.arange(HEIGHT)[:, None]
    columns = x + np.arange(WIDTH)[None, :]
    top = np.floor(rows).astype(int)
    left = np.floor(columns).astype(int)
    fy = rows - top
    fx = columns - left
    height, width = scene.shape
    top0, top1 = top % height, (top + 1) % height
    left0, left1 = left % width, (left + 1) % width
    return ((1 - fx) * (1 - fy) * scene[top0, left0] + fx * (1 - fy) * scene[top0, left1]
            + (1 - fx) * fy * scene[top1, left0] + fx * fy * scene[top1, left1])


def sensor_frame(radiance, pattern, noise, rng):
    """Raw 14-bit frame of a radiance map through the fixed pattern, with temporal noise drawn from rng."""
    gain, offset = pattern
    raw = gain * radiance + offset + noise * rng.standard_normal((HEIGHT, WIDTH))
    return np.clip(np.rint(raw), 0, RAW_MAX).astype(np.int64)
