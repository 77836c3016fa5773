# CORE CLOCK
create_clock -name clk -period 11.428 [get_ports clk]

# VIDEO INPUT CLOCK
create_clock -name vin_pclk -period 50.0 [get_ports vin_pclk]

# SPI CLOCK
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# VIDEO OUTPUT CLOCKS
# The divided clock is defined on the test multiplexer behind the divider flop, since a clock on the flop's own output stops the tree builder.
create_generated_clock -name vout_pclk_div -source [get_ports clk] -divide_by 4 [get_pins u_core/u_vout_clock_mux/u_cell/X]
# The forwarded clock is defined on its pad's output, where the host samples the video data against it.
create_generated_clock -name vout_pclk -source [get_pins u_core/u_vout_clock_mux/u_cell/X] -divide_by 1 [get_ports vout_pclk]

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

# VIDEO INPUT
set_input_delay -clock vin_pclk -max 18.0 [get_ports {vin_data[*] vin_fv vin_lv}]
set_input_delay -clock vin_pclk -min 2.0 [get_ports {vin_data[*] vin_fv vin_lv}]

# VIDEO OUTPUT
# The host samples on the edge after the one that launched the data, and the data must settle within 18 ns of the forwarded edge.
set vout_period [expr {4 * 11.428}]
set_output_delay -clock vout_pclk -max [expr {$vout_period - 18.0}] [get_ports {vout_data[*] vout_fv vout_lv}]
set_output_delay -clock vout_pclk -min 0.0 [get_ports {vout_data[*] vout_fv vout_lv}]

# SPI
# The host changes spi_mosi on falling edges and the slave samples it on rising edges, so the input budget counts
# from the falling edge.
set_input_delay -clock spi_sclk -clock_fall -max 45.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS CONTROL PINS
# The reset is asserted asynchronously and released through a synchronizer in each domain, and freeze is synchronized in the core, so both get a bound of one core period in place of a budget.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports {rst_n freeze}]
set_false_path -hold -from [get_ports {rst_n freeze}]
# Chip select clears the slave's frame logic asynchronously and is synchronized into the core, so a budget on spi_sclk
# would count the host's 45 ns into the core's bound. It gets a bound of one core period from the pin instead, which
# also leaves the frame logic the rest of the half period before the first rising edge.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports spi_cs_n] -to [all_registers]
set_false_path -hold -from [get_ports spi_cs_n]
# The host reads irq as a level at any time, so the pad path gets a bound of one core period in place of a budget.
set_max_delay 11.428 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# CLOCK DOMAIN CROSSINGS
# The pixel FIFO crosses with Gray pointers through synchronizers and its entries are read only behind them. One core period bounds the skew between pointer bits and the age of the data.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks vin_pclk] -to [get_clocks clk]
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks vin_pclk]
set_false_path -hold -from [get_clocks vin_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks vin_pclk]
# The SPI holding registers are read by the core only after a synchronized toggle, and read data is taken by the slave turnaround clocks after it is loaded. One core period bounds both directions.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
