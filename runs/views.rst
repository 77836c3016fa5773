Hand-off views
==============

The hand-off views of ``pyr_chip`` were rebuilt from the routed layout in
``build/flow/final`` with ``make views``, and each was opened once with
the tool that will read it (``make views-open``). From an empty folder
``make views`` took 1 min 23 s and ``make views-open`` 2 min 14 s, each
session on 4 threads.

Respin of release 2.0
---------------------

Commit ce87d26 moves the outer TopMetal2 lines of the core ring 2 um out,
and its routed DEF differs from ec9a289's only in the special nets. In the
working tree, ``make views views-open`` built and opened every view of the
ce87d26 layout in 9 min 39 s, with no failure and with the slacks of the
table below in every mode and corner. The GDS opened with its seal ring,
4,505 x 4,250 um, and the LEF with 48 pins.

Beside the stopped recorded run rec22, ``make views views-open`` built
and opened every view of the respin layout in ``build/full/views``
(commit ec9a289, DEF sha256 ``75ec0c28…0f195b4f8677``, the DEF that rec23
signed off), with no failure. Each timing session read the same 627 unloaded outputs
as before. The slacks read from the views, by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold (ns)
     - Typical setup / hold (ns)
     - Fast setup / hold (ns)
   * - ``func``
     - +1.386 / +0.014
     - +2.749 / +0.035
     - +3.402 / +0.049
   * - ``shift``
     - +2.403 / +0.269
     - +4.499 / +0.155
     - +4.254 / +0.082
   * - ``bist``
     - +1.386 / +0.014
     - +2.749 / +0.035
     - +3.402 / +0.049

The slow ``func`` and ``bist`` setup and hold, +1.386 and +0.014 ns,
equal the worst setup and hold slack of the recorded run rec23 over every
mode and corner. The GDS opened with
its seal ring, 4,505 x 4,250 um, and the LEF with 48 pins.

Release 2.0
-----------

After the release run rel7 (commit 7e6639c), ``make views views-open``
built and opened every view of the 2.0 layout in ``build/full/views``
from its clean clone, in 9 minutes, as after rel6 (commit 5dce09a) on the
same layout, and again after rel9 (commit 5746daf) in 8 minutes with the
same slacks. Each timing session read 627 outputs that drive no
load and have no wire: the 624 spare outputs and the unloaded revision
tie cells ``u_rev0_lo``, ``u_rev1_lo`` and ``u_rev2_hi``. The slacks read
from the views equal the sign-off's: ``func`` setup +1.394 ns at the slow
corner, hold +0.056 ns at the fast corner, and ``shift`` setup +2.516 ns.
The GDS opened with its seal ring, 4,505 x 4,250 um, and the LEF with 48
pins.

A timing view could carry the board's driving cell in its input arcs,
since ``operation.sdc`` sets ``sg13g2_buf_4`` on every input. We wrote
the slow and fast views of the 2.0 layout again in a scratch folder, with
``flow/views.tcl`` and that corner's SPEF of rel7, from a copy of the
constraints without the ``set_driving_cell`` line. Both came out byte for
byte the same as rel7's, so the driving cell does not enter the arcs.

Release 1.2
-----------

After the release run rel5 (commit 8fcacdf), ``make views
LAYOUT_DIR=build/rev2`` and ``make views-open LAYOUT_DIR=build/rev2``
built and opened every view of release 1.2 from its clean checkout, in
8 minutes together. Each timing session read 620 outputs that drive no
load and have no wire: the 617 spare outputs still open and the unloaded
revision tie cells ``u_rev0_hi``, ``u_rev1_lo`` and ``u_rev2_hi``. The
slacks read from the views equal the sign-off's: ``func`` setup +1.279 ns
at the slow corner, hold +0.072 ns at the fast corner. The GDS opened
with its seal ring at 4,505 x 4,250 um, and the abstract with 48 pins.

Release 1.1
-----------

After the release run rel4 (commit 21923db), ``make views`` and ``make
views-open`` built and opened every view of release 1.1 from its clean
checkout. Each timing session read 627 outputs that drive no load and
have no wire: the 624 open outputs of the spare cells and the unloaded
revision tie cells ``u_rev0_lo``, ``u_rev1_hi`` and ``u_rev2_hi``. The
check counts them apart, since the first release run rel3 failed on them.
On a copy of the typical SPEF without one loaded net it still failed
(``leaves 1 inner drivers ... u_core\/u_bank_c0\/u_macro/A_DOUT[34]``).
The slacks read from the views equal the sign-off's: ``func`` setup
+1.279 ns at the slow corner, hold +0.072 ns at the fast corner.

Cause and fix
-------------

The old target reached the routed files through the rules of the finish
stage and the GDS, so ``make views`` could rerun layout stages, and ``make
-n views`` listed every stage from synthesis on. The views now read only
the signed-off files (``pyr_chip.odb``, ``pyr_chip.def``, ``pyr_chip.gds``),
named by their full path so that no layout rule matches them, and the
committed constraints. The netlist is written from the database in the
slow session, with the same cells left out as in the finish stage.

The old views held one SPEF, extracted with the kit's nominal rules, and
all three timing views were written from it. The views now hold one SPEF for
each corner, with the ground and coupling capacitance scaled by 1.12
(slow), 1 (typical) and 0.88 (fast), as the sign-off command does. The
layout tool rejects ``adjust_rc`` as not implemented and stops the script
with exit status 1, so OpenROAD extracts each corner from the signed-off
DEF and scales it with ``adjust_rc``. The layout tool then writes each
timing view from its own corner's SPEF, one corner a session.
OpenROAD's nominal file is the same as the typical SPEF of the sign-off run
on this layout, line for line but for the date. Sign-off's slow and fast
files carry those numbers under ``*C_UNIT 1.12 PF`` and ``0.88 PF``, while
the views carry the scaled numbers under ``1 PF``, which any reader takes.

The old views also held ``pyr_chip_func.sdc``, a 564 kB flat copy of the
``func`` mode written by the timer. They now hold the committed SDC of
every mode and ``operation.sdc``, which ``func.sdc`` and ``bist.sdc``
source from their own folder. ``make views`` removes files of earlier hand-offs that are no view
any more (``pyr_chip.spef`` and ``pyr_chip_func.sdc`` here).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``pyr_chip.gds``
     - 153,397,162
   * - ``pyr_chip.v``
     - 7,475,301
   * - ``pyr_chip.lef``
     - 25,296
   * - ``pyr_chip_slow.lib``, ``pyr_chip_typ.lib``, ``pyr_chip_fast.lib``
     - 106,867, 105,228, 105,781
   * - ``pyr_chip_slow.spef``, ``pyr_chip_typ.spef``, ``pyr_chip_fast.spef``
     - 70,568,609, 70,581,669, 70,606,552
   * - ``func.sdc``, ``shift.sdc``, ``bist.sdc``, ``operation.sdc``
     - 245, 2,322, 333, 4,304

Scaling check
-------------

Total capacitance of a few nets, from their ``*D_NET`` lines (pF):

.. list-table::
   :header-rows: 1

   * - Net
     - Slow
     - Typical
     - Fast
   * - ``_00001_``
     - 0.0102349
     - 0.00913833
     - 0.00804173
   * - ``_00975_``
     - 0.00422886
     - 0.00377577
     - 0.00332268
   * - ``_22274_``
     - 0.00184676
     - 0.0016489
     - 0.00145103
   * - ``u_core/u_solver/row_word_q[9]``
     - 0.0108573
     - 0.00969406
     - 0.00853077

Over all 57,568 nets the ratio to the typical file lies between 1.11999
and 1.12001 for the slow file and between 0.87999 and 0.88001 for the fast
one, which is rounding to six digits. The sums are 765.807, 683.757 and
601.706 pF. The 337,184 resistors and their sum (11,040,827 ohm) are the
same in all three files.

The scaling moves the slow timing view as expected. It was written once more
from the nominal SPEF, as the old flow did, and compared the first entry
of two tables:

.. list-table::
   :header-rows: 1

   * - Arc in ``pyr_chip_slow.lib``
     - Nominal SPEF (ns)
     - Capacitance x 1.12 (ns)
   * - ``clk`` to ``vout_fv``, rise
     - 9.680
     - 10.016
   * - ``spi_mosi`` setup to ``spi_sclk``, rise
     - -0.473
     - -0.468

Opening
-------

OpenROAD opened the timing views and the netlist, KLayout the GDS and
the abstract. From ``make views-open``:

.. code-block:: text

   open views: liberty slow file pyr_chip_slow.lib cells 1 pins 44 arc_sets 98 arcs 190
   open views: liberty slow arc sets by role width 3, period 3, min clock tree path 4, max clock tree path 4, setup 26, Reg Clk to Q 36, combinational 4, hold 18
   open views: design slow mode func instances 60167 ports 44 clocks 5 unannotated_port_nets 44 setup 1.288 ns hold 0.261 ns
   open views: gds pyr_chip.gds top pyr_chip box (0, 0) to (4505, 4250) um, 4505 x 4250 um, cells 284, fill cells 13, seal ring present
   open views: lef pyr_chip.lef macro pyr_chip SIZE 4505 BY 4250 um, pins 48

The typical and fast timing views gave the same counts. The 44 pins of
the timing views are the signal ports, and the 4 more in the abstract are
``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``. In every session the only
drivers without parasitics are the 44 port nets, which join each bond pad
to its pad cell by abutment. From the slow ``func`` session:

.. code-block:: text

   Found 44 unannotated drivers.
   Found 0 partially unannotated drivers.
   u_core/u_solver/acc1_q[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   13.37   12.08    1.29 (MET)
   worst slack max 1.288
   worst slack min 0.261

Worst slack of the netlist with the views' SPEF and SDC, against the
sign-off run on the same layout (its timing reports), in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Hold, views
     - Setup, sign-off
     - Hold, sign-off
   * - ``func``, ``bist``
     - slow
     - 1.288
     - 0.261
     - 1.288
     - 0.261
   * - ``func``, ``bist``
     - typical
     - 5.003
     - 0.152
     - 5.003
     - 0.152
   * - ``func``, ``bist``
     - fast
     - 5.375
     - 0.072
     - 5.375
     - 0.072
   * - ``shift``
     - slow
     - 2.999
     - 0.261
     - 2.999
     - 0.261
   * - ``shift``
     - typical
     - 3.457
     - 0.152
     - 3.457
     - 0.152
   * - ``shift``
     - fast
     - 3.542
     - 0.080
     - 3.542
     - 0.080

Failing inputs
--------------

Each check was made to fail once: ``make views-open`` ran on a folder
of links to the good views, with truncated copies of the slow timing view
(50 kB), the typical SPEF (35 MB), the GDS (1 MB) and the abstract (3 kB),
and without ``operation.sdc``. It ended with exit status 2 from make
(status 1 from the target), and printed:

.. code-block:: text

   open views: FAIL read_liberty /tmp/vwork/bad/pyr_chip_slow.lib: STA-1866
   open views: FAIL /tmp/vwork/bad/operation.sdc is missing or unreadable
   open views: FAIL read_spef /tmp/vwork/bad/pyr_chip_typ.spef: STA-1670
   open views: FAIL /tmp/vwork/bad/pyr_chip.gds can't be read: Unexpected end-of-file (position=1000000, record number=81177, cell=bondpad_CDNS_701964819630), in file: /tmp/vwork/bad/pyr_chip.gds in Layout.read
   open views: FAIL /tmp/vwork/bad/pyr_chip.lef can't be read: Unexpected end of file (inside MACRO/PIN) (line=91, cell=pyr_chip, file=pyr_chip.lef) in Layout.read

The session logs give the reasons behind the two message numbers
(``line 1213, unterminated string constant`` and ``line 1490925, syntax
error``). The ``shift`` sessions, which do not source ``operation.sdc``,
passed in the same run. Two more cases were run directly with
``openroad -no_init -exit scripts/open_views.tcl``, each with exit
status 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - a timing view cut after its library header, with no cell
     - ``open views: FAIL no cell in /tmp/vwork/zero/pyr_chip_fast.lib``
   * - the typical SPEF without the net ``_00975_``
     - ``open views: FAIL /tmp/vwork/hole/pyr_chip_typ.spef leaves 1 inner
       drivers and 0 partly without parasitics (_37782_/X)``

Weaknesses and what went unchecked
----------------------------------

* The timing views leave out exceptions with ``-through`` or ``-to``. Here
  these are the bounds to ``irq``, from ``spi_cs_n`` to the registers and
  between the clocks, so the views are tighter than the chip's timing.
* The timing views hold the ``func`` mode only, and their voltage map gives
  ``IOVDD`` the core voltage (1.08, 1.20 and 1.32 V) in place of the pad
  supply.
* Written again from constraints without ``set_driving_cell``, the slow
  timing view came out byte for byte the same, so the input driver does
  not enter its arcs.
* The timing views were read and counted, but no design that places the
  chip has timed against them.
* The GDS is copied as it stands. The views do not check that it was
  streamed after the last finish stage, which ``make gds`` must ensure.
* ``make views-open`` opens what is in the folder and builds nothing, so
  it must follow ``make views``. KLayout read the GDS for its structure
  only; DRC and LVS stay with the sign-off run.
