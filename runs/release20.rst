Release 2.0
===========

Release 2.0 is a new build of every mask from the RTL by the full flow
(``make finish``), with the RTL of release 1.2, the fix of erratum E3
(``runs/e3.rst``) and silicon revision 3. The floorplan, bank places,
pad ring, pins and power grid are the flow's as in release 1.0. What the
flow does differently from the scripts that built release 1.0:

- The 48 spare islands are planned from the globally placed 2.0
  registers and placed before legalization, and each unloaded revision
  tie is put beside its partner (``flow/place.tcl``). Every register is
  within 275.6 um of a free spare flop and spare gate, against 280 um.
- The banks have a clock spine of their own, and the register tree's root
  is held back until the farthest bank can lead its registers
  (``runs/bank_lead.rst``).
- The channel in front of each gap between bank columns is held to half
  density, since the 2.0 RTL overflowed the global route by one track at
  the mouth of the F1 and F2 gap.
- The 3,292 antenna diodes beside the bank pins are gone
  (``runs/antenna.rst``); the router's check found no antenna net, and the
  strict deck no marker (below).
- Metal5 fill has a second pass of small squares off the banks.
- When the global route after repair leaves a gcell over, the route is
  made again with the layer reductions halved and then dropped, as long as
  every gcell fits its real tracks (``flow/route.tcl``). The 2.0 layout
  leaves none over, so its route doesn't take this step; the layout of
  the planted fault ``bank_clock_no_lead``, whose tree and route repairs
  insert 3,431 hold buffers against the 2.0 layout's 2,175, left 3 gcells
  over by one track, 1 with the reductions halved and none without them,
  and then routed with no marker and 6 detoured nets.

Against release 1.2
-------------------

Release 1.2 figures are from its recorded run rec4 (``runs/rev2.rst``),
but for the cell count, read from its DEF as rebuilt by ``make rel12``,
the clock power, from a power run (``--only power``) of its own tree's
configuration that gave the same 49.93 mW as rec4, and the clock figures,
from the clock report on the rebuilt DEF. Release 2.0 figures are from
the recorded run rec20 and from the clock report on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - setup slack, worst mode and corner
     - +1.279 ns
     - +1.394 ns
   * - hold slack, worst mode and corner
     - +0.072 ns
     - +0.056 ns
   * - total negative slack
     - 0
     - 0
   * - cells (no fillers, no pad ring)
     - 60,955
     - 57,703
   * - cell area
     - 987,928 um2
     - 974,665 um2
   * - wire length
     - 4,349,600 um
     - 4,741,810 um
   * - power, sustained workload
     - 49.93 mW
     - 50.26 mW
   * - clock network power
     - 9.16 mW
     - 9.32 mW
   * - ``clk`` insertion delay, slow corner (min, mean, max)
     - 2.503, 2.677, 2.996 ns
     - 3.421, 3.565, 3.697 ns
   * - ``clk`` skew, slow corner
     - 0.493 ns
     - 0.275 ns
   * - bank lead on the mean of the neighbours, slow corner
     - 0.722 to 0.960 ns
     - 0.754 to 0.898 ns
   * - bank lead on the earliest neighbour, slow corner
     - 0.654 ns or more
     - 0.689 ns or more

Release 2.0 has 3,252 cells fewer, mostly the 3,292 bank diodes, and
the spare islands and revision ties of 1.1 are now placed by the flow.
Wire length grew by 9%, which we have not broken down by net. The
register tree's root delay holds all of ``clk`` about 0.9 ns later than
in release 1.2, and the clock network, with its spine and root delay,
draws 0.16 mW more. Skew fell to 0.275 ns; the register tree no longer
feeds the banks.

Setup gained 0.115 ns, and its worst path is now a bank read; hold lost
0.016 ns at a bank's byte mask pin (``runs/paths.rst``).

Bank leads
----------

The clock report on the 2.0 layout after the release runs rel6 and rel7
(the same lines as on the layout of rec20), slow corner: lead on the mean of the
core clock registers within 300 um of the clock pin, and on the earliest
of them.

.. code-block:: text

   clock  bank                          lead_ns  lead_min_ns
   clk    u_core/u_bank_c0/u_macro      0.864    0.795
   clk    u_core/u_bank_c1/u_macro      0.821    0.772
   clk    u_core/u_bank_c2/u_macro      0.754    0.689
   clk    u_core/u_bank_c3/u_macro      0.788    0.707
   clk    u_core/u_bank_c4/u_macro      0.782    0.740
   clk    u_core/u_bank_f0/u_macro      0.898    0.796
   clk    u_core/u_bank_f1/u_macro      0.808    0.771
   clk    u_core/u_bank_f2/u_macro      0.788    0.731
   clk    u_core/u_bank_f3/u_macro      0.856    0.795
   clk    u_core/u_bank_f4/u_macro      0.769    0.711
   clk    u_core/u_bank_s0/u_macro      0.761    0.713
   clk    u_core/u_bank_s1/u_macro      0.780    0.715
   clock report: PASS slow corner
   clock report: PASS fast corner

Strict antenna deck
-------------------

The strict copy of the kit's antenna deck (``make antenna-strict``) found
no marker on the GDS of the layout before the Metal5 fill change, and
none on a GDS streamed from the same DEF with the new fill:
``antenna report: PASS, 0 markers (0 gates) at most 220``. A GDS carries
the time it was written, so the files of two builds never hash alike;
``strmcmp`` found that second GDS equal, shape for shape, to the one of
the release run rel6 (exit 0), which is equal in turn to the GDS of the
release run rel7 (exit 0), and it fails on a copy with one added Metal5
fill square (``ERROR: Layouts differ``).
