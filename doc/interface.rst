Pyrite-NUC interface
====================

This document gives what is seen at the pins and in the registers, with the
timing and ordering rules that a testbench needs. Function and formats are
in the specification (:doc:`specification`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``vin_data[13:0]``
     - in
     - west
     - ``vin_pclk`` rising
     - raw pixel; scan inputs 0 to 7 on bits 7:0 while ``test_mode`` is high
   * - ``vin_pclk``
     - in
     - west
     -
     - pixel clock, up to 20 MHz
   * - ``vin_fv``
     - in
     - west
     - ``vin_pclk`` rising
     - frame valid
   * - ``vin_lv``
     - in
     - west
     - ``vin_pclk`` rising
     - line valid; a pixel is taken on every rising edge with ``vin_fv`` and
       ``vin_lv`` high
   * - ``vout_data[13:0]``
     - out
     - east
     - ``vout_pclk``
     - corrected pixel; scan outputs 0 to 7 on bits 7:0 while ``test_mode``
       is high
   * - ``vout_pclk``
     - out
     - east
     -
     - ``clk`` divided by 4, forwarded
   * - ``vout_fv``
     - out
     - east
     - ``vout_pclk``
     - frame valid
   * - ``vout_lv``
     - out
     - east
     - ``vout_pclk``
     - high on each output clock that carries a pixel
   * - ``spi_sclk``
     - in
     - south
     -
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - south
     - ``spi_sclk``
     - chip select, low during a frame
   * - ``spi_mosi``
     - in
     - south
     - ``spi_sclk`` rising
     - SPI data in
   * - ``spi_miso``
     - out (tri-state)
     - south
     - ``spi_sclk`` falling
     - SPI data out, driven while ``spi_cs_n`` is low
   * - ``clk``
     - in
     - south
     -
     - core clock, 87.5 MHz
   * - ``rst_n``
     - in
     - south
     -
     - chip reset, low active, asynchronous assertion
   * - ``test_mode``
     - in
     - south
     -
     - scan and test clocking; low in operation
   * - ``scan_en``
     - in
     - south
     -
     - scan shift enable; low in operation
   * - ``irq``
     - out
     - south
     - ``clk``
     - high while any enabled status bit is set
   * - ``freeze``
     - in
     - south
     - asynchronous
     - stops coefficient writes by the solver and the start of new cycles

The other 36 pads are supplies: 4 VDD, 4 VSS, 14 IOVDD and 14 IOVSS. The
pad order and bond map are in the integration notes.

Board loads
-----------

The outputs are timed with these loads on the board side of each pad. The
pad's own pin capacitance comes on top.

.. list-table::
   :header-rows: 1

   * - Output
     - Pad cell
     - Board load
     - Pad pin
     - Total
   * - ``vout_data``, ``vout_pclk``, ``vout_fv``, ``vout_lv``, ``irq``
     - ``sg13g2_IOPadOut16mA``
     - 10 pF
     - 0.25 pF
     - 10.25 pF
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 9 pF
     - 0.25 pF
     - 9.25 pF

``spi_miso`` is built for a board load of at most 9 pF, which covers a
host's input and a short trace. Its pad stays three-state, because the
slave releases ``spi_miso`` while ``spi_cs_n`` is high, and the kit
characterizes the three-state pad up to 10 pF, pad pin included. A larger
load on ``spi_miso`` lies outside those tables.

Video input
-----------

The camera drives ``vin_data``, ``vin_fv`` and ``vin_lv`` between 2 ns and
18 ns after each rising edge of ``vin_pclk``, and the chip samples them on
the next rising edge. A frame is 120 lines of 160 pixels. ``vin_lv`` may
stay high between lines as long as it falls for at least one clock, and
blanking may be any length of at least one clock.

The port is open in normal operation. It is closed by a reset, a soft reset
or a BIST start, and opens again at the first rising edge of ``vin_fv``
after the stores are initialized; pixels of a frame that began while the
port was closed are dropped without an overflow or a frame error.

A pixel that arrives while the 16-entry FIFO is full is dropped and sets
``fifo_overflow``. A line of other than 160 pixels within the first 120
lines, or a frame start before the previous frame has 120 lines, sets
``frame_error``. Pixels beyond the
160th of a line, or beyond the 120th line, are dropped. A ``vin_fv`` pulse
without a pixel is no frame.

Video output
------------

``vout_pclk`` runs at ``clk`` / 4 (21.875 MHz) from the release of
``rst_n`` on, through soft resets and BIST, and stays low while ``rst_n`` is
low. ``vout_data``, ``vout_fv`` and ``vout_lv`` change within 18 ns after a
rising edge of ``vout_pclk``, and the host samples them on the next rising
edge. A soft reset clears the slot under way, so ``vout_data``, ``vout_fv``
and ``vout_lv`` go low at the first rising edge of ``vout_pclk`` after the
core takes the write, within the same 18 ns.

Each output clock is a slot. A slot carries a pixel when ``vout_lv`` is
high. ``vout_fv`` is high from the slot of a frame's first pixel to the slot
of its last pixel (line 119, pixel 159), both included, and low otherwise.
After a frame of fewer than 120 lines, ``vout_fv`` stays high until the
empty slot before the next frame's first pixel. ``vout_data`` is zero in
slots without a pixel.

Since output slots come faster than input pixels, ``vout_lv`` drops within
a line: with an input clock of f MHz, about (21.875 - f) / 21.875 of the
slots in a line are empty. At 20 MHz that is one slot in about eleven, at
10 MHz about one in two, and at 1 MHz about twenty empty slots between
pixels. Each pixel leaves 9 core cycles after its FIFO read, and the FIFO
read follows its arrival in the core domain by at most 4 core cycles, so
pixels leave in the order they arrived, each exactly once.

SPI
---

The SPI slave works in mode 0: the host changes ``spi_mosi`` on falling
edges of ``spi_sclk`` and samples ``spi_miso`` on rising edges. ``spi_sclk``
is low while ``spi_cs_n`` is high. Bits go MSB first.

.. list-table::
   :header-rows: 1

   * - Frame
     - Clocks
     - Bits
   * - write
     - 24
     - 0, address[6:0], data[15:0]
   * - read
     - 32
     - 1, address[6:0], 8 turnaround clocks, data[15:0] on ``spi_miso``

On a read, the chip drives the first data bit after the falling edge that
follows the 16th rising edge, and each following bit after the next falling
edge. ``spi_miso`` is driven low outside the data bits while ``spi_cs_n`` is
low, and released while ``spi_cs_n`` is high.

A write takes effect once its 24th rising edge has passed, even if
``spi_cs_n`` rises right after it: the address and data are copied into
holding registers on that edge, which only ``rst_n`` clears, and the core
takes them over within 8 core cycles. A frame cut short by a rise of
``spi_cs_n`` has no effect. Two write frames must be at least 1 us apart
from end to start. The read value is taken in the core between the 8th and
the 16th rising edge.

The least time from ``rst_n`` rising to the first falling ``spi_cs_n`` is
100 ns.

Registers
---------

Registers are 16 bits wide. Reads of unlisted addresses return 0, and
writes to them are ignored. RW fields read back what was written; W1 fields
act on a write of 1 and read as given.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - [15:8] 0x50, [7:5] silicon revision, [4:0] ``CORR_LANES``
     - 0x5060 + ``CORR_LANES`` (revision 3)
   * - 0x01
     - ``CTRL``
     - RW, W1
     - [0] ``learn_en``, [1] ``freeze``, [2] ``norm_en``, [8] ``soft_reset``
       (W1, reads 0), [9] ``bist_start`` (W1, reads 1 while the start is
       pending or the BIST runs, and a start written then is ignored)
     - 0x0005
   * - 0x02
     - ``STATUS``
     - W1C
     - [0] ``cycle_decided``, [1] ``band_solved``, [2] ``bist_done``,
       [3] ``fifo_overflow``, [4] ``frame_error``
     - 0
   * - 0x03
     - ``IRQ_EN``
     - RW
     - [4:0] enables for the ``STATUS`` bits
     - 0
   * - 0x04
     - ``STATE``
     - RO
     - [3:0] phase, [7:4] active band, [11:8] band frame count,
       [13:12] last decision code, [14] stores initializing
     -
   * - 0x05
     - ``NFRAMES``
     - RW
     - [3:0] N, frames a band (0 and 1 act as 2)
     - 4
   * - 0x06
     - ``STEP``
     - RW
     - [8:0] update step in 1/256 (0 acts as 1, above 256 as 256)
     - 256
   * - 0x07
     - ``MOTION_THR``
     - RW
     - [15:0] least motion abs(sx) + abs(sy), in 1/16 pixel
     - 8
   * - 0x08
     - ``PEAK_THR``
     - RW
     - [15:0] least peak depth, in units of 16 SAD counts
     - 16
   * - 0x09
     - ``DET_THR``
     - RW
     - [15:0] ridge weight of the solver's fit, in units of 65,536 a pair
     - 1024
   * - 0x0A
     - ``SHIFT_X``
     - RO
     - [8:0] last measured sx, signed, 1/16 pixel, sign-extended
     - 0
   * - 0x0B
     - ``SHIFT_Y``
     - RO
     - [8:0] last measured sy
     - 0
   * - 0x0C
     - ``SAD_HI``
     - RO
     - [11:0] bits 27:16 of the last minimum SAD
     - 0
   * - 0x0D
     - ``SAD_LO``
     - RO
     - [15:0] bits 15:0 of the last minimum SAD
     - 0
   * - 0x0E
     - ``FRAMES``
     - RO
     - [15:0] frames let in by the video port, counted at each frame's
       first pixel, wrapping. A soft reset and a BIST keep it.
     - 0
   * - 0x10
     - ``COEF_ADDR``
     - RW
     - [14:8] row, [7:0] column of the pixel
     - 0
   * - 0x11
     - ``COEF_CTRL``
     - W1, RO
     - [0] read (W1), [1] write (W1), [15] ready
     - 0x8000
   * - 0x12
     - ``COEF_GAIN``
     - RW
     - [15:0] gain to write, or gain read
     - 0
   * - 0x13
     - ``COEF_OFFSET``
     - RW
     - [15:0] offset to write, or offset read
     - 0
   * - 0x18
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] fail, [2] busy, [7:4] first failing bank,
       [8] first failing bank valid. Taking a start clears done, fail,
       the first failing bank and ``BIST_MAP``.
     - 0
   * - 0x19
     - ``BIST_MAP``
     - RO
     - [11:0] failing banks
     - 0

Phases in ``STATE``: 0 initialize, 1 wait for a frame start, 2 capture,
3 search, 4 accumulate, 5 solve, 6 normalize, 7 clear band, 8 BIST.
Bank numbers: C0 to C4 are 0 to 4, F0 to F4 are 5 to 9, S0 is 10 and S1
is 11.

``irq`` is high while (``STATUS`` & ``IRQ_EN``) is not zero, and is driven
from a register in the ``clk`` domain.

Coefficient access
------------------

The host writes ``COEF_ADDR``, then either sets ``COEF_CTRL[0]`` to read,
or writes ``COEF_GAIN`` and ``COEF_OFFSET`` and sets ``COEF_CTRL[1]`` to
write. Both request bits in one write make a write. ``ready`` is low from
that write and rises once the access is made, and a read result then
stands in ``COEF_GAIN`` and ``COEF_OFFSET``. Row must be below 120 and
column below 160; other addresses are ignored and ``ready`` stays high. A
request while ``ready`` is low is ignored.

A write is followed by the clear of the active band (phase 7, about 1,920
cycles), which a following write waits for. Writes are therefore made at
most one every 1,950 core cycles or so (22 us, 0.43 s for a whole table).
A request made during a BIST or a store initialization, or still waiting
when one begins, is carried out after it.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low
     - every register of every domain returns to reset, the SPI frame in
       progress is dropped, ``vout_fv``, ``vout_lv`` and ``vout_data`` go
       low, ``irq`` goes low and ``vout_pclk`` stops low. After ``rst_n``
       rises the stores are initialized (1,920 cycles, phase 0), then the
       port opens at the next frame start.
   * - ``soft_reset``
     - the datapath, the FIFO on both sides and the learning cycle are
       reset as by ``rst_n``, the video outputs go low at the next
       ``vout_pclk`` edge, and the stores initialized; the
       registers, ``STATUS`` and the SPI slave keep their state.
       ``STATE[13:12]`` is cleared, while ``SHIFT_X``, ``SHIFT_Y``,
       ``SAD_HI`` and ``SAD_LO`` keep their values. A pending BIST start is
       kept. During a BIST the test runs on, and ``STATE`` reads phase 0
       until the test has ended and the stores are initialized
   * - ``spi_cs_n`` high
     - clears the SPI shift register and bit counter
   * - BIST start
     - taken only while ``vin_fv`` is low and the FIFO is empty, so a
       request during a frame waits for its end. It aborts any learning
       cycle, also a solve stopped by ``freeze``, and closes the video port
       without an overflow or frame error. After the test, which sets
       ``bist_done``, the stores are initialized and the port opens at the
       next frame start.
   * - ``freeze`` high
     - no new learning cycle starts, and the solver makes no further
       coefficient write; it resumes where it stopped when ``freeze`` falls.
       A cycle that waits for its frame start (phase 1) is dropped and
       armed again once ``freeze`` falls; a capture under way goes on
   * - ``learn_en`` cleared
     - no later step of the learning cycle starts, and a capture under way
       is dropped at once. A search, accumulation or solve under way ends
       its step, and ``STATE`` then reads phase 1; from then on no
       coefficient write follows until ``learn_en`` is set again. A solve
       held by ``freeze`` finishes its writes once ``freeze`` falls. A solve
       held back by the cleared ``learn_en`` runs after the next
       accumulation
   * - coefficient write over SPI
     - aborts the learning cycle, also a solve stopped by ``freeze``, waits
       for any solver write in flight, makes the write, and clears the
       active band's sums and frame count, so that no fit made on top of
       the old coefficients is applied to the new ones. The next cycle
       starts at the next frame start.

``freeze`` is the OR of the pad and ``CTRL[1]``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - correction, solver and SPI on one coefficient bank in one cycle
     - the correction is served, then the solver, then the SPI
   * - solver write and SPI read of the same pixel
     - order free: the read returns the value before or after the update
   * - SPI coefficient write during a solve
     - the solve is aborted after its write in flight, then the SPI write
       is made, so the SPI value stands
   * - search streams on one frame bank
     - round robin between the streams, capture writes first
   * - BIST start during a learning cycle
     - the cycle is aborted once ``vin_fv`` is low and the FIFO empty
   * - ``soft_reset`` and ``bist_start`` in one write
     - the soft reset is done and the BIST start dropped
   * - SPI write of a ``STATUS`` bit in the cycle that sets it
     - the bit stays set
