# MODE
# In test mode the multiplexers put clk on every domain and bypass the reset synchronizers. Scan enable stays free
# so that both the shift and the capture cycle are timed.
set_case_analysis 1 [get_ports test_mode]

# TESTER CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
# In test mode the output clock pin forwards clk itself.
create_generated_clock -name vout_pclk -source [get_ports clk] -divide_by 1 [get_ports vout_pclk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {vout_data[*] vout_pclk vout_fv vout_lv irq}]
# The SPI output is built for a 9 pF board load, which with the three-state pad's own 0.25 pF stays within the
# 10 pF range of its characterization (Pyrite-NUC interface, section Board loads).
set_load 9.0 [get_ports spi_miso]

# TESTER PINS
set tester_inputs [get_ports {vin_data[*] vin_fv vin_lv spi_mosi scan_en}]
set_input_delay -clock clk -max 16.0 $tester_inputs
set_input_delay -clock clk -min 2.0 $tester_inputs
set tester_outputs [get_ports {vout_data[*] vout_fv vout_lv}]
set_output_delay -clock clk -max 16.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
# The SPI output is no scan output and launches on the falling edge, so the tester strobes it at the end of the cycle.
set_output_delay -clock clk -max 8.0 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS CONTROL PINS
# The tester changes the reset, freeze and chip select only between patterns, so they keep the operating bound in place of a budget.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {rst_n freeze}]
set_false_path -hold -from [get_ports {rst_n freeze}]
set_max_delay 11.428 -ignore_clock_latency -from [get_ports spi_cs_n] -to [all_registers]
set_false_path -hold -from [get_ports spi_cs_n]
# The tester reads irq as a level after a pattern, so its pad path keeps the operating bound.
set_max_delay 11.428 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
