include = "signoff/pyrite.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pyr_chip.v"
def = "build/flow/final/pyr_chip.def"
gds = "build/flow/final/pyr_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SCAN SHIFT PORT BUDGETS
# The tester's budgets against the 40 ns shift clock; the operating budgets stand in the limits.
[[timing.port]]
name = "vin_*"
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = "vout_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10000

[[timing.port]]
name = "irq"
load_ff = 10000
