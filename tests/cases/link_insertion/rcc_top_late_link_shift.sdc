# ============================================================================
# rcc_top_late_link_shift.sdc : stand-in clock and link inputs, shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]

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
# Shift mode: the test mux puts the link registers on clk_core
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ----------------------------------------------------------------------------
# Link inputs, timed at the pin
# ----------------------------------------------------------------------------
set link_inputs [get_ports {link*}]
set_input_delay -clock clk_core -max 16.0 $link_inputs
set_input_delay -clock clk_core -min 2.0  $link_inputs
