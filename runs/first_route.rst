First route and GDS
===================

The placed chip went through scan stitching, clock trees, routing, finish
and the GDS merge with ``make gds layout-image``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - scan stitching
     - 8 chains of 1,007 to 1,008 flops, 16 lockup latches
   * - clock tree, ``clk``
     - 7,647 registers, insertion 3.18 to 3.49 ns (slow), spread 0.31 ns
   * - bank clock offset
     - banks clocked 0.65 to 0.89 ns ahead of their registers
   * - hold repair
     - 887 cells at the tree, 529 more at routing
   * - global routing
     - no overflow
   * - detailed routing
     - 0 DRC markers, 0 antenna violations
   * - router's timing estimate
     - setup +1.242 ns slow, hold +0.251 ns slow and +0.061 ns fast
   * - area
     - 60,372 cells, 0.977 mm2, 54.5% of the placeable core

Before the hold repair the worst hold slack was -2.61 ns at the slow corner
and -1.28 ns at the fast one, almost all of it at bank inputs.

The first global route had 2,515 congested cells, nearly all in the 60 um
gap between the second and third bank columns, which the placer had filled
with cells. Blocking the narrow gaps beside the banks and placing again
brought that to 1,490, and lower capacity reductions on Metal2 to Metal5
(0.1, 0.2, 0.02) let the global route fit. With no reduction at all the
detailed router sent five nets through the gap on 3 to 4 mm detours, so a
detour count now follows detailed routing.

Found in a partial sign-off of this layout and still open:

- the density rules after fill: Activ 32.2%, Metal1 29.5%, Metal2 27.9%
  and Metal5 29.8% against a minimum of 35%, and the 800 um window rules;
- the routing check reads the pad ring's double terminals and the pad
  nets on TopMetal2 as faults;
- the blockages between the banks belong in the bank placement stage,
  and the gap between the second and third columns should widen.
