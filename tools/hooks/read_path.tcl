# ============================================================================
# read_path.tcl : place-and-route tool settings for the read path report
# ============================================================================

# The sign-off extraction leaves out the nets between the ports and their pad
# cells, which the report does not time
check_run -allow STA-3366
check_run -note {read_path pass {report of the bank read paths only}}
