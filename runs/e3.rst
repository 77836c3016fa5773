Erratum E3
==========

Erratum E3 of releases 1.0 to 1.2 (design review L3): a BIST start taken
in a short vertical blanking lets the first pixels of the next frame
into the FIFO, so they leave the chip, ``vout_fv`` stays high through the
test and the next frame sets ``frame_error``.

Directed case
-------------

The ``bist`` run of the chip testbench ends with twelve BIST starts in
short blankings, at 20 MHz with one clock of line blanking. The 24th SPI
edge of the start is placed one pixel clock before a frame start for
vertical blankings of 1 to 8 clocks, and 2 to 5 clocks before it for
blankings of 1 to 4. Each case checks that no pixel of the frame that
began after the take leaves the chip, that ``vout_fv`` stays low and no
pixel leaves until the port opens again, that ``STATUS`` reads
``bist_done`` alone and ``BIST_STATUS`` 0x0001, that no ``frame_error`` or
overflow was set, and that the next frame comes out whole. A start that
the chip legally takes only at the end of the next frame must leave that
frame whole instead, and the run fails unless some start was taken in a
blanking of at most 4 clocks.

On the release 1.2 RTL (commit 8fcacdf with its patch, the bench package
set to revision 2), ``bash tb/run.sh bist`` failed with 67 errors. The
first lines:

.. code-block:: text

   ERROR at 4596.125 us: BIST start 1 clocks before a frame start, blanking 1: pixels of the frame that began after the BIST start left the chip
   ERROR at 5088.177 us: BIST start 1 clocks before a frame start, blanking 1: 1 pixels left the chip between the BIST start and the port opening
   ERROR at 5088.177 us: BIST start 1 clocks before a frame start, blanking 1: vout_fv high on 10765 slots between the BIST start and the port opening
   ERROR at 5897.485 us: BIST start 1 clocks before a frame start, blanking 2: STATUS 0x0010 in the frame before the BIST start
   ERROR at 8986.875 us: BIST start 1 clocks before a frame start, blanking 4: pixels of the frame that began after the BIST start left the chip
   NOTE at 22160.235 us: BIST starts in short blankings: 8 of 12 taken in a blanking of at most 4 clocks
   BENCH FAIL: 67 errors in run bist

Blankings of 1, 2 and 4 clocks leaked a frame. The other nine runs passed
on the same RTL.
