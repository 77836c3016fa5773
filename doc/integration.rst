Pyrite-NUC integration notes
============================

Pyrite-NUC is delivered as one flat chip, ``pyr_chip``, with its pad ring,
bond pads, seal ring and fill. These notes give what chip integration and
test need beyond the specification and the interface document.

Die
---

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 4,505 x 4,250 um, origin at the lower left corner
   * - core
     - (374.88, 378.0) to (4,128.0, 3,878.28) um
   * - reserved square
     - (3,728.0, 3,478.28) to (4,128.0, 3,878.28) um, no cells, no
       Metal1 to Metal5 and no fill
   * - seal ring
     - 32.2 to 36.4 um inside the die edge
   * - bond pads
     - 70 x 70 um, TopMetal2 opening, centres 105 um from the die edge
   * - core supply
     - ``VDD`` and ``VSS``, 1.2 V, 4 pads each
   * - pad supply
     - ``IOVDD`` and ``IOVSS``, 3.3 V, 14 pads each

The reserved square is kept for the process monitor and the temperature
sensor. It is clear on every layer up to Metal5, while the core grid
crosses it on TopMetal1 and TopMetal2. Fill for it must come with the
block that is placed there.

Pad list and bond map
---------------------

Pads are numbered counter-clockwise from the west end of the south edge.
Coordinates are the centres of the bond pads.

.. include:: bond_map.rst

Scan test
---------

Every flop is a scan flop. The eight chains run from ``vin_data[i]`` to
``vout_data[i]`` for i = 0 to 7, with 1,007 or 1,008 flops each and 16
lockup latches where a chain changes clock tree. The chain order is
written by the layout flow to ``build/flow/reports/chains.txt``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - up to 25 MHz
     - one pulse
   * - ``rst_n``
     - 1
     - 1, or pulsed to test the reset paths
   * - ``spi_cs_n``
     - 0
     - 0
   * - ``vin_pclk``, ``spi_sclk``
     - 0
     - 0
   * - ``freeze``
     - 0
     - 0

In test mode the clock multiplexers put ``clk`` on every domain, the clock
gates are open and the reset synchronizers are bypassed, so ``rst_n`` acts
on every flop directly. ``spi_cs_n`` must be held low, because it also
clears the SPI frame registers, 46 flops of chain 4, in test mode. The
banks are disabled while ``test_mode`` is high, so scan never operates an
SRAM. A pattern takes 1,008 shift cycles, 40.3 us at 25 MHz. The outputs
are timed for a strobe 16 ns after the rising edge of ``clk`` (the ``shift``
mode constraints).

Memory test
-----------

The BIST runs March C- on all twelve banks in two groups of six and is
started over SPI:

#. Set ``IRQ_EN[2]`` if ``irq`` is to signal the end.
#. Write ``CTRL`` with ``bist_start`` (bit 9) set and the other bits as
   wanted. The start waits for the end of a frame in progress.
#. Wait for ``bist_done`` in ``STATUS`` or on ``irq``. The test takes
   42,265 core cycles, 483 us at 87.5 MHz, from the start.
#. Read ``BIST_STATUS``: bit 1 is the fail flag and bits 7:4 the first
   failing bank when bit 8 is set. ``BIST_MAP`` has one bit for each
   failing bank.
#. Clear ``bist_done`` by writing 1 to ``STATUS[2]``.

Bank numbers are C0 to C4 = 0 to 4, F0 to F4 = 5 to 9, S0 = 10 and
S1 = 11. After the test the stores are initialized and the video port
opens at the next frame start.

Hand-off views
--------------

``make views`` writes into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout with fill and seal ring
     - ``pyr_chip.gds``
   * - netlist without filler, pad-ring filler and bond-pad cells
     - ``pyr_chip.v``
   * - abstract
     - ``pyr_chip.lef``
   * - timing views, slow, typical and fast
     - ``pyr_chip_slow.lib``, ``pyr_chip_typ.lib``, ``pyr_chip_fast.lib``
   * - parasitics from the kit's nominal extraction rules
     - ``pyr_chip.spef``
   * - constraints of the three modes
     - ``func.sdc``, ``shift.sdc``, ``bist.sdc`` with ``operation.sdc``

The timing views are written one corner to a session, from the
operating constraints. They leave out exceptions with ``-through`` or
``-to``, so they are tighter than the chip's own timing.
