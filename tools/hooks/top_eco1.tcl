# ============================================================================
# top_eco1.tcl : place-and-route tool settings for the metal revision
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
