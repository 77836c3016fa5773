Respin of release 2.0
=====================

The 2.0 layout was built again by the full flow (``make finish``) from RTL,
constraints and a clock-tree script that fix four faults, design review
rows V3 to V6. The floorplan, pads, pins, power grid and the rest of the
flow are those of release 2.0, and ``ID[7:5]`` still reads 3. The flow ran
in about 20 minutes on this machine, and a rebuild of the 2.0 commit
(5746daf) beside it gave that release's DEF again (sha256
``fb6038a9…``), which the probes below read.

Learning under changing motion (V3)
-----------------------------------

Each band solve fits t = a*y + b for every pixel over the pairs that its
band gathered. When the motion changes between those cycles, each pair's
target comes from another neighbour, and with few pairs and a small scene
range the slope took the neighbours' offset and gain differences as the
pixel's gain error. At the reset ``STEP`` of 256 that fit replaced the
coefficients at every solve. The solver now adds the ridge term
r = n * ``DET_THR`` * 65536 to the determinant and the covariance, and
``DET_THR`` resets to 1024 (specification, section Solver).

Before the RTL changed, the model tried the plain fit, offset only and
ridge weights of 16, 256, 1024 and 4096, over N = 2, 4 and 15 with
random, turning and fixed directions, two seeds and four rounds each (a
scratch loop, not committed). Offset only fell at every level but left
the gains, 16 still diverged, 256 fell slowly at N = 2, and 1024 and 4096
fell at every level in every round. 1024 learned the gains faster with a
fixed direction, so it became the reset value.

The table gives the committed loop, ``learn_rounds()`` of
``tests/model/test_learning.py`` of 23c5be2, run with the old fit (the
``model/pyrite_model.py`` of 6e9b46e) and with the ridge. The camera has a pattern of 4% gain
and 120 counts and 1 count of noise, and watches the blurred-noise scene
(1,000 to 7,000 counts) moving 2.3 pixels a frame. Each entry is the rms
spread of flat frames at 2,500 / 5,000 / 7,500 counts, before learning
and after each round of ten bands.

.. list-table::
   :header-rows: 1

   * - Motion, N, seed
     - Before
     - Old fit, rounds 1 / 2 / 3
     - Ridge, rounds 1 / 2 / 3
   * - random, 4, 1
     - 154 / 231 / 320
     - 277 / 207 / 598, 277 / 181 / 578, 240 / 155 / 491
     - 114 / 114 / 184, 72 / 72 / 150, 62 / 53 / 118
   * - random, 4, 2
     - 156 / 233 / 322
     - 324 / 192 / 625, 283 / 154 / 526, 261 / 145 / 488
     - 106 / 97 / 172, 74 / 61 / 135, 62 / 48 / 113
   * - random, 2, 1
     - 154 / 231 / 320
     - 355 / 256 / 749, 422 / 283 / 868, 469 / 326 / 984
     - 123 / 120 / 184, 93 / 89 / 161, 81 / 70 / 143
   * - random, 2, 2
     - 156 / 233 / 322
     - 410 / 248 / 765, 461 / 264 / 857, 542 / 302 / 989
     - 131 / 126 / 188, 98 / 84 / 156, 86 / 68 / 141
   * - turning, 2, 1
     - 154 / 231 / 320
     - 352 / 244 / 736, 412 / 284 / 857, 490 / 337 / 1011
     - 106 / 101 / 169, 88 / 77 / 147, 80 / 70 / 137
   * - turning, 2, 2
     - 156 / 233 / 322
     - 380 / 217 / 704, 438 / 252 / 808, 483 / 296 / 931
     - 114 / 103 / 169, 96 / 80 / 147, 85 / 71 / 137
   * - fixed (2.3, 0.4), 2, 1
     - 154 / 231 / 320
     - 117 / 140 / 220, 149 / 126 / 270, 170 / 135 / 334
     - 129 / 128 / 181, 113 / 105 / 155, 99 / 96 / 146
   * - random, 15, 1
     - 154 / 231 / 320
     - 113 / 96 / 245, 61 / 50 / 132
     - 80 / 78 / 154, 42 / 42 / 91
   * - random, 8, 1
     - 154 / 231 / 320
     - 174 / 132 / 373, 117 / 84 / 255
     - 89 / 87 / 168, 56 / 52 / 117

Every decision in these runs was an accept. The model test
``test_changing_motion_flattens_every_level`` asserts that every level
falls in every round for five of these cases (random at N = 2, 4 and 15,
turning and fixed at N = 2). On the old fit four of the five fail; the
random case at N = 15 passes there too.

What this does not show:

- The gains converge slowly at N = 2. After three rounds the 7,500-count
  level still spreads 137 to 143 counts.
- A camera close to flat (2% and 40 counts, 64 / 107 / 155 before) at
  N = 2 gave 65 at 2,500 counts after the first round for one of two
  seeds in the scratch loop, one count above the start, and fell in the
  later rounds. The offsets are learned at the scene's mean level, so the
  gain error at 2,500 counts stays until the gains move.
- The chip runs the same formula as the model bit for bit on the cases
  of the solver unit bench and the chip testbench, not on these loops.

Band frame count at N = 15 (V4)
-------------------------------

The count wrapped from 15 to 0, so at ``NFRAMES`` 15 a solve held back by
a cleared ``learn_en`` never followed the next accumulation. It now
saturates. The sequencer unit bench holds the case (fourteen
accumulations, ``learn_en`` cleared in the fifteenth, set 8,000 cycles
later, and the sixteenth must be followed by the solve of band 0). On the
RTL before the fix it failed with::

   FAIL at 927588000: sixteenth accumulation at N = 15: phases 2 3 4 1 , expected 2 3 4 5 1
   FAIL at 927588000: solves after the sixteenth accumulation at N = 15: got 0, expected 1

Video outputs through a soft reset (V5)
---------------------------------------

``u_vout_reset`` took the soft reset, which cleared the output registers
at a core edge. It now takes ``rst_n`` alone, and the outputs clear at
the next ``vout_pclk`` rise from the slot that the datapath has cleared.
The chip testbench's output monitor now fails any change of
``vout_data``, ``vout_fv`` or ``vout_lv`` more than 18 ns after a
``vout_pclk`` rise in every run, and the ``resets`` run writes a soft
reset in mid-line twice, two core cycles apart. On the RTL before the fix
``resets`` failed with::

   ERROR at 5973.867 us: vout timing: vout_data changed 22.9 ns after the vout_pclk edge
   ERROR at 6002.935 us: soft reset in mid-line: vout_data changed 22.9 ns after the vout_pclk edge

It failed at a 10.0 ns core period too (20.0 ns), and passes at both now.
The planted fault ``vout_soft_reset`` puts the old reset back.

SPI input budget and BIST read launch (V6)
------------------------------------------

``spi_mosi`` is now budgeted from the falling edge of ``spi_sclk``, where
the host changes it, so the slave's path has 5 ns at 10 MHz instead of
55 ns. ``A_BIST_CLK``, from which the banks clock their arrays in a
memory test, now hangs on each bank's buffer beside ``A_CLK``, from which
the kit's timing model gives the read.

The probes are OpenROAD sessions on each final DEF, extracted with the
kit's rules at 1.12 times their capacitance, with the slow Liberty and
``constraints/bist.sdc`` of 23c5be2 and later (not committed). The
real BIST read slack of the 2.0 layout is its timed read slack less the
bank's ``A_BIST_CLK`` lag.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - 2.0 layout
     - First respin layout (f988003)
     - Respin layout (ec9a289)
   * - ``spi_mosi`` setup slack, falling-edge budget
     - +0.961 ns
     - +1.501 ns
     - +1.598 ns
   * - ``A_BIST_CLK`` after ``A_CLK``, by bank
     - 0.27 (F4) to 0.98 ns (F0)
     - 0.00 ns at every bank
     - 0.00 ns at every bank
   * - bank read slack as timed
     - +1.277 ns (F4)
     - +1.236 ns (F4)
     - +1.366 ns (F4)
   * - bank read slack at the BIST launch
     - about +0.90 ns (C1, 1.529 - 0.63)
     - as timed
     - as timed

Hold repair kept four delay cells (2.1 ns) on ``spi_mosi`` to the SPI
shift register in the first respin layout. They serve the ``shift`` mode, where
``spi_mosi`` is a tester input timed against ``clk`` (hold slack +1.906 ns
there in the probe), while the ``func`` hold slack of that path is
+51.6 ns.

Layout and sign-off
-------------------

The first respin layout (commit f988003) routed with no overflow and no
marker, and its recorded run rec21 failed two items (``runs/signoff.rst``):

- The clock report read F4 0.595 ns ahead of its earliest neighbour,
  against 0.6 ns. After routing, the banks on the lower rail (C0 to C4
  and F4) read their mean lead 0.13 to 0.17 ns below the tree stage's
  estimate, where the upper rail's stayed within 0.03 ns, and the 5746daf
  layout lost 0.03 to 0.09 ns on both. A floor on the earliest neighbour
  at the tree stage did not bind, because the spread appears only after
  routing. The lower rail's banks are now aimed 0.12 ns further ahead.
- The 800 um window from (2400, 2400) held 24.73% of Metal2 against 25%.
  Metal2 fill gained a pass of 1.0 um squares, the kit's least fill width,
  which took that window to 26.70% by a count of the new GDS.

The clock report on the second layout (commit ec9a289), slow corner: lead
on the mean of the core clock registers within 300 um, and on the
earliest of them.

.. code-block:: text

   bank                          lead_ns  lead_min_ns
   u_core/u_bank_c0/u_macro      0.800    0.784
   u_core/u_bank_c1/u_macro      0.858    0.798
   u_core/u_bank_c2/u_macro      0.796    0.721
   u_core/u_bank_c3/u_macro      0.793    0.751
   u_core/u_bank_c4/u_macro      0.801    0.749
   u_core/u_bank_f0/u_macro      0.937    0.844
   u_core/u_bank_f1/u_macro      0.845    0.800
   u_core/u_bank_f2/u_macro      0.848    0.803
   u_core/u_bank_f3/u_macro      0.920    0.847
   u_core/u_bank_f4/u_macro      0.834    0.750
   u_core/u_bank_s0/u_macro      0.858    0.824
   u_core/u_bank_s1/u_macro      0.858    0.811
   clock report: PASS slow corner
   clock report: PASS fast corner

The figures of the 5746daf layout come from its recorded run rec20 and
its reports, those of the respin from its recorded run rec23 and the
reports of its build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5746daf layout
     - Respin (ec9a289)
   * - setup slack, worst mode and corner
     - +1.394 ns
     - +1.386 ns (C3 read register)
   * - hold slack, worst mode and corner
     - +0.056 ns
     - +0.014 ns (C2 byte mask pin, slow corner)
   * - cells (no fillers, no pad ring)
     - 57,703
     - 58,385
   * - hold cells added at the tree stage
     - 987
     - 736
   * - register tree root delays
     - 6
     - 8
   * - power, sustained workload
     - 50.26 mW
     - 49.67 mW
   * - static IR drop, worst rail
     - 0.35%
     - 0.35%
   * - spare reach
     - 275.6 um
     - 258.4 um

The hold margin is thinner than in the 5746daf layout because the lower
rail's banks now lead by more, which takes from their input hold.
