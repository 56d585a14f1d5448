# Scan shift mode

# The tester drives all three clock pads with one in-phase 20 MHz clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name smp_clk -period 50.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Keep 3% of the period for jitter
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode is high throughout a scan test, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# The BIST controller stays idle while the chains shift
set_case_analysis 0 [get_ports bist_mode]

source constraints/board.sdc
source constraints/scan.sdc
source constraints/reset.sdc
