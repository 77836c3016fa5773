Runs
====

One row for each run that decided something. Figures are at the slow
corner (1.08 V, 125 C) with the ``func`` constraints, 5% derates and
0.35 ns of setup uncertainty. Placement figures use estimated wires and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial synthesis, 16 lanes
     - e259a03
     - synthesis
     - estimate met
     -
     -
     -
     -
     -
     - :doc:`trial_synthesis`
   * - trial synthesis, 8 lanes
     - 6fc71b9
     - synthesis
     - +0.16 (estimate)
     -
     -
     -
     -
     - 0.90
     - :doc:`trial_synthesis`
   * - first placement, 8 lanes
     - 6fc71b9
     - global placement
     - +0.942
     - 0.000
     - not judged
     - 1,703 congested cells (estimate)
     -
     - 0.904
     - :doc:`first_placement`
   * - first route, 8 lanes
     - d7c95d0
     - GDS with fill and seal ring
     - +1.242 (estimate)
     - 0.000
     - +0.061 (fast, estimate)
     - 0
     - 0
     - 0.977
     - :doc:`first_route`
   * - second route, fixed outline
     - 142ffb7
     - GDS with fill and seal ring
     - +1.440 (estimate)
     - 0.000
     - +0.231 slow, shift included (estimate)
     - 0
     - 0
     - 0.971
     - :doc:`second_route`
   * - whole sign-off of the second route (full3)
     - 9956972
     - sign-off, three modes, three corners
     - +1.559 (extracted)
     - 0.000
     - +0.025 (fast, extracted)
     - 0
     - 0
     - 0.971
     - :doc:`signoff`
   * - whole sign-off of the closure layout (closure1)
     - 4874675
     - sign-off, three modes, three corners
     - +1.288 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.975
     - :doc:`signoff`
   * - recorded sign-off, clean checkout (rec1)
     - 70ecea7
     - GDS, sign-off with ``--record``, own checks
     - +1.288 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.975
     - :doc:`signoff`
   * - release sign-off, clean checkout (rel2)
     - 741c959
     - GDS, sign-off with ``--release``, own checks, views
     - +1.288 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.975
     - :doc:`signoff`
   * - ECO of release 1.1, whole sign-off with ``--release`` (eco1)
     - 639f876
     - ECO on the 1.0 layout, GDS, sign-off
     - +1.279 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.988
     - :doc:`eco`
   * - recorded sign-off of release 1.1 (rec3)
     - f780e6a
     - sign-off with ``--record``
     - +1.279 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.988
     - :doc:`eco`
   * - first release sign-off of release 1.1, clean checkout (rel3)
     - 213110b
     - 1.0 rebuild, ECO, GDS, sign-off with ``--release``, own checks;
       opening the views failed
     - +1.279 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.988
     - :doc:`signoff`
   * - release sign-off of release 1.1, clean checkout (rel4)
     - 21923db
     - 1.0 rebuild, ECO, GDS, sign-off with ``--release``, own checks, views
     - +1.279 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.988
     - :doc:`signoff`
   * - metal ECO of release 1.2, trial sign-off of its logic, timing and
       layout items (rev2.try1)
     - e7338be and the working tree
     - ECO, GDS, sign-off ``--only`` frozen, equiv, rtl, structure,
       slack, electrical, routing, antenna
     - +1.279 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.988
     - :doc:`rev2`
   * - recorded sign-off of release 1.2 (rec4)
     - 2831a87
     - sign-off with ``--record``, own checks, unit benches
     - +1.279 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.988
     - :doc:`signoff`
   * - release sign-off of release 1.2, clean checkout (rel5)
     - 8fcacdf
     - 1.0 and 1.1 rebuilds, metal ECO, GDS, sign-off with ``--release``,
       own checks, unit benches, views
     - +1.279 (extracted)
     - 0.000
     - +0.072 (fast, extracted)
     - 0
     - 0
     - 0.988
     - :doc:`signoff`
   * - recorded sign-off of release 2.0 (rec20)
     - 5bd91f0
     - full flow, GDS, sign-off with ``--record``; failed one Metal5
       density window
     - +1.394 (extracted)
     - 0.000
     - +0.056 (fast, extracted)
     - 0
     - 1
     - 0.975
     - :doc:`signoff`
   * - first release sign-off of release 2.0, clean clone (rel6)
     - 5dce09a
     - 1.0 to 1.2 rebuilds, full flow, GDS, sign-off with ``--release``;
       failed one planted fault
     - +1.394 (extracted)
     - 0.000
     - +0.056 (fast, extracted)
     - 0
     - 0
     - 0.975
     - :doc:`signoff`
   * - release sign-off of release 2.0, clean clone (rel7)
     - 7e6639c
     - 1.0 to 1.2 rebuilds, full flow, GDS, sign-off with ``--release``,
       own checks, unit benches, views
     - +1.394 (extracted)
     - 0.000
     - +0.056 (fast, extracted)
     - 0
     - 0
     - 0.975
     - :doc:`signoff`
   * - release sign-off with the faster chip testbench (rel8)
     - 5746daf
     - 1.0 to 1.2 rebuilds, full flow, GDS; sign-off ended by the machine
       running out of memory beside the extra rules
     - +1.394 (extracted)
     - 0.000
     - +0.056 (fast, extracted)
     - 0
     - 
     - 0.975
     - :doc:`signoff`
   * - release sign-off with the faster chip testbench, alone (rel9)
     - 5746daf
     - 1.0 to 1.2 rebuilds, full flow, GDS, sign-off with ``--release``,
       own checks, unit benches, views
     - +1.394 (extracted)
     - 0.000
     - +0.056 (fast, extracted)
     - 0
     - 0
     - 0.975
     - :doc:`signoff`
   * - chip testbench at 10.0 and 11.428 ns, sign-off bench check (bp0,
       bp11, bp10) and CI checks with mutants (so11)
     - 30a0773, baa944f
     - RTL simulation only, every run passing at both periods
     -
     -
     -
     -
     -
     -
     - :doc:`bench_period`
   * - learning under changing motion, old fit and ridge, model loop
     - 6e9b46e, 23c5be2
     - model only, nine cases of two or three rounds
     -
     -
     -
     -
     -
     -
     - :doc:`respin20`
   * - first respin layout, recorded sign-off (rec21)
     - f988003
     - full flow, GDS, sign-off with ``--record``: drc (Metal2 density)
       and the clock report of two faults' clean copy failed
     - +1.308 (extracted)
     - 0.000
     - +0.081 (fast, extracted)
     - 0
     - 1 density window
     - 0.962
     - :doc:`respin20`, :doc:`signoff`
   * - second respin layout, recorded sign-off (rec22)
     - ec9a289
     - tree, route, finish and GDS again, sign-off with ``--record``:
       stopped with drc, faults and goals not ended, no verdict
     - +1.386 (extracted)
     - 0.000
     - +0.014 (slow, extracted)
     - 0
     - not ended
     - 0.970
     - :doc:`respin20`, :doc:`signoff`
   * - second respin layout, strict antenna deck
     - ec9a289
     - ``make antenna-strict`` on the final GDS: 0 markers
     -
     -
     -
     -
     -
     -
     - :doc:`antenna`
   * - second respin layout, recorded sign-off (rec23)
     - 77581b4
     - clean clone, full flow, GDS, sign-off with ``--record``: SIGNOFF
       PASS; own checks, unit benches
     - +1.386 (extracted)
     - 0.000
     - +0.014 (slow, extracted)
     - 0
     - 0
     - 0.970
     - :doc:`signoff`, :doc:`own_checks`
   * - second respin layout, release run (rel10)
     - 0b83656
     - sign-off with ``--release`` in the clone and on the build of rec23:
       SIGNOFF FAIL, the patch of fault ``bank_clock_no_lead`` no longer
       applied; 31 checks passed
     - +1.386 (extracted)
     - 0.000
     - +0.014 (slow, extracted)
     - 0
     - 0
     - 0.970
     - :doc:`signoff`
   * - fault ``bank_clock_no_lead`` alone, mended patch (faults28)
     - 64ddcdf
     - fault layout from the stitched database, routed; its clock report
       fails on 24 lead items, the clean copy passes
     -
     -
     -
     -
     -
     -
     - :doc:`signoff`
   * - own check ``wide-space`` on the layout of 23a94ce, working tree
     - 7700013
     - final GDS: FAIL, 2 markers of TM2.bR, the core ring's TopMetal2
       lines 3.0 um apart
     -
     -
     -
     -
     -
     -
     - :doc:`own_checks`
   * - core ring with 5.0 um between its TopMetal2 lines, release run
       (rel11)
     - ce87d26
     - clean clone, full flow, GDS, sign-off with ``--release``: SIGNOFF
       PASS, 32 checks, 23 of 23 faults; own checks with ``wide-space``
       (0 markers), unit benches
     - +1.386 (extracted)
     - 0.000
     - +0.014 (slow, extracted)
     - 0
     - 0
     - 0.970
     - :doc:`signoff`, :doc:`own_checks`
   * - core ring with 5.0 um between its TopMetal2 lines, strict antenna
       deck
     - ce87d26
     - ``make antenna-strict`` on the final GDS: 0 markers
     -
     -
     -
     -
     -
     -
     - :doc:`antenna`
