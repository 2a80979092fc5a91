#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat setup and hold of both levels, all modes
# ============================================================================
# Usage: flat_timing.sh BUILD OUT
set -u -o pipefail

build=$1
out=$2
threads=${THREADS:-4}
platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

need() {
  for file in "$@"; do
    test -s "$file" || fail "$file is missing"
  done
}

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Partition: routed netlist and extracted parasitics
# ----------------------------------------------------------------------------
pipe_netlist=$build/walk_pipe/final.v
pipe_parasitics=${PIPE_PARASITICS:-$build/signoff/walk_pipe/parasitics}
need "$pipe_netlist" "$pipe_parasitics/slow_1p08V_125C.spef" "$pipe_parasitics/fast_1p32V_m40C.spef"

# ----------------------------------------------------------------------------
# Top: routed and extracted, else placed with estimated parasitics
# ----------------------------------------------------------------------------
top_parasitics=${TOP_PARASITICS:-$build/signoff/rcc_top/parasitics}
if [ -s "$build/rcc_top/final.v" ]; then
  stage=routed
  top_netlist=$build/rcc_top/final.v
  need "$top_parasitics/slow_1p08V_125C.spef" "$top_parasitics/fast_1p32V_m40C.spef"
  clocks=propagated
  echo "top: routed netlist $top_netlist, extracted parasitics, propagated clocks"
else
  stage=placed
  need "$build/rcc_top/3_place.def" "$build/walk_pipe/views/walk_pipe.lef" "$build/signoff/walk_pipe/report.json"
  top_netlist=$out/rcc_top_placed.v
  clocks=ideal
  echo "top: NOT ROUTED. Placed database $build/rcc_top/3_place.def with parasitics estimated"
  echo "     from placement, ideal clocks at the top, and the partition's mean insertion"
  echo "     from its own sign-off run on every partition register."

  # Netlist and estimated parasitics, without the ring's physical-only cells
  cat > "$out/estimate.tcl" <<EOF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $build/walk_pipe/views/walk_pipe.lef
read_def $build/rcc_top/3_place.def
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $build/walk_pipe/views/walk_pipe_slow_1p08V_125C.lib
source $platform_dir/setRC.tcl
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[\$inst getMaster] getName]
  if {[regexp {^(sg13g2_Filler[0-9]+|sg13g2_Corner|bondpad_70x70)\$} \$master]} {
    lappend physical_only \$master
  }
}
write_verilog -remove_cells [lsort -unique \$physical_only] $top_netlist
estimate_parasitics -placement -spef_file $out/rcc_top_placed.spef
EOF
  openroad -no_splash -threads "$threads" -exit "$out/estimate.tcl" > "$out/estimate.log" 2>&1 \
    || { tail -n 20 "$out/estimate.log"; fail "parasitic estimate of the placed top did not run"; }
  grep -q "^\(Error\|\[ERROR\)" "$out/estimate.log" && { grep "Error\|ERROR" "$out/estimate.log" | head; fail "estimate errors"; }
  need "$top_netlist" "$out/rcc_top_placed.spef"
fi

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------
# Cells without a timing view may only be the ring's and the rows' fillers
physical_only='module \(sg13g2_Filler[0-9]*\|sg13g2_Corner\|bondpad_70x70\|sg13g2_fill_[0-9]*\|sg13g2_decap_[0-9]*\) not found'

status=0
printf "%-6s %-5s %12s %12s %12s %12s\n" mode corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns | tee "$out/summary.txt"
for mode in func shift; do
  for corner in slow fast; do
    case $corner in
      slow) extraction=slow_1p08V_125C ;;
      fast) extraction=fast_1p32V_m40C ;;
    esac
    if [ "$stage" = routed ]; then
      top_spef=$top_parasitics/$extraction.spef
      insertion=0
    else
      top_spef=$out/rcc_top_placed.spef
      insertion=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
        "$build/signoff/walk_pipe/report.json" "clock_arrival_clk_core_${mode}_${extraction}_ns") \
        || fail "no partition clock arrival for $mode $extraction in its sign-off report"
    fi
    log=$out/${mode}_$corner.log
    CORNER=$corner SDC=constraints/$mode.sdc TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
      PIPE_NETLIST=$pipe_netlist PIPE_SPEF=$pipe_parasitics/$extraction.spef CLOCKS=$clocks \
      PIPE_INSERTION_NS=$insertion REPORT=$out/${mode}_$corner.paths.rpt \
      sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    result=$(grep "^FLAT result" "$log")
    problems=$(grep "^Error\|^Warning" "$log" | grep -vc "$physical_only")
    unannotated=$(awk '/^FLAT unannotated_drivers/ {print $3}' "$log")
    if [ $code -ne 0 ] || [ -z "$result" ]; then
      grep -m 5 "^Error" "$log"
      echo "FAIL $mode $corner: timing session did not finish (exit $code), see $log"
      status=1
      continue
    fi
    if [ "$problems" -ne 0 ]; then
      grep "^Error\|^Warning" "$log" | grep -v "$physical_only" | head -n 5
      echo "FAIL $mode $corner: $problems errors or warnings in $log"
      status=1
    fi
    if [ "$unannotated" != 0 ]; then
      grep "^FLAT unannotated" "$log"
      echo "FAIL $mode $corner: nets without parasitics"
      status=1
    fi
    grep "^FLAT open_outputs" "$log" | sed 's/^FLAT open_outputs/  open outputs, left unannotated:/'
    set -- $result
    printf "%-6s %-5s %12s %12s %12s %12s\n" $mode $corner $4 $6 $8 ${10} | tee -a "$out/summary.txt"
    grep "^FLAT boundary" "$log" | sed 's/^FLAT boundary/  through a partition pin,/'
    for slack in $4 $8; do
      awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }' && { echo "FAIL $mode $corner: negative slack $slack ns"; status=1; }
    done
  done
done

if [ "$stage" = placed ]; then
  echo "NOTE: figures of the placed top, not a sign-off result"
fi
if [ $status -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
