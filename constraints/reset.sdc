# Reset pad

# Give the reset pad a start on the core clock
set_input_delay -clock clk_core 0.0 [get_ports rst_n]

# rst_n is asynchronous and each clocked domain releases it through its own reset synchronizer, so only
# the spread of its arrival is bounded, to one core period.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_ports rst_n]
# A reset released through a synchronizer needs no removal margin at the pad
set_false_path -hold -from [get_ports rst_n]
