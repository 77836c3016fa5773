include = "signoff/pyrite.common.toml"
design = "design.json"

# RELEASE 2.0
# Every layer is built anew from the RTL by the full flow.
[files]
synth = "build/flow/synth/pyr_chip.v"
def = "build/full/final/pyr_chip.def"
gds = "build/full/final/pyr_chip.gds"

# The kit's extra rules run on one core for hours on this die, so the working configuration leaves them out and
# signoff/pyrite_extra.toml runs them alone.
[decks]
extra_rules = false

# FROZEN PINS
# Release 2.0 keeps the package and bond map of releases 1.0 to 1.2, so its ports, pin shapes, pin order and outline
# are held to the final layout of release 1.2, which make rel12 rebuilds from its commit.
[frozen]
start = "build/rel12/tree/build/rev2/final/pyr_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the package and bond map of releases 1.0 to 1.2 are inherited"

# The bench must read silicon revision 3.
[[goal]]
figure = "bench_revision"
min = 3
max = 3

# FAULTS
# The layout's own checks run in the copy on the built files as they are. Each make -o keeps a built input from being
# made again there, which would rebuild the layout.

# Scan shift: chain 3 of the routed netlist skips one flop
[[fault]]
name = "scan_link_skipped"
build = "python3 tests/faults/skip_scan_link.py"
command = "make -o build/full/final/pyr_chip.v -o build/full/reports/chains.txt scan-shift"
says = "scan shift: FAIL chain 3:"
needs = ["build/full/final/pyr_chip.v"]

# Scan capture: bank C0 enabled in test mode
[[fault]]
name = "bank_enabled_in_test"
build = "python3 tests/faults/tie_bank_enable.py"
command = "make -o build/full/final/pyr_chip.v -o build/full/reports/chains.txt scan-capture"
says = "scan capture: FAIL chain 0"
needs = ["build/full/final/pyr_chip.v"]

# Four-state reset on the RTL: u_core.stream_owner without its reset
[[fault]]
patch = "tests/faults/stream_owner_no_reset.patch"
command = "make sim-checks"
says = "reset: FAIL"

# Four-state reset on the routed netlist: RESET_B of the stream_owner flop tied high
[[fault]]
name = "stream_owner_reset_tied"
build = "python3 tests/faults/tie_stream_owner_reset.py"
command = "make -o build/full/final/pyr_chip.v sim-checks-netlist"
says = "reset-netlist: FAIL"
needs = ["build/full/final/pyr_chip.v"]

# Pixel latency: an extra register stage before the video output registers
[[fault]]
patch = "tests/faults/late_output_stage.patch"
command = "make sim-checks"
says = "latency: FAIL"

# Sum-store rate: the accumulator stalls two cycles after every 32nd pixel
[[fault]]
patch = "tests/faults/accumulator_stall.patch"
command = "make sim-checks"
says = "sumstore: FAIL"

# Floorplan: a chain list without chain 5
[[fault]]
name = "chain_list_short"
build = "python3 tests/faults/drop_chain.py"
command = "make -o build/full/stitch.odb -o build/full/final/pyr_chip.def -o build/full/reports/chains.txt check-floorplan-final"
says = "floorplan check: FAIL"
needs = ["build/full/clock_report/stitch.def"]

# Reserved square: a Metal3 stripe of VDD across it in the routed DEF
[[fault]]
name = "reserved_square_stripe"
build = "python3 tests/faults/reserved_square_stripe.py"
command = "make -o build/full/final/pyr_chip.def -o build/full/final/pyr_chip.gds check-reserved"
says = "FAIL: 1 shapes on Metal1 to Metal5"
needs = ["build/full/final/pyr_chip.gds"]

# Clock report: the least bank lead raised to 1.00 ns
[[fault]]
patch = "tests/faults/clock_lead_bound.patch"
command = "make -o build/full/final/pyr_chip.def clock-report"
says = "under 1.00 ns"

# R1: SPI frames decoded without a rising spi_cs_n after reset
[[fault]]
patch = "tests/faults/spi_decode_unarmed.patch"
fails = "bench:run/test=resets"

# Output clock divider without its reset, so vout_pclk runs on while rst_n is low
[[fault]]
patch = "tests/faults/vout_divider_no_reset.patch"
fails = "bench:run/test=resets"

# V5: video output registers reset by the soft reset, which clears them off the vout_pclk edge
[[fault]]
patch = "tests/faults/vout_soft_reset.patch"
fails = "bench:run/test=resets"

# R2: BIST start taken in mid-frame
[[fault]]
patch = "tests/faults/bist_start_mid_frame.patch"
fails = "bench:run/test=bist"

# E3: a frame that starts while the port is closed kept, as in releases 1.0 to 1.2 (design review L3)
[[fault]]
patch = "tests/faults/bist_start_short_blanking.patch"
fails = "bench:run/test=bist"

# R3 and V3: fit without the ridge term
[[fault]]
patch = "tests/faults/solver_no_ridge.patch"
fails = "bench:run/test=learning"

# R4: banks clocked with their registers, not ahead of them
# The tree, route and finish are made again from the stitched layout with the faulty tree script, and the clock
# report reads that layout.
[[fault]]
patch = "tests/faults/bank_clock_no_lead.patch"
command = "make -o build/full/stitch.odb -o build/flow/synth/pyr_chip.v finish && make -o build/full/final/pyr_chip.def clock-report"
says = "under 0.60 ns"
needs = ["build/full/stitch.odb"]
release = true

# S2: SPI write holding registers cleared by spi_cs_n
[[fault]]
patch = "tests/faults/spi_hold_cleared_by_cs.patch"
fails = "bench:run/test=review"

# S3: host coefficient write leaves the band's sums and count
[[fault]]
patch = "tests/faults/host_write_keeps_sums.patch"
fails = "bench:run/test=review"

# S4: scan_en held low in the shift mode
# The constrained check times every mode on the routed layout, in the copy and again without the fault.
[[fault]]
patch = "tests/faults/shift_scan_enable_held.patch"
fails = "constrained:held"
release = true

# Floorplan: a scan flop outside the spare islands that no chain holds
# The spare flops are counted apart from the chains; a flop of the design left out of them still fails.
[[fault]]
name = "unchained_flop"
build = "python3 tests/faults/unchained_flop.py"
command = "make -o build/full/stitch.odb -o build/full/final/pyr_chip.def -o build/full/reports/chains.txt check-floorplan-final"
says = "floorplan check: FAIL"
needs = ["build/full/clock_report/stitch.def"]

# Clock report: a flop outside the spare islands with its clock pin on a tie net
# The spare flops have their clock pins tied and are counted apart from the sinks; a flop of the design so tied
# still fails.
[[fault]]
name = "flop_clock_tied"
build = "python3 tests/faults/tie_flop_clock.py"
command = "make -o build/full/final/pyr_chip.def clock-report"
says = "sinks without exactly one clock"

# Learning control: freeze ignored while a cycle waits for its frame start, as in release 1.1 (design review L1)
[[fault]]
name = "freeze_armed_ignored"
build = "python3 tests/faults/learning_control_rev1.py freeze"
fails = "bench:run/test=learn_control"

# Learning control: a cleared learn_en ignored past the capture, as in release 1.1 (design review L2)
[[fault]]
name = "learn_en_ignored"
build = "python3 tests/faults/learning_control_rev1.py learn_en"
fails = "bench:run/test=learn_control"
