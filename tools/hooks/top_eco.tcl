# ============================================================================
# top_eco.tcl : place-and-route tool settings for the chip's ECO stage
# ============================================================================

# The stage ends judged on legal placement, routed nets, the router's own
# markers and antennas; timing is judged on the extracted final layout
check_run {placement routed route_violations antennas}

# Two corners are loaded; the closing checks time the first (slow)
check_run -allow STA-1556
check_run -allow STA-9764

# The technology LEF's enclosure preferences, density and current rules are
# read but judged by no routing step; the sign-off decks judge them
check_run -allow DRT-9890

# The partition's abstract has no antenna figures on its pins, so the tool
# counts them as no gates; the global route stage put a diode beside each
check_run -allow ANT-9312

# Keep the gates between reset ports and registers, so that the netlist stays
# provable against the RTL
set_opt_config -keep_reset_gates 1

# Hold repair mends only the ends under the margin: the earlier stages
# already padded the ends that the tool judges open to coupling, and padding
# them again on every run would leave no ECO without new cells
set hold_options {-hold_missed_only}
