# Host SPI interface on spi_sclk

# Pin timing: each budget counts from the SPI clock's edge at its pad, as the host sees it

# Frame inputs from the host
set frame_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 20.0 $frame_inputs
set_input_delay -clock spi_sclk -min 0.0 $frame_inputs

# MISO leaves on the rising edge and the host samples it on the next one
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
