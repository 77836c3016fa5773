Release 1.1 as an ECO
=====================

Release 1.1 adds the silicon revision field and the spare cells to the
closed layout of release 1.0, so that no cell of release 1.0 moves and its
closure stands. This record gives the start of the change, what the ECO
stage does, the frozen check and the figures before and after.

Start
-----

The start is the final DEF of release 1.0, commit 741c959. The repository
holds no tag, so the commit is named. ``make rel10`` writes the commit's
tree with ``git archive 741c959`` into ``build/rel10/tree``, builds it
there to the end of its layout flow (``make finish`` of that tree, about
2 minutes on this machine) and compares the DEF with the recorded sha256:

.. code-block:: text

   27a08dd12b8acccc2485bb794ac0c5cdcaf71faa24a31504f1094272ce163136  build/rel10/tree/build/flow/final/pyr_chip.def

Run rel2, the release run of 1.0, kept no hash of its DEF. The hash comes
from a clean checkout of commit bea3d85, which has the same flow and RTL
as 741c959: built as a new user would, with ``make signoff``, it ended in
SIGNOFF PASS with the record check and the own checks passing, and its
final DEF had this sha256. Every rebuild is compared with it, and a
rebuild that differs stops the stage with ``release 1.0: FAIL the
rebuilt DEF differs from the recorded one``. Every rebuild of this work
matched: the working checkout, the trial sign-off run eco1 and the
release runs rel3 and rel4.

The sign-off command reads DEF, not the router's database, so the frozen
start is that DEF.

The ECO stage
-------------

``make eco`` runs after the rebuild and writes ``build/flow/final`` (DEF,
database, netlist, fill and seal ring arguments) and the stitched
database and chain table that the own checks read, from the release 1.0
rebuild. The steps:

1. The 1.1 RTL is synthesized. ``scripts/eco_patch.py`` compares that
   netlist with the routed netlist of 1.0, finds the registers whose
   fan-in cone reaches a changed cell (the six ``u_rev*`` tie cells) and
   writes a patch that copies those cones into the database. Register
   names match between the two netlists; gate and net names don't, so
   the patch's cells are named ``eco_u*`` and its nets ``eco_n*``. It
   found 3 changed registers, ``u_core/u_regs/rd_data[5]`` to ``[7]``,
   and 102 cells to add, the six tie cells among them.
2. The cells of the old cones that nothing reads any more, 39 of them,
   are swept. Their names are listed under ``except`` in the ``[frozen]``
   table by ``scripts/frozen_except.py --write``, and the stage fails if
   the list and the swept cells differ.
3. ``scripts/spare_plan.py`` places 48 island centres over the
   registers of 1.0 and writes 624 spare gates and flops and 192 tie
   cells (integration notes, section Spare cells). Each input is tied to
   a tie-low cell of its island, at most 8 pins a cell, every output is
   open, and the spare flops' clock pins are tied too.
4. The layout is filled on every free site (367,344 filler cells). All
   fillers are taken out before the new cells are placed.
5. Every cell of 1.0 is set LOCKED around detailed placement and PLACED
   again after it, so that only new cells move. The largest move of a new
   cell in legalization was 45.4 um.
6. Repair runs on the changed nets alone: every other net and every 1.0
   cell is set don't-touch. ``repair_design`` inserted one buffer, on a
   net of the patch whose fanout was over the library's 8.
7. The wires of each touched net are taken out, then incremental global
   route and detailed route. The antenna check found no net over the
   rule, so no repair round was needed; the stage would run up to three
   rounds of diodes and routing, and stops if any net is left, or if the
   router leaves a DRC marker (it left none).
8. The fillers are put back by name, except the 1,364 that a new cell
   covers, 567 new fillers fill what is left, and ``global_connect``
   joins every new supply pin. Putting the fillers back before or after
   the detailed route gave the same DEF, byte for byte.
9. ``make gds`` streams the GDS with seal ring and fill from the ECO's
   DEF, with the fill and seal ring arguments of 1.0.

The final DEF of release 1.1 has this sha256, in the working checkout and
in the clean checkouts of the release runs rel3 and rel4:

.. code-block:: text

   8761f3fa052161daf99e7e8483be3ac074250922cb27f83d167443bbbe23cc76  build/flow/final/pyr_chip.def

``scripts/frozen_except.py`` then checks the fillers: every filler of the
start is in its place unless a new cell covers it. It passed with 365,980
start fillers in place and 1,364 under new cells. On a copy of the final
DEF with ``FILLER_0_16`` moved by one site it failed with
``frozen exceptions: FAIL 1 filler faults, such as: start filler
FILLER_0_16 moved or went without a new cell over it``.

The stage's own figures (``build/flow/eco/eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 918 (102 patch cells and 816 spare cells)
   * - cells removed
     - 39
   * - fillers removed under new cells
     - 1,364
   * - nets whose wires were taken out and routed again
     - 78
   * - router DRC markers, antenna nets
     - 0, 0
   * - cells in the core, fillers left out
     - 60,955

Each tie cell of the revision field keeps its own net in the final
netlist: ``u_rev0_hi`` drives ``revision[0]``, ``u_rev1_lo`` and
``u_rev2_lo`` drive ``revision[1]`` and ``revision[2]``, and the other
three are unloaded. The clock report lists those three as outputs
without a load, and the structure and equivalence checks of the sign-off
pass on that netlist.

Frozen check
------------

``signoff/pyrite.toml`` has a ``[frozen]`` table: start is the DEF of
1.0, and keep is ports, pins, pin order, outline, placement and clock
tree. ``except`` holds:

- ``spare_*``, since the spare cells are new and the clock tree item
  counts the spare flops;
- the 39 swept cells, generated from the ECO's list.

The fillers under new cells are not listed. A first sign-off of the logic
group with the 1,364 fillers under ``except`` failed the frozen check
only because each listed filler matched no change: the placement item
leaves fillers out, which count under ``base_layers``, and a change that
adds cells can't keep the base layers. The filler check of the ECO stage
stands in for them.

Run eco1 (below) passed the frozen check with 7 of 7 items. Its notes:
placement allows 39 changes and clock tree 96 (the spare flops).

Sign-off figures
----------------

Run eco1 was a whole sign-off with ``--release`` on the working tree of
commit 639f876 and its ECO layout. It passed every check but three faults
and the record: the faults read files that the sign-off copy no longer
holds unasked once ``build/`` passed 3 GB, or used the scan checks before
they counted the spare flops apart, and R4 still rebuilt the clock tree of
the full flow, whose layout of the 1.1 RTL misses the bank lead band
(below); ``bench_revision`` was not in the record yet. Each was mended,
and the ECO layout stayed the same DEF. Run rec3 is the recorded run on
commit f780e6a (``--record``): SIGNOFF PASS, 31 checks passed and 16
faults caught, with the figures written to ``runs/signoff.csv``. Runs
rel3 and rel4 are the release runs (``runs/signoff.rst``).

The frozen check's figures (rec3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 919: the ECO's 918 and the buffer that repair inserted
   * - ``cells_removed``
     - 39
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 642, against the 78 nets whose wires the ECO took out; the router
       also reroutes parts of neighbouring nets

Before and after, release 1.0 in run rel2 against release 1.1 in run
rec3, both from the whole sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel2 (1.0)
     - rec3 (1.1)
   * - worst setup slack, ``func`` and ``bist``, slow corner
     - +1.288 ns
     - +1.279 ns
   * - worst hold slack, ``func`` and ``bist``, fast corner
     - +0.072 ns
     - +0.072 ns
   * - setup and hold slack in ``shift``
     - +2.999 ns, +0.080 ns
     - +2.997 ns, +0.078 ns
   * - power on the sustained workload
     - 49.93 mW
     - 49.93 mW (49.9256 and 49.9313)
   * - cell area
     - 975,109 um2
     - 987,928 um2 (+1.31%)
   * - placed cells
     - 60,075
     - 60,955
   * - wire length
     - 4.334 m
     - 4.348 m
   * - static IR drop
     - 0.35%
     - 0.35% (4.2 mV)
   * - synthesized cells
     - 44,916
     - 44,849 (the 1.1 RTL synthesized anew)
   * - DRC markers, LVS items
     - 0, 24 of 24
     - 0, 24 of 24

The worst paths are the same in both (``runs/paths.rst``). The 9 ps lost
at setup is on the solver path, whose neighbours the router rerouted.

The full flow from the RTL
--------------------------

The full flow stays under ``build/full`` and CI runs it through
placement. Built on to the end from the 1.1 RTL, it is a different layout
from release 1.1, since it places everything anew, and it is not signed
off. Its clock report fails at the slow corner: bank C0 leads by
1.051 ns, over 1.00 ns, and banks F0 and F3 by 0.594 and 0.556 ns, under
0.60 ns. Release 1.0's tree, which release 1.1 carries, meets the band.
A new full release would need the tree's bank lead tuned again.

Faults
------

Every fault of the list is planted and caught in this flow. R4 (banks
clocked with their registers) was rewritten: release 1.1 carries the
clock tree of 1.0, which the tree script of 741c959 built in the 1.0
rebuild. That script is the same file as ``flow/cts.tcl``, so the fault
patches ``flow/cts.tcl``, the command copies it into the rebuilt tree,
makes the clock tree, route and finish of 1.0 again and runs the clock
report on that layout. Without the fault the copy is equal, nothing is
rebuilt that differs (the DEF came out with the recorded sha256) and the
report passes; with it, the slow corner gave 24 faults, such as
``clk u_core/u_bank_s1/u_macro leads its earliest neighbour by -0.065
ns, under 0.60 ns``.

Two faults are new. ``unchained_flop`` adds a scan flop outside the
islands that no chain holds, and the floorplan check fails with ``1 scan
flops are in no chain, such as unchained_q``. ``flop_clock_tied`` moves a
design flop's clock pin onto a tie net, and the clock report fails with
``1 sinks without exactly one clock``. Both ran once in a copy of the
project before they were listed.
