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

Silicon revision
----------------

The host tells the releases apart by ``ID[7:5]``, which reads 0 on release
1.0, 1 on release 1.1, 2 on release 1.2 and 3 on release 2.0. ``ID`` is
read with the frame ``0x80000000``, and with the chip's 8 lanes it returns
0x5008 on release 1.0, 0x5028 on release 1.1, 0x5048 on release 1.2 and
0x5068 on release 2.0. The pads, the bond map and the register map are the
same in all four. Release 1.2 changes the learning control (section
Errata) and differs from release 1.1 in metal alone. Release 2.0 is built
anew on every mask from RTL that holds releases 1.1 and 1.2 and fixes
erratum E3.

A later revision changes the field by metal alone, as the specification
gives in its section Silicon revision.

Errata
------

.. list-table::
   :header-rows: 1
   :widths: 8 36 16 40

   * - ID
     - Behaviour
     - Releases
     - What the host does
   * - E1
     - ``freeze`` raised while ``STATE`` reads phase 1 with ``learn_en``
       set does not stop the cycle: the capture starts at the next frame
       start, and the frames that follow go into the sums and into the
       fit applied once ``freeze`` falls.
     - 1.0, 1.1; fixed in 1.2
     - On 1.0 and 1.1, clear ``learn_en`` as well as raising ``freeze``,
       and set it again once ``freeze`` has fallen and the frames are
       fit for learning again.
   * - E2
     - Clearing ``learn_en`` does not stop a cycle past its capture: it
       goes on to accumulate, solve and normalize. A coefficient table
       read then can hold a band solved halfway.
     - 1.0, 1.1; fixed in 1.2
     - Clear ``learn_en`` with ``freeze`` low, and read the table only
       once ``STATE`` reads phase 1. On 1.0 and 1.1 the cycle under way
       first runs to its end, solve and normalization included; on 1.2
       only the step under way ends.
   * - E3
     - A BIST start taken within about four pixel clocks before the next
       frame start can let the first pixels of that frame into the FIFO
       before the closed port reaches the pixel clock side. They drain
       during the settle cycles, leave ``vout_fv`` high through the test
       and the store initialization, and the next frame sets
       ``frame_error``.
     - 1.0, 1.1, 1.2; fixed in 2.0
     - On 1.0 to 1.2, set ``bist_start`` while a frame is coming in, so
       that the start is taken at that frame's end, and keep the vertical
       blanking at least 8 pixel clocks long; or set it while the video
       input is stopped. If ``frame_error`` is set after a BIST, clear it
       once the next frame has come out whole. Release 2.0 drops a frame
       that starts after the take, so no rule is needed.
   * - E4
     - After ``rst_n`` or a soft reset with ``vin_pclk`` stopped, the
       pixel side releases its reset and sees the port open only after
       the first three rising edges of the restarted pixel clock. A frame
       whose ``vin_fv`` is sampled high on one of those edges is dropped
       whole, with no error flag, and the next frame is the first one
       out. After a BIST this happens only on the first edge, and only if
       the clock stopped after the port's closing had reached the pixel
       side. A frame whose last pixel is followed by fewer than two edges
       before the clock stops comes out whole, but its last pixel and the
       fall of ``vout_fv`` wait for the restart.
     - 1.0 to 2.0
     - If the camera may stop ``vin_pclk`` across a reset, a soft reset
       or a BIST, give at least three rising edges with ``vin_fv`` low
       after restarting it. When the clock stops after a frame, give at
       least two edges after the last pixel, with ``vin_lv`` low at the
       first, so that the frame ends at the output before the clock
       stops. A camera whose pixel clock runs through the blankings needs
       no rule.

An over-long last line of the second captured frame sets ``frame_error``
after the last stored pixel and does not restart the capture, because the
stored pair is whole. That is the specified behaviour (specification,
section Schedule), not an erratum.

Spare cells
-----------

Release 2.0 carries 624 spare gates and flops in 48 islands, 1.19% of the
52,264 cells placed before them, for fixes by a change of metal alone.
Each island holds the same 13 cells and 4 tie cells, and every spare is
free. Release 1.1 carried the same mix, of which release 1.2 used seven
spare gates of island 17 for its fix of the learning control
(``runs/rev2.rst``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per island
     - In all
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 96
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 96
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 96
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - 48
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 48
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 48
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 48
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - 48
   * - ``sdfrbpq``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 96
   * - ``tielo``
     - ``sg13g2_tielo``
     - 4
     - 192

A cell is named ``spare_iNN_KIND_K``: island NN, kind as above, K from 0.
The tie cells are ``spare_iNN_tielo_K`` and drive the nets
``spare_iNN_tie_K``, each to at most 8 inputs of its own island. Every
input of a spare is on such a net, the flops' ``CLK``, ``RESET_B``,
``SCD`` and ``SCE`` included, and every output is open. The spare flops
are in no scan chain and no clock tree.

Every register of the design has a spare flop and a spare gate within
280 um (Manhattan distance between cell centres). The specification
derives that bound from the wire delay that a fix on the worst setup path
can afford, in its section Spare cells. The floorplan check of the
routed layout measures the largest such distance, 258.4 um on release 2.0.

To use a spare in a fix of metal alone:

- Cut the input from its tie net and wire it to the new signal. Wire the
  output into the net it is to drive. A tie net that loses its last load
  stays as it is.
- A spare flop needs ``CLK`` on a leaf net of the clock tree of its
  domain, next to the registers it joins, and ``RESET_B`` on that
  domain's synchronized reset, or on the output of a spare inverter whose
  input stays tied, if it needs no reset. ``SCE`` stays tied low. The flop
  is then in no chain, which the scan check and the test patterns must
  allow for, unless its ``SCD``, ``SCE`` and ``Q`` are also wired into a
  chain beside a neighbour.
- A constant 1 comes from a spare inverter with its input tied.
- The changed netlist must again be proved equal to the changed RTL, and
  the layout signed off with the frozen placement and clock tree of the
  release it changes, as release 1.2 was (``runs/rev2.rst``).

The islands, from the routed layout of release 2.0:

.. include:: spare_islands.rst

Scan test
---------

Every flop of the design is a scan flop, and the 96 spare flops are in
no chain. The eight chains run from ``vin_data[i]`` to
``vout_data[i]`` for i = 0 to 7, with 1,007 or 1,008 flops each and 16
lockup latches where a chain changes clock tree. The chain order is
written by the layout flow to ``build/full/reports/chains.txt``.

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
are timed for a strobe 24 ns after the rising edge of ``clk`` (the ``shift``
mode constraints).

A pattern is loaded with ``scan_en`` high, captured by one ``clk`` pulse
with ``scan_en`` low, and unloaded while the next pattern is loaded. The
16 flops of the SPI read shift register take the falling edge of ``clk``
in test mode and capture on it. The 768 bank read registers take
``A_DOUT`` in every cycle, and a disabled bank's output is unknown on
silicon, so a tester masks those bits after capture. ``make scan-capture``
runs this on the routed netlist and compares each unloaded bit with the
next state found by depositing the same state into the registers and
clocking them once:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patterns
     - 6, random
   * - shift cycles a load, overlapped with the unload of the last pattern
     - 1,008
   * - capture cycles
     - 1 a pattern
   * - tester cycles for 6 patterns, (6 + 1) x 1,008 + 6
     - 7,062
   * - test time at 25 MHz
     - 282.5 us
   * - bits compared
     - 48,360 (8,060 flops), none unknown or different

These patterns show that capture through the chains gives the netlist's
own next state. They are no ATPG set and give no fault coverage.

Memory test
-----------

The BIST runs March C- on all twelve banks in two groups of six and is
started over SPI. The sequence below is the one the chip testbench runs
(``+test=bist``), with ``spi_sclk`` at 10 MHz in mode 0. A write frame is
24 clocks (0, address[6:0], data[15:0]) and a read frame 32 clocks
(1, address[6:0], 8 turnaround clocks, then data[15:0] on ``spi_miso``),
both most significant bit first. The frames are shown as the bits on
``spi_mosi``.

.. list-table::
   :header-rows: 1

   * - Step
     - Frame
     - Register
     - Value
   * - enable the BIST interrupt
     - write ``0x030004``
     - ``IRQ_EN``
     - 0x0004 (``bist_done``)
   * - start
     - write ``0x010205``
     - ``CTRL``
     - 0x0205 (``bist_start`` with learning and normalization on)
   * - confirm the start is taken
     - read ``0x81000000``
     - ``CTRL``
     - bit 9 reads 1 until the test ends
   * - wait for the BIST phase
     - read ``0x84000000``, repeated
     - ``STATE``
     - [3:0] = 8, within 20 reads
   * - check busy
     - read ``0x98000000``
     - ``BIST_STATUS``
     - 0x0004
   * - wait for the end
     - none
     - ``irq`` high
     -
   * - result
     - read ``0x98000000``
     - ``BIST_STATUS``
     - 0x0001 on a pass
   * - failing banks
     - read ``0x99000000``
     - ``BIST_MAP``
     - 0x0000 on a pass
   * - status
     - read ``0x82000000``
     - ``STATUS``
     - 0x0004
   * - clear ``bist_done``
     - write ``0x020004``
     - ``STATUS``
     - ``irq`` falls
   * - wait until the stores are initialized
     - read ``0x84000000``, repeated
     - ``STATE``
     - [14] = 0 and [3:0] neither 0 nor 8
   * - check the start bit has cleared
     - read ``0x81000000``
     - ``CTRL``
     - 0x0005

With the video input idle and no coefficient write pending, the test
takes 40,992 core cycles and up to one more from the 24th rising edge of
``spi_sclk`` in the start frame to the rise of ``irq``: ``irq`` rises at
the 40,993rd rising edge of ``clk`` after that ``spi_sclk`` edge, whatever
its phase against ``clk`` (468 us at 87.5 MHz, against 45,000). A tester without access to ``irq`` polls ``STATUS`` bit 2
instead. A start waits for the end of a frame and for the band clear that
follows a coefficient write, and a frame that starts during the test is
dropped whole.

On a fail, ``BIST_STATUS`` has bit 1 set and bits 7:4 give the first
failing bank, valid with bit 8, and ``BIST_MAP`` has one bit for each
failing bank. The testbench's stuck bit in F3 reads ``BIST_STATUS`` =
0x0183 and ``BIST_MAP`` = 0x0100. The banks have no redundancy, so the
tester logs both registers for failure analysis and rejects the die. Bank
numbers are C0 to C4 = 0 to 4, F0 to F4 = 5 to 9, S0 = 10 and S1 = 11.
After the test the stores are initialized and the video port opens at the
next frame start.

Hand-off views
--------------

``make views`` writes the hand-off views of release 2.0 into
``build/full/views``. They are made from the signed-off layout in
``build/full/final`` (``pyr_chip.odb``, its DEF and GDS) and the committed
constraints alone, and the target never reruns a layout stage. The views of
releases 1.1 and 1.2 are made in release 1.2's tree (``make rel12``, then
``make views`` and ``make views LAYOUT_DIR=build/rev2`` in
``build/rel12/tree``). Each file can also be made alone by naming it as the
target.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Corner or mode
     - Use
   * - layout with seal ring and fill
     - ``pyr_chip.gds``
     - ``gds``, copied by ``views``
     - all
     - mask data, DRC and LVS
   * - routed netlist without filler, pad-ring filler, corner and
       bond-pad cells
     - ``pyr_chip.v``
     - ``views``, slow session
     - all
     - gate-level simulation, static timing with the SPEF and SDC
   * - abstract
     - ``pyr_chip.lef``
     - ``views``, slow session
     - all
     - outline (4,505 x 4,250 um), pins and blockages for the package
       and board flows
   * - timing view
     - ``pyr_chip_slow.lib``
     - ``views``
     - slow (1.08 V, 125 C), ``func``
     - the chip's port timing at the next level
   * - timing view
     - ``pyr_chip_typ.lib``
     - ``views``
     - typical (1.20 V, 25 C), ``func``
     - the same
   * - timing view
     - ``pyr_chip_fast.lib``
     - ``views``
     - fast (1.32 V, -40 C), ``func``
     - the same
   * - parasitics
     - ``pyr_chip_slow.spef``
     - ``views``
     - slow, capacitance x 1.12
     - static timing of the netlist
   * - parasitics
     - ``pyr_chip_typ.spef``
     - ``views``
     - typical, nominal
     - the same
   * - parasitics
     - ``pyr_chip_fast.spef``
     - ``views``
     - fast, capacitance x 0.88
     - the same
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``bist.sdc``, and ``operation.sdc``
       which ``func.sdc`` and ``bist.sdc`` source
     - ``views``
     - ``func``, ``shift``, ``bist``
     - static timing of the netlist in each mode

The parasitics are extracted by OpenROAD from the signed-off DEF with the
kit's rules (``IHP_rcx_patterns.rules``), as in sign-off. Those rules are
nominal, so the slow and fast files carry the nominal ground and coupling
capacitance scaled by 1.12 and 0.88, with the resistance unchanged. The
44 port nets carry no wire, because each joins a bond pad to its pad cell
by abutment, and have no parasitics. The mode constraints leave the clocks
ideal, so a reader must propagate them once the netlist is loaded.

Each timing view is written in a session of its own, with only that
corner's libraries loaded, from the ``func`` constraints and the corner's
own SPEF. Note the following limits of the timing views:

* They leave out exceptions with ``-through`` or ``-to``, which here are
  the bounds to ``irq`` and from ``spi_cs_n`` to the registers and the
  clock-crossing bounds, so they are tighter than the chip's own timing.
* They hold the ``func`` mode only. The ``shift`` and ``bist`` modes are
  timed from the netlist, SPEF and SDC.
* Their voltage map gives ``IOVDD`` the core voltage, not 3.3 V.

``make views-open`` opens every view in the views folder once with the
tool that will read it. OpenROAD reads each timing view beside the kit's
Liberty and counts its cell, pins and arcs, and in separate sessions links
the netlist with the kit's LEF and Liberty, reads each corner's SPEF, checks
that only the port nets and the outputs without a load (the spare cells'
open outputs and the unloaded revision tie cells) lack parasitics,
and times each mode. KLayout
opens the GDS (top cell, outline, cell count, seal ring and fill) and
reads the abstract through its LEF reader (macro, size and pins). The
target fails on a missing, unreadable or empty view.
