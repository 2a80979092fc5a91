# ============================================================================
# fill.tcl : fill cells and the router's checks over them
# ============================================================================

# ---------------------------------------------------------------------------
# Fill cells
# ---------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule
# (M1.b) next to routed wires
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The router's checker runs afresh over the filled layout; the level decides
# what the counts stop
set drc_report $::env(RESULTS)/final.drc.rpt
drt::check_drc -output_file $drc_report
set source  [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $source]]
close $source
set antennas [check_antennas -report_file $::env(RESULTS)/final.antenna.rpt]
puts "final: $markers router markers, $antennas antenna violations"
