Whole sign-off
==============

The sign-off command ran in full, ``signoff run signoff/pyrite.toml``, on
the routed layout of the second route and its GDS, in the ``func``,
``shift`` and ``bist`` modes at the slow, typical and fast corners. Run
full2 read the GDS of commit 6793034 and recorded ``runs/signoff.csv``
(``--record``). Run full3 read the GDS of commit 9956972, whose only
change is Metal2 fill over the pad-ring fillers. Run full4 read the same
GDS with the pending rows of commit f5434eb.

.. list-table::
   :header-rows: 1

   * - Check
     - full2
     - full3
   * - lock, design, size, structure, bench, coverage, mutants, rtl, equiv
     - pass
     - pass
   * - gatesim
     - pass, but the pending row had to go (fail on the row)
     - pass
   * - slack, clocks, constrained, sdc, exceptions, corners, parasitics
     - pass
     - pass
   * - electrical
     - open: ``u_pad_spi_miso/pad`` 10.25 pF against 10 pF
     - open: the same
   * - placement, macros, grid, antenna, power, ir
     - pass
     - pass
   * - routing
     - pass, but the pending row had to go (fail on the row)
     - pass
   * - lvs
     - pass
     - pass
   * - drc
     - open: rule M2Fil.h, one 800 um window at (4105, 3850) um
     - pass, but the pending row had to go (fail on the row)
   * - goals (search time, BIST cycles, outline)
     - pass
     - pass
   * - record
     - figures written, the pending row had to go
     - pass, 19 figures within 2% of full2
   * - verdict
     - SIGNOFF FAIL (rows left under passing checks)
     - SIGNOFF FAIL (the drc row left under a passing check)

Figures of run full3, the same as those of run full2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, all modes and corners
     - +1.559 ns (``func`` and ``bist``, slow corner)
   * - worst hold slack
     - +0.025 ns (fast corner)
   * - setup slack in ``shift``, slow corner
     - +2.654 ns
   * - power on the sustained workload
     - 49.9 mW (clock 9.1 mW, banks 8.6 mW, pads 9.7 mW)
   * - static IR drop
     - 0.35% (4.2 mV) on ``VDD`` and ``VSS``
   * - line and branch coverage
     - 94.1% and 91.6%
   * - mutants caught
     - 86.7% of 30, 95% of 20 in control logic
   * - cells placed, synthesized
     - 59,870, 44,916
   * - wire length, vias
     - 4.34 m, 461,639
   * - router markers, antenna violations
     - 0, 0

The kit's density deck, run by the drc check, measured these global
densities on the GDS of run full2: Activ 38.63%, GatPoly 16.78%,
Metal1 40.94%, Metal2 42.15%, Metal3 52.82%, Metal4 54.48%, Metal5 50.29%,
TopMetal1 31.35% and TopMetal2 28.09%. The 1,147 Pad.fR markers where a
bond pad meets its I/O cell are noted by the command and not counted.

Lines from the reports of runs full2 and full3::

    PASS  slack        60 of 60 items passed, 293 s
    OPEN  electrical   19 of 28 items passed, 281 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    PASS  lvs          24 of 24 items passed, 3300 s
    OPEN  drc          3 of 4 items passed, 3624 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (4105.00, 3850.00) in pyr_chip
    SIGNOFF FAIL pyrite (not signed off): 25 passed; failed: gatesim, routing, record; open: drc, electrical; not applicable: frozen, rebuilt, levels, faults

    full3:
    FAIL  drc          3 of 4 items passed, 3286 s
            fail pending/*: nothing fails under the pending row pyrite:drc:*: remove the row
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL pyrite (not signed off): 28 passed; failed: drc; open: electrical; not applicable: frozen, rebuilt, levels, faults

The three failures of run full2 were rows of ``signoff/pending`` under
checks that now pass (the bench's fix for gate-level runs, the single
Metal5 port pins and the first record), so the rows were removed. The
Metal2 window holds the reserved square, which carries no Metal1 to
Metal5, and the pad ring corner, whose fillers draw no Metal2; with fill
over those fillers the window holds 41.0% of Metal2, and run full3 found no
marker. Its drc row was then removed as well, which leaves only the
electrical item open.

Run full4, with those rows removed, ended::

    OPEN  electrical   19 of 28 items passed, 298 s
    SIGNOFF OPEN pyrite (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

What stays open is in ``signoff/pending``:

- ``u_pad_spi_miso/pad`` drives 10.25 pF against 10 pF. The limits give
  ``spi_miso`` the 10 pF board load that the requirements state for the
  video outputs, and every three-state pad of the kit is characterized up
  to 10 pF and adds 0.25 pF of its own.
- The locked planned size of 62,000 cells is twice the requirements'
  estimate of about 31,000.
