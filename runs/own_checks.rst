Own checks
==========

These are the targets that the sign-off command does not measure. Each is
a script of the project, run by ``make own-checks`` on the layout of commit
142ffb7 (run own1), and each was made to fail once on a broken input.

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
   * - clock skew and insertion (``make clock-report``)
     - skew within 0.6 ns in each branch at the slow corner, banks 0.6 to
       1.0 ns ahead
     - pass: see below

Clock figures, late arrivals at the slow corner and early ones at the
fast corner, with extracted parasitics and the 5% derates:

.. list-table::
   :header-rows: 1

   * - Clock or branch
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Skew, fast (ns)
   * - ``clk``, all registers
     - 7,647
     - 2.823 to 3.396
     - 0.572
     - 0.240
   * - ``clk``, free-running
     - 4,235
     - 2.870 to 3.396
     - 0.526
     - 0.193
   * - ``clk``, behind the correlation gate
     - 2,898
     - 2.823 to 3.010
     - 0.187
     - 0.058
   * - ``clk``, behind the solver gate
     - 514
     - 3.012 to 3.146
     - 0.134
     - 0.047
   * - ``vin_pclk``
     - 317
     - 1.997 to 2.076
     - 0.079
     - 0.032
   * - ``spi_sclk``
     - 78
     - 1.595 to 1.738
     - 0.144
     - 0.049
   * - ``vout_pclk_div``
     - 18
     - 5.786 to 5.812
     - 0.026
     - 0.011

The twelve banks are clocked 0.685 to 0.976 ns ahead of the registers
within 300 um of their clock pins at the slow corner. The latest registers
are the read registers beside the west banks, furthest from the clock pad.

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
   * - floorplan
     - chain list without chain 5
     - fail: 7 chains, 1,007 flops in no chain
   * - clock report
     - bank lead bound raised to 0.8 ns
     - fail: four banks lead by 0.669 to 0.792 ns

A missing file, a compile error, an unreadable line and a time-out each
end a check with FAIL and a non-zero exit.

Limits of these checks
----------------------

- The scan simulation has no delays. It shows the order and length of each
  chain, not the shift timing or the need for each lockup latch, which the
  ``shift`` mode's timing covers. The capture cycle and bank activity
  during shift are not simulated.
- The RTL reset run hides an unknown that equal inputs of a multiplexer
  merge; the netlist run sees it, so both are run. The first 100 ns after
  reset release are not sampled.
- The latency run covers two pixel clocks with reset coefficients and
  capture writes running, not solver or SPI coefficient traffic during a
  frame.
- The sum-store run covers one band at one shift.
- The clock report extracts with the kit's nominal rules at both corners.
  A bank clock moved to a late tap could not be shown failing, since a
  rewired layout can't be extracted without routing it again.
