Pyrite-NUC specification
========================

Pyrite-NUC corrects the fixed-pattern noise of a 160x120 microbolometer
camera without a shutter. Every 14-bit raw pixel gets its own gain and
offset, and the corrected frame leaves on a second video port. Between
frames the chip measures how the scene moved, compares each pixel with the
value that the previous frame had at the same scene point, and refines the
gains and offsets from those pairs. The chip is built in IHP SG13G2 with an
80-pad ring, runs its core at 87.5 MHz (11.428 ns) and holds twelve
2048x64 single-port SRAMs.

This document fixes the function, the number formats, the schedule, the
memory maps and the pipelines, and derives the main sizes and margins. What
is seen at the pins and registers is in the interface document
(:doc:`interface`). The reference model in ``model/`` implements the
arithmetic below bit for bit.

Data flow
---------

Pixels enter on the west edge, are corrected next to the coefficient banks
and leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Video in
     - ``pyr_vin``
     - port registers on ``vin_pclk``, start-of-frame and end-of-line tags,
       16-entry asynchronous FIFO with Gray pointers
   * - Correction
     - ``pyr_correct``
     - frame and line counting, coefficient read, y = g*x + o, rounding and
       saturation, capture writes into the frame buffer
   * - Coefficient store
     - ``pyr_coef``
     - banks C0 to C4, arbitration (correction, then solver, then SPI),
       initialization to g = 1, o = 0
   * - Frame buffer
     - ``pyr_fbuf``
     - banks F0 to F4, two frame slots, four read streams with a word FIFO
       each, one arbiter per bank, capture write
   * - Correlation
     - ``pyr_corr``, ``pyr_corr_lane``
     - SAD over the 128x96 window for 289 shifts, ``CORR_LANES`` shifts a
       cycle, minimum, sub-pixel fit, edge, peak and motion tests
   * - Interpolation
     - ``pyr_interp``
     - bilinear target from the previous frame at the measured shift
   * - Accumulator
     - ``pyr_accum``
     - read-modify-write of the sum store, one pixel every two cycles
   * - Solver
     - ``pyr_solver``
     - per-pixel 2x2 least-squares fit of one band, coefficient update,
       gain normalization, clearing of the sum store
   * - Video out
     - ``pyr_vout``
     - divide-by-4 output clock, output registers, clock forwarding
   * - Sequencer
     - ``pyr_seq``
     - store initialization, capture, search, decide, accumulate and solve
       schedule, soft reset, BIST hand-over
   * - SPI and registers
     - ``pyr_spi``, ``pyr_regs``
     - mode 0 SPI slave, register file in the core domain, indirect
       coefficient access
   * - Memory BIST
     - ``pyr_bist``
     - March C- over all twelve banks, per-bank result
   * - Wrappers
     - ``pyr_sram``, ``pyr_clock_gate``, ``pyr_clock_mux``, ``pyr_sync``,
       ``pyr_reset_sync``
     - SRAM macro with read register and BIST compare, kit clock gate, test
       clock multiplexer, synchronizers

The chip top ``pyr_chip`` holds the 80 pads and ``pyr_core``. The design is
implemented as one flat level named ``pyrite``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - raw pixel x
     - unsigned integer, 14 bits
     - 0 to 16383
   * - gain g
     - unsigned Q2.14, 16 bits
     - 0 to 3.99994, reset value 0x4000 (1.0)
   * - offset o
     - signed Q13.2, 16 bits, two's complement
     - -8192.0 to 8191.75, reset value 0
   * - corrected value y
     - unsigned Q14.2, 16 bits
     - 0 to 16383.75
   * - output pixel
     - unsigned integer, 14 bits
     - 0 to 16383
   * - shift sx, sy
     - signed, units of 1/16 pixel, 9 bits
     - -136 to 136
   * - SAD
     - unsigned integer, 28 bits
     -

Correction
----------

For a raw pixel x with gain g and offset o::

    p  = g * x                          (30 bits, 14 fraction bits)
    q  = (p + 2048) >> 12               (Q.2, rounded half up)
    s  = q + o                          (signed)
    y  = min(max(s, 0), 65535)          (stored Q14.2 value)
    out = min((y + 2) >> 2, 16383)      (rounded, then saturated)

The saturation after rounding keeps y = 16383.5 and 16383.75 at 16383
instead of wrapping to 0.

The corrected value y is what the frame buffer stores and what the learning
path works on. The output pixel is what leaves on ``vout_data``.

Schedule
--------

The frame buffer has room for two frames, so the learning path works on
pairs of frames captured back to back. One learning cycle has these phases.

1. ``capture``: the next two whole frames, from a frame start on, are
   corrected, sent out and written to slot A (first frame) and slot B
   (second frame). A frame starts at its first pixel. A frame error during
   the capture restarts it at the next frame start, and a frame start that
   finds the previous frame short restarts it with that frame as slot A. A
   capture restarted by a frame error goes on while ``freeze`` is high. An
   error that is found only after the last pixel of slot B has been stored,
   such as an over-long last line of the second frame, does not restart it:
   the stored pair is whole, so the cycle goes on to the search, and
   ``frame_error`` is set as for any other frame.
2. ``search``: the correlation compares slot B (current frame) with slot A
   (previous frame). Frames that arrive meanwhile are corrected and sent out
   but not stored.
3. ``decide``: the minimum, the sub-pixel fit and the tests give either an
   accepted shift or a rejection code. Either outcome sets the status bit
   ``cycle_decided``. A rejection ends the cycle.
4. ``accumulate``: the active band's 1,920 pixels get their targets from
   slot A at the shift, and their sums are updated (3,840 cycles). The band's
   frame count then increases by one, up to 15.
5. ``solve``: once the band's frame count reaches N, the solver updates the
   band's coefficients, clears its sums, sets ``band_solved`` and makes the
   next band active. After band 9 the gains are normalized.

The next cycle waits for the next frame start. The learning path runs only
while ``learn_en`` is set. Once it is clear, no later step starts, and a
capture under way is dropped at once. A search, an accumulation or a solve
under way ends its step, and the cycle then ends. A search that ends so
still sets ``cycle_decided``, an accumulation still raises the band's frame
count, and a solve of band 9 is not followed by the normalization. A solve
held by ``freeze`` finishes its writes once ``freeze`` falls. ``STATE``
then reads phase 1, and no coefficient write follows until ``learn_en`` is
set again. A solve held back by a cleared ``learn_en`` runs after the next
accumulation.

While ``freeze`` (pad or register bit) is high no new cycle starts and the
solver makes no further coefficient write; a solve stopped by ``freeze``
resumes at the pixel where it stopped. A cycle that still waits for its
frame start (phase 1) has not started, so ``freeze`` drops it, and the next
one is armed once ``freeze`` falls. A capture already under way goes on.

Bands are rows 12b to 12b+11 for b = 0 to 9, visited in turn. After each
store initialization (after ``rst_n``, a soft reset or a BIST) learning
starts at band 0 with a frame count of 0. N is the register ``NFRAMES``
(values below 2 act as 2), latched at each store initialization, after each
solve, and at the band clear that follows a coefficient write.

Correlation
-----------

The search window is the central 128x96 block, columns 16 to 143 and rows
12 to 107. The correlation works on the integer part of the stored value,
v = y >> 2 (14 bits). For every shift (dx, dy) with -8 <= dx, dy <= 8::

    SAD(dx, dy) = sum over the window of | B(x, y) - A(x + dx, y + dy) |

with B the current frame (slot B) and A the previous one (slot A). Every
reference pixel lies inside the frame, so no edge rule is needed.

Candidates are numbered k = (dy + 8) * 17 + (dx + 8), 0 to 288, and are
evaluated in that order, ``CORR_LANES`` at a time. The minimum is the
smallest SAD; on a tie the lower k wins. Its four neighbours are
L = SAD(dx - 1, dy), R = SAD(dx + 1, dy), U = SAD(dx, dy - 1) and
D = SAD(dx, dy + 1).

The decision is taken in this order:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 1
     - edge
     - the minimum has abs(dx) = 8 or abs(dy) = 8
   * - 2
     - weak
     - min(L, R, U, D) - SAD_min < 16 * ``PEAK_THR``
   * - 3
     - motion
     - abs(sx) + abs(sy) < ``MOTION_THR``
   * - 0
     - accept
     - none of the above

The sub-pixel part comes from a parabola through three points, in 1/16
pixel, truncated toward zero::

    num = 8 * (L - R)                    (signed)
    den = L + R - 2 * SAD_min            (positive once the peak test passed)
    f   = sign(num) * min(floor(abs(num) / den), 8)
    sx  = 16 * dx + fx,  sy = 16 * dy + fy   (fy from U and D alike)

When the edge or weak test fails, sx and sy are reported as 16 * dx and
16 * dy.

The search runs on the corrected frames. A fixed pattern that is not yet
learned is the same in both frames, so it pulls the minimum toward zero
shift, and the measured shift falls short of the motion until the pattern
is learned. A motion of about a pixel a frame is then either rejected for
too little motion or accepted with a shift that is off by more than half a
pixel. Learning from the initialized table therefore needs a motion of a
few pixels a frame, or a table loaded over SPI that takes out most of the
pattern. With a pattern of 4% gain and 120 counts, for example, the
reference model measures the textured scene of its tests moving 1.0 pixel
a frame at 0.2 to 0.4 pixels and rejects it, while from 2 pixels a frame
on the shift is measured within 0.1 pixel.

Interpolation and accumulation
------------------------------

For each pixel (x, y) of the active band the target is taken from slot A at
(x + sx/16, y + sy/16)::

    ix = x + (sx >> 4),  fx = sx & 15     (arithmetic shift, floor)
    iy = y + (sy >> 4),  fy = sy & 15
    t  = ( (16 - fx) * (16 - fy) * A(ix, iy)     + fx * (16 - fy) * A(ix + 1, iy)
         + (16 - fx) * fy        * A(ix, iy + 1) + fx * fy        * A(ix + 1, iy + 1)
         + 128 ) >> 8

Here A and t are stored Q14.2 values. The target is valid only when
0 <= ix, ix + 1 <= 159, 0 <= iy and iy + 1 <= 119, even where a weight is
zero. The pixel's own value is yv = B(x, y).

Each pixel has a 128-bit sum word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Update on a valid target while n < 15
   * - 3:0
     - n
     - n + 1
   * - 23:4
     - Sy
     - Sy + yv
   * - 43:24
     - St
     - St + t
   * - 79:44
     - Syy
     - Syy + yv * yv
   * - 115:80
     - Syt
     - Syt + yv * t
   * - 127:116
     - zero
     -

A pixel with an invalid target, or with n = 15 already, keeps its word.
With n at most 15 none of the fields can overflow (15 * 65535 < 2^20 and
15 * 65535^2 < 2^36).

Solver
------

For each pixel of the band, with all quantities as exact integers::

    r   = n * DET_THR * 65536                  (ridge term)
    det = n * Syy - Sy * Sy + r                (>= 0)
    cov = n * Syt - Sy * St + r

    if n == 0:           no change to g and o
    if det > 0:                                (fit)
        a = floor(cov * 16384 / det), then limited to 8192 .. 24576
        b = floor((St * 16384 - a * Sy) / (n * 16384))
    else:                                      (offset only, DET_THR = 0)
        a = 16384
        b = floor((St - Sy) / n)

    a2 = 16384 + floor((a - 16384) * STEP / 256)
    b2 = floor(b * STEP / 256)
    g' = min(floor(g * a2 / 16384), 65535)
    o' = min(max(floor(o * a2 / 16384) + b2, -32768), 32767)

a is the fitted slope in Q2.14, b the fitted intercept in Q.2 units, and
STEP (1 to 256) the update step in 1/256. Floors are toward minus
infinity. The word of every pixel of the band is cleared to zero
afterwards, whether or not its coefficients changed.

The ridge term pulls the slope toward one where the pixel's own values
spread little over its n pairs, and the intercept then follows the slope
through the means. It is needed because each pair's target comes from
whichever neighbour, or bilinear mix of neighbours, the shift of that
cycle points to. When the motion changes between the cycles that feed a
band, the targets of one pixel come from different neighbours, and a plain
fit would take their own offset and gain differences, divided by the
pixel's small scene range, as the pixel's gain error. The rule is that
learning at the reset settings must leave a flat scene flatter at every
level, for every N, whether the motion keeps its direction or changes it
from cycle to cycle. With the reset ``DET_THR`` of 1024 the ridge weighs
as much as a spread of the pixel's values of about 2,000 counts rms at
n = 1, so a few pairs move the gain only a little and the offset takes
most of the update, while the gains converge over rounds. A flat pixel
(all y equal) has det = cov = r and keeps a slope of exactly one.

Gain normalization
------------------

The fitted slope is biased below one, because the temporal noise of y
enters Syy and not Syt. Left alone, the mean gain would shrink at every
visit and the image would lose contrast. After band 9 has been solved, and
while ``norm_en`` is set, the solver therefore rescales all gains by one
factor::

    G  = floor(sum of all 19,200 gains / 19,200)
    k  = floor(2^28 / G)                       (up to 2^28; G = 0 leaves k = 16384)
    g' = min(floor(g * k / 16384), 65535)
    o' = min(max(floor((o - 32768) * k / 16384) + 32768, -32768), 32767)

The output level 8192.0 (32768 in Q.2 units) stays where it is, and the
contrast about it returns to that of a mean gain of one.

Memories
--------

All twelve banks are RM_IHPSG13_1P_2048x64_c2_bm_bist behind ``pyr_sram``.

.. list-table::
   :header-rows: 1

   * - Store
     - Banks
     - Map
   * - Frame buffer
     - F0 to F4
     - Row r in bank r mod 5, word base + (r div 5) * 40 + c div 4, 16 bits
       a pixel at bit 16 * (c mod 4); base 0 for slot A and 960 for slot B
   * - Coefficient store
     - C0 to C4
     - Row r in bank r mod 5, word (r div 5) * 80 + c div 2; gain in bits
       15:0 and offset in 31:16 of the half 32 * (c mod 2)
   * - Sum store
     - S0 (bits 63:0), S1 (bits 127:64)
     - word (r - 12b) * 160 + c of the active band b

Each bank uses 1,920 words. Single-pixel writes use the bit mask ``A_BM``.

Every bank's ``A_DOUT`` goes straight into a 64-bit read register, so read
data is usable in the second cycle after the request. The slow-corner access
time of 9.05 ns, 9.50 ns with the 5% derate, leaves about 1.2 ns of the
11.428 ns period after uncertainty and setup, which is no room for logic.

Pipelines
---------

The correction pipeline runs from the FIFO read to the output register in
nine core cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - FIFO read, pixel register, coefficient address
   * - 1
     - coefficient address register at the bank
   * - 2
     - bank access
   * - 3
     - read register
   * - 4
     - bank and half select
   * - 5
     - multiply, first stage
   * - 6
     - multiply, second stage
   * - 7
     - rounding and offset
   * - 8
     - saturation and output rounding
   * - 9
     - output register on the ``vout_pclk`` edge

A FIFO read is issued only in the cycle that lets the pixel reach a
``vout_pclk`` rising edge nine cycles later, so the latency is constant.
Output slots come every 4 core cycles (21.875 MHz), faster than the fastest
input pixel clock (20 MHz), so the FIFO cannot fill in normal operation.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - south pad
     - 11.428 ns (40 ns in ``shift``)
     - almost all logic and all twelve banks
   * - ``vin_pclk``
     - west pad
     - 50 ns or longer
     - port registers and FIFO write side
   * - ``spi_sclk``
     - south pad
     - 100 ns or longer
     - SPI shift register, bit counter and holding registers
   * - ``vout_pclk_div``
     - ``clk`` divided by 4
     - 45.714 ns
     - output registers
   * - ``vout_pclk``
     - generated on its output port
     - 45.714 ns
     - forwarded clock

``vin_pclk`` and ``spi_sclk`` are asynchronous to ``clk``. The correlation
and the solver each sit behind a clock gate that is open only while they
are busy. In ``test_mode`` three test clock multiplexers put ``clk`` on the
other domains, the clock gates are held open, and the reset synchronizers
are bypassed so that the tester controls every reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - What it times
   * - ``func``
     - ``clk`` 11.428 ns, ``vin_pclk``, ``spi_sclk``, ``vout_pclk``
     - ``test_mode`` 0, ``scan_en`` 0
     - the whole design in operation
   * - ``shift``
     - ``clk`` 40 ns on every domain
     - ``test_mode`` 1
     - scan shift and scan capture, with both the scan and the functional
       inputs of every flop timed
   * - ``bist``
     - ``clk`` 11.428 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - BIST paths into and out of the banks

The ``shift`` mode leaves ``scan_en`` free, so that the capture cycle, in
which ``clk`` reaches every domain through the test multiplexers, is timed
as well.

The banks do not hang on the register tree. From release 2.0 they have a
clock spine of their own from the ``clk`` pad: a trunk through the logic
east of the banks, a rail along each of the two channels, and a
``sg13g2_buf_16`` beside each bank's clock pin, fed from the nearest rail
buffer. The register tree's root sits behind a short chain of buffers on
the pad net, long enough that the farthest bank, at the end of over 5 mm
of spine, can still be clocked 0.8 ns ahead of its registers. Delay cells
in front of each bank buffer then set the bank to that aim, counted from
the same registers as the bound below. The releases 1.0 to 1.2 hung each
bank on a tap of the register tree, and a new placement could leave no
tap early enough near the banks farthest from the pad.

The clock trees are built for 0.25 ns of skew. After routing, the
registers of each clock or gated branch must arrive within the skew bound
of their clock at the slow corner, and every bank must be clocked 0.6 to
1.0 ns ahead of the mean of the registers within 300 um of its clock pin,
and at least 0.6 ns ahead of each of them (see Sizes and margins, where
both are derived). Timing itself is judged with the propagated clocks, so
these bounds guard the structure of the trees.

Test
----

Full scan replaces every flop of the design. The spare flops (section
Spare cells) are scan flops too, but they are in no chain. Eight chains run from ``vin_data[7:0]`` to
``vout_data[7:0]`` while ``test_mode`` is high, balanced within 10 flops,
and no chain ends on a synchronizer's first stage. ``pyr_sram`` holds
``A_MEN`` and ``A_BIST_MEN`` low while ``test_mode`` is high, so scan shift
never operates a bank. The tester holds ``spi_cs_n`` low while it shifts,
because a high ``spi_cs_n`` clears the SPI frame registers in test mode
too.

The BIST runs March C- (10 operations a word) on two groups of six banks in
turn, each group spread over the die: group 0 is C0, C2, C4, F0, F2 and S0,
group 1 is C1, C3, F1, F3, F4 and S1, a checkerboard over the four macro
rows. The six banks of a group run in parallel, so one group takes
2,048 x 10 = 20,480 cycles and the whole test 40,960 cycles plus a few for
set-up and the idle cycles around each change of ``A_BIST_EN``, against the
limit of 45,000.

Silicon revision
----------------

``ID[7:5]`` reads the silicon revision, 0 in release 1.0, 1 in release
1.1, 2 in release 1.2 and 3 in release 2.0. The field is not stored in a
register. Each bit is driven by a tie cell of its own in ``pyr_chip``, and
a cell of the other polarity is placed beside it with its output unloaded:

.. list-table::
   :header-rows: 1

   * - Bit
     - Driven by (revision 3)
     - Unloaded cell beside it
   * - ``ID[5]``, ``revision[0]``
     - ``u_rev0_hi`` (``sg13g2_tiehi``)
     - ``u_rev0_lo`` (``sg13g2_tielo``)
   * - ``ID[6]``, ``revision[1]``
     - ``u_rev1_hi`` (``sg13g2_tiehi``)
     - ``u_rev1_lo`` (``sg13g2_tielo``)
   * - ``ID[7]``, ``revision[2]``
     - ``u_rev2_lo`` (``sg13g2_tielo``)
     - ``u_rev2_hi`` (``sg13g2_tiehi``)

The six cells carry a keep attribute, so synthesis neither removes the
unloaded ones nor merges cells of equal value. The bits pass through
``pyr_core`` to the read multiplexer of ``pyr_regs``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``ID[7:5]``
   * - 0
     - 1.0
     - 000
   * - 1
     - 1.1
     - 001
   * - 2
     - 1.2
     - 010
   * - 3
     - 2.0
     - 011

On a given layout, a later revision is set by a change of metal alone.
For every bit that changes, the bit's net is moved from its driving cell to
the cell beside it, and the cell it leaves stays in place, unloaded.
Revision 2 moved ``ID[5]`` from ``u_rev0_hi`` to ``u_rev0_lo`` and
``ID[6]`` from ``u_rev1_lo`` to ``u_rev1_hi``, while ``ID[7]`` stayed on
``u_rev2_lo``. Release 2.0 is a respin of all layers and sets revision 3 in
the RTL: ``ID[5]`` goes back to ``u_rev0_hi``, while ``ID[6]`` and
``ID[7]`` stay where revision 2 put them. The connections in ``pyr_chip``
must change with the metal, so that the changed netlist stays equivalent
to the RTL, and so must the revision that the chip testbench expects.

Spare cells
-----------

Release 1.1 adds spare cells, so that a later fix of the logic needs a
change of metal alone. They are placed in 48 islands over the logic
channels, each island with the same mix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - any small gate, and a constant 1 from an inverter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an and-or or or-and term in one stage
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - a select or a compare
   * - ``sg13g2_buf_2``
     - 1
     - a repeater on a lengthened net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register with asynchronous reset
   * - ``sg13g2_tielo``
     - 4
     - ties the island's inputs, at most 8 pins a cell

That is 13 spare gates and flops an island and 624 in all, 1.04% of the
60,075 placed cells of release 1.0, with 192 tie cells. Every input of a
spare, the flops' clock, reset, scan input and scan enable included, is
tied low by a tie cell of its own island, and every output is open. The
spare flops are in no scan chain and no clock tree. Every name starts
with ``spare_i`` and the island's number: ``spare_i07_nand2_1`` is the
second NAND2 of island 7, and ``spare_i07_tie_0`` the net of its first tie
cell.

The islands are placed so that every register of the design has a spare
flop and a spare gate within 280 um, counted as the Manhattan distance
between cell centres. That distance comes from the wire delay that a fix
on a setup-critical path can afford:

- The worst setup slack of release 1.0 is +1.288 ns, in ``func`` at the
  slow corner. A fix on that path may spend half of it, 0.644 ns, and
  leave the rest as margin.
- The spare gate itself takes about 0.1 ns beyond the gate it extends
  (``sg13g2_nand2_1`` into a small load at the slow corner), which leaves
  0.544 ns for the wire.
- The detour runs to the island and back, twice the distance d. It is
  driven, in the worst case, by a cell of the smallest drive, whose delay
  at the slow corner grows by 4.34 ns a pF (the slope of the
  ``sg13g2_nand2_1`` delay table). The router's signal wire has
  2.07 ohm and 0.173 fF a um, and 0.194 fF at the slow corner's
  capacitance scale of 1.12.
- The added delay is then 4.34 kohm x 0.194 fF x 2d plus half of
  2.07 ohm x 0.194 fF x (2d) squared. It reaches 0.544 ns at 2d = 569 um,
  so d = 284 um, rounded down to 280 um.

The placement of the islands starts from the registers, as the global
placement leaves them in release 2.0 (the registers of the release 1.0
layout in release 1.1), before the cells are legalized: each island centre is first chosen as the register farthest
from the centres chosen before, and the centres are then moved, in a few
rounds, to the middle of the registers nearest to them.

Floorplan
---------

The twelve banks sit in four rows of three on the west side of the core,
with their pin edges facing two horizontal logic channels. Only the
orientations N (pins down) and FS (pins up) are used, so every bank's
Metal2 pins face a channel.

.. list-table::
   :header-rows: 1

   * - Row, bottom up
     - Banks
     - Orientation
   * - 1
     - C0, C1, C2
     - FS, pins up into channel A
   * - 2
     - C3, C4, F4
     - N, pins down into channel A
   * - 3
     - F0, F1, F2
     - FS, pins up into channel B
   * - 4
     - F3, S0, S1
     - N, pins down into channel B

- Channel A holds the coefficient read registers, the correction datapath
  under C1 and C4, and the FIFO at its west end near the video-in pads.
- Channel B holds the frame-buffer and sum-store registers, the accumulator
  under S0 and S1, and the stream arbiters.
- The east region holds the correlation lanes at the mouth of channel B,
  the interpolation, solver, sequencer and BIST controller, the SPI slave
  near its pads, the output registers near the video-out pads, and the
  clock root.
- A 400 um square at the core's north-east corner is reserved for the
  process monitor and temperature sensor. It carries a placement blockage
  and a routing blockage on Metal1 to Metal5, and fill keeps out of it.

Signals route on Metal1 to Metal5, and Metal5 crosses over the banks. The
grid uses Metal1 rails, Metal5 straps over the banks (whose supply pins run
upright on Metal4), and TopMetal1 and TopMetal2 stripes, with the core ring
on TopMetal1 and TopMetal2. The ring's VDD and VSS lines are 10 um wide, 3.0
um apart on TopMetal1 (the sides) and 5.0 um apart on TopMetal2 (the top and
bottom), the kit's recommended space beside TopMetal2 lines wider than 5.0 um
that run side by side for more than 50 um (rule TM2.bR).

Sizes and margins
-----------------

Cell count. The first estimate of the design was about 31,000 cells.
Synthesis at 8 lanes gives about 45,000 (44,964 cells, 8,060 of them
registers, in the synthesis of the recorded layout). The size check takes
its ceiling from a planned count of 62,000 cells, twice the estimate,
because synthesis settings alone move the count by about half. A synthesis
with the same settings that keeps every unit (``make unit-cells``) shows
where the cells lie:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - correlation (``pyr_corr``, 8 lanes)
     - 15,693
     - 2,898
   * - frame buffer (``pyr_fbuf``)
     - 5,961
     - 1,014
   * - solver (``pyr_solver``)
     - 4,403
     - 514
   * - coefficient store (``pyr_coef``)
     - 3,718
     - 866
   * - accumulator (``pyr_accum``)
     - 3,489
     - 457
   * - interpolation (``pyr_interp``)
     - 2,997
     - 412
   * - correction (``pyr_correct``)
     - 2,174
     - 272
   * - bank wrappers (``pyr_sram``, 12)
     - 2,142
     - 780
   * - registers and SPI (``pyr_regs``, ``pyr_spi``)
     - 1,434
     - 370
   * - video input (``pyr_vin``)
     - 1,117
     - 340
   * - sequencer, BIST, video output, synchronizers, clock cells
     - 659
     - 136
   * - core glue (``pyr_core``)
     - 1,414
     - 1
   * - chip
     - 45,202
     - 8,060

The difference from the estimate lies mostly in the correlation, which
alone takes half the estimate. Its lanes' sums, the reference delay lines
with their standby words, the copy of the sums for the minimum search, the
history of sums and the stream word FIFOs hold 2,898 registers, and with
the frame buffer's streams they hold half the registers of the chip.
Buffers and inverters are 9,526 of the cells (21%), mostly fanout trees
on these wide registers.

Area and outline. One bank is 784.48 x 626.7 um, so the twelve take
5.900 mm2. The outline is fixed from the synthesized netlist after the
scan swap, 44,872 cells of 0.850 mm2, so the cells and banks take
6.750 mm2. At the starting utilization of 52% the placeable core must be
6.750 / 0.52 = 12.98 mm2, and with the reserved square (0.16 mm2) the core
is 13.14 mm2. The core takes 7,819 sites of 0.48 um by 926 rows of 3.78 um:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - core
     - 3,753.12 um
     - 3,500.28 um
     - 13.137 mm2, aspect 1.072
   * - placeable core (core less the reserved square)
     -
     -
     - 12.977 mm2, 52.0% utilized at the start
   * - die
     - 4,505 um
     - 4,250 um
     - 19.146 mm2 (die_area_um2 19,146,250)

The core's lower left corner sits at (374.88, 378.0) um, on the routing
grid and on a row boundary, and the margins of 371.7 to 377 um round it
hold the seal ring and bond pads (140 um), the 180 um pad cells and a
band of about 55 um for fill and the pad connections. The banks stand
30 um from the west edge with 80 um between columns, and the two channels
are 380 um (A) and 440 um (B) high. Placement, the clock trees and hold
repair add cells, so the routed core is about 53% utilized.

SRAM read path. The slow-corner access time from ``A_CLK`` to ``A_DOUT`` is
9.05 ns, 9.50 ns with the 5% derate. After 0.35 ns of uncertainty and the
read register's setup, about 1.2 ns of the 11.428 ns period is left for the
wire to the read register, so nothing else fits in that cycle. Clocking
the banks 0.8 ns ahead of their registers gives the path about 2.0 ns.

SRAM input hold. The slow Liberty asks 0.89 to 1.05 ns of hold on
``A_ADDR``, ``A_DIN`` and ``A_BM`` and on the BIST pins, against about
0.35 ns of clock-to-output of the driving flops. The input setup is
negative (-0.6 to -0.9 ns), so the twelve banks are clocked about 0.8 ns
ahead of the registers around them, which leaves the input paths more
than 10 ns and removes most of the hold shortfall. The BIST data and
compare are one bit each, copied to all 64 pins inside the wrapper, so
each bank has about 154 input pins to hold-fix (11 + 64 + 64 + 2 functional,
11 + 2 BIST), some 1,850 in all. The delay cells that still follow are
counted in the cell estimate.

Clock skew. Skew within a clock takes from the setup margin of its
register paths at the slow corner, and adds to the hold delay that repair
must insert at the fast corner. Each clock's bound at the slow corner is
the smaller of two terms, with the paths into and out of the banks left
out because the bank lead sets those:

- Setup term: the worst setup slack of a path between two registers of
  the clock, with ideal clocks after placement at the slow corner. No path
  can lose more than the skew.
- Hold term: with ideal clocks, the shortest register path at the fast
  corner has a hold slack of 0.164 ns (a scan link in the ``shift`` mode,
  which clocks every register from ``clk``). Repair may add at most one
  delay cell to such a path (``sg13g2_dlygate4sd3_1``, about 0.29 ns at
  the fast corner), so the fast-corner skew may reach 0.454 ns. The tree's
  delays grow from the fast to the slow corner by the ratio of its mean
  insertion delays, which gives the term at the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup term (ns)
     - Insertion ratio, slow to fast
     - Hold term (ns)
     - Skew bound (ns)
   * - ``clk``
     - 3.163
     - 2.49
     - 1.132
     - 1.10
   * - ``vin_pclk``
     - 45.160
     - 2.57
     - 1.168
     - 1.15
   * - ``spi_sclk``
     - 47.578
     - 2.75
     - 1.249
     - 1.20
   * - ``vout_pclk_div``
     - 43.554
     - 2.57
     - 1.166
     - 1.15

The hold term binds every clock, and the bound is rounded down to 0.05 ns. The slacks come from ``make
skew-budget`` on the placed layout and the ratios from ``make
clock-report``, both on the layout recorded in the sign-off record. The
clock report holds each clock and gated branch to its bound.

Bank lead. The read path has about 1.2 ns of wire time without a lead,
so every register within 300 um of a bank's clock pin must see the bank
at least 0.6 ns ahead, which leaves the path 1.8 ns. The banks are aimed
at 0.8 ns ahead of the mean of those registers, and the mean must stay
within 0.6 to 1.0 ns. A larger lead at a single register only adds to the
read path and to the bank's input hold, while the bank's input paths keep
more than 9 ns, so the latest register is reported but not bounded. The
flow aims at 0.85 ns by its placement estimate, which reads the lead 0.02
to 0.09 ns longer than extraction does once the layout is routed.

Search cycles. A pass covers ``CORR_LANES`` candidates over the
128 x 96 window in 12,288 cycles, and ceil(289 / L) passes are needed.

.. list-table::
   :header-rows: 1

   * - Lanes L
     - Passes
     - Compute cycles
     - Limit 240,000 x 16 / L
     - Left for overheads
   * - 8
     - 37
     - 454,656
     - 480,000
     - 25,344
   * - 16
     - 19
     - 233,472
     - 240,000
     - 6,528
   * - 24
     - 13
     - 159,744
     - 160,000
     - 256

Under four cycles of overhead a window row remain at 16 lanes, so each
reference row runs through a double-buffered delay line, and at 24 lanes
the next pass's first rows must be fetched during the last row of the
current pass.

BIST cycles. Two groups of six banks, 2,048 words and 10 operations a word,
take 40,960 cycles plus the set-up and the idle cycles around each change
of ``A_BIST_EN``, against 45,000.

Pixel latency. Nine core cycles from the FIFO read to the output register
(see Pipelines), against 12.

Sum store. One pixel every two cycles, a read and a write, so a band of
1,920 pixels takes 3,840 cycles.
