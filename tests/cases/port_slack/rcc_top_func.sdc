# ============================================================================
# rcc_top_func.sdc : port stand-in with the chip's setup budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_bx   -period 24.95 [get_ports clk_bx]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.6  [get_clocks {clk_bx spi_sclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_bx spi_sclk}]

# ----------------------------------------------------------------------------
# clk_bx interfaces
# ----------------------------------------------------------------------------
set_input_delay -clock clk_bx -max 16.2 [get_ports link1_frame]
set_input_delay -clock clk_bx -min 2.0  [get_ports link1_frame]
set_input_delay -clock clk_bx -max 11.2 [get_ports {bx_zero trig_accept ro_busy}]
set_input_delay -clock clk_bx -min 0.5  [get_ports {bx_zero trig_accept ro_busy}]
set_output_delay -clock clk_bx -max 12.95 [get_ports {ro_data* ro_valid}]
set_output_delay -clock clk_bx -min 0.0   [get_ports {ro_data* ro_valid}]

# ----------------------------------------------------------------------------
# spi_sclk interface
# ----------------------------------------------------------------------------
set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.5  [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]
