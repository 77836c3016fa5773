RTL freeze
==========

The RTL is frozen as it stands since commit 5577bb7, with the outline of
the specification (section Sizes and margins): core 3,753.12 x 3,500.28 um,
die 4,505 x 4,250 um, die area 19,146,250 um2. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and the
outline is held by goals in the sign-off configuration.

The routed layouts, the sign-off runs and the project's own checks asked
for no RTL change. Each finding that touched the RTL was weighed:

.. list-table::
   :header-rows: 1

   * - Finding
     - Source
     - Decision
   * - hold misses at ``spi_mosi`` and the tester inputs once port delays
       count from the pin edge
     - sign-off run sdc2, slack
     - repaired in the flow by hold cells, with both modes seen by the
       repair (second route); no RTL change
   * - ``u_pad_spi_miso/pad`` drives 10.25 pF against 10 pF
     - sign-off, electrical
     - every three-state pad of the kit is characterized up to 10 pF and
       adds 0.25 pF of its own. A push-pull pad would meet the tables but
       could not release ``spi_miso`` while ``spi_cs_n`` is high, as the
       interface requires, so the pad stays and the miss is listed
   * - a high ``spi_cs_n`` clears 46 flops of scan chain 4 in test mode
     - scan shift simulation
     - the tester holds ``spi_cs_n`` low while it shifts (integration
       notes, Scan test); a test-mode bypass of that clear would add a
       multiplexer on an asynchronous clear for no gain in coverage
   * - ``vout_data[4]`` passes three delay cells between its output
       register and its pad
     - scan shift simulation, netlist read
     - hold repair at the output port in the layout; the output timing is
       judged by the sign-off's port budgets
   * - the core reset reaches the bank read registers through a chain of
       60 buffers at placement (WNS -0.535 ns, recovery)
     - placement report of the second route
     - the tree stage rebuilds it (setup +1.453 ns after the tree); no RTL
       change

Not run before the freeze: a review of the outline change by reviewers
outside the design, since it changes no unit, memory, clock or mode.

Release 2.0
-----------

Release 2.0 opened the RTL for three reasons only: the release 1.2 patch
became the base (commit 5666437), erratum E3 was fixed and the silicon
revision set to 3 (commit 6da3c60). The benches changed for the E3 case
and to take the revision from ``release/pyr_release_pkg.sv`` (commit
ca0b9ad). The first full layout of the 2.0 RTL was routed by the full
flow with no overflow and no DRC marker (commit of the gap mouths, setup
+1.416 ns and hold +0.086 ns on global routes), and the RTL is frozen
again from there. The outline stays that of release 1.0, held by the
goals of the sign-off configuration and by the frozen pins and pin order
of release 1.2.
