Own checks
==========

TopMetal2 space beside wide lines
---------------------------------

``make wide-space`` (``scripts/wide_space.py``) checks the kit's
recommended rule TM2.bR on the final GDS: 5.0 um between TopMetal2 lines
where one of them is wider than 5.0 um and they run side by side for more
than 50 um. The three values are read from the kit's KLayout rule table.
A pair of TopMetal2 edges closer than the space over a projected run
longer than the run is a marker when one of its edges lies on a part of a
line wider than the width; a line of exactly 5.0 um is not wide. Each
marker is printed with its centre, and the check fails on any marker, on
a GDS without TopMetal2 and on a rule table without the three values.

- On the layout of commit 23a94ce, rebuilt in the working tree to its
  DEF sha256 ``75ec0c28…0f195b4f8677``, it failed with 2 markers, at
  (2251.44, 361.50) and (2251.44, 3894.78): the core ring's VDD and VSS
  lines on TopMetal2, 10 um wide and 3.0 um apart over 3,783.12 um. The
  sign-off command's drc had passed on that layout in rec23 and rel10.
- On the layout of commit ce87d26, built in the working tree, whose ring
  keeps 5.0 um between its TopMetal2 lines, it passed with 0 markers in
  4 s. Of its 528 TopMetal2 polygons 270 hold wide parts. The 80 pairs
  closer than 5.0 um over more than 50 um are all between the 3.33 um
  straps from the pad ring to the core ring, 4.26 um apart, none wide.
- After the release run rel11 (clean clone of ce87d26), ``make
  own-checks`` ran it on the clone's GDS: 0 markers, with the same counts.
- Probe layouts of two 400 um lines, not committed, gave a marker at gaps
  of 3.0 and 1.0 um between 10 um lines, at 3.0 um between lines of 5.0
  and 5.2 um, and between 10 um lines 50.01 um long at 3.0 um; none at
  5.0 um between 10 um lines, at 3.0 um between two 5.0 um lines, or
  between 10 um lines 50.0 um long. The kit's deck, run on the same
  probes on its back-end rules with the recommended rules on, reported no
  TM2.bR marker at 3.0 um, and TM2.b at 1.0 um.

Respin of release 2.0
---------------------

``make own-checks`` ran after the release run rel11 (clean clone of
commit ce87d26) on the full flow's layout, and every check passed, with
the figures below, which are also those of the run after the recorded run
rec23 (clean clone of commit 77581b4, layout of ec9a289, whose DEF differs
from ce87d26's only in the special nets), where every check then in the
set passed too:

- scan shift through 8 chains, seven of 1,008 flops and one of 1,007
  (8,063 flops, the 96 spare flops in no chain), with 16 lockup latches,
  every flop measured and agreeing;
- scan capture of 6 patterns over the eight chains: 48,378 bits of 8,063
  flops compared with the netlist's next state, none failed and 8,837
  changed by capture; 768 of the flops are bank-fed and unknown when the
  banks read unknown (weaknesses below);
- four-state reset of the RTL (388 probes) and of the routed netlist
  (204 probes, 7,407 register cells, the 768 bank read registers left
  out);
- pixel latency 9 cycles for all 57,600 pixels, sum-store 1,920 pixels in
  3,839 cycles, and the pixel clock stops (39 cases, with the outcomes of
  the table below);
- floorplan at the stitch and final stages, with every design flop within
  258.4 um of a spare flop and a spare gate (the worst is
  ``u_core/u_coef/bank_bm[144]``), and the reserved square empty in the
  DEF and the GDS;
- the clock report at both corners, with the bank leads of
  ``runs/respin20.rst``;
- after rel11 only, TopMetal2 space beside wide lines (above).

``make unit-benches`` passed after them in both runs: control 13 of 13 (BIST 40,968
cycles from start to done), corr 3 of 3, learn (interp, accum, solver)
and video 3 of 3.

Release 2.0
-----------

``make own-checks`` ran after the release runs rel6 (commit 5dce09a),
rel7 (commit 7e6639c) and rel9 (commit 5746daf, with the pixel clock
check below) on the full flow's layout, the same DEF in all three, and
every check passed each time: scan shift and capture
through 8 chains of 1,007 and 1,008 flops (8,061 flops, the 96 spare flops
in no chain); four-state reset of the RTL (388 probes) and of the routed
netlist (204 probes, 7,405 register cells); pixel latency 9 cycles;
sum-store 1,920 pixels in 3,839 cycles; floorplan, with every design flop
within 275.6 um of a spare flop and spare gate; reserved square; and the
clock report at both corners, with ``clk`` skew 0.275 ns at the slow
corner and the banks 0.754 to 0.898 ns ahead of the mean of their
neighbours and at least 0.689 ns ahead of each (``runs/release20.rst``).
``make unit-benches`` passed after each.

Pixel clock stops
-----------------

The check ``pclk`` of ``make sim-checks`` (``tests/pclk/pclk_tb.sv``)
stops ``vin_pclk`` low and starts it again around a soft reset, an
``rst_n`` pulse and a BIST, and after a frame, and it requests a BIST in
mid-frame at slow pixel clocks. Learning is off, so every pixel leaves
unchanged and is compared exactly. In the table, k is the number of rising
edges with ``vin_fv`` low after the restart, and n the number of edges
after the one that takes a frame's last pixel before the clock stops. On
the 2.0 RTL the check passed in the four-state simulator in 14 s (151.3 ms
simulated), and Verilator gave the same table:

.. list-table::
   :header-rows: 1

   * - Case
     - Setting
     - Outcome
   * - soft reset or ``rst_n``, clock stopped before it
     - k = 0, 1, 2
     - first frame dropped whole, next frame whole
   * - soft reset or ``rst_n``, clock stopped before it
     - k = 3, 4, 6
     - both frames whole
   * - BIST, clock stopped before the start
     - k = 0 to 6
     - both frames whole
   * - BIST, clock stopped 5 us after the start
     - k = 0
     - first frame dropped whole, next frame whole
   * - BIST, clock stopped 5 us after the start
     - k = 1 to 6
     - both frames whole
   * - BIST, clock stopped before the start and restarted in the test
     - k = 0 to 6
     - frame sent during the test dropped whole, the two after it whole
   * - clock stopped after a frame
     - n = 0, 1
     - frame whole, but ``vout_fv`` stays high and the last pixel leaves
       only after the restart
   * - clock stopped after a frame
     - n = 2, 3
     - frame whole, ``vout_fv`` falls while the clock is stopped
   * - BIST requested in mid-frame
     - ``vin_pclk`` 50, 200, 400 and 1,000 ns
     - frame before the test whole and ended before ``irq``, BIST pass,
       frame after it whole

No case set ``fifo_overflow`` or ``frame_error``. The check fails when a
case that keeps the host rules of erratum E4 (k of 3 or more, n of 2 or
more) or the BIST procedure loses or damages a frame, when any frame comes
out partial, or when an error bit is set. The drops at k below 3 are
printed as found, and the integration notes and design review row V1 now
give them from this run. At 400 and 1,000 ns a probe copy of the bench,
not committed, saw the BIST taken 142 and 751 ns before the frame's last
pixel reached the FIFO; the pixel still came out.

Core period
-----------

The simulation checks (``reset``, ``latency``, ``sumstore`` and ``pclk``)
take the core period from the design file's first clock, which
``scripts/sim_checks.py`` passes to the benches as a define; a bench built
without it does not compile, and a design file without the clock fails the
check. The core clock starts 1 ps late with its period rounded to 4 ps, so
no input of the chip changes in the time step of a clk edge, and each bench
fails a run in which one does. All four passed at 11.428 and 10.0 ns, and
each broken input failed at both (``runs/bench_period.rst``).

Release 1.1
-----------

``make own-checks`` ran after the release runs rel3 (commit 213110b) and
rel4 (commit 21923db) on the layout of release 1.1, and every check
passed in both: scan shift through 8 chains of 1,007 and 1,008 flops with
16 lockup latches; scan capture of 48,360 bits of 8,060 flops; four-state
reset of the RTL (388 probes) and of the routed netlist (204 probes and
7,404 register cells, the 96 spare flops among them, which their tied
reset holds known); pixel latency 9 cycles; sum-store 1,920 pixels in
3,839 cycles; floorplan, reserved square and clock report.
The clock figures below are those of release 1.0 within 3 ps of
insertion, since release 1.1 carries its tree: ``clk`` skew 0.493 ns at
the slow corner, banks 0.723 to 0.960 ns ahead of the mean of their
neighbours and at least 0.654 ns ahead of each.

The checks that count flops and clock sinks count the spare cells apart:

- The floorplan check lists the spare cells by master and island, fails
  an untagged spare, a spare of another master, an input not tied to a
  tie cell of its own island, a spare output that drives a net, a tie
  cell with more than 8 pins and a spare flop in a chain, and measures
  the largest distance from a register of the design to its nearest spare
  flop and spare gate against the 280 um of the specification. On the
  routed layout: 624 gates and flops and 192 tie cells in 48 islands of 17
  cells, every one of the 8,060 design flops within 248.2 um (the worst
  is ``u_core/u_bank_s0/read_q[57]``).
- The clock report leaves the 96 spare flops out of the sinks, fails a
  spare flop that has a clock, and lists the outputs without a load: the
  624 open spare outputs, and the three unloaded revision tie cells
  ``u_rev0_lo``, ``u_rev1_hi`` and ``u_rev2_hi``.
- Scan shift and scan capture count the 96 spare flops apart from the
  8,060 chained ones, and fail a spare flop listed in a chain.

Broken inputs of release 1.1:

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Outcome
   * - floorplan, spare reach
     - the first island plan (farthest-first centres alone), judged against
       a bound of 250 um
     - fail: 36 of 8,060 flops had no spare flop and gate within 250 um,
       the worst at 305.2 um; the islands were then refined
   * - floorplan, chains (fault ``unchained_flop``)
     - a scan flop outside the islands added to the DEF in no chain
     - fail: ``1 scan flops are in no chain, such as unchained_q``
   * - clock report (fault ``flop_clock_tied``)
     - a design flop's clock pin moved onto a tie net
     - fail: ``1 sinks without exactly one clock``
   * - scan shift, spares
     - a chain list with a spare flop in place of a chained one
     - fail: ``1 spare flops are listed in a chain`` and the flop it
       replaced in no chain
   * - ECO filler check
     - a copy of the final DEF with ``FILLER_0_16`` moved by one site
     - fail: ``start filler FILLER_0_16 moved or went without a new cell
       over it``
   * - strict antenna report
     - a test layout with Metal1 ratios of 300 and 210
     - fail on the first, pass on a copy with the second alone

Release 1.0
-----------

These are the targets that the sign-off command does not measure. Each is
a script of the project, run by ``make own-checks`` on the layout of commit
cab9ace (run own2), and each was made to fail once on a broken input.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - scan shift through the routed netlist (``make scan-shift``)
     - 8 chains from ``vin_data[7:0]`` to ``vout_data[7:0]``, balanced
       within 10 flops
     - pass: every chain repeats its random stream after exactly its
       listed length, 1,007 or 1,008 flops, spread 1, 16 lockup latches,
       no unknown bit after the fill; 1,008 shift cycles a pattern,
       40.32 us at 25 MHz
   * - four-state reset, RTL (``make sim-checks``)
     - no control output unknown after reset
     - pass: 388 probes (ports, bank control pins, clock gates, resets,
       unit states and valid flags), none unknown in the last 4 reset
       cycles or 3,016 cycles after release
   * - four-state reset, routed netlist (``make sim-checks-netlist``)
     - the same
     - pass: 204 port and pin probes and 7,308 register cells; the 768 bank
       read registers, which take ``A_DOUT`` every cycle, are left out
   * - scan capture through the routed netlist (``make scan-capture``)
     - the unloaded state equals the next state of the same state
       deposited into the registers and clocked once
     - pass: 6 patterns, 48,360 bits of 8,060 flops, none unknown or
       different, 10,095 changed by the capture; 7,062 tester cycles,
       282.5 us at 25 MHz
   * - pixel latency (``make sim-checks``)
     - at most 12 core cycles from the FIFO read, constant
     - pass: 9 cycles for all 57,600 pixels of three frames
   * - sum-store rate (``make sim-checks``)
     - one pixel every two cycles
     - pass: 1,920 pixels of band 0 in 3,839 cycles, 2.000 cycles a pixel
   * - utilization and aspect (``make check-floorplan-final``)
     - 52% at the start, aspect 1 to 1.25
     - pass: 52.5% at placement and after stitching, 52.8% routed,
       aspect 1.072
   * - reserved square (``make check-reserved``)
     - no shape on Metal1 to Metal5, vias included, in the routed DEF and
       in the final GDS with fill
     - pass: none in either
   * - clock skew and insertion (``make clock-report``)
     - each clock's skew within its bound at the slow corner (1.10 ns for
       ``clk``), every bank 0.6 to 1.0 ns ahead of the mean of its
       neighbours and at least 0.6 ns ahead of each
     - pass: see below

Clock figures, late arrivals at the slow corner and early ones at the
fast corner, with extracted parasitics and the 5% derates. The bounds
are derived in the specification (Pyrite-NUC specification, section Sizes
and margins).

.. list-table::
   :header-rows: 1

   * - Clock or branch
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Bound, slow (ns)
     - Skew, fast (ns)
   * - ``clk``, all registers
     - 7,647
     - 2.501 to 2.994
     - 0.493
     - 1.10
     - 0.224
   * - ``clk``, free-running
     - 4,235
     - 2.554 to 2.994
     - 0.440
     - 1.10
     - 0.171
   * - ``clk``, behind the correlation gate
     - 2,898
     - 2.501 to 2.644
     - 0.142
     - 1.10
     - 0.071
   * - ``clk``, behind the solver gate
     - 514
     - 2.593 to 2.688
     - 0.095
     - 1.10
     - 0.035
   * - ``vin_pclk``
     - 317
     - 1.806 to 1.950
     - 0.144
     - 1.15
     - 0.049
   * - ``spi_sclk``
     - 78
     - 1.547 to 1.689
     - 0.142
     - 1.20
     - 0.055
   * - ``vout_pclk_div``
     - 18
     - 5.377 to 5.412
     - 0.035
     - 1.15
     - 0.014

The twelve banks lead the mean of the registers within 300 um of their
clock pins by 0.723 to 0.960 ns at the slow corner, and each such register
by at least 0.654 ns (bank F4, whose neighbours include the solver's
gated registers). The largest lead at a single register is 1.175 ns
(bank C2, at a coefficient address register), which only lengthens the
read path and the bank's input hold, so it is reported and not bounded.
The free-running branch is latest at the coefficient store's bank
registers in channel A, and the gated branches are up to 0.37 ns earlier
than their free-running neighbours there.

Broken inputs
-------------

The layout checks were broken on copies of the first route's netlist,
chain list and layout, and the simulation checks on copies of the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Outcome
   * - scan shift
     - one link of chain 3 moved to skip a flop
     - fail: chain 3 measured 1,007 of 1,008 listed, 626 mismatches
   * - scan shift
     - one scan input crossed to chain 4, or cut
     - fail: no delay found, or 1,264 unknown bits
   * - four-state reset, RTL
     - reset of the sequencer's ``stream_owner`` register removed
     - fail: ``u_core.stream_owner`` unknown in all 3,020 samples
   * - four-state reset, netlist
     - reset pin of that register tied high
     - fail: 24 register cells unknown
   * - pixel latency
     - one more register stage before the output registers
     - fail: 13 cycles
   * - sum-store rate
     - accumulator stalled two cycles after every 32nd pixel
     - fail: 3,957 cycles for the band
   * - pixel clock stops
     - one more pixel clock register behind the port's open synchronizer
       (2.0 RTL)
     - fail: the soft reset and ``rst_n`` cases drop the first frame at
       k = 3
   * - scan capture
     - ``A_MEN`` of bank C0 tied high, so that the bank runs in test mode
     - fail: 182 bits of chain 0 differ from the deposited next state
   * - reserved square, DEF
     - a Metal3 stripe added to the VDD net inside the square
     - fail: 1 shape, Metal3 30/0
   * - reserved square, DEF
     - a ``sg13g2_buf_1`` placed inside the square
     - fail: 22 shapes of its LEF abstract on Metal1. The first version of
       the check read the cells of a DEF empty and passed this input, so
       the DEF is now read with every cell drawn from its LEF.
   * - reserved square, GDS
     - a Metal4 fill square, or a ``sg13g2_buf_1`` placed inside the square
     - fail: 1 shape (Metal4 50/22), or 10 Metal1 shapes of the cell
   * - floorplan
     - chain list without chain 5
     - fail: 7 chains, 1,007 flops in no chain
   * - clock report
     - skew bound of every clock lowered to 0.45 ns
     - fail: ``clk`` all registers, 0.493 ns
   * - clock report
     - least lead at each neighbour raised to 0.70 ns
     - fail: bank F4 leads its earliest neighbour by 0.654 ns

A missing file, a compile error, an unreadable line and a time-out each
end a check with FAIL and a non-zero exit.

Limits of these checks
----------------------

- The scan simulations have no delays. They show the order and length of
  each chain and that capture through the chains gives the netlist's own
  next state, not the shift or capture timing, which the ``shift`` mode's
  timing covers.
- The scan capture check compares the netlist with itself, so it is blind
  to wrong logic: a flop's D input tied to a constant, two D inputs
  swapped, or one flop's scan enable tied high all pass it. The
  equivalence check holds ``test_mode`` and ``scan_en`` at 0, so nothing
  checks the logic in test mode. Six random patterns give no fault
  coverage, and ``rst_n`` is not pulsed in capture.
- The 768 bank read registers capture the banks' outputs, which the
  simulation model gives as random data and which are unknown on silicon.
- The reserved square check counts shapes on Metal1 to Metal5 and the vias
  between them. It does not judge TopMetal1 and TopMetal2, which the power
  grid crosses the square on.
- The RTL reset run hides an unknown that equal inputs of a multiplexer
  merge; the netlist run sees it, so both are run. The first 100 ns after
  reset release are not sampled.
- The latency run covers two pixel clocks with reset coefficients and
  capture writes running, not solver or SPI coefficient traffic during a
  frame.
- The sum-store run covers one band at one shift.
- The pixel clock check stops the clock low, ends every frame with
  ``vin_fv`` and ``vin_lv`` falling together, and runs with learning off,
  on the RTL of release 2.0 alone. Frames under capture for a learning
  cycle are not stopped.
- The clock report extracts with the kit's nominal rules at both corners,
  while the sign-off command scales the capacitance by 1.12 and 0.88.
  A bank clock moved to a late tap could not be shown failing, since a
  rewired layout can't be extracted without routing it again.
- The spare reach is the Manhattan distance between cell centres, not the
  length of a routed detour, which can be longer around the banks. The
  floorplan check does not judge which spare kinds a register's nearest
  island lacks, since every island holds the same mix.
- The ECO filler check compares names, masters and places of fillers; it
  does not judge the new fillers, which the sign-off's drc and grid checks
  see in the GDS and the DEF.
