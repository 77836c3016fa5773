Second route: fixed outline, shift-mode hold and fill
=====================================================

The layout of commit 142ffb7 was built from synthesis to GDS with
``make gds`` and ``make views``. It differs from the first route in five
ways, each taken from a sign-off miss or a check of the first layout:

- The outline is fixed at 52% starting utilization (the specification,
  section Sizes and margins): core 3,753.12 x 3,500.28 um, die
  4,505 x 4,250 um. The extra room went to 80 um gaps between the bank
  columns and channels of 380 um and 440 um.
- The placement blockages in the narrow gaps beside the banks are made
  with the banks, so the first global placement already keeps out of them.
- Repair after the tree and on global routes sees the ``func`` and the
  ``shift`` constraints together, each at both corners. With port delays
  counted from the pin edge, the first layout missed hold by 0.39 ns at
  ``spi_mosi`` and by 0.58 ns at the tester inputs in shift mode.
- Each port has one pin, on Metal5 over its bond pad. The bond pad
  placement had left a TopMetal2 pin beside the pad cell's, which the
  router's checker refused (DRT-0302) and which put 44 signal nets above
  Metal5.
- Fill reaches from 45 um inside the die edge to the core, Metal1 fill is a
  strip between the rails of each row, and Metal2 to Metal5 and Activ are
  filled more densely.

.. list-table::
   :header-rows: 1

   * - Stage
     - First route (d7c95d0)
     - Second route (142ffb7)
   * - placement WNS, ideal clocks
     - +0.942 ns
     - -0.535 ns (recovery at a bank read register, through the reset
       buffer chain that the tree stage rebuilds)
   * - utilization of the placeable core at placement
     - 54.0%
     - 52.5%
   * - hold cells at the tree
     - 884
     - 1,023
   * - setup after the tree, slow
     - +1.176 ns
     - +1.453 ns
   * - hold after the tree, slow / fast / shift slow / shift fast
     - +0.061 / +0.034 / not repaired / not repaired
     - +0.143 / +0.039 / +0.143 / +0.048 ns
   * - global route overflow
     - 0
     - 0 (1 gcell with a 10% Metal2 reduction)
   * - detailed route markers, antenna nets, detours
     - 0, 0, 0
     - 0, 0, 0
   * - cells, cell area, routed utilization
     - 59,091, 0.965 mm2, 54.4%
     - 59,870, 0.971 mm2, 52.9%

The router's figures are estimates on global routes. A partial sign-off of
this layout before the pin change (``--only timing,routing``, run part1)
passed setup and hold in all three modes at all three corners, with a worst
setup slack of +1.559 ns and a worst hold slack of +0.025 ns.

Fill density
------------

Densities measured over the whole die and over 800 um windows stepped by
400 um, on the GDS of this layout. The first column is a trial of the new
fill patterns within 50 um of the core, as the first route filled, and
with two passes on Metal5 and 0.6 um between Metal2 squares. The second
is the committed fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule
     - Trial, global
     - Committed, global
     - Committed, windows
   * - Activ
     - 35 to 55%, windows 25 to 65%
     - 34.0%
     - 38.6%
     - 26.8 to 50.9%
   * - GatPoly
     - at least 15%
     - 16.6%
     - 16.8%
     -
   * - Metal1
     - 35 to 60%, windows 25 to 75%
     - 39.3%
     - 40.9%
     - 34.8 to 48.9%
   * - Metal2
     - same
     - 37.1%
     - 42.1%
     - 26.0 to 67.6%
   * - Metal3
     - same
     - 49.2%
     - 52.8%
     - 29.0 to 67.0%
   * - Metal4
     - same
     - 50.8%
     - 54.5%
     - 34.1 to 67.0%
   * - Metal5
     - same
     - 56.1%
     - 50.3%
     - 28.7 to 60.6%
   * - TopMetal1
     - at least 25%
     - 29.4%
     - 31.3%
     -
   * - TopMetal2
     - at least 25%
     - 25.9%
     - 28.1%
     -

With the first route's fill, Activ was 32.2%, Metal1 29.5%, Metal2 27.9%
and Metal5 29.8%. The last gain in Activ came from filling the margin between
the seal ring and the pad ring, since Activ fill can't go into the rows.
The lowest Metal2 window lies over the third bank column and channel B.
A Metal5 second pass took the global density to 59.6%, against a maximum
of 60%, so Metal5 has one pass of squares at 1.0 um spacing.

Not judged here: the kit's own density deck, which the sign-off runs.
