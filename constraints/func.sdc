# ============================================================================
# func.sdc : rcc_top functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks on their pads
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.316 [get_ports clk_core]
create_clock -name clk_bx   -period 24.95 [get_ports clk_bx]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6  [get_clocks clk_bx]
set_clock_uncertainty -hold  0.05 [get_clocks clk_bx]
set_clock_uncertainty -setup 0.6  [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sclk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the test muxes pass clk_bx and spi_sclk, resets come from their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {ro_data* ro_valid}]
# The SPI master's input and trace: within the tri-state pad's tables, which end
# at 10 pF with the pad's own capacitance
set_load 5.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# clk_bx interfaces, timed at the pin
# ----------------------------------------------------------------------------
set link_inputs [get_ports {link*}]
set_input_delay -clock clk_bx -max 16.2 $link_inputs
set_input_delay -clock clk_bx -min 2.0  $link_inputs

set bunch_inputs [get_ports {bx_zero trig_accept ro_busy}]
set_input_delay -clock clk_bx -max 11.2 $bunch_inputs
set_input_delay -clock clk_bx -min 0.0  $bunch_inputs

set readout_outputs [get_ports {ro_data* ro_valid}]
set_output_delay -clock clk_bx -max 12.95 $readout_outputs
set_output_delay -clock clk_bx -min 0.0   $readout_outputs

# ----------------------------------------------------------------------------
# spi_sclk interface, timed at the pin
# ----------------------------------------------------------------------------
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0  $spi_inputs

set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# reset_n is asynchronous to every clock. It clears the reset synchronizers and the
# SPI registers at once, and its release is taken up by two flops in each domain,
# so its delay is bounded to one core period and its hold is not checked.
set_max_delay 8.316 -ignore_clock_latency -from [get_ports reset_n]
set_false_path -hold -from [get_ports reset_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Link words and bunch events cross in asynchronous FIFOs with Gray pointers and
# two-flop synchronizers. Bounding the pointer and word paths to one core period
# keeps the Gray code skew below a period of either clock.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_bx] -to [get_clocks clk_core]

# Readout words cross to clk_bx in an asynchronous FIFO, and the link enables are
# static settings read on clk_bx. Same bound as the other direction.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bx]

# Each partition's scan_in is wired to the input pad of the chain that it heads,
# and the partition reads it only while scan_en is high. This mode holds
# scan_en low, but the partition's timing view keeps the arc from scan_in, so
# the path from the link frame pad is bounded by one bunch period, as the link
# inputs themselves are, in place of the core crossings' bound. The shift mode
# times it against clk_core.
set_max_delay 24.95 -ignore_clock_latency -from [get_ports {link5_frame link8_frame}] \
  -through [get_pins {u_core.u_pipe0/scan_in u_core.u_pipe1/scan_in}]

# Register requests cross by a toggle and a two-flop synchronizer, with address and
# data held for the whole frame. One core period bounds the held words.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]

# Acknowledge toggles and read data return to spi_sclk, the data held until the
# acknowledge has been synchronized. One core period bounds them as well.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
