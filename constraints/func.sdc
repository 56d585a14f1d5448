# Functional mode

# Clocks from their own pads
create_clock -name clk_core -period 7.299 [get_ports clk_core]
create_clock -name smp_clk -period 46.468 [get_ports smp_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Keep 3% of each period for jitter
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 1.394 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester pins stay low in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan shifting is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
source constraints/demodulator.sdc
source constraints/host_spi.sdc
source constraints/reset.sdc

# Give the BIST request a start on the core clock
set_input_delay -clock clk_core 0.0 [get_ports bist_mode]

# bist_mode may change at any time and enters through a synchronizer on clk_core, so its path is only
# bounded to one core period.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_ports bist_mode]
# A synchronized request needs no hold check at the pad
set_false_path -hold -from [get_ports bist_mode]

source constraints/crossings.sdc
