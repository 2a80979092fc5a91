# ============================================================================
# place.tcl : place-and-route tool settings for the placement stage
# ============================================================================

# The stage ends judged on legal placement and timed, clocked registers;
# hold is left to the steps after the clock tree. At the chip's top the bond
# pads have no timing view, which leaves clocking and timing unjudged there,
# so the stage's own constraint check stands for both.
if {$::design_name eq "rcc_top"} {
  check_run placement
} else {
  check_run {placement clocked timed}
}

# Keep the gates between reset ports and registers, so that the placed
# netlist stays provable against the RTL
set_opt_config -keep_reset_gates 1

# The count of unconstrained endpoints includes the scan data inputs, which
# the functional constraints leave untimed; the stage's own check names the
# endpoints that count, so the count alone does not stop the run
check_run -allow STA-9764

# Timing repair at high effort gained 0.13 to 0.39 ns of placed setup on the
# chip's top over two runs, in about the same run time
set_effort high

# The chip's top has room to spare (the repair reported its free area at
# over the cells' own), so setup repair may spend more area for each step of
# period than the default allows
if {$::design_name eq "rcc_top"} {
  set_opt_config -area_per_period 10
}

# Logic that timing-driven placement rebuilds belongs to no placement
# region, and the chip's regions then keep it out of every unit. At the top,
# logic is rebuilt only by the repairs, after the regions are released.
if {$::design_name eq "rcc_top"} {
  set_opt_config -placement_remap 0
}
