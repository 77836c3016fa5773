Worst paths of release 1.0
==========================

Release 1.0 meets setup and hold in every mode and corner. This note
names the path behind each worst slack. The figures come from run rel2,
the release run of commit 741c959, as read from its sign-off timing
reports by ``scripts/worst_paths.py``. The reports are timed on the routed
layout with extracted parasitics, propagated clocks and the 5% derates.
Cells are counted between the start and end points, so the launching and
capturing registers are not included.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Slack (ns)
     - Start point
     - End point
     - Cells
     - Limited by
   * - ``func``
     - setup
     - slow
     - +1.288
     - ``u_solver/state_q[1]``
     - ``u_solver/acc1_q[7]`` D
     - 42
     - carry chain of the 46-bit adder ``sum1`` (25 cells, 4.70 ns) and the
       operand decode with its repeater chain (11 cells, 3.03 ns)
   * - ``func``
     - hold
     - fast
     - +0.072
     - ``u_bist/addr_q[2]``
     - bank F4 ``A_BIST_ADDR[2]``
     - 3
     - the bank's hold time of 0.321 ns
   * - ``shift``
     - setup
     - slow
     - +2.999
     - ``u_spi/miso_shift_q[15]``
     - port ``spi_miso``
     - 3
     - the ``spi_miso`` pad into the 9 pF board load (4.548 ns) and
       3.206 ns of launch clock, in half of the 40 ns shift period
   * - ``shift``
     - hold
     - fast
     - +0.080
     - ``u_corr/code_q[0]``
     - ``u_seq/last_code_q[1]`` SCD
     - 0
     - clock skew between the correlator's gated branch and the main tree
   * - ``bist``
     - setup
     - slow
     - +1.288
     - as ``func``
     - as ``func``
     - 42
     - as ``func``
   * - ``bist``
     - hold
     - fast
     - +0.072
     - as ``func``
     - as ``func``
     - 3
     - as ``func``

Instance names are given below ``u_core``. The ``bist`` constraints time
the same paths as the ``func`` constraints, so both modes give the same
figures at every corner. At the fast corner the worst ``func`` setup path
is a direct connection from ``u_corr/g_lane[7].u_lane/sad_q[12]`` into the
lockup latch ``u_scan_lockup_4_9`` (+5.375 ns), and at the slow and
typical corners the worst ``shift`` hold path is the same scan connection
as at the fast corner.

Solver path
-----------

The worst setup path was described as running from ``state_q[1]``
through a state decode that fans out over chains of ``buf_1`` rebuffers
into the ``acc1_q`` adder, about 40 cells deep. The reports confirm the
start, the decode and the adder, and the netlist of run rel2 shows what
each part does. The path has 42 cells and a data path of 9.390 ns:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Delay (ns)
     - What it is
   * - ``state_q[1]`` clock to output
     - launch
     - 0.415
     - ``sg13g2_sdfrbpq_1``, fanout 5
   * - state decode
     - 4
     - 1.167
     - ``nor2b``, ``nand2b``, ``nor2``, ``nand2``, from ``state_q`` and
       ``bits_a_q[21]``
   * - repeater chain
     - 7
     - 1.865
     - one ``inv_2``, five ``buf_1`` and one ``buf_2`` in series, each
       driving up to 8 loads, the kit's fanout limit
   * - adder carry chain
     - 25
     - 4.695
     - from the ``add1_first`` operand mux to the sign bit of ``sum1``
   * - remainder select
     - 6
     - 1.248
     - the sign bit chooses ``acc1_q`` or ``sum1`` for every bit

The decode output reaches 109 register inputs (all of ``acc0_q`` and
``acc1_q``, 15 bits of ``quotient_q`` and 2 of ``state_q``), which is why
timing repair built a repeater chain behind it. There is only one chain, not
several, and it holds a ``buf_2`` and an ``inv_2`` as well. The largest
part is the adder, and ``acc1_q[7]`` is not reached through its own carry.
It is reached through the sign of the 46-bit difference in the restoring
division step (``SLOPE_DIV``, ``MEAN_DIV``, ``FACTOR_DIV``), which selects
the next remainder for all 46 bits.

The decode is not worth registering at the next RTL change.
Every mode and corner meets setup by at least 1.288 ns at 87.5 MHz. A
register on the decode would remove at most the four decode gates and
part of the repeater chain (together 3.03 ns), because the registered
select must still reach 109 inputs, while the 5.94 ns of the adder and the
remainder select stay. A plain register fed from ``state_q`` lags the
state by one cycle, so each of the eight arithmetic phases of a full-fit
pixel (``DETCOV``, ``DECIDE``, ``PRECHECK``, ``SLOPE_DIV``, ``NUMERATOR``,
``STEP_SCALE``, ``COEF_SCALE``, ``FINISH``) would need one more cycle.
That is 8 cycles on about 98 a pixel, or 15,360 cycles (0.18 ms) on a
band of 1,920 pixels. The schedule has that time, since the
specification sets no bound on the solve phase and the next learning
cycle waits for a frame start anyway (Pyrite-NUC specification, section
Schedule). A select register written together with ``state_q`` and
``bits_a_q`` from their next values costs no cycle at all. It is the form
to use if the clock is ever raised or the solver is reworked for another
reason.

Hold and shift paths
--------------------

The worst hold path of ``func`` and ``bist`` ends at a bank's BIST
address pin. The bank clock arrives 0.109 ns after the launching
register's clock, and the bank's hold time at the fast corner is
0.321 ns, against a data path of 0.433 ns that already holds the hold
buffer ``hold18089``.

The worst ``shift`` hold path is a scan connection with no cell between
``Q`` and ``SCD``. The launching register sits behind the correlator's
clock gate, and its clock arrives 0.17 ns before the capturing
register's, of which 0.057 ns is removed as reconvergence pessimism.

The worst ``shift`` setup path launches ``spi_miso`` on the falling edge
of ``clk`` through the pad and the SPI clock multiplexer. It is held to
the next rising edge less the 8 ns output delay, and most of the data
path is the three-state pad driving the board load.

Running the script
------------------

The script takes a sign-off output folder, reads ``setup.rpt``,
``hold.rpt`` and the timer's worst slacks from ``sta.tsv`` for every mode
and corner under ``timing/``, and prints each worst path with its group,
cells, clock arrivals, check terms, longest run of buffers and inverters
and its three largest stage delays, then the worst corner of each mode::

    python3 scripts/worst_paths.py build/signoff/pyrite

It fails with exit 1 when a folder, a report, a path's slack or the
timer's worst slack is missing, when a line of a path is not understood,
or when the worst path in a report differs from the timer's worst slack.
On a copy of run rel2's folder without the ``func`` slow-corner
``setup.rpt`` it stopped with::

    worst_paths: FAIL: noreport/timing/func/slow_1p08V_125C/setup.rpt: missing

Its summary on run rel2:

.. code-block:: text

   worst corner of each mode
     mode   side  corner             slack cells  start -> end
     bist   setup slow_1p08V_125C   +1.288    42  u_core/u_solver/state_q[1]$_DFFE_PN0P_ -> u_core/u_solver/acc1_q[7]$_DFFE_PN0P_/D
     bist   hold  fast_1p32V_m40C   +0.072     3  u_core/u_bist/addr_q[2]$_DFFE_PN0P_ -> u_core/u_bank_f4/u_macro/A_BIST_ADDR[2]
     func   setup slow_1p08V_125C   +1.288    42  u_core/u_solver/state_q[1]$_DFFE_PN0P_ -> u_core/u_solver/acc1_q[7]$_DFFE_PN0P_/D
     func   hold  fast_1p32V_m40C   +0.072     3  u_core/u_bist/addr_q[2]$_DFFE_PN0P_ -> u_core/u_bank_f4/u_macro/A_BIST_ADDR[2]
     shift  setup slow_1p08V_125C   +2.999     3  u_core/u_spi/miso_shift_q[15]$_DFF_NN0_ -> spi_miso
     shift  hold  fast_1p32V_m40C   +0.080     0  u_core/u_corr/code_q[0]$_DFFE_PN0P_ -> u_core/u_seq/last_code_q[1]$_DFFE_PN0P_/SCD

Release 1.1
-----------

Release 1.1 keeps the layout of release 1.0 and adds the ECO's cells
(``runs/eco.rst``). The script's summary on the sign-off output of run
rec3 names the same start and end points at the same corners:

.. code-block:: text

   worst corner of each mode
     mode   side  corner             slack cells  start -> end
     bist   setup slow_1p08V_125C   +1.279    42  u_core/u_solver/state_q[1]$_DFFE_PN0P_ -> u_core/u_solver/acc1_q[7]$_DFFE_PN0P_/D
     bist   hold  fast_1p32V_m40C   +0.072     3  u_core/u_bist/addr_q[2]$_DFFE_PN0P_ -> u_core/u_bank_f4/u_macro/A_BIST_ADDR[2]
     func   setup slow_1p08V_125C   +1.279    42  u_core/u_solver/state_q[1]$_DFFE_PN0P_ -> u_core/u_solver/acc1_q[7]$_DFFE_PN0P_/D
     func   hold  fast_1p32V_m40C   +0.072     3  u_core/u_bist/addr_q[2]$_DFFE_PN0P_ -> u_core/u_bank_f4/u_macro/A_BIST_ADDR[2]
     shift  setup slow_1p08V_125C   +2.997     3  u_core/u_spi/miso_shift_q[15]$_DFF_NN0_ -> spi_miso
     shift  hold  fast_1p32V_m40C   +0.078     0  u_core/u_corr/code_q[0]$_DFFE_PN0P_ -> u_core/u_seq/last_code_q[1]$_DFFE_PN0P_/SCD

The solver path's data path grew from 9.390 to 9.398 ns, with the same
repeater chain of seven cells (1.865 ns), so the judgement on the decode
stands.

Release 2.0
-----------

Release 2.0 is a new layout of every mask (``runs/release20.rst``). The
script's summary on the sign-off output of run rec20:

.. code-block:: text

   worst corner of each mode
     mode   side  corner             slack cells  start -> end
     bist   setup slow_1p08V_125C   +1.394     1  u_core/u_bank_c1/u_macro -> u_core/u_bank_c1/read_q[62]$_DFF_PN0_/D
     bist   hold  fast_1p32V_m40C   +0.056     3  u_core/u_fbuf/mask_q[11]$_DFFE_PN0P_ -> u_core/u_bank_f2/u_macro/A_BM[55]
     func   setup slow_1p08V_125C   +1.394     1  u_core/u_bank_c1/u_macro -> u_core/u_bank_c1/read_q[62]$_DFF_PN0_/D
     func   hold  fast_1p32V_m40C   +0.056     3  u_core/u_fbuf/mask_q[11]$_DFFE_PN0P_ -> u_core/u_bank_f2/u_macro/A_BM[55]
     shift  setup slow_1p08V_125C   +2.516     3  u_core/u_spi/miso_shift_q[15]$_DFF_NN0_ -> spi_miso
     shift  hold  fast_1p32V_m40C   +0.063     0  u_core/u_corr/min_sad_q[17]$_DFFE_PN0P_ -> u_core/u_regs/sad_q[23]$_DFFE_PN0P_/SCD

Setup is 0.115 ns better than in release 1.2 (+1.279 ns). The worst path
is now a bank read: bank C1 launches at 2.938 ns, its access takes
9.504 ns at the slow corner, and one repeater of 0.222 ns brings
``read_q[62]`` its data, captured at 3.253 ns. Setup takes the bank's
clock late and the register's early, each by the 5% derate, so the timed
lead is 0.315 ns where the clock report, without derates, reads bank C1
0.8 ns ahead of its neighbours. The solver path of releases 1.0 to 1.2
no longer binds.

Hold is 0.016 ns worse than in release 1.2 (+0.072 ns). The worst hold
path of ``func`` and ``bist`` ends at bank F2's byte mask pin ``A_BM[55]``.
The bank clock arrives 0.198 ns before the launching register's at the
fast corner, a lead the bank needs for its read path, against a hold
time of 0.372 ns, an uncertainty of 0.050 ns and a data path of
0.245 ns, which holds the hold buffer ``hold17210`` and two inverters.
Repair added hold buffers until the flow's margin of 0.03 ns was met with
its own estimate; extraction then left 0.056 ns. The worst ``shift``
hold path is again a scan connection with no cell between ``Q`` and
``SCD``.

Not checked
-----------

The reports hold five paths for each path group, so the script names
the worst path of a mode and corner but cannot list every path near it.
The split of the solver path into its parts and the 109 register inputs
of the decode come from tracing the routed netlist of run rel2 by hand.
The cost of a select register is judged from the RTL, and no trial
synthesis of it was run.
