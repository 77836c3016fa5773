Mutants of the chip testbench
=============================

The sign-off command draws 30 mutants over all modules (26 must be caught)
and 20 in control logic (14 must be caught).

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - first passing bench
     - 23 of 30
     - 19 of 20
   * - with the checks below
     - 26 of 30
     - 19 of 20
   * - with the stream flush check
     - 26 of 30
     - 20 of 20

Checks added for the survivors:

- A frame at a 40 MHz pixel clock overflows the FIFO, and every pixel that
  leaves must match a later input pixel than the one before it. A FIFO
  that writes while full reorders pixels and fails this.
- A read of ``STATUS`` that straddles a frame error must return the value
  from the read's request, since the interface takes the read value between
  the 8th and 16th rising edge. A core that refreshes the read word until
  the 16th edge fails this.
- The workload's second shift gives pixel (0,0) a valid target, so the
  first pixel of a band, which reaches the accumulator without a wait
  cycle, is compared too. A flipped bit of the interpolation output
  register was invisible before, because every other pixel waits exactly
  one cycle there and the mutant flips the bit twice.
- A frame cut after three lines, then two normal frames, with the frame
  error and the falling ``vout_fv`` before the next frame checked.
- A coefficient write about 20 us into a search aborts the cycle, and the
  two rejected cycles that follow must give the SAD and shift of their
  case files. This is the ``rejects`` run.

The four survivors show nothing at the pins:

- The start-of-frame tag register in the correction is read only three
  cycles after a FIFO read, and reads come every four cycles, so a mutant
  that inverts its hold path inverts it twice.
- The sequencer's clear flag is never needed, because the sum clear always
  ends one or two cycles after the coefficient initialization.
- The output reset synchronizer's first stage without reset releases the
  output registers one output clock early, while their inputs are still
  held at zero.
- The solver clocked on the falling edge moves its events by half a cycle,
  which a zero-delay simulation cannot tell from the real one.

Stream flush
------------

The stream flush clears the frame buffer's request queues, read tags,
credits and word FIFOs. The correlation raises it for one cycle when a
search starts and holds it through an abort, and the interpolation raises
it only through an abort. A search or an accumulation that runs to its end
pops every word it asked for, so the FIFOs are already empty at the next
start. The flush therefore matters only after an abort in mid-search or
mid-accumulation, which a coefficient write over SPI or a BIST start
brings. The datapath reset would clear the FIFOs too, but neither path
applies it.

In the control survivor the flush no longer reaches the FIFO fill counts.
The read and write pointers and the credits still return to zero, while
each fill count keeps the words it had. In the bench the write lands with
two words in each of streams 0 to 2 (fill 0x2a). The next search pops two
old words at once on every stream. Its credits start from zero, so each
stream fetches three more words into its three-entry FIFO, which
overwrites words and wraps the fill count. The mutant fails the
``rejects`` run with these lines::

    ERROR at 11561.640 us: minimum on the edge: SAD reads 0x00a0cfe2, expected 0x06ef5a7
    ERROR at 30000.001 us: watchdog: run rejects still going after 30000 us, waiting for too little motion: cycle decision

The bench with this check passes on the RTL (all nine runs, 39 s of runs
in all). Sign-off catches mutant 105 in the ``rejects`` run, and the four
survivors above remain. Coverage is unchanged at 94.07% of lines (2,029 of
2,157) and 91.57% of branches (858 of 937). The step adds about 2 ms of
simulated time to the ``rejects`` run (15 to 17 ms, about 0.6 s of run
time).

The check has two gaps:

- It tests the abort in a search only. An abort in an accumulation or by a
  BIST start leaves words the same way, and every flush reaches the fill
  counts through the same mux, so those cases were not added.
- The bench cannot see the fill counts, so the check relies on the streams
  holding words when the write arrives. They do at the point that the
  SPI timing gives now, and a change of that timing or of the search's
  fetch order should be followed by a fresh mutant run.

Read credits
------------

The frame buffer counts read credits per stream, the words it has asked
the banks for and not yet handed on, whether still in the read pipeline or
waiting in the FIFO. A stream asks for a bank only while it holds fewer
than three credits. The stream flush returns every credit along with the
words it drops.

In mutant 109 of the current draw, a control mutant, the flush no longer
clears the credits. The read tags and the FIFOs are still emptied, so the
credits of the dropped words never come back until a chip or soft reset.
In the ``rejects`` run the write lands while each of streams 0 to 2 holds
three credits, two words in its FIFO and one in the read pipeline. The
search pops a word from each stream in that same cycle, so each stream
keeps two lost credits and reads with the one left. One credit brings a
word every five cycles at best, while the search takes a word from each
stream every four. The decisions, SADs and shifts still match their case
files. Only the cycle decision comes late, and nothing in the run looked at
its time, so the mutant passed the ``rejects`` run on a scratch copy of the
RTL.

We now hold the first search after the cut to the limit of the
specification, 240,000 x 16 / L cycles, measured as the ``workload`` run
measures its search, from the end of the current frame to the cycle
decision. The RTL takes 454,701 cycles at 8 lanes against a limit of
480,000. The mutant, run by ``tb/run.sh`` on a scratch copy of the RTL,
fails the ``rejects`` run with this line::

    ERROR at 11419.822 us: first search after the cut: search took 650079 cycles, limit 480000 at 8 lanes

The bench with this check passes on the RTL (all ten runs). The check adds
one read of ``ID``, about 4 us of simulated time in the ``rejects`` run. Two
passes of the whole bench, run back to back, took 77 s and 66 s of runs
with the check and 80 s and 74 s without it. Passes on this machine vary by
up to a sixth, far more than 4 us of simulated time can add.

The check has two gaps:

- It relies on the write finding credits in use, as the stream flush check
  relies on words. A write that found a stream at three credits with no pop
  in the same cycle would leave it none, and the next search would hang
  until the watchdog.
- An abort in an accumulation or by a BIST start is not tried for this
  mutant.
