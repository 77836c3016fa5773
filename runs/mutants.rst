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

Not looked at: the one control survivor (a stream flush stuck at 0 in the
frame buffer), since that draw passes.
