import math

import numpy as np

# FRAME AND BAND GEOMETRY
HEIGHT = 120
WIDTH = 160
PIXELS = HEIGHT * WIDTH
BANDS = 10
BAND_ROWS = 12
BAND_PIXELS = BAND_ROWS * WIDTH

# NUMBER FORMATS
RAW_MAX = 16383
GAIN_ONE = 16384                 # 1.0 in Q2.14
GAIN_MAX = 65535
OFFSET_MIN = -32768
OFFSET_MAX = 32767
Y_MAX = 65535                    # 16383.75 in Q14.2
OUT_MAX = 16383
OUTPUT_MID = 32768               # 8192.0 in Q.2, fixed by normalization

# SEARCH
WINDOW_TOP = 12
WINDOW_LEFT = 16
WINDOW_ROWS = 96
WINDOW_COLUMNS = 128
SEARCH_RANGE = 8
SEARCH_SPAN = 2 * SEARCH_RANGE + 1
CANDIDATES = SEARCH_SPAN * SEARCH_SPAN

ACCEPT = 0
EDGE = 1
WEAK = 2
MOTION = 3

# SUM WORD
COUNT_MAX = 15
SUM_FIELDS = (
    ("n", 0, 4),
    ("Sy", 4, 20),
    ("St", 24, 20),
    ("Syy", 44, 36),
    ("Syt", 80, 36),
)
SUM_USED_BITS = 116

# STATE PHASES
PHASE_WAIT = 1
PHASE_CAPTURE = 2
PHASE_SEARCH = 3
PHASE_SOLVE = 5

CLOCK_PERIOD = 11.428e-9


def to_signed(value, bits):
    """Read a two's complement field of the given width as a signed int."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    """Two's complement bit pattern of a signed int, as a register holds it."""
    return value & ((1 << bits) - 1)


def _check_range(name, value, low, high):
    if np.any(np.asarray(value) < low) or np.any(np.asarray(value) > high):
        raise ValueError(f"{name} outside {low}..{high}")


def _frame_array(name, values, low, high):
    array = np.asarray(values, dtype=np.int64)
    if array.shape != (HEIGHT, WIDTH):
        raise ValueError(f"{name} must be {HEIGHT}x{WIDTH}, got {array.shape}")
    _check_range(name, array, low, high)
    return array


def _check_band(band):
    if not 0 <= band < BANDS:
        raise ValueError(f"band {band} outside 0..{BANDS - 1}")


# CORRECTION

def correct_pixel(x, g, o):
    """Correct one raw pixel, returning the stored Q14.2 value y and the output pixel."""
    _check_range("x", x, 0, RAW_MAX)
    _check_range("g", g, 0, GAIN_MAX)
    _check_range("o", o, OFFSET_MIN, OFFSET_MAX)

    product = g * x
    rounded = (product + 2048) >> 12
    total = rounded + o
    y = min(max(total, 0), Y_MAX)
    out = min((y + 2) >> 2, OUT_MAX)
    return y, out


def correct_frame(raw, gain, offset):
    """Correct a whole frame. Returns (y, out) as 120x160 int64 arrays."""
    raw = _frame_array("raw", raw, 0, RAW_MAX)
    gain = _frame_array("gain", gain, 0, GAIN_MAX)
    offset = _frame_array("offset", offset, OFFSET_MIN, OFFSET_MAX)

    rounded = (gain * raw + 2048) >> 12
    y = np.clip(rounded + offset, 0, Y_MAX)
    out = np.minimum((y + 2) >> 2, OUT_MAX)
    return y, out


# CORRELATION

def search_cycles(lanes):
    """Core cycles of one search with the given number of correlation lanes."""
    return math.ceil(CANDIDATES / lanes) * WINDOW_ROWS * WINDOW_COLUMNS


def sad_table(A, B):
    """SAD of every candidate shift, indexed [dy + 8, dx + 8], so the flat index is k."""
    A = _frame_array("A", A, 0, Y_MAX)
    B = _frame_array("B", B, 0, Y_MAX)
    previous = A >> 2
    current = (B >> 2)[WINDOW_TOP:WINDOW_TOP + WINDOW_ROWS, WINDOW_LEFT:WINDOW_LEFT + WINDOW_COLUMNS]

    table = np.zeros((SEARCH_SPAN, SEARCH_SPAN), dtype=np.int64)
    for dy in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
        top = WINDOW_TOP + dy
        for dx in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
            left = WINDOW_LEFT + dx
            reference = previous[top:top + WINDOW_ROWS, left:left + WINDOW_COLUMNS]
            table[dy + SEARCH_RANGE, dx + SEARCH_RANGE] = np.abs(current - reference).sum()
    return table


def subpixel(low_side, centre, high_side):
    """Parabola vertex through three SADs, in 1/16 pixel, truncated toward zero and limited to 8."""
    num = 8 * (low_side - high_side)
    den = low_side + high_side - 2 * centre
    magnitude = min(abs(num) // den, 8)
    return magnitude if num >= 0 else -magnitude


def search(A, B, motion_thr=8, peak_thr=16):
    """Measure the shift of B (current frame) against A (previous frame).

    Returns the decision of decide() on the SAD table of the pair.
    """
    return decide(sad_table(A, B), motion_thr, peak_thr)


def decide(table, motion_thr=8, peak_thr=16):
    """Minimum, sub-pixel fit and tests on a 17x17 SAD table indexed [dy + 8, dx + 8].

    Returns a dict with code, sx, sy, sad_min, dx, dy, L, R, U, D and the
    table under sad. A neighbour outside the search range is None, which
    happens only on an edge rejection.
    """
    table = np.asarray(table, dtype=np.int64)
    if table.shape != (SEARCH_SPAN, SEARCH_SPAN):
        raise ValueError(f"a SAD table is {SEARCH_SPAN}x{SEARCH_SPAN}")

    k = int(np.argmin(table))
    dy = k // SEARCH_SPAN - SEARCH_RANGE
    dx = k % SEARCH_SPAN - SEARCH_RANGE
    sad_min = int(table.flat[k])

    def neighbour(x_step, y_step):
        column = dx + x_step + SEARCH_RANGE
        row = dy + y_step + SEARCH_RANGE
        if 0 <= column < SEARCH_SPAN and 0 <= row < SEARCH_SPAN:
            return int(table[row, column])
        return None

    left = neighbour(-1, 0)
    right = neighbour(1, 0)
    up = neighbour(0, -1)
    down = neighbour(0, 1)

    sx = 16 * dx
    sy = 16 * dy
    if abs(dx) == SEARCH_RANGE or abs(dy) == SEARCH_RANGE:
        code = EDGE
    elif min(left, right, up, down) - sad_min < 16 * peak_thr:
        code = WEAK
    else:
        # L and U lie strictly above the minimum because of the tie rule, which keeps den above zero.
        sx += subpixel(left, sad_min, right)
        sy += subpixel(up, sad_min, down)
        code = MOTION if abs(sx) + abs(sy) < motion_thr else ACCEPT

    return dict(code=code, sx=sx, sy=sy, sad_min=sad_min, dx=dx, dy=dy,
                L=left, R=right, U=up, D=down, sad=table)


# INTERPOLATION

def target(A, x, y, sx, sy):
    """Bilinear target for pixel (x, y) from slot A. Returns (t, valid); t is 0 when invalid."""
    ix = x + (sx >> 4)
    iy = y + (sy >> 4)
    fx = sx & 15
    fy = sy & 15
    if not (0 <= ix and ix + 1 <= WIDTH - 1 and 0 <= iy and iy + 1 <= HEIGHT - 1):
        return 0, False

    total = ((16 - fx) * (16 - fy) * int(A[iy][ix])
             + fx * (16 - fy) * int(A[iy][ix + 1])
             + (16 - fx) * fy * int(A[iy + 1][ix])
             + fx * fy * int(A[iy + 1][ix + 1])
             + 128)
    return total >> 8, True


def band_targets(A, band, sx, sy):
    """Targets of a band's 1,920 pixels in sum-word order, as (t, valid) arrays; t is 0 where invalid."""
    _check_band(band)
    A = _frame_array("A", A, 0, Y_MAX)
    rows = np.arange(band * BAND_ROWS, (band + 1) * BAND_ROWS)
    columns = np.arange(WIDTH)
    iy = rows + (sy >> 4)
    ix = columns + (sx >> 4)
    fx = sx & 15
    fy = sy & 15

    row_ok = (iy >= 0) & (iy + 1 <= HEIGHT - 1)
    column_ok = (ix >= 0) & (ix + 1 <= WIDTH - 1)
    valid = np.outer(row_ok, column_ok)

    top = np.clip(iy, 0, HEIGHT - 2)[:, None]
    left = np.clip(ix, 0, WIDTH - 2)[None, :]
    total = ((16 - fx) * (16 - fy) * A[top, left]
             + fx * (16 - fy) * A[top, left + 1]
             + (16 - fx) * fy * A[top + 1, left]
             + fx * fy * A[top + 1, left + 1]
             + 128)
    t = np.where(valid, total >> 8, 0)
    return t.reshape(-1), valid.reshape(-1)


# ACCUMULATION

def empty_sums():
    return np.zeros((BAND_PIXELS, len(SUM_FIELDS)), dtype=np.int64)


def accumulate(sums, A, B, band, sx, sy):
    """Add one frame pair to the band's sums. Columns are n, Sy, St, Syy, Syt; returns a new array."""
    sums = np.array(sums, dtype=np.int64)
    if sums.shape != (BAND_PIXELS, len(SUM_FIELDS)):
        raise ValueError(f"sums must be {BAND_PIXELS}x{len(SUM_FIELDS)}, got {sums.shape}")
    B = _frame_array("B", B, 0, Y_MAX)
    t, valid = band_targets(A, band, sx, sy)
    value = B[band * BAND_ROWS:(band + 1) * BAND_ROWS].reshape(-1)

    taken = valid & (sums[:, 0] < COUNT_MAX)
    sums[taken, 0] += 1
    sums[taken, 1] += value[taken]
    sums[taken, 2] += t[taken]
    sums[taken, 3] += value[taken] * value[taken]
    sums[taken, 4] += value[taken] * t[taken]
    return sums


def pack_sums(row):
    """Pack (n, Sy, St, Syy, Syt) into the 128-bit sum word."""
    fields = [int(v) for v in row]
    if len(fields) != len(SUM_FIELDS):
        raise ValueError("a sum row has five fields")
    word = 0
    for value, (name, lsb, width) in zip(fields, SUM_FIELDS):
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack_sums(word):
    """Split a 128-bit sum word into (n, Sy, St, Syy, Syt). Bits 127:116 must be zero."""
    word = int(word)
    if not 0 <= word < (1 << 128):
        raise ValueError("a sum word has 128 bits")
    if word >> SUM_USED_BITS:
        raise ValueError("bits 127:116 of a sum word must be zero")
    return tuple((word >> lsb) & ((1 << width) - 1) for _, lsb, width in SUM_FIELDS)


def split_word(word):
    """Halves of a sum word as stored in S0 (bits 63:0) and S1 (bits 127:64)."""
    return word & ((1 << 64) - 1), word >> 64


def join_word(low, high):
    return (int(high) << 64) | int(low)


def sum_address(row, column):
    """Sum-store word of a pixel of its band."""
    return (row % BAND_ROWS) * WIDTH + column


# SOLVER

def fit(n, Sy, St, Syy, Syt, det_thr):
    """Slope a (Q2.14) and intercept b (Q.2) of one pixel's fit, or None for n = 0."""
    if n == 0:
        return None
    ridge = n * det_thr * 65536
    det = n * Syy - Sy * Sy + ridge
    cov = n * Syt - Sy * St + ridge

    # Only a zero determinant with DET_THR = 0 takes the offset-only branch, to avoid a division by zero.
    if det > 0:
        a = (cov * 16384) // det
        a = min(max(a, 8192), 24576)
        b = (St * 16384 - a * Sy) // (n * 16384)
    else:
        a = GAIN_ONE
        b = (St - Sy) // n
    return a, b


def solve_pixel(n, Sy, St, Syy, Syt, g, o, step, det_thr):
    """New (gain, offset) of one pixel from its sums."""
    result = fit(n, Sy, St, Syy, Syt, det_thr)
    if result is None:
        return g, o
    a, b = result

    a_step = GAIN_ONE + ((a - GAIN_ONE) * step) // 256
    b_step = (b * step) // 256
    g_new = min((g * a_step) // GAIN_ONE, GAIN_MAX)
    o_new = min(max((o * a_step) // GAIN_ONE + b_step, OFFSET_MIN), OFFSET_MAX)
    return g_new, o_new


def solve(sums, gain, offset, band, step, det_thr):
    """Update the band's coefficients from its sums. Returns new gain and offset arrays; sums are not changed."""
    _check_band(band)
    if not 1 <= step <= 256:
        raise ValueError(f"step {step} outside 1..256")
    sums = np.asarray(sums, dtype=np.int64)
    if sums.shape != (BAND_PIXELS, len(SUM_FIELDS)):
        raise ValueError(f"sums must be {BAND_PIXELS}x{len(SUM_FIELDS)}, got {sums.shape}")
    gain = _frame_array("gain", gain, 0, GAIN_MAX).copy()
    offset = _frame_array("offset", offset, OFFSET_MIN, OFFSET_MAX).copy()

    for word in range(BAND_PIXELS):
        row = band * BAND_ROWS + word // WIDTH
        column = word % WIDTH
        n, Sy, St, Syy, Syt = (int(v) for v in sums[word])
        gain[row, column], offset[row, column] = solve_pixel(
            n, Sy, St, Syy, Syt, int(gain[row, column]), int(offset[row, column]), step, det_thr)
    return gain, offset


# NORMALIZATION

def normalize_factor(gain):
    """Common factor k (Q2.14) that brings the mean gain back to one."""
    mean = int(np.asarray(gain, dtype=np.int64).sum()) // PIXELS
    if mean == 0:
        return GAIN_ONE
    return (1 << 28) // mean


def normalize(gain, offset):
    """Rescale all gains to a mean of one about the output level 8192.0. Returns new arrays."""
    gain = _frame_array("gain", gain, 0, GAIN_MAX)
    offset = _frame_array("offset", offset, OFFSET_MIN, OFFSET_MAX)
    k = normalize_factor(gain)

    gain_new = np.minimum((gain * k) // GAIN_ONE, GAIN_MAX)
    offset_new = np.clip(((offset - OUTPUT_MID) * k) // GAIN_ONE + OUTPUT_MID, OFFSET_MIN, OFFSET_MAX)
    return gain_new, offset_new


# LEARNING SCHEDULE

class Chip:
    """Behavioural model of the correction and the learning schedule, one frame at a time.

    Every call of frame() is one whole, well-formed frame. The first frame
    after a cycle may start is captured into slot A and the next into slot B.
    The search, decision, accumulation and solve of that pair are then made
    by learn(), which frame() calls after the frame when its learn argument
    is true. On the chip the search alone takes search_cycles(lanes) core
    cycles (233,472 at 16 lanes, about 2.7 ms), so the frames that arrive
    meanwhile are corrected with the coefficients current at that time. A
    test models this by passing learn=False for those frames, or by calling
    learn() itself between them. A new cycle starts with the frame after the
    learning step.

    The attributes nframes, step, motion_thr, peak_thr, det_thr, learn_en,
    norm_en and freeze hold the register values and may be changed between
    frames. Values out of range act as the registers define (NFRAMES below 2
    as 2, STEP 0 as 1 and above 256 as 256). freeze is looked at when a cycle
    would start, and holds a due solve until it is released. learn_en is
    looked at when a cycle would start and before each later step, so that
    once it is clear no accumulation, solve or normalization starts.
    """

    def __init__(self, lanes=16, nframes=4, step=256, motion_thr=8, peak_thr=16,
                 det_thr=1024, learn_en=True, norm_en=True):
        if not 8 <= lanes <= 24:
            raise ValueError("lanes outside 8..24")
        self.lanes = lanes
        self.nframes = nframes
        self.step = step
        self.motion_thr = motion_thr
        self.peak_thr = peak_thr
        self.det_thr = det_thr
        self.learn_en = learn_en
        self.norm_en = norm_en
        self.freeze = False
        self.frames = 0
        self.cycle_decided = False
        self.band_solved = False
        self.decision = 0
        self.sx = 0
        self.sy = 0
        self.sad_min = 0
        self.last_search = None
        self.reset()

    # REGISTER VALUES IN EFFECT

    @property
    def nframes_effective(self):
        return max(self.nframes & 15, 2)

    @property
    def step_effective(self):
        return min(max(self.step & 0x1FF, 1), 256)

    @property
    def search_cycles(self):
        return search_cycles(self.lanes)

    @property
    def search_time(self):
        return self.search_cycles * CLOCK_PERIOD

    # RESETS AND HOST ACCESS

    def reset(self):
        """Store initialization after rst_n or soft_reset. Register attributes are kept."""
        self.gain = np.full((HEIGHT, WIDTH), GAIN_ONE, dtype=np.int64)
        self.offset = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        self.sums = empty_sums()
        self.band = 0
        self.band_count = 0
        self.band_nframes = self.nframes_effective
        self.phase = PHASE_WAIT
        self.slot_a = None
        self.slot_b = None

    def status_registers(self):
        """Read-only register values that the model knows at frame granularity."""
        return {
            "STATE": self.phase | self.band << 4 | self.band_count << 8 | self.decision << 12,
            "SHIFT_X": to_unsigned(self.sx, 16),
            "SHIFT_Y": to_unsigned(self.sy, 16),
            "SAD_HI": self.sad_min >> 16,
            "SAD_LO": self.sad_min & 0xFFFF,
            "FRAMES": self.frames,
            "STATUS": int(self.cycle_decided) | int(self.band_solved) << 1,
        }

    def clear_status(self):
        self.cycle_decided = False
        self.band_solved = False

    def read_coef(self, row, column):
        return int(self.gain[row, column]), int(self.offset[row, column])

    def write_coef(self, row, column, gain, offset):
        """Host coefficient write: aborts the cycle and clears the active band's sums and frame count."""
        _check_range("gain", gain, 0, GAIN_MAX)
        _check_range("offset", offset, OFFSET_MIN, OFFSET_MAX)
        if not (0 <= row < HEIGHT and 0 <= column < WIDTH):
            return
        self.gain[row, column] = gain
        self.offset[row, column] = offset
        self.sums = empty_sums()
        self.band_count = 0
        self.phase = PHASE_WAIT
        self.slot_a = None
        self.slot_b = None

    # FRAMES

    def frame(self, raw, learn=True):
        """Correct one frame with the current coefficients and return its output pixels."""
        y, out = correct_frame(raw, self.gain, self.offset)
        self.frames = (self.frames + 1) & 0xFFFF

        if self.phase == PHASE_WAIT:
            if self.learn_en and not self.freeze:
                self.slot_a = y
                self.phase = PHASE_CAPTURE
        elif self.phase == PHASE_CAPTURE:
            self.slot_b = y
            self.phase = PHASE_SEARCH

        if learn:
            self.learn()
        return out

    def learn(self):
        """Complete the pending learning step, if any. Returns the search result of a new decision, else None."""
        result = None
        if self.phase == PHASE_SEARCH:
            result = self._decide_and_accumulate()
        if self.phase == PHASE_SOLVE and not self.freeze:
            self._solve_band()
        return result

    def _decide_and_accumulate(self):
        result = search(self.slot_a, self.slot_b, self.motion_thr & 0xFFFF, self.peak_thr & 0xFFFF)
        self.last_search = result
        self.decision = result["code"]
        self.sx = result["sx"]
        self.sy = result["sy"]
        self.sad_min = result["sad_min"]
        self.cycle_decided = True
        self.phase = PHASE_WAIT
        if result["code"] != ACCEPT or not self.learn_en:
            return result

        self.sums = accumulate(self.sums, self.slot_a, self.slot_b, self.band, self.sx, self.sy)
        self.band_count += 1
        if self.band_count >= self.band_nframes:
            self.phase = PHASE_SOLVE
        return result

    def _solve_band(self):
        self.gain, self.offset = solve(self.sums, self.gain, self.offset, self.band,
                                       self.step_effective, self.det_thr & 0xFFFF)
        self.sums = empty_sums()
        self.band_solved = True
        if self.band == BANDS - 1 and self.norm_en and self.learn_en:
            self.gain, self.offset = normalize(self.gain, self.offset)

        self.band = (self.band + 1) % BANDS
        self.band_count = 0
        self.band_nframes = self.nframes_effective
        self.phase = PHASE_WAIT
