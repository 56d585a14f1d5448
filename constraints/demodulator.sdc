# Demodulator interface on smp_clk

# Pin timing: each budget counts from the sample clock's edge at its pad, as the demodulator sees it

# Sample inputs from the demodulator
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_seg_sync smp_fld_sync}]
set_input_delay -clock smp_clk -max 22.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0 $sample_inputs

# Symbol and status outputs, valid 12 ns after the sample clock
set symbol_outputs [get_ports {out_* bist_done bist_fail}]
set_output_delay -clock smp_clk -max 34.468 $symbol_outputs
set_output_delay -clock smp_clk -min 0.0 $symbol_outputs
