# ============================================================================
# settings.tcl : rcc_top layout settings by stage
# ============================================================================

set design_name         rcc_top
set corners             {slow}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core holds every standard cell of both levels and all ten SRAMs at the
# starting utilization. The pad ring stands outside it: seal ring and bond
# pads (io_offset), the pad cells, then room for the core ring. The core's
# side was fixed at RTL freeze from the netlist of that commit, which filled
# it to 51.94%; later netlists keep the outline.
set site_width          0.48
set row_height          3.78
set utilization         0.52
set io_offset           140.0
set pad_depth           180.0
set core_to_pads        60.0
set core_side_fixed     1956.48
if {[info exists ::env(CORE_SIDE)]} {
  set core_side_fixed $::env(CORE_SIDE)
}

# Bond order, QFN pin 1 at the top of the west side, counterclockwise
set bond_order {
  link1_frame link1_data[3] link1_data[2] link1_data[1] link1_data[0]
  link2_frame link2_data[3] link2_data[2] link2_data[1] link2_data[0]
  VDD VSS
  link3_frame link3_data[3] link3_data[2] link3_data[1] link3_data[0]
  link4_frame link4_data[3] link4_data[2] link4_data[1] link4_data[0]

  link5_frame link5_data[3] link5_data[2] link5_data[1] link5_data[0]
  link6_frame link6_data[3] link6_data[2] link6_data[1] link6_data[0]
  VDD VSS
  link7_frame link7_data[3] link7_data[2] link7_data[1] link7_data[0]
  link8_frame link8_data[3] link8_data[2] link8_data[1] link8_data[0]

  ro_busy IOVSS IOVDD
  ro_data[0] ro_data[1] ro_data[2]  ro_data[3]  ro_data[4]  ro_data[5]  ro_data[6]  ro_data[7]
  ro_data[8] ro_data[9] ro_data[10] ro_data[11] ro_data[12] ro_data[13] ro_data[14] ro_data[15]
  ro_valid IOVDD IOVSS

  spi_miso spi_mosi spi_cs_n spi_sclk IOVDD IOVSS VDD VSS IOVSS VDD
  clk_bx clk_core VSS VDD IOVSS IOVDD
  bx_zero trig_accept reset_n scan_en test_mode VSS
}
set pads_per_side       22
set pad_spare           20.0
set pad_corner          sg13g2_Corner
set pad_fillers         {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad            bondpad_70x70
set bond_pad_offset     {5.0 -70.0}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Bank ring: two strips a side in a pinwheel, each pin row facing the
# crossbar inside. Strips of a pair stand bank_channel apart; each pair's
# end leaves bank_corner_gap to the next pair's strip. The channel sets the
# inside's size, which must hold the event store and the fetch logic.
set bank_pattern        {u_core.u_store.*}
set bank_master         RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_channel        235.2
set bank_corner_gap     40.32
set ring_top_margin     60.48
set macro_halo          7.56

# Both walk_pipe copies in the south band, above the link receivers 5 to 8
set pipe_pattern        {u_core.u_pipe*}
set pipe_master         walk_pipe
set pipe_gap            60.48
set south_band          64.26

# ---------------------------------------------------------------------------
# Placement regions
# ---------------------------------------------------------------------------
# Each region holds its units' registers and every gate whose fan-out reaches
# only those registers. The first pattern that fits a name decides. The
# readout talks to the store over about fifty wires, so it stands outside
# the ring by the east pads, and the inside holds the store alone. The reset
# synchronizers are left free, so that each stands amid the registers that
# it resets.
set unit_patterns {
  east          {u_core.u_readout.*}
  inside        {u_core.u_store.*}
  filters_west  {u_core.g_tube[0].* u_core.g_tube[1].*}
  filters_east  {u_core.g_tube[2].* u_core.g_tube[3].*}
  north_west    {u_core.u_bx_events.* u_core.u_regs.*}
  link1         {u_core.g_link[0].*}
  link2         {u_core.g_link[1].*}
  link3         {u_core.g_link[2].*}
  link4         {u_core.g_link[3].*}
  link5         {u_core.g_link[4].*}
  link6         {u_core.g_link[5].*}
  link7         {u_core.g_link[6].*}
  link8         {u_core.g_link[7].*}
}

# Link receivers take slices of the edge strips in pad order, the north-west
# corner and the east strip are as large as their cells need at
# region_fill, and the filters take the band between the pipes and the ring
# and the room beside the ring.
set link_depth          120.0
set corner_height       320.0
set region_fill         0.50
set channel_density     30

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width          0.44
# Rails over 5 um wide need 5 um of space beside them on TopMetal2 (TM2.bR).
# TopMetal1 has no such rule and keeps 3 um, which leaves the via stacks under
# its rails, and with them the placement, where they were.
set ring_width          10.0
set ring_spacing_tm1    3.0
set ring_spacing_tm2    5.0
set ring_offset         5.0
set strap_width         4.0
set strap_pitch         75.6
set strap_offset        13.6
set bank_strap_width    2.2
set bank_strap_pitch    12.6
set bank_strap_offset   4.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains         8
set scan_band           40.0
set scan_sectors        32
set sync_first_stage    {*stage1*}
set clock_pads          {u_pad_clk_core.u_cell clk_core u_pad_clk_bx.u_cell clk_bx u_pad_spi_sclk.u_cell spi_sclk}
set domain_order        {clk_bx clk_core spi_sclk}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set dont_use_cells      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set place_density       0.62
set place_overflow      0.10
set routing_layers      Metal2-Metal5

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
set spare_groups        60
set spare_reach         250.0
