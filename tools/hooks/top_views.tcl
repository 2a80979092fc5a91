# ============================================================================
# top_views.tcl : place-and-route tool record for the chip's views
# ============================================================================

# Writing views judges nothing of the layout, which the final stage did
check_run -note {views pass {routed abstract and timing view written}}
check_run -allow STA-9764

# A timing model keeps no -through or -to exception, so the functional
# constraints' bounds on the clock crossings and on the partitions' scan
# inputs are left out of the chip's view. The tool warns of that at every
# corner, and the integration notes list it.
check_run -allow LPN-0006

# The sign-off extraction lays no wire on the nets between the ports and the
# pads' board side, which the tool then finds without parasitics; the
# hand-off read-back judges that every other driver is annotated
check_run -allow STA-3366
