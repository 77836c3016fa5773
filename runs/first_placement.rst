First placement
===============

Timing-driven global placement of the full chip (8 lanes, flops swapped
to scan flops, chains not yet stitched) on the plan's first outline: core
3,699.84 x 3,451.14 um, die 4,450 x 4,200 um, twelve banks in four rows of
three on the west side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, slow corner, ideal clocks
     - +0.942 ns
   * - TNS
     - 0.000 ns
   * - Cell area
     - 0.904 mm2
   * - Bank area
     - 5.900 mm2
   * - Utilization of the placeable core
     - 54.0%
   * - Estimated congestion
     - 1,703 global-routing cells over capacity by 1 to 3 tracks, at the
       east mouths of the two channels

The target for this stage was a WNS no worse than -0.57 ns (5% of the
period), so timing is met with margin.

SRAM paths at placement, bank F2, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ns)
     - Slack (ns)
   * - ``A_CLK`` to ``A_DOUT[0]`` into the read register (setup)
     - 9.586
     - +1.162
   * - address register to ``A_ADDR[3]`` (setup)
     - 1.985
     - +9.649
   * - address register to ``A_ADDR[3]`` (hold, library hold 0.54 ns)
     - 1.629
     - +1.037

The read path keeps the 1.2 ns margin that the specification derives. The
address path runs through the bank multiplexer of the frame buffer, which
gives it more hold margin than the plan assumed. Hold at the bank inputs
is judged only after the clock tree, where the banks are to be clocked
about 0.8 ns ahead of their registers. The congestion at the channel
mouths is left for global routing to confirm.

Not run at this stage: hold at the fast corner, clock trees, routing.
