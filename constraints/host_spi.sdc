# Host SPI interface on spi_sclk

source /opt/signoff/sdc.tcl

# Frame inputs from the host
set frame_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}[at_mean_arrival spi_sclk] -max 20.0 $frame_inputs
set_input_delay {*}[at_mean_arrival spi_sclk] -min 0.0 $frame_inputs

# MISO leaves on the rising edge and the host samples it on the next one
set_output_delay {*}[at_mean_arrival spi_sclk] -max 25.0 [get_ports spi_miso]
set_output_delay {*}[at_mean_arrival spi_sclk] -min 0.0 [get_ports spi_miso]
