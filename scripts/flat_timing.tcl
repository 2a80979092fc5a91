# ============================================================================
# flat_timing.tcl : chip timing through both levels, one mode and corner
# ============================================================================
# Environment: CORNER (slow or fast), SDC, TOP_NETLIST, TOP_SPEF, PIPE_NETLIST,
# PIPE_SPEF, CLOCKS (propagated or ideal), PIPE_INSERTION_NS with ideal clocks,
# REPORT (path report file).

set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's SRAM views have no -40 C corner, so the fast corner takes -55 C.
array set cell_corner {slow slow_1p08V_125C        fast fast_1p32V_m40C}
array set pad_corner  {slow slow_1p08V_3p0V_125C   fast fast_1p32V_3p6V_m40C}
array set sram_corner {slow slow_1p08V_125C        fast fast_1p32V_m55C}

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner($corner).lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# ----------------------------------------------------------------------------
# Netlists, partition as a hierarchical instance
# ----------------------------------------------------------------------------
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PIPE_NETLIST)
link_design rcc_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach pipe {u_core.u_pipe0 u_core.u_pipe1} {
  read_spef -path $pipe $::env(PIPE_SPEF)
}

# Ports and the pads' board side carry no wire of the layout. An output that
# is left open, such as a spare cell's, or whose net has no load, such as a
# spare tie whose gates a metal change took, starts no path, so it is counted
# apart.
source [file join [file dirname [info script]] open_outputs.tcl]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne "" || [string match "*/pad" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [drives_nothing $pin]} {
    incr open_outputs
    continue
  }
  lappend unannotated $name
}
puts "FLAT open_outputs $open_outputs"
puts "FLAT unannotated_drivers [llength $unannotated] [lrange $unannotated 0 4]"

# ----------------------------------------------------------------------------
# Constraints and clocks
# ----------------------------------------------------------------------------
read_sdc $::env(SDC)

# Before the top's clock tree exists its clocks stay ideal, and each partition
# register takes the partition's own mean insertion from its sign-off run.
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  set pipe_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "u_core.u_pipe*" [get_full_name $pin]]} {
      lappend pipe_clock_pins $pin
    }
  }
  set_clock_latency $::env(PIPE_INSERTION_NS) $pipe_clock_pins
  puts "FLAT ideal_clocks pipe_clock_pins [llength $pipe_clock_pins] insertion_ns $::env(PIPE_INSERTION_NS)"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORT)

set ns 1e-9
set boundary [get_pins {u_core.u_pipe0/* u_core.u_pipe1/*}]
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack] 0]
  if {$path eq ""} {
    puts "FLAT boundary $delay none"
  } else {
    puts [format "FLAT boundary %s %.3f %s %s" $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts [format "FLAT result setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  [expr {[sta::worst_slack_cmd max] / $ns}] [expr {[sta::total_negative_slack_cmd max] / $ns}] \
  [expr {[sta::worst_slack_cmd min] / $ns}] [expr {[sta::total_negative_slack_cmd min] / $ns}]]
