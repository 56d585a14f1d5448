# Crossings between the asynchronous clocks

foreach launch {clk_core smp_clk spi_sclk} {
    foreach capture {clk_core smp_clk spi_sclk} {
        if {$launch eq $capture} {
            continue
        }
        set launch_period [get_property [get_clocks $launch] period]
        set capture_period [get_property [get_clocks $capture] period]

        # Data cross only through synchronizers, Gray-coded pointers or words held until a synchronized
        # flag, so each path is bounded to the faster clock's period to keep the bits of a word together.
        set_max_delay [expr {min($launch_period, $capture_period)}] -ignore_clock_latency \
            -from [get_clocks $launch] -to [get_clocks $capture]
        # The clocks have no phase relation, so a hold check between them has no meaning
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# bist_done and bist_fail are levels that the BIST controller sets on clk_core and that the board reads at
# its own time. They are bounded to one sample period from the core edge, which with their 34.468 ns output
# delay leaves them 12 ns to settle, the window of the symbol outputs.
set_max_delay [get_property [get_clocks smp_clk] period] -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_ports {bist_done bist_fail}]
