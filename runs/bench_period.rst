Chip testbench at 10.0 and 11.428 ns
====================================

The chip testbench must give the same verdicts at a 10.0 ns core period,
the planned speed grade of release 2.0, as at 11.428 ns. The RTL,
constraints and layout of release 2.0 (commit 5746daf) are unchanged by
this work. Only the benches, ``tb/run.sh`` and the fault list changed, in
commits 30a0773 and baa944f.

Cause
-----

Before commit 30a0773 every input of the chip changed on the bench's own
grid of whole nanoseconds from time zero, while the core clock rose at
5.714 + 11.428k ns. At 10.0 ns the clock rises at 5 + 10k ns, so every
rising edge of ``vin_pclk`` (25 + 50k ns) and every camera drive
(35 + 50k ns) fell in the time step of a clk rise, as did every SPI edge
that followed a wait on ``irq``. The simulator then took the bench's
processes and the clocked logic in an order of its own within that step.
The sign-off command's bench check at 10.0 ns failed one run:

::

   ERROR at 29.435 us: reset in the first line: vout_pclk gave 1 rising edges during a 200 ns reset

Run directly at 10.0 ns (build ``tbhead``, commit 4d624d2), the same bench
also failed ``bist_frozen``, ``learning`` and ``learn_control`` with wrong
search results, for example:

::

   ERROR at 6548.015 us: cycle 1: SHIFT_X: register 0x0a reads 0xff80, expected 0x0000

Fix
---

The core clock now starts 1 ps late and its period is rounded to 4 ps, so
its edges fall on odd picoseconds, and every input changes on an even one.
A wait that ends on a chip output (``irq``) ends on a clk edge and is
followed by 1 ps. A new check in the bench fails any run in which an input
changes in the time step of a clk edge. The places found by reading are
listed in the commit message of 30a0773. The own simulation checks
(latency, sum store, four-state reset, ``pclk``) got the same scheme and
take the period from the design file, as ``tb/run.sh`` now does.

Results
-------

Runs of the build ``tb`` of commit 30a0773 (the same bench as at HEAD),
each run started directly with the period given:

.. list-table::
   :header-rows: 1

   * - Figure or run
     - 11.428 ns
     - 10.0 ns
   * - every run of the chip testbench (10 runs)
     - BENCH PASS
     - BENCH PASS
   * - ``FIGURE search_cycles``
     - 454,725
     - 454,724
   * - ``FIGURE bist_cycles``
     - 42,265
     - 42,169
   * - BIST starts taken in a blanking of at most 4 clocks
     - 8 of 12
     - 8 of 12
   * - 20 MHz pixel delay, vin_pclk sampling edge to vout_pclk edge
     - 214.283 to 259.979 ns
     - 200.001 to 230.001 ns
   * - frame at 40 MHz, pixels that left in order
     - 9,371 of 19,200
     - 10,873 of 19,200

At 11.428 ns every run printed the same lines as the bench of 4d624d2,
apart from the video run's pixel delays, which are 1 ps longer because the
clock starts 1 ps later. The bench's figures lie within 0.3% of the
record, so the record was not renewed.

At 10.0 ns the pixel clock of 50 ns is exactly five core periods, so the
camera keeps one phase against the core clock for the whole run, and the
bench sees the synchronizers at that phase alone (hence the narrow delay
spread above). To see the other side of the edge, a scratch copy of the
bench with the clock's start offset as a run option (not committed) ran
every run with the core clock 1 ps ahead of the camera's grid instead of
1 ps behind it (offset 9,999 ps at 10.0 ns and 11,427 ps at 11.428 ns).
All ten runs passed at both periods, so the failures of the old bench
came from the order of processes and not from the chip.

Broken inputs
-------------

- Clock start offset 0 in the same scratch copy, so that the clock's
  edges fall on the bench's grid again, at 10.0 ns: all ten runs failed,
  the first error in each at 25 ns
  (``bench timing: an input changed in the time step of a clk edge``).
- The output clock divider without its reset
  (``tests/faults/vout_divider_no_reset.patch``, now a planted fault of
  the sign-off configuration) at 11.428 ns: run ``resets`` failed with
  ``reset in the first line: vout_pclk gave 4 rising edges during a 200 ns
  reset``.
- The own simulation checks' broken inputs failed at both periods with
  their usual messages.

The sign-off command's fault check (``--only faults``, run faults23 on
commit 186290d with the layout of rel9) passed 20 of 20 faults, the two
release-only faults aside. The new fault failed its run as planted::

   run/test=resets: BENCH FAIL: 2 errors in run resets, after: ERROR at 29.435 us:
   reset in the first line: vout_pclk gave 4 rising edges during a 200 ns reset

CI (``bash .ci/run`` with an empty ``HOME`` on a clean clone of 186290d,
run ci29) passed, with the own simulation checks giving the verdict lines
of the table below at 11.428 ns.

Own simulation checks
---------------------

Each check was run alone, in the four-state simulator, with the period
taken from the design file and a copy of it set to 10.0 ns:

.. list-table::
   :header-rows: 1

   * - Check
     - 11.428 ns
     - 10.0 ns
   * - reset (RTL, 388 probes)
     - PASS, 0.43 s
     - PASS, 0.46 s
   * - reset (routed netlist, 204 probes)
     - PASS, 31.8 s
     - PASS, 31.1 s
   * - latency (9 cycles, limit 12)
     - PASS, 1.44 s
     - PASS, 1.45 s
   * - sumstore (3,839 cycles, limit 3,842)
     - PASS, 2.07 s
     - PASS, 1.79 s
   * - pclk (39 cases)
     - PASS, 15.05 s
     - PASS, 28.43 s

The verdict lines are the same at both periods apart from the simulated
time of ``pclk`` (151.3 against 150.3 ms). The ``pclk`` check takes longer
at 10.0 ns in wall time. Reading the benches, every one had inputs that
could meet a clk edge (pixel clock edges and camera drives in all four,
SPI edges and resets on the 50 ns grid, the sum store's SPI reads after
its wait on the accumulator, and the ``pclk`` check's host traffic after
its wait on ``irq``). With only the period replaced and the old timing
kept, all four had already passed at 10.0 ns.

Run time
--------

The sign-off command's bench check (``signoff run signoff/pyrite.toml
--only design,bench``) ran three times back to back on one machine load,
with nothing else running: bp0 on the bench of 4d624d2 at 11.428 ns, bp11
on this bench at 11.428 ns and bp10 on this bench in a copy of the
project whose design file sets the clock to 10.0 ns. The figure is the
command's own sum of the runs' times (``rtl_simulation_s``).

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Core period
     - Runs took
     - Figures
   * - bp0
     - 4d624d2
     - 11.428 ns
     - 75.1 s
     - search 454,725, BIST 42,265 cycles
   * - bp11
     - 30a0773
     - 11.428 ns
     - 68.5 s
     - search 454,725, BIST 42,265 cycles
   * - bp10
     - 30a0773
     - 10.0 ns
     - 79.3 s
     - search 454,724, BIST 42,169 cycles

The machine ran slower than during rel9, where the bench of 5746daf took
41 s, so only the runs of one load compare. On it this bench takes no
longer than the old one at 11.428 ns, and 16% longer at 10.0 ns, where
everything but the searches gets more core edges. Interleaved direct runs
of the two builds, all ten runs in turn, gave 60.0, 52.0 and 61.7 s for
the old bench against 58.8, 60.5 and 61.0 s for this one at 11.428 ns, and
49.6, 62.3 and 54.8 s at 10.0 ns, so the machine's own spread is larger
than any difference between the builds. The 40 s aim stays unmet at both
periods (``signoff/pending``, row ``bench_seconds``).

Run so11, the CI set of checks (lock, design, bench, coverage and
mutants) on commit baa944f at 11.428 ns, passed. Its mutants have the same
verdicts as in CI of 4d624d2: the same 51 mutants, 46 caught, 4
survivors and 1 shown equivalent. Only the run named as the first to fail
differs, for 18 of them.

Not run
-------

- Gate-level runs of the chip testbench (the sign-off command's gatesim)
  and the mutants at 10.0 ns. The mutants ran at 11.428 ns only
  (run so11).
- The whole sign-off at either period. Release 2.0 stays as signed off
  in rel9.
- Core periods between 10.0 and 11.428 ns other than the two ends. The
  timing check would fail a run at any period whose edges meet the bench's
  grid, and the period is rounded to 4 ps so that they cannot.
