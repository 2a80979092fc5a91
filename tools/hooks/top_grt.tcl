# ============================================================================
# top_grt.tcl : place-and-route tool settings for the chip's global route
# ============================================================================

# The stage ends judged on legal placement; routing is judged after the
# detailed route
check_run placement

# Two corners are loaded; the closing checks time the first (slow)
check_run -allow STA-1556
check_run -allow STA-9764

# The partition's abstract has no antenna figures on its pins, so the tool
# counts them as no gates; the stage puts a diode beside each of them
check_run -allow ANT-9312

# Keep the gates between reset ports and registers, so that the netlist stays
# provable against the RTL
set_opt_config -keep_reset_gates 1
