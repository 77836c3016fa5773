Release notes
=============

Pyrite-NUC has had four releases, all at a core clock of 87.5 MHz with the
same outline, pad list and bond map. Release 1.0 was built from the RTL.
Releases 1.1 and 1.2 are ECOs on the routed layout of the release before
them, so that no cell of release 1.0 moves and its closure stands. Release
2.0 is a new build of every mask from the RTL, and so is its respin. The
host tells the releases apart by ``ID[7:5]``, which reads 0, 1, 2 and 3 in
turn; the respin of 2.0 reads 3 like 2.0, whose layout it replaces.

The runs named here are recorded in ``runs/signoff.rst`` and the
hand-off views in ``runs/views.rst``. The figures of release 2.0 stand
beside those of 1.2 in ``runs/release20.rst``, those of 1.2 and 1.1 in
``runs/rev2.rst``, and those of 1.1 and 1.0 in ``runs/eco.rst``. The
tools that run synthesis, layout, simulation and equivalence are in
``tools/`` (``tools/README.rst``).

Release 2.0, respin
-------------------

:Layout: built from commit ce87d26
:Recorded runs: rec21 on commit f988003 (first layout, failed), rec22 on
   commit ec9a289 (stopped, no verdict), rec23 on commit 77581b4 (the
   layout of ec9a289, from a clean clone)
:Release runs: rel10 on commit 0b83656, in the clone and on the build of
   rec23 (failed); rel11 on commit ce87d26, from a clean clone
:Verdict: SIGNOFF PASS with ``--release`` in rel11 (32 checks, 23 of 23
   planted faults caught, the record's figures equal); SIGNOFF PASS in
   rec23 (31 checks, 21 of 21 planted faults caught); SIGNOFF FAIL in
   rel10 on the patch of the release fault ``bank_clock_no_lead``, which
   no longer applied (mended in 64ddcdf)

Release 2.0 was built again from RTL that fixes four faults found after
5746daf (design review rows V3 to V6, ``runs/respin20.rst``). The clock,
outline, pad list, bond map and ``ID[7:5]`` are those of release 2.0.

- The solver adds the ridge term n * ``DET_THR`` * 65536 to the
  determinant and the covariance of its fit, and ``DET_THR`` resets to
  1024 instead of 16. With the motion in a new direction each cycle, the
  plain fit had made a flat scene rougher at every band solve. Software
  that wrote ``DET_THR`` as a determinant threshold must now write it as
  the ridge weight. Its reset value, 0x0400 against 0x0010, also tells
  the respin from the layout of 5746daf, since both read 3 in
  ``ID[7:5]``.
- The band frame count saturates at 15.
- A soft reset no longer resets the video output registers, which now
  clear at the next ``vout_pclk`` rise.
- ``spi_mosi`` is timed from the falling edge of ``spi_sclk``, and each
  bank's ``A_BIST_CLK`` hangs on its bank buffer beside ``A_CLK``.
- The core ring's VDD and VSS lines on TopMetal2 stand 5.0 um apart, the
  kit's recommended space beside TopMetal2 lines wider than 5.0 um (rule
  TM2.bR), where the layout of ec9a289 had 3.0 um. Only the special nets
  of the routed DEF differ from that layout, so the placement, clock
  trees, routing and timing are those that rec23 signed off. The own
  check ``make wide-space`` judges the rule on the final GDS, since the
  sign-off command's drc gave no marker of it.

Before the respin, the commits after 5746daf changed no RTL, constraint or
layout. The chip testbench and the own simulation checks were made to
take the core period from the design file and keep every input change
off the time steps of clk edges, so they give the same verdicts at 10.0 ns
as at 11.428 ns (``runs/bench_period.rst``, design review row V2), and the
planted fault ``vout_divider_no_reset`` shows the check that ``vout_pclk``
stays still while ``rst_n`` is low failing.

Release 2.0
-----------

:Commit: 5746daf, first signed off at 7e6639c
:Recorded run: rec20, on commit 5bd91f0
:Release runs: rel7 on 7e6639c, rel9 on 5746daf
:Verdict: SIGNOFF PASS with ``--release`` in both, with 32 checks passed
   and 21 of 21 planted faults caught

Changes
~~~~~~~

Release 2.0 is a new build of every mask from the RTL by the project's own
flow, at the same clock (87.5 MHz), outline, pad list and bond map as
releases 1.0 to 1.2. Its RTL holds everything released so far and adds
the following:

- The fix of erratum E3 (design review L3). A BIST start taken in a
  vertical blanking of a few pixel clocks no longer lets the next frame
  out. The video input drops, at the FIFO's read side, every frame whose
  start tag is read while the port is closed (``runs/e3.rst``).
- The learning control of release 1.2 (errata E1 and E2, fixed there),
  now in the RTL itself.
- ``ID[7:5]`` reads 3, on the tie cells of the revision scheme.

Every mask is new. The flow places the 48 spare islands from the 2.0
registers and gives the twelve banks a clock spine of their own, which
meets the bank lead band at every bank (``runs/bank_lead.rst``). The
sign-off command holds the ports, pins, pin order and outline to the final
layout of release 1.2, which ``make rel12`` rebuilds from its commit.

The commits from 7e6639c to 5746daf add the own check ``pclk``, which CI
runs, and make the chip testbench cheaper per clock edge. The RTL,
constraints, flow and layout are those of 7e6639c. In the cheaper bench
the waits on the bench's own state share one event, where the simulator
kept a trigger list for each of 16 conditions and visited all of them at
every step. The camera drives at the falling edge of a pixel clock whose
high phase is 10 ns, so the drive takes no time step of its own. Every run
prints the same lines as before. The sign-off command's bench check took
44 s in CI on 5746daf against 60 s on the commit before, and 45 and 50 s
against 54 to 66 s when run alone on the build machine. The commits after
5746daf change documents and run records only.

Sign-off
~~~~~~~~

The release took these runs:

- rec20, the recorded run on commit 5bd91f0, wrote the 2.0 figures and
  failed one Metal5 density window. A second Metal5 fill pass mended it.
- rel6, the first release run, from a clean clone of 5dce09a, failed one
  planted fault (``bank_clock_no_lead``). Its layout, without a bank lead,
  stopped at the global route before the clock report could judge it. The
  route now tries again with smaller layer reductions when gcells are
  left over after repair. The 2.0 layout doesn't need that step, and its
  DEF is unchanged.
- rel7 ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
  7e6639c with an empty ``build/``. It rebuilt releases 1.0 to 1.2 to
  their hashes and the 2.0 layout to the same DEF, and ended in SIGNOFF
  PASS with 32 checks passed, all 21 planted faults caught and the figures
  equal to the record. The own checks, the unit benches and every
  hand-off view passed after it.
- rel9, the release run of 5746daf, did the same in 88 minutes, to the
  same DEF, with the chip testbench's runs at 41 s against 58 s in rel7.
- extra20 ran the kit's extra DRC rules and found no marker, on a GDS
  equal to rel7's and rel9's by ``strmcmp``. The strict antenna deck
  found no marker either.

Open items
~~~~~~~~~~

Errata E1, E2 and E3 are fixed in this release. These items stayed open:

- Erratum E4, found after the release run rel7, is open in every release.
  After a reset or soft reset with the pixel clock stopped, a frame that
  starts within three pixel clocks of the restart is dropped, and after a
  BIST one that starts on the first. The host rule is in the integration
  notes (section Errata), and the own check ``pclk`` simulates it.
- The chip testbench's runs take 41 s, still 1 s over their 40 s aim.
  Instrumented copies of the bench, built as the sign-off command builds
  it and not committed, simulate 153.5 ms in all at about 0.37 s of CPU
  per ms in every phase, idle waits included, and a profile puts 57% of it
  in the simulator's scheduling at clock edges. The 13 full searches of
  5.2 ms and the captures of their frame pairs take about 94 ms. Merging
  runs saves no search, since each repeated learning cycle ends in an
  event that uses up the band's progress. The bank model and one learning
  cycle were cut earlier, with every case and check kept, and 5746daf
  made the clock edges cheaper. A further step, which merged the pixel
  clock's low phase into one delay, saved 3% more in a scratch copy but
  changed the ``video`` run's output, so it was dropped.
- The README (section Status) lists what was not checked, or not in full.

Release 1.2
-----------

:Commit: 8fcacdf
:Recorded run: rec4
:Release run: rel5
:Verdict: SIGNOFF PASS with ``--release``, with 32 checks passed and all
   20 planted faults caught

Changes
~~~~~~~

Release 1.2 fixes two faults of the learning control of release 1.1 and
sets ``ID[7:5]`` to 2, by a change of metal alone on the release 1.1
layout:

- ``freeze`` raised while a cycle waits for its frame start (``STATE``
  phase 1) now drops that cycle (erratum E1). In 1.1 the capture started
  at the next frame start and the frozen frames went into the fit.
- Once ``learn_en`` is clear, no later step of the cycle starts (erratum
  E2). In 1.1 the cycle went on to accumulate, solve and normalize, so a
  table saved then could hold a band solved halfway.

Seven spare gates of island 17 and the revision tie cells are rewired.
No cell is added, removed, moved or resized, fillers included. The masks
that change are Metal2 to Metal5 and Via1 to Via4. Every base layer,
Metal1 and the top metals are equal to those of 1.1 (``runs/rev2.rst``).

The RTL, testbench and scripts of 1.1 stayed as released. The 1.2 change
to the RTL and the benches is the patch ``eco/rev2.patch``, which make
applies to a copy in ``build/rev2/src``, named by ``eco/design.json``.
In that release ``make signoff`` rebuilds release 1.0 and release 1.1 and
checks both DEFs against their recorded sha256. It then synthesizes the
patched copy, runs the metal ECO of ``eco/rev2_connect.tsv`` on the 1.1
layout into ``build/rev2/final`` and proves its netlist equal to the
patched RTL. It writes the GDS, the mask XOR against 1.1, the net table
and the pictures, runs the whole sign-off of ``signoff/pyrite_rev2.toml``,
and then the own checks and the control unit benches on the 1.2 layout
and copy. The files under ``eco/`` and ``signoff/pyrite_rev2.toml`` are
in the tree of commit 8fcacdf.

Release 2.0 rolled the patch into ``rtl/``, so release 1.2 is now built
only in its own tree. ``make rel12`` unpacks commit 8fcacdf into
``build/rel12/tree``, rebuilds 1.0, 1.1 and 1.2 there and checks all three
DEFs against their sha256.

Sign-off
~~~~~~~~

The recorded run rec4 wrote the 1.2 figures. The release run rel5 ran
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 8fcacdf
with an empty ``build/`` and ended in SIGNOFF PASS with the release bars
and all 20 faults. The own checks and the unit benches passed after it,
and ``make views views-open LAYOUT_DIR=build/rev2`` built every hand-off
view. The 1.2 DEF hashed to ``85da8faa…3ece77``, as in every other
build. CI passed on that commit.

Open items
~~~~~~~~~~

- A third fault, a BIST start taken just before a frame with the shortest
  vertical blanking, is not fixed and stays erratum E3, with a host rule
  (integration notes, section Errata). Release 2.0 fixes it.
- Erratum E4 (section Release 2.0).

Release 1.1
-----------

:Commit: 21923db
:Recorded run: rec3
:Release run: rel4
:Verdict: SIGNOFF PASS with ``--release``, with 32 checks passed and all
   18 planted faults caught

Changes
~~~~~~~

Release 1.1 adds two things to release 1.0 and changes nothing else in
the function:

- ``ID[7:5]`` reads the silicon revision, 0 in release 1.0 and 1 in
  release 1.1. Each bit is driven by its own tie cell, with one of the
  other polarity beside it, so that a change of metal alone sets any later
  revision (specification, section Silicon revision).
- 624 spare gates and flops in 48 islands, 1.04% of the placed cells, with
  every register of the design within 280 um of a spare flop and a spare
  gate (specification and integration notes, sections Spare cells).

Release 1.1 is an ECO on the routed layout of release 1.0, not a new
build, so that no cell of release 1.0 moves and its closure stands. In
that release ``make signoff`` rebuilds release 1.0 from commit 741c959 and
checks its DEF against the recorded sha256. It then synthesizes the 1.1
RTL, copies the changed registers' cones and the spare cells into the 1.0
database, routes them incrementally and writes the signed-off layout to
``build/flow/final`` (``runs/eco.rst``). The sign-off command's frozen
check proves that the ports, pins, pin order, outline, placement and
clock tree of release 1.0 stayed. Release 1.1 is now rebuilt inside
release 1.2's tree, and ``make rel11`` checks its DEF against the
recorded sha256.

Sign-off
~~~~~~~~

The recorded run rec3 wrote the 1.1 figures. The release run rel4 ran
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 21923db
with an empty ``build/`` and ended in SIGNOFF PASS with the release bars
and all 18 faults. The project's own checks passed after it, and ``make
views views-open`` built every hand-off view and opened each one. CI
passed on that commit.

Open items
~~~~~~~~~~

- The two faults of the learning control (errata E1 and E2), fixed in
  release 1.2.
- Erratum E3, fixed in release 2.0.
- Erratum E4 (section Release 2.0).

Release 1.0
-----------

:Commit: 741c959
:Recorded run: rec1
:Release run: rel2
:Verdict: SIGNOFF PASS with ``--release``, with 31 checks passed and all
   16 planted faults caught

Changes
~~~~~~~

Release 1.0 is the first release. Its layout is built from the RTL, and
``ID[7:5]`` reads 0.

Sign-off
~~~~~~~~

The recorded run rec1 wrote the 1.0 figures. The release run rel2 ran
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 741c959
with an empty ``build/``. It built the layout from the RTL and ended in
SIGNOFF PASS with the release bars and all 16 faults. The project's own
checks passed after it, and ``make views views-open`` built every hand-off
view and opened each one. CI passed on that commit. The layout is now
rebuilt inside release 1.2's tree, and ``make rel10`` checks its DEF
against the recorded sha256.

Open items
~~~~~~~~~~

- The two faults of the learning control (errata E1 and E2), fixed in
  release 1.2.
- Erratum E3, fixed in release 2.0.
- Erratum E4 (section Release 2.0).
