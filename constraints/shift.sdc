# ============================================================================
# shift.sdc : rcc_top scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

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
# Shift mode: the test muxes put clk_bx and spi_sclk on clk_core and resets come from the pad
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds scan_en high, every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {ro_data* ro_valid}]
# The SPI master's input and trace: within the tri-state pad's tables, which end
# at 10 pF with the pad's own capacitance
set_load 5.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Tester interface on clk_core, timed at the pin
# ----------------------------------------------------------------------------
set tester_inputs [get_ports {link* scan_en bx_zero trig_accept ro_busy spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -max 16.0 $tester_inputs
set_input_delay -clock clk_core -min 2.0  $tester_inputs

set tester_outputs [get_ports {ro_data* ro_valid spi_miso}]
set_output_delay -clock clk_core -max 12.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0  $tester_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# reset_n reaches every asynchronous clear straight from the pad in shift, and the
# tester holds it high, so only its delay to the clears is bounded, to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reset_n]
set_false_path -hold -from [get_ports reset_n]
