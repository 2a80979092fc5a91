# ============================================================================
# rcc_top_test_muxes.sdc : functional clocks behind muxes set to test
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks on their pads
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 8.316 [get_ports clk_core]
create_clock -name clk_bx   -period 24.95 [get_ports clk_bx]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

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
# Wrong on purpose: the test muxes take clk_core, so clk_bx and spi_sclk reach nothing
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
