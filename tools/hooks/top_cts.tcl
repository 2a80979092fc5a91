# ============================================================================
# top_cts.tcl : place-and-route tool settings for the chip's clock trees
# ============================================================================

# The stage ends judged on legal placement; the bond pads have no timing
# view, so clocking and timing are judged by the stage's own reports
check_run placement

# Each clock enters through its pad cell, so the net from the port to the
# pad gets no tree of its own; the tree starts at the pad's core-side pin
check_run -allow CTS-9354

# Scan data inputs stay untimed in the functional constraints
check_run -allow STA-9764

# Slow and fast corners are loaded; the closing checks time the first scene
check_run -allow STA-1556

# Keep the gates between reset ports and registers, so that the netlist stays
# provable against the RTL
set_opt_config -keep_reset_gates 1

# Left free, the tree builder spent up to 2.6 ns of skew on the core clock
# (run t1 and the first tree of the widened ring), which hold repair then
# paid for with delay cells. Skew is bounded as in the partition's tree, given
# as a share of the period, which is how the builder reads it. The builder
# may not copy gates of the clock network: the stage takes the clock muxes'
# test arms off for the build, and a copy of the SPI clock mux kept its test
# arm undriven (sign-off structure check, run m3).
set tree_options {-max_skew 3% -no_gate_clones}
