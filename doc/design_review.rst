Design review
=============

The plan was reviewed before design work by readers who had only the
specification and the plan, each working concrete cases through it. A
second reading of the plan added four cases (S1 to S4). Every finding
below had a failing case. The last column names the testbench run
(``+test=NAME``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A synchronizer on ``spi_sclk`` releases the SPI reset two edges
       into the host's first frame, so that frame is decoded from bit 5.
       A ``rst_n`` pulse in mid-frame restarts decoding two edges later.
     - serious
     - The SPI shift register and bit counter are cleared asynchronously
       while ``spi_cs_n`` is high or ``rst_n`` low, with no synchronizer. A
       frame is decoded only from a falling ``spi_cs_n``. The interface
       gives the least time from ``rst_n`` rising to the first frame.
     - ``resets``
   * - R2
     - A BIST start in mid-frame holds every bank for 41,000 cycles, so the
       FIFO overflows and framing breaks. With ``freeze`` high a stopped
       solve never goes idle and the BIST never starts.
     - serious
     - A BIST start waits for ``vin_fv`` low and an empty FIFO, aborts any
       learning cycle including a frozen solve, and closes the video port
       without flagging overflow or frame errors. The port reopens at the
       first frame start after the stores are initialized again.
     - ``bist``, ``bist_frozen``
   * - R3
     - With N = 1 the determinant is zero for every pixel, with N = 2 it is
       near zero on flat areas, border pixels reach n = 0, and lowering N
       mid-band below the count lets n wrap at 16.
     - serious
     - N is 2 to 15 and latched at band start, the band is solved once its
       count reaches N, n saturates at 15, a pixel with n = 0 keeps its
       coefficients, and a ridge term in the determinant holds the slope
       at one where the pixel's values spread little (V3).
     - ``learning``, ``rejects``, model tests
   * - R4
     - SRAM input hold was budgeted at the fast corner. At the slow corner
       every one of the bank input pins misses by about 0.75 ns, which
       would need thousands of delay cells.
     - serious
     - The banks are clocked about 0.8 ns ahead of their registers, which
       the negative input setup allows and which also helps the read path.
       The remaining hold cells are counted.
     - clock-tree and hold runs (runs/)
   * - R5
     - At 19 to 24 lanes a fixed four-slot stream schedule stretches each
       row to 144 cycles and the search misses its budget.
     - serious
     - One arbiter per bank, a word FIFO per stream, and the next pass's
       first rows fetched during the current pass's last row.
     - unit run of the correlation at 8, 16 and 24 lanes
   * - R6
     - y = 16383.5 or 16383.75 rounds to 16384, which wraps to 0 in 14 bits.
     - minor
     - Saturate after rounding.
     - ``correction``
   * - R7
     - A register read needs about 46 ns and a coefficient read about 80 ns,
       but mode 0 leaves 50 ns between the last address bit and the first
       data bit.
     - minor
     - Eight turnaround clocks before read data, and indirect coefficient
       access with a ready bit.
     - ``correction``
   * - R8
     - In scan shift the flops that drive ``A_BIST_EN``, ``A_MEN`` and
       ``A_BIST_MEN`` toggle every 40 ns.
     - minor
     - ``pyr_sram`` holds ``A_MEN`` and ``A_BIST_MEN`` low while
       ``test_mode`` is high.
     - scan shift simulation
   * - R9
     - With the only generated clock on the ``vout_pclk`` port, the output
       registers are unclocked in timing.
     - minor
     - A divide-by-4 generated clock on the test multiplexer after the
       divider, and the port clock generated from it.
     - early sign-off check
   * - R10
     - The ``vout_lv`` idle pattern was misstated.
     - minor
     - The interface document gives the rule.
     - ``video``
   * - R11
     - The frame-buffer slot base was ambiguous.
     - minor
     - 0 for slot A and 960 for slot B within each bank.
     - ``workload``
   * - S1
     - Temporal noise in y enters Syy but not Syt, so every fitted slope is
       biased below one. At 20 counts of scene variation and 2 of noise,
       100 visits at full step leave 37% of the gain.
     - serious
     - After band 9 the solver rescales all gains to a mean of one about
       the fixed output level 8192.
     - model test of contrast over hundreds of noisy band visits, solver
       unit bench
   * - S2
     - ``spi_cs_n`` may rise 0 to 45 ns after the last clock edge, which
       clears the shift register before the core has taken the write.
     - serious
     - The last edge copies address and data into holding registers that
       only ``rst_n`` clears, and flips a toggle that the core
       synchronizes.
     - ``review``, SPI unit bench
   * - S3
     - Coefficients loaded over SPI during a frozen solve receive the old
       fit on top when the solve resumes.
     - serious
     - A host coefficient write aborts the learning cycle, waits for any
       solver write in flight, and clears the active band's sums and count.
     - ``review``
   * - S4
     - No mode times scan capture, in which ``clk`` reaches every domain
       through the test multiplexers and a FIFO pointer feeds a core
       synchronizer on the same edge.
     - serious
     - The ``shift`` mode leaves ``scan_en`` free, so scan and functional
       inputs are both timed at 40 ns, with no asynchronous exceptions.
     - ``shift`` mode of the sign-off timing

Review of release 1.1
---------------------

A reading of the release 1.1 RTL against the specification and the
interface found four faults in the learning control that no testbench run
reached. L1 and L2 are fixed in release 1.2 by a change of metal alone;
L3 stayed open as an erratum until release 2.0, and L4 is now the
specified behaviour. The
integration notes list the errata with what the host does about them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``freeze`` rises while ``STATE`` reads phase 1 with ``learn_en``
       set and frames keep coming. The armed capture starts at the next
       frame start, and the search and accumulation follow while frozen,
       because the armed state never reads ``freeze``.
     - serious
     - Release 1.2: ``freeze`` drops a cycle that waits for its frame
       start, and the next one is armed once ``freeze`` falls. Two spare
       gates and an inverter of island 17 gate ``learn_en`` with
       ``freeze`` in the armed state.
     - ``learn_control``, sequencer unit bench, fault
       ``freeze_armed_ignored``
   * - L2
     - ``learn_en`` is cleared in the search. The cycle goes on to
       accumulate, to solve once the count reaches N and to normalize
       after band 9, so a host that saves the table then can save a band
       solved halfway.
     - serious
     - Release 1.2: once ``learn_en`` is clear no later step starts; the
       step under way ends and ``STATE`` returns to phase 1. Four spare
       gates of island 17 gate the decide, solve and normalize
       transitions with ``learn_en``.
     - ``learn_control``, sequencer unit bench, model tests, fault
       ``learn_en_ignored``
   * - L3
     - At 20 MHz with one clock of vertical blanking, a BIST start taken
       in the blanking lets the first pixels of the next frame through
       the input synchronizer, which is still open. They leave
       ``vout_fv`` high through the test, and the next frame sets
       ``frame_error``.
     - minor
     - Erratum E3 of releases 1.0 to 1.2. Fixed in release 2.0 at its
       cause: the start is taken on a synchronized, late copy of
       ``vin_fv``, and the closed port reaches the pixel side two pixel
       clocks later, so a frame start in that window was stored. The
       video input now drops, at the FIFO's read side, every frame whose
       start tag is read while the port is closed; the take condition is
       unchanged.
     - the E3 case of the chip testbench, fault ``bist_start_short_blanking``
   * - L4
     - An over-long last line of the second captured frame raises
       ``frame_error`` after the last stored pixel, but the capture goes
       on to the search, where the same error in the first frame restarts
       it.
     - minor
     - Specified: the stored pair is whole, so the cycle goes on
       (specification, section Schedule). No change to the logic.
     - not covered by a run

Review of the release 2.0 plan
------------------------------

Release 2.0 builds every layer again from RTL that holds releases 1.1 and
1.2. Reading that plan against the project found seven hazards before any
of it was built. Each was handled as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With the 1.2 patch rolled into ``rtl/``, every target that applies
       it again stops in ``patch``, so ``make ci`` fails on the first 2.0
       commit, and the 1.2 faults and its frozen start need 1.1 built
       from the working tree.
     - serious
     - Releases 1.0 to 1.2 are built only from the tree of commit 8fcacdf
       (``make rel12``), and the ECO rules, scripts and configuration of
       1.1 and 1.2 left the working tree in the commit that rolled the
       patch in.
     - CI on every commit since; ``make rel10 rel11 rel12`` with the three
       DEF hashes
   * - H2
     - The kit's extra DRC rules can't run in a release run of this die,
       and the record run, the release run, the extra rules and the
       antenna deck take about six hours one after another.
     - serious
     - The extra rules and the strict antenna deck run on a GDS of the
       same layout beside the release run, matched to the release's GDS
       by ``strmcmp`` (a GDS holds its write time, so the sha256 differs
       between builds), and one ``make rel12`` rebuilds all three old
       releases.
     - run extra20 beside the release run rel7, the strict antenna deck,
       and ``make rel12`` inside rel7 and rel9. Beside rel8 the extra rules
       ran the machine out of memory, so rel9 ran alone and its GDS is
       matched to extra20's by ``strmcmp``
   * - H3
     - Spare flops on a clock tree would fail the clock report and the
       floorplan check, which hold the rule that spare flop clocks are
       tied low, and would move the tree's bank aim.
     - serious
     - The islands are placed as the specification's Spare cells section
       gives them, flop clocks tied low, in no chain and no tree, and the
       bank aim counts the same registers as the clock report, spares left
       out.
     - clock report and floorplan check on the 2.0 layout
   * - H4
     - The chip testbench would run 11 cases in over 53 s against the
       sign-off command's 40 s, repeated by gate simulation and mutants.
     - serious
     - The E3 case goes into an existing run, and waits are shortened or
       runs merged with every check kept; the total is recorded. The
       bench's waits share one event and its camera drive takes no time
       step of its own, with every run's output unchanged: 41 s in rel9
       against 58 s in rel7, still 1 s over, and listed in
       ``signoff/pending``.
     - sign-off bench check
   * - H5
     - The island method of release 1.1 starts from placed registers,
       which a new build doesn't have before placement.
     - minor
     - The islands are planned from the 2.0 registers after global
       placement and placed before legalization.
     - spare reach of the floorplan check
   * - H6
     - ``scripts/sim_checks.py`` lists the latency bench's files itself, so
       a revision file named only in ``design.json`` wouldn't reach it.
     - minor
     - The own checks read the revision file from ``design.json``.
     - latency check
   * - H7
     - ``bist_start_mid_frame.patch`` rewrites the BIST start condition
       that the E3 fix was likely to change, so it would stop applying.
     - minor
     - Read again against the 2.0 RTL. The E3 fix leaves the take
       condition as it was and drops late frames at the FIFO's read side
       instead, so the patch applies unchanged, and the E3 fault plants
       the 1.2 read side back beside it.
     - ``bist`` run: the R2 fault and ``bist_start_short_blanking``

Found after release 2.0
-----------------------

A trial copy of the chip testbench, built to measure where its run time
goes, stopped ``vin_pclk`` while the camera was held. It found one fault
of the video input that every release carries, which the own check
``pclk`` now simulates after each kind of reset and a BIST. A trial of
the chip testbench at a 10.0 ns core period found a fault of the bench
itself (V2). Runs of the specification's formulas on a camera whose motion
changes between cycles, and a reading of the RTL, the constraints and the
clock-tree script against the interface, found four more (V3 to V6). The
2.0 layout was built again with all four fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A soft reset while ``vin_pclk`` is stopped, with ``vin_fv`` raised
       just after the first edge of the restarted clock. The pixel side's reset
       (``u_vin_reset``) releases at the second edge and the port's open
       synchronizer (``u_open_sync``) rises at the fourth, after the
       frame start has passed, so the whole first frame is dropped. The
       same holds after ``rst_n``. After a BIST the open synchronizer
       drops a frame sampled on the first edge, and only when the clock
       stopped after the port's closing had reached the pixel side; a
       clock stopped before the start leaves the synchronizer open, and a
       frame sent during the test is still dropped at the read side.
     - minor
     - Open: erratum E4 of releases 1.0 to 2.0, with a host rule in the
       integration notes. The pixel side is unchanged since release 1.0.
     - own check ``pclk`` (``tests/pclk/pclk_tb.sv``, 39 cases on the
       2.0 RTL, ``runs/own_checks.rst``); before it, a trial bench, not
       committed, with 114,278 pixel errors in the ``learning`` run
   * - V2
     - At a 10.0 ns core period every pixel clock edge, camera drive and
       SPI edge after an interrupt falls in the time step of a clk edge,
       and the simulator's order of processes decides the outcome. Run
       ``resets`` counts one ``vout_pclk`` edge in a reset, and
       ``bist_frozen``, ``learning`` and ``learn_control`` read wrong
       search results. The chip passes with the clock 1 ps ahead of the
       bench's grid and 1 ps behind it.
     - serious
     - The benches' core clock starts 1 ps late with its period rounded
       to 4 ps, so no input changes in the time step of a clk edge, and
       each bench fails a run in which one does. The own simulation
       checks take the period from the design file.
     - every chip testbench run at 10.0 and 11.428 ns; fault
       ``vout_divider_no_reset`` (``runs/bench_period.rst``)
   * - V3
     - With the motion in a new direction each cycle, or turning between
       two, each pair's target comes from a different neighbour, and the
       fit takes their offset and gain differences, divided by the pixel's
       small scene range, as its gain error. At the reset settings the
       spread of a flat frame through a pattern of 4% and 120 counts rose
       from 154 / 231 / 320 counts (at 2,500, 5,000 and 7,500) to 277 /
       207 / 598 after one round of ten bands at N = 4, and to 355 / 256 /
       749 at N = 2 (the model's old fit, ``runs/respin20.rst``).
     - serious
     - A ridge term n * ``DET_THR`` * 65536 is added to the determinant
       and the covariance, which pulls the slope toward one, and
       ``DET_THR`` resets to 1024. The determinant threshold is gone.
     - model tests (``test_changing_motion_flattens_every_level``, five
       cases at N = 2, 4 and 15), the solver unit bench, the chip
       testbench's ``learning`` and ``workload`` runs
       (``runs/respin20.rst``)
   * - V4
     - At ``NFRAMES`` 15 the band frame count wraps from 15 to 0, so a
       solve held back by a cleared ``learn_en`` does not follow the next
       accumulation, and the band waits fifteen more cycles.
     - minor
     - The count saturates at 15.
     - sequencer unit bench, case "N = 15 with learn_en cleared in the
       fifteenth accumulation"
   * - V5
     - A soft reset reset the video output registers at a core edge, so
       ``vout_data``, ``vout_fv`` and ``vout_lv`` fell 22.9 or 34.3 ns
       after the last ``vout_pclk`` edge, outside the 18 ns output delay.
       No other port register of another clock is reached by a soft
       reset.
     - serious
     - The output registers take ``rst_n`` alone. A soft reset clears the
       slot that the datapath sends, so the outputs fall at the next
       ``vout_pclk`` edge.
     - chip testbench, output timing check in every run and the
       ``resets`` case of a soft reset in mid-line; fault
       ``vout_soft_reset``
   * - V6
     - The SPI input budget was counted from the sampling edge, which
       allowed 55 ns where the host leaves 5 ns, and asked for a hold that
       does not exist. In a memory test the banks clock their arrays from
       ``A_BIST_CLK``, which hung on the register tree up to 0.98 ns after
       ``A_CLK``, while the timing model gives the read from ``A_CLK``
       alone, so no run timed the BIST read at its launch.
     - serious
     - ``spi_mosi`` is budgeted from the falling edge of ``spi_sclk``, and
       ``A_BIST_CLK`` hangs on the bank buffer beside ``A_CLK``.
     - sign-off, slack in ``func`` and ``bist`` (``runs/respin20.rst``)
