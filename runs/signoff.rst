Whole sign-off
==============

Respin of release 2.0
---------------------

The respin is built from the RTL by the full flow and signed off with the
same configuration as release 2.0 (``runs/respin20.rst``). The runs:

- rec21, the first recorded run, with ``--record``, on commit f988003 and
  the first respin layout (``make signoff SIGNOFF_FLAGS=--record``). 29
  checks passed, mutants with the four survivors listed in
  ``runs/mutants.rst`` and a new one (109, caught by the bench since
  842b840), and SIGNOFF FAIL on two::

      FAIL  drc          3 of 4 items passed, 5759 s
              fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2800.00, 2800.00) in pyr_chip
      ERROR faults       19 of 21 items passed, 390 s
              error clock_lead_bound: the command fails without the fault: make[1]: *** [Makefile:246: clock-report] Error 1
              error flop_clock_tied: the command fails without the fault: make[1]: *** [Makefile:246: clock-report] Error 1

  The clean copy's clock report read F4 0.595 ns ahead of its earliest
  neighbour, against 0.6 ns, and the window from (2400, 2400) held 24.73%
  of Metal2. Both were fixed in ec9a289 (lower-rail banks aimed 0.12 ns
  further ahead, Metal2 fill down to 1 um squares), which builds the
  layout again from the clock tree on.
- rec22, the recorded run on commit ec9a289 and the second respin layout,
  was stopped after 28 checks had passed, before drc, faults and goals
  ended, so it has no verdict and wrote no figures.
- rec23, the recorded run of the second respin layout: a clean clone of
  commit 77581b4 (the layout scripts of ec9a289, with changes to the
  documents only) with an empty ``build/``, ``make -j2 signoff
  SIGNOFF_FLAGS=--record``. A first make in that clone built synthesis,
  the full flow to the GDS (DEF sha256 ``75ec0c28…0f195b4f8677``, equal
  to the layout built in the working tree of ec9a289) and releases 1.0 to
  1.2 (all three DEFs matched their sha256), and stopped at the sign-off
  command, which refuses ``--record`` together with ``--release``. The
  run then ran with ``--record`` alone on that build, beside the strict
  antenna deck and the kit's extra rules, and ended in SIGNOFF PASS after
  2 hours 24 minutes::

      PASS  bench        15 of 15 items passed, 252 s
              note: the runs took 102 s in all; over 40 s makes gatesim and mutants slow
      PASS  slack        60 of 60 items passed, 734 s
      PASS  power        5 of 5 items passed, 4150 s
      PASS  mutants      2 of 2 items passed, 4411 s
      PASS  rtl          7 of 7 items passed, 4609 s
              note: not a full proof: 227 of 27664 compare points rest on 20000 random cycles (u_core.u_accum.cross_high_q[10], u_core.u_accum.cross_high_q[11], u_core.u_accum.cross_high_q[12] and 224 more)
      PASS  lvs          24 of 24 items passed, 6738 s
      PASS  drc          3 of 3 items passed, 8194 s
      PASS  goals        14 of 14 items passed, 0 s
      PASS  faults       21 of 21 items passed, 447 s
              note: 2 faults are planted only at a release
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS pyrite: 31 passed; not applicable: rebuilt, levels, record

  Its figures are in ``runs/signoff.csv`` (commit 0b83656): setup slack
  +1.386 ns, hold slack +0.014 ns, 49.67 mW, 4.747 m of wire and
  969,975 um2 of cells. The mutants check left only the four survivors of
  ``runs/mutants.rst``. The own checks and every unit bench passed after
  it (``runs/own_checks.rst``).
- rel10, the release run: in the clone of rec23, with the record of
  commit 0b83656 pulled into it, ``make -j2 signoff
  SIGNOFF_FLAGS=--release``. Make found synthesis, the layout and
  releases 1.0 to 1.2 up to date (the three DEFs checked against their
  sha256 again) and started the sign-off command at once. After 2 hours
  50 minutes it ended in SIGNOFF FAIL on one planted fault, whose patch no
  longer applied to ``flow/cts.tcl`` since ec9a289 added the lower rail's
  extra lead beside the bank aim::

      PASS  bench        15 of 15 items passed, 214 s
              note: the runs took 104 s in all; over 40 s makes gatesim and mutants slow
      PASS  lvs          24 of 24 items passed, 5686 s
      PASS  drc          3 of 3 items passed, 7419 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  goals        14 of 14 items passed, 0 s
      ERROR faults       22 of 23 items passed, 2856 s
              error bank_clock_no_lead: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file flow/cts.tcl.rej; see build/signoff/pyrite/faults/bank_clock_no_lead/patch.log
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF FAIL pyrite (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

  Every other check passed, the record among them (its figures equal
  rec23's). Since the sign-off command failed, make ran no own check
  after it. Commit 64ddcdf makes the patch again, with both the aim and
  the lower rail's extra lead set to 0.
- faults28, the mended fault alone: in the clone of rel10, with the patch
  of 64ddcdf and an uncommitted copy of the configuration that holds only
  this fault, with its release flag dropped so that a partial run plants
  it (``signoff run ... --only faults``). The fault's layout was built
  again from the stitched database and routed, and its clock report
  failed at the slow corner on 24 lead items (every bank leads by -0.246
  to +0.116 ns), while the clean copy passed at both corners::

      PASS  faults       1 of 1 items passed, 749 s

  This was the only run of the mended fault until the release run rel11.

- rel11, the release run of the layout of commit ce87d26, whose core
  ring keeps 5.0 um between its TopMetal2 lines: a clean clone of
  ce87d26 with an empty ``build/``, ``make -j2 signoff
  SIGNOFF_FLAGS=--release``, with the record of 0b83656 (rec23's). Make
  built synthesis, the full flow to the GDS (DEF sha256
  ``a4773e1a…74234f8488a3``, equal to the layout built in the working
  tree; the DEF differs from rec23's only in its special nets) and
  releases 1.0 to 1.2 (all three DEFs matched their sha256), then ran the
  sign-off command, the own checks and the unit benches, in 88 minutes
  in all. The sign-off ended in SIGNOFF PASS::

      PASS  bench        15 of 15 items passed, 113 s
              note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
      PASS  slack        60 of 60 items passed, 301 s
      PASS  ir           2 of 2 items passed, 1728 s
      PASS  lvs          24 of 24 items passed, 3158 s
      PASS  drc          3 of 3 items passed, 3600 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  goals        14 of 14 items passed, 0 s
      PASS  faults       23 of 23 items passed, 737 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS pyrite: 32 passed; not applicable: rebuilt, levels

  Its figures equal the record: setup slack +1.386 ns, hold slack
  +0.014 ns, 49.67 mW, 4.747 m of wire, 969,975 um2 of cells, and a
  static drop of 4.2 mV (0.35%). Every planted fault of the release set,
  ``bank_clock_no_lead`` with its mended patch among them, was caught in
  this one run. The own checks, ``wide-space`` among them, and every unit
  bench passed after it (``runs/own_checks.rst``). Its GDS equals the one
  built in the working tree, by KLayout's layout comparison.

- extra23 to extra27, the kit's extra rules (``signoff run
  signoff/pyrite_extra.toml --only drc``) on the respin's GDS in the
  working tree, each beside rec23, the strict antenna deck or rel10,
  under a watchdog that stopped them when the machine's free memory fell
  under 5 GB (7 and 6 GB for the last two). All five were stopped, after
  28 to 97 minutes, and none has a verdict.

Release 2.0
-----------

Release 2.0 is built from the RTL by the full flow and signed off with
``signoff/pyrite.toml`` (``pyrite``): run rel7, from a clean clone of
commit 7e6639c, ended in SIGNOFF PASS with ``--release``, and so did run
rel9 from a clean clone of commit 5746daf, whose chip testbench is cheaper
per clock edge. Its DEF came out the same in every build of the same inputs
(sha256 ``fb6038a9…22e33bed`` in two separate worktrees and in the release
clones of rel6, rel7, rel8 and rel9).
The runs:

- try1, a whole run on the first routed 2.0 layout, whose bank aim of
  0.8 ns left F4's earliest neighbour at 0.600 ns in the clock report.
  Every check it finished passed, frozen included; the machine then ran
  out of memory while its drc and lvs ran beside two other DRC runs, and
  the operating system ended it without a verdict.
- rec20, the recorded run, with ``--record``, on commit 5bd91f0 with the
  layout of the 0.85 ns aim: 30 checks passed, all 19 faults caught, and
  SIGNOFF FAIL on one drc item::

      FAIL  drc          3 of 4 items passed, 3434 s
              fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2800.00, 2800.00) in pyr_chip
      PASS  lvs          24 of 24 items passed, 3458 s
      PASS  faults       19 of 19 items passed, 223 s
      SIGNOFF FAIL pyrite (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, record

  The window from (2400, 2400) to (3200, 3200) held 24.87% of Metal5,
  where the spine and the logic's wires leave little room for the 4 um
  fill squares. ``scripts/fill.py`` now adds a second pass of 1.6 um
  squares off the banks, which took that window to 27.5% and the fullest
  to 61.6% on the same layout, by a count of the GDS alone. Fill changes
  the GDS only, so the 18 figures that rec20 wrote to ``runs/signoff.csv``
  (timing, power, area, wire length, bench and goals) stand; they replace
  the ``pyrite`` rows of release 1.1.
- rel6, the first release run: a clean clone of commit 5dce09a with an
  empty ``build/``, ``make -j2 signoff SIGNOFF_FLAGS=--release``. It
  rebuilt releases 1.0, 1.1 and 1.2 in the tree of 8fcacdf (all three DEFs
  matched their sha256) beside the full flow, whose DEF hashed to
  ``fb6038a9…22e33bed`` as before. 30 checks passed, drc with the new fill
  among them (3 of 3 items), lvs 24 of 24, and the record 20 of 20, but
  SIGNOFF FAIL on one fault::

      PASS  drc          3 of 3 items passed, 3344 s
      FAIL  faults       20 of 21 items passed, 694 s
              fail bank_clock_no_lead: the command exited with 2 and did not print 'under 0.60 ns'
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF FAIL pyrite (not signed off): 30 passed; failed: faults; not applicable: lock, rebuilt, levels

  The fault aims the banks at their registers' latency and builds the
  tree, route and finish again, and the clock report is to fail on the
  lead. With no lead, the bank inputs need some 0.8 ns more hold at every
  one of about 1,850 pins; repair added the hold buffers, and the global
  route after repair left 3 gcells over capacity, where the flow stops
  before the clock report can run. The fault was caught by nothing it
  names. The clone also lay outside the folder that holds the lock, so
  lock was not applicable; the next release run must run where the lock
  is found. The make took 77 minutes.
- faults22, the fault ``bank_clock_no_lead`` alone (``--only faults``,
  from an uncommitted copy of the configuration that holds only that
  fault, with its release flag dropped so that a partial run plants it),
  on commit b0779a5. Its route now makes the global route after repair
  again with smaller layer reductions when gcells are left over
  (``runs/release20.rst``). The fault's layout routed with no marker, and
  the clock report failed at the slow corner on 24 lead items (every bank
  leads by -0.085 to +0.067 ns), while the clean copy passed at both
  corners::

      PASS  faults       1 of 1 items passed, 469 s

- extra20, the kit's extra rules on the GDS of rel6 (sha256
  ``9e6be3a9…bf158c5``, DEF ``fb6038a9…22e33bed``), with ``signoff run
  signoff/pyrite_extra.toml --only drc`` in the working tree of commit
  36d1835, beside the first 90 minutes of rel7 (below). It took 110
  minutes, ran 863 rules and found no marker outside the kit's black
  boxes::

      PASS  drc          3 of 3 items passed, 6611 s
              note: not counted: 1147 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
      SIGNOFF PARTIAL pyrite-extra (not signed off): 1 passed; not run: lock, design, ...

  The GDS carries the time it was written, so rel7's GDS hashes
  differently (``9252b708…64e5aea``); ``strmcmp`` found the two equal
  shape for shape (exit 0), and the extra rules count for rel7 on that
  ground rather than on a matching sha256.
- rel7, the release run: a clean clone of commit 7e6639c in a folder
  beside the lock, with an empty ``build/``, ``make -j2 signoff
  SIGNOFF_FLAGS=--release``. It rebuilt releases 1.0, 1.1 and 1.2 in the
  tree of 8fcacdf (all three DEFs matched their sha256) and the 2.0
  layout to the same DEF as before, and the sign-off passed::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  bench        15 of 15 items passed, 244 s
              note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
      PASS  lvs          24 of 24 items passed, 3815 s
      PASS  drc          3 of 3 items passed, 4057 s
      PASS  faults       21 of 21 items passed, 904 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS pyrite: 32 passed; not applicable: rebuilt, levels

  The own checks and the unit benches passed after it in the same make,
  which took 98 minutes, beside extra20; the machine's memory in use
  peaked at about 40 GB of 47. ``make views views-open`` followed
  (``runs/views.rst``). Its figures equal those of rec20.
- extra21, the kit's extra rules on rel7's own GDS, was stopped after 24
  minutes without a verdict, once the chip testbench changed and a new
  release run was due; it decided nothing.
- rel8, the release run of commit 5746daf, which changes the chip
  testbench (its waits on its own state share one event, and the camera
  drives at the falling edge of a pixel clock with a 10 ns high phase) and
  adds the own check ``pclk``. Its bench check took 57 s beside CI and the
  extra rules of the run extra22 on its GDS, started once the bench was
  done. 24 checks had passed when the machine ran out of memory while
  drc, lvs, mutants and gate simulation ran, and the operating system ended the sign-off's Python process
  (19 GB) and the make with it. extra22 was stopped too. The extra rules
  must not run beside a release run on this machine.
- rel9, the same release run alone: a clean clone of commit 5746daf
  beside the lock, with an empty ``build/``, ``make -j2 signoff
  SIGNOFF_FLAGS=--release``, 88 minutes. The three earlier DEFs matched
  their sha256 and the 2.0 DEF hashed to ``fb6038a9…22e33bed`` again; its
  GDS (``b3cb11fc…dd40667``) is equal to rel6's by ``strmcmp`` (exit 0),
  so extra20 and the strict antenna deck count for it as for rel7::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  bench        15 of 15 items passed, 89 s
              note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
      PASS  mutants      2 of 2 items passed, 1779 s
      PASS  gatesim      20 of 20 items passed, 1850 s
      PASS  lvs          24 of 24 items passed, 3337 s
      PASS  drc          3 of 3 items passed, 3523 s
      PASS  faults       21 of 21 items passed, 846 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS pyrite: 32 passed; not applicable: rebuilt, levels

  The own checks, ``pclk`` among them, and the unit benches passed after
  it in the same make, and ``make views views-open`` passed after that.
  Its figures equal those of rec20 and rel7.

Release 1.2
-----------

Release 1.2 is a metal ECO on the layout of release 1.1
(``runs/rev2.rst``), signed off with ``signoff/pyrite_rev2.toml``
(``pyrite-rev2``). Its DEF came out the same in every build, byte for
byte (sha256 ``85da8faa…3ece77``). Three runs read it:

- rev2.try1, with ``--only`` frozen, equiv, rtl, structure, slack,
  electrical, routing and antenna, on the working tree: all 8 passed.
- rec4, the recorded run, with ``--record``, started on commit 2831a87:
  SIGNOFF PASS, 31 checks passed, 18 faults caught. It wrote the
  ``pyrite-rev2`` rows of ``runs/signoff.csv``. The own checks and the
  control unit benches passed after it.
- rel5, the release run: a clean checkout of commit 8fcacdf with an empty
  ``build/``, ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt
  release 1.0 and release 1.1 (both DEFs matched their recorded hashes),
  ran the metal ECO, the equivalence, the GDS, the mask XOR, the net table
  and the pictures, the whole sign-off with all 20 faults and the
  comparison with the record, then the own checks and the unit benches;
  ``make views views-open LAYOUT_DIR=build/rev2`` followed.

Run rel5 ended in SIGNOFF PASS with the release bars: 32 checks passed,
20 of 20 faults caught, the record compared within its tolerance, and
``rebuilt`` and ``levels`` not applicable. The own checks and the 13
items of the control unit benches passed after it. The whole make took
94 minutes. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3385 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  faults       20 of 20 items passed, 795 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pyrite-rev2: 32 passed; not applicable: rebuilt, levels

Setup slack +1.279 ns, hold +0.072 ns, power 49.93 mW and 0 cells added,
removed, moved or resized, with 27 nets rerouted, as in rec4.

Of the 20 faults of the 1.2 configuration, 18 are those of release 1.1 on
the 1.2 files: the netlist and layout faults edit ``build/rev2``, and each
RTL fault edits ``rtl/`` and makes the patched copy again with ``make
rev2-src``, over which the patch still applies. The two new faults,
``freeze_armed_ignored`` and ``learn_en_ignored``, put the 1.1 lines of the
sequencer back into the patched copy, and the chip testbench run
``learn_control`` catches both.

Release 1.1
-----------

Release 1.1 is an ECO on the layout of release 1.0 (``runs/eco.rst``).
Four whole runs read its layout, which every build made the same, DEF
byte for byte:

- eco1, with ``--release``, on the working tree of commit 639f876. It
  failed three faults and the record, and each was mended
  (``runs/eco.rst``).
- rec3, the recorded run, with ``--record``, on commit f780e6a: SIGNOFF
  PASS, 31 checks passed and 16 faults caught. It wrote
  ``runs/signoff.csv``, which gained ``bench_revision`` and the new area,
  slack, power and wire figures.
- rel3, the first release run: a clean checkout of commit 213110b with an
  empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release``, which
  rebuilt release 1.0, ran the ECO and the GDS, the whole sign-off with
  all 18 faults and the comparison with the record, and then the own
  checks. It ended in SIGNOFF PASS (32 checks passed) and every own check
  passed, but ``make views-open`` then failed: the SPEF check took the
  624 open outputs of the spare cells and the three unloaded revision tie
  cells, which have no wire, for drivers that the SPEF missed. The check
  now counts outputs without a load apart, and still fails a SPEF that
  misses one loaded net.
- rel4, the release run of release 1.1: a clean checkout of commit
  21923db, which holds that change alone, run as rel3 and followed by
  ``make views views-open``.

Run rel4 ended in SIGNOFF PASS with the release bars: 32 checks passed,
18 of 18 faults caught, the record compared within its tolerance, and
``rebuilt`` and ``levels`` not applicable. The own checks passed after it
and ``make views views-open`` built and opened every view. Its last
lines:

.. code-block:: text

   PASS  faults       18 of 18 items passed, 662 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lanes=8 bench_revision=1 bench_search_cycles=4.5472e+05 bench_bist_cycles=42265 synth_cells=44849 die_area_um2=1.9146e+07 core_area_um2=1.3137e+07 cell_area_um2=9.8793e+05 wire_length_um=4.348e+06 power_mw=49.931 period_ns=11.428 setup_slack_ns=1.2791 hold_slack_ns=0.072296 timed_endpoints=85738 exceptions=25 excepted_endpoints=20638 max_delays_ns=11.428 search_cycles_at_16_lanes=2.2736e+05
   SIGNOFF PASS pyrite: 32 passed; not applicable: rebuilt, levels

The figures of release 1.1 against release 1.0 are in ``runs/eco.rst``.

Release 1.0
-----------

The sign-off command ran in full on the routed layout and its GDS with
seal ring and fill, in the ``func``, ``shift`` and ``bist`` modes at the
slow, typical and fast corners. Three runs decided the closure:

- closure1 read the layout built from the working tree of commit 4874675
  with the bench of commit 93551f4. No fault was listed yet.
- rec1 is the recorded run: a clean checkout of commit 70ecea7 with an
  empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record``, which built
  the layout from the RTL, ran the whole sign-off with the faults, wrote
  ``runs/signoff.csv`` (commit 741c959) and then ran the project's own
  checks. A first call with ``--release --record`` on the same checkout
  stopped before any check, since the command refuses to record in a
  release run. The layout had been built by then, and the recorded call
  rebuilt nothing but the GDS stream, which came out equal to the first
  (``strmcmp``).
- rel2 is the release run: a clean checkout of commit 741c959, which adds
  the record of rec1, with an empty ``build/``, ``make signoff
  SIGNOFF_FLAGS=--release`` and then ``make views views-open``. It ran the
  two release faults as well, and compared its figures with the record.

Every build made the same layout: the routed DEF of closure1, rec1 and
rel2 is the same file byte for byte.

Before and after
----------------

Run full4 is the last run of the first full pass, on the layout of commit
6793034 refilled at commit 9956972.

.. list-table::
   :header-rows: 1

   * - Figure
     - full4
     - rec1
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - ``u_pad_spi_miso/pad`` load
     - 10.25 pF, over the 10 pF range of its tables
     - 9.25 pF (9 pF board load and the pad's 0.25 pF)
   * - worst setup slack, all modes and corners
     - +1.559 ns
     - +1.288 ns (``func`` and ``bist``, slow corner)
   * - worst hold slack
     - +0.025 ns
     - +0.072 ns (``func`` and ``bist``, fast corner)
   * - setup slack in ``shift``, slow corner
     - +2.654 ns
     - +2.999 ns
   * - power on the sustained workload
     - 49.9 mW
     - 49.9 mW (clock 9.2 mW, banks 8.6 mW, pads 9.7 mW)
   * - static IR drop
     - 0.35%
     - 0.35% (4.2 mV)
   * - line and branch coverage
     - 94.1% and 91.6%
     - 94.1% and 91.6%
   * - mutants caught, all modules and control logic
     - 86.7% and 95%
     - 86.7% and 100%
   * - cells placed, synthesized
     - 59,870, 44,916
     - 60,075, 44,916
   * - wire length
     - 4.34 m
     - 4.33 m
   * - DRC markers, main rules and density
     - 0
     - 0
   * - LVS items
     - 24 of 24
     - 24 of 24
   * - faults planted and caught
     - none listed
     - 14 of 14 (rec1), 16 of 16 with the release faults (rel2)

The setup slack moved with the new routing of the whole layout, which the
changed ``spi_miso`` load set off, and run rec1 renewed it in
``runs/signoff.csv``. The kit's density deck, run by the drc check,
measured these global densities: Activ 38.66%, GatPoly 16.78%, Metal1
40.96%, Metal2 48.65%, Metal3 53.03%, Metal4 54.37%, Metal5 50.32%,
TopMetal1 31.35% and TopMetal2 28.10%. The command notes, and does not
count, the 1,147 Pad.fR markers where a bond pad meets its I/O cell.

The drc check of these runs ran the kit's main rules and its density
rules. It did not run the kit's extra rules (``[decks] extra_rules =
false``): they are run once, alone, below.

Closing lines
-------------

Run closure1::

    PASS  drc          3 of 3 items passed, 3404 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 1.2884, recorded as 1.5591 (within 0.229)
    SIGNOFF FAIL pyrite (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its only failure was the recorded setup slack of the first full pass,
which run rec1 renewed.

Run rec1, then the own checks that ``make signoff`` runs after it::

    PASS  electrical   28 of 28 items passed, 252 s
    PASS  slack        60 of 60 items passed, 262 s
    PASS  lvs          24 of 24 items passed, 3071 s
    PASS  drc          3 of 3 items passed, 3326 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       14 of 14 items passed, 214 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pyrite: 30 passed; not applicable: frozen, rebuilt, levels, record
    scan shift: PASS
    scan capture: PASS
    latency: PASS 57600 pixels, 9 to 9 core cycles from FIFO read to output register (limit 12)
    floorplan check: PASS
    PASS: no shape on Metal1 to Metal5 inside the reserved square
    clock report: PASS slow corner
    clock report: PASS fast corner

The whole sign-off took 61 minutes.

Run rel2, then the own checks and the views::

    PASS  lvs          24 of 24 items passed, 2866 s
    PASS  drc          3 of 3 items passed, 3077 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       16 of 16 items passed, 646 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pyrite: 31 passed; not applicable: frozen, rebuilt, levels
    scan shift: PASS
    scan capture: PASS
    floorplan check: PASS
    PASS: no shape on Metal1 to Metal5 inside the reserved square
    clock report: PASS slow corner
    clock report: PASS fast corner
    make signoff exit 0
    open views: design slow mode func instances 60167 ports 44 clocks 5 unannotated_port_nets 44 setup 1.288 ns hold 0.261 ns
    open views: gds pyr_chip.gds top pyr_chip box (0, 0) to (4505, 4250) um, 4505 x 4250 um, cells 284, fill cells 13, seal ring present
    make views exit 0

``make signoff`` took 73 minutes from the empty ``build/``, and ``make
views views-open`` 4 minutes. The figures of rel2 equal those of rec1.

Extra rules
-----------

The kit's extra rules ran once, alone, on the GDS of the closure layout
(the same layout as rec1 by ``strmcmp``), with ``signoff run
signoff/pyrite_extra.toml --only drc`` in a checkout of commit 926402c.
That configuration differs from the working one only in ``[decks]
extra_rules = true``. The drc check ran 863 rules against 591 without
them, in six parallel parts, and found no marker::

    PASS  drc          3 of 3 items passed, 7383 s
            note: not counted: 1147 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL pyrite-extra (not signed off): 1 passed; not run: lock, design, ...

An earlier run of the extra rules on the GDS of run full4 was stopped
once the closure layout had replaced it, so the command never judged it.
Each of its six parts had finished and written no marker. The extra rules are not part of a whole
run, so a later change to the layout is judged without them until this
run is repeated.

Faults
------

Each entry under ``# FAULTS`` in ``signoff/pyrite.toml`` plants a bad
input in a copy of the project and its build, and the faults check
requires the named check or own check to fail there. The own checks each
get the input they were first seen to fail on (``runs/own_checks.rst``),
and the serious review findings the removal of their fix
(Pyrite-NUC design review):

.. list-table::
   :header-rows: 1

   * - Finding
     - Planted
     - Caught by
   * - R1
     - a frame decoded without the arm flag
     - the bench, ``resets``
   * - R2
     - a BIST start taken without waiting for the frame to end
     - the bench, ``bist``
   * - R3
     - the full fit below the determinant threshold
     - the bench, ``learning``
   * - R4
     - the banks clocked with their registers (release only, the clock
       tree, route and finish are made again)
     - the clock report: every bank leads by under 0.06 ns
   * - S2
     - the SPI holding registers cleared by ``spi_cs_n``
     - the bench, ``review``
   * - S3
     - a host coefficient write that keeps the band's sums
     - the bench, ``review``
   * - S4
     - ``scan_en`` held low in the ``shift`` mode (release only)
     - the constrained check

No fault stands for R5 and S1. Without the next pass's prefetch (R5) the
search only takes longer, which the bench records as a figure and the
search-time goal bounds, and a fault can't name a goal. The gain
normalization (S1) runs after band 9, which the chip testbench never
reaches; its unit bench and the model tests have no make target.

Weaknesses seen while the faults were written:

- With the bank lead removed (R4), hold repair added 2,268 hold cells in
  place of 986 and the timing still passed, so only the clock report
  catches it.
- ``scan_en`` held high in the ``shift`` mode, the review's own failing
  case for S4, passes the constrained, crossings and exceptions checks.
  Only the held-low variant is caught.
- The fault on the clock report's lead bound shows that the report is
  read and judged. The layout fault (R4) runs only in a release.

Findings of the first full pass
-------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix or answer
   * - The reserved square was not measured.
     - The floorplan check looked only for the square's blockages and for
       instances in it.
     - ``make check-reserved`` counts every shape on Metal1 to Metal5, vias
       included, in the routed DEF (wires, special wires, rails, vias,
       pins and each cell's LEF abstract) and in the final GDS (fill
       too). It failed on a stripe, a fill square and a cell planted in
       the square (``runs/own_checks.rst``). On the layout of run full4
       it found nothing: the power grid had already stopped the Metal1
       rails 0.22 um short of the square's obstructions. The rows still
       ran under the square, 106 of them, so the flow now ends them at its
       west edge (commit cab9ace), and the new layout passes on both files.
   * - The clock report's skew bound of 0.6 ns was derived nowhere.
     - The bound had been set above the measured skew.
     - Each clock's bound is derived in the specification (Sizes and
       margins, Clock skew) from the setup margin at the slow corner and
       the hold that repair may add at the fast corner: 1.10 ns for
       ``clk``. The report holds each clock and gated branch to it, and
       now also holds every register within 300 um of a bank to a lead of
       at least 0.6 ns, where it judged only their mean before. The
       free-running ``clk`` branch measures 0.440 ns and passes, so the
       tree was left as built. The hold term binds, and the derived bound
       lies above the earlier 0.6 ns guard.
   * - One mutant survivor, the frame-buffer stream flush held at 0, was
       not looked at.
     - No run aborted a search while the stream FIFOs held words.
     - The ``rejects`` run now cuts a search with a coefficient write and
       checks the searches that follow. The mutant fails it, and control
       mutants are caught 20 of 20 (``runs/mutants.rst``).
   * - The DRC result was given as 0 markers without saying that the
       kit's extra rules were off.
     - The working configuration leaves them out for run time.
     - Every place that gives the DRC result now says which rules ran, and
       the extra rules ran once on the closed GDS from
       ``signoff/pyrite_extra.toml``.
   * - Project files gave the customer's document a name of their own
       instead of calling it the specification.
     - Wording.
     - They speak of the specification and cite documents by title and
       section.
