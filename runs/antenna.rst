Antennas
========

Two questions on antennas were open after release 1.0: which LEF of the
SRAM bank the flow reads and whether the diodes beside the bank pins are
needed, and what the stricter copy of the kit's antenna deck finds in the
final GDS.

The bank's LEF
--------------

Every layout script reads the bank's LEF from the platform of the flow
scripts, ``$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef``
(``flow/floorplan.tcl``, ``flow/image.tcl`` and the GDS, LEF and
view targets of the Makefile). That file and the kit's LEF of the bank,
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef``,
are the same file byte for byte (``cmp``). It gives
``ANTENNAGATEAREA``, ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR``
on every input pin, all on Metal2, and ``ANTENNADIFFAREA`` on every output
pin: 289 gate areas and 64 diffusion areas in 355 pins, with no input pin
left without a gate area. The comment in ``flow/route.tcl`` that called the
bank's abstract free of antenna values was wrong and now says this.

So the router's antenna check and repair see the gates behind the bank's
inputs and the drivers behind its outputs. The 3,292 diodes that
``flow/route.tcl`` puts beside the bank input pins and beside the gates
that the bank outputs drive were added on the belief that they did not.

Strict deck
-----------

The kit's antenna deck takes a gate as protected when any diffusion is on
its net once every layer is joined, so it passes a gate whose driver joins
it only on a higher metal. The stricter copy that the tool notes give
(``make antenna-strict``) counts a diffusion only where the layers up to
the one being judged join it, so such a gate shows on the lower layers.
The copy is made at run time from the kit's deck, and
``scripts/antenna_report.py`` reads its report: a metal ratio up to 220
against the limit of 200 stands, and every other marker fails, as does a
marker whose ratio can't be read. On a test layout of three gates with
Metal1 plates, the deck marked a ratio of 300 and one of 210 on every
metal and none for the gate with a diode, and the report failed on the
first (``antenna report: FAIL 7 markers (1 gates) over 220``) and passed
a copy that held only the second.

Both runs below used KLayout 0.30.8 with 4 threads and took 76 minutes
each; a first pair was lost after 70 minutes because the deck writes a
relative report path from the GDS's folder, and the Makefile now passes
absolute paths.

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Over 220
   * - release 1.1, final GDS with seal ring and fill
       (``build/flow/final/pyr_chip.gds``, the layout of run rec3)
     - 0
     - 0
   * - full flow of the 1.1 RTL with the bank diodes left out
       (a copy of the project with the diode loop of ``flow/route.tcl``
       emptied, ``make full-gds``)
     - 0
     - 0

The strict deck found no marker on release 1.1, so no ratio needed a fix.

Bank diodes
-----------

Without the bank diodes the router found no net over the rule at global
route and 222 in detailed routing, which it mended with 228 jumpers and 3
diodes, and then none (route report of that copy: ``bank_diodes 0``,
``antenna_nets 0``). With them, in the release 1.0 rebuild, it found 1 at
global route (1 diode) and 191 in detailed routing (191 jumpers and 6
diodes, and 1 more diode in a last round). The strict deck found no
marker on the GDS of either. The diodes are therefore not needed.

They cost little but are not free. A diode is 1.1 fF at the slow corner.
On a net that a bank output drives, whose clock-to-output grows by about
2.2 ns a pF (the bank's ``A_DOUT`` delay table), a diode adds about
2.4 ps to the read path; on a bank input net driven by a cell of the
smallest drive (4.3 ns a pF) about 5 ps, on paths with more than 10 ns to
spare.

Release 1.1 keeps them, because it keeps the layout of release 1.0 with
its frozen placement. The next full layout can leave them out. The two
layouts of the table differ in more than the diodes, since the full flow
of the 1.1 RTL places the design anew, so the comparison shows that the
router and the strict deck pass without the diodes, not what the diodes
alone change in timing.

Release 1.2
-----------

Release 1.2 changes only the wires of 27 nets of release 1.1, and keeps
the bank diodes with every other cell. The router's antenna check in the
metal ECO found no violation, and the strict deck ran once on the 1.2 GDS
(``make antenna-strict LAYOUT_DIR=build/rev2``, 78 minutes): ``antenna
report: PASS, 0 markers (0 gates) at most 220``.

Respin of release 2.0
---------------------

The strict deck ran once on the respin's GDS (``make antenna-strict`` on
the layout of commit ec9a289, GDS sha256 ``b32a1fa2…46e0858c441c``, DEF
sha256 ``75ec0c28…0f195b4f8677``, equal to the DEF built in the clean
clone of the sign-off runs rec23 and rel10). It took 2 hours 54
minutes beside a whole sign-off and the kit's extra rules, and ended::

    antenna report: PASS, 0 markers (0 gates) at most 220

That clone's GDS hashes differently (sha256 ``4c9f5fcb…bb61635e57``),
since a GDS carries the time it was written; ``strmcmp`` found the two
equal shape for shape (exit 0).

It ran again on the layout of commit ce87d26, whose core ring keeps 5.0 um
between its TopMetal2 lines (``make antenna-strict`` in the working tree,
GDS sha256 ``efccd568…c811118c16b4``, DEF sha256
``a4773e1a…74234f8488a3``, equal to the DEF of the release run rel11).
Alone on the machine it took 69 minutes, and ended::

    antenna report: PASS, 0 markers (0 gates) at most 220

rel11's GDS hashes differently (sha256 ``b6be3e0d…d92d74853850``),
for the time it was written; KLayout's layout comparison found the two
equal.
