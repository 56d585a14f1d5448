# Memory BIST mode

# Clocks from their own pads
create_clock -name clk_core -period 7.299 [get_ports clk_core]
create_clock -name smp_clk -period 46.468 [get_ports smp_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Keep 3% of each period for jitter
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 1.394 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester pins stay low while the BIST controller runs
set_case_analysis 0 [get_ports test_mode]
# Scan shifting is off while the BIST controller runs
set_case_analysis 0 [get_ports scan_en]
# bist_mode stays high for the whole test, so the controller and every collar are timed at speed
set_case_analysis 1 [get_ports bist_mode]

source constraints/board.sdc
source constraints/demodulator.sdc
source constraints/host_spi.sdc
source constraints/reset.sdc
source constraints/crossings.sdc
