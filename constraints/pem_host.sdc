# SPI PORT
# Mode 0: the host changes spi_cs_n and spi_mosi after the falling edge of sclk and the chip
# samples them at the rising edge, so their budget counts from the falling edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock sclk -clock_fall -max [expr {0.4 * $sclk_period}] $spi_inputs
set_input_delay -clock sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock sclk -max [expr {0.4 * $sclk_period}] [get_ports spi_miso]
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]

# JTAG PORT
# The controller drives jtag_tms and jtag_tdi after the falling edge of tck (IEEE 1149.1).
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -clock_fall -max [expr {0.4 * $tck_period}] $jtag_inputs
set_input_delay -clock tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock tck -max [expr {0.4 * $tck_period}] [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]
