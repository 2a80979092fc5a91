# ============================================================================
# rcc_top_late_link_func.sdc : stand-in clocks and link inputs, func
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks on their pads
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.316 [get_ports clk_core]
create_clock -name clk_bx   -period 24.95 [get_ports clk_bx]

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
# Functional mode: the test mux passes clk_bx
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ----------------------------------------------------------------------------
# Link inputs, timed at the pin
# ----------------------------------------------------------------------------
set link_inputs [get_ports {link*}]
set_input_delay -clock clk_bx -max 16.2 $link_inputs
set_input_delay -clock clk_bx -min 2.0  $link_inputs
