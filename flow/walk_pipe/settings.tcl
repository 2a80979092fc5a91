# ============================================================================
# settings.tcl : walk_pipe layout settings by stage
# ============================================================================

set design_name         walk_pipe
set corners             {slow}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The calibration SRAM lies along the bottom, mirrored so that its pin row
# faces the logic band above it.
set site_width          0.48
set row_height          3.78
set sram_pattern        RM_IHPSG13_1P_512x64.*
set sram_orientation    MX
set sram_side_margin    11.52
set sram_bottom_margin  3.78
set sram_halo           11.34
set band_utilization    0.65
set band_min_height     60.0
set core_margin_x       3.84
set core_margin_y       3.78

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Link words enter on the west edge, which faces the chip's edge in both
# copies (R0 and MY); everything else leaves on the north edge.
set pin_layer_north     Metal2
set pin_layer_west      Metal3
set west_pins           {link_valid* link_word* link_pop*}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width          0.44
set strap_layer         TopMetal1
set strap_width         4.0
set strap_pitch         50.4
set strap_offset        12.0
set sram_strap_layer    Metal5
set sram_strap_width    2.2
set sram_strap_pitch    12.6
set sram_strap_offset   4.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density       0.70
set place_overflow      0.10
set routing_layers      Metal2-Metal5
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_band           20.0

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
set spare_groups        2
set spare_reach         250.0
