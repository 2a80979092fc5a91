# ============================================================================
# netlists.tcl : final netlist of one level, with and without supplies
# ============================================================================

source $::env(LEVEL_SETTINGS)
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/timing.tcl

read_db $::env(RESULTS)/final.odb

# Fill cells are left out of both, as the final stage leaves them out of its
# own netlist
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set out $::env(HANDOFF_DIR)/$design_name
write_verilog -remove_cells $fill_cells $out.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out.pg.v
