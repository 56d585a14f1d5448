# Tester ports in scan shift

# Pin timing: each budget counts from the shift clock's edge at its pad, as the tester sees it

# Scan data in shares smp_i[3:0]. The tester drives every data input at most 20 ns after a shift edge and
# holds it 2 ns past the edge, as the demodulator does. Of the 50 ns shift period that leaves 30 ns, less
# 1.5 ns of uncertainty, for the input pad and the wire to the first register of each chain.
set tester_inputs [get_ports {smp_i[*] smp_q[*] smp_seg_sync smp_fld_sync spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -max 20.0 $tester_inputs
set_input_delay -clock clk_core -min 2.0 $tester_inputs

# Scan data out shares out_soft[3:0]. The tester strobes 25 ns after a shift edge, so the last register,
# the test multiplexer and the output pad into 10 pF (about 4.8 ns) have 25 ns, less 1.5 ns of uncertainty.
# The minimum of 0 ns keeps each bit until the edge that shifts the next one.
set tester_outputs [all_outputs]
set_output_delay -clock clk_core -max 25.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
