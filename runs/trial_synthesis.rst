Trial synthesis and the lane count
==================================

The first synthesis of the whole chip at the planned 16 correlation lanes
gave 46,214 logic cells (3,507 buffers and 2 tie cells not counted) and
8,636 registers, against the plan's estimate of about 31,000 cells. The
accepted range of ``CORR_LANES`` is 8 to 24, so it was set to 8, the count
nearest the plan.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Logic cells
     - Buffers
     - Registers
     - Search cycles (unit bench)
     - Limit 240,000 x 16 / L
   * - 16
     - 46,214
     - 3,507
     - 8,636
     - 233,514
     - 240,000
   * - 8
     - 41,717
     - 3,094
     - 8,060
     - 454,698
     - 480,000

Most of the excess over the plan is registers. The correlation alone holds
about 3,400 at 16 lanes: the reference delay lines and their standby words,
the lane sums, the copy of the sums for the minimum search, the 17-deep
history of sums and the stream word FIFOs. The frame-buffer streams add
about 1,200. Reducing them would mean a different search structure, which
which was not tried.

The sign-off limit allows 1.5 times the planned 62,000 cells of the
sign-off configuration, so the count passes there. At 8 lanes the chip
testbench measured 454,720 search cycles (``FIGURE search_cycles``), which
scales to 227,360 at 16 lanes, within the 240,000 allowed.

Not checked: area-driven synthesis settings and clock gating inferred by
synthesis, which the unit synthesis of the correlation suggests would cut
its cells by about a quarter.
