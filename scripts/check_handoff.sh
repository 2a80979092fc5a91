#!/usr/bin/env bash
# ============================================================================
# check_handoff.sh : read-back of the hand-off views of each level
# ============================================================================
# Usage: check_handoff.sh HANDOFF OUT [LEVEL ...]
set -u -o pipefail

handoff=$1
out=$2
shift 2
levels=${*:-walk_pipe rcc_top}
threads=${THREADS:-2}
platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

rm -rf "$out"
mkdir -p "$out"
status=0

fail() {
  echo "FAIL $*"
  status=1
}

# Runs one reading session and judges its log. A session passes on its result
# line, exit 0 and no error or warning beyond those named by the pattern.
# Arguments: name, log, pattern of allowed messages, command...
session() {
  local name=$1 log=$2 allowed=$3
  shift 3
  "$@" > "$log" 2>&1
  local code=$?
  local result
  result=$(grep "^HANDOFF result" "$log")
  grep "^HANDOFF problem" "$log" | head -n 8 | sed "s/^HANDOFF problem/  $name:/"
  local messages
  messages=$(grep -i "error\|warning" "$log" | grep -v "^HANDOFF" | grep -v "$allowed")
  if [ $code -ne 0 ] || [ -z "$result" ]; then
    echo "$messages" | head -n 5
    fail "$name: the session ended with $code${result:+, }${result#HANDOFF result }, see $log"
    return
  fi
  if [ -n "$messages" ]; then
    echo "$messages" | head -n 5
    fail "$name: $(echo "$messages" | wc -l) errors or warnings in $log"
    return
  fi
  echo "pass $name: ${result#HANDOFF result }"
}

# The kit's timing views of a corner; the SRAMs have no -40 C view, so the
# fast corner takes their -55 C one
kit_libs() {
  local level=$1 corner=$2 pads sram
  case $corner in
    slow_1p08V_125C) pads=slow_1p08V_3p0V_125C ; sram=slow_1p08V_125C ;;
    typ_1p20V_25C)   pads=typ_1p2V_3p3V_25C    ; sram=typ_1p20V_25C ;;
    fast_1p32V_m40C) pads=fast_1p32V_3p6V_m40C ; sram=fast_1p32V_m55C ;;
  esac
  echo "$platform_dir/lib/sg13g2_stdcell_$corner.lib $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib"
  if [ "$level" = rcc_top ]; then
    echo "$platform_dir/lib/sg13g2_io_$pads.lib $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram.lib"
    echo "$handoff/walk_pipe/walk_pipe_$corner.lib"
  fi
}

# Cells without a timing view may only be the ring's physical cells
physical_only='module \(sg13g2_Filler[0-9]*\|sg13g2_Corner\|bondpad_70x70\) not found'
lef_without_timing='ORD-2011'

for level in $levels; do
  dir=$handoff/$level
  echo "== $level"

  # --------------------------------------------------------------------------
  # Files and their sums
  # --------------------------------------------------------------------------
  missing=0
  for file in $level.gds $level.lef $level.v $level.pg.v ${level}_func.sdc ${level}_shift.sdc SHA256SUMS \
              $(for corner in $corners; do echo ${level}_$corner.lib ${level}_$corner.spef; done); do
    test -s "$dir/$file" || { fail "$level: $file is missing"; missing=1; }
  done
  [ $missing -eq 0 ] || continue
  (cd "$dir" && sha256sum --quiet -c SHA256SUMS) > "$out/${level}_sums.log" 2>&1 \
    && echo "pass $level sums: $(wc -l < "$dir/SHA256SUMS") files as written" \
    || { head -n 5 "$out/${level}_sums.log"; fail "$level: files differ from SHA256SUMS"; }

  # --------------------------------------------------------------------------
  # Each corner's delays in its own timing view
  # --------------------------------------------------------------------------
  session "$level corners" "$out/${level}_corners.log" '^$' \
    python3 scripts/handoff_corners.py --cell "$level" --slow "$dir/${level}_slow_1p08V_125C.lib" \
      --typ "$dir/${level}_typ_1p20V_25C.lib" --fast "$dir/${level}_fast_1p32V_m40C.lib"

  # --------------------------------------------------------------------------
  # Layout against the abstract and the netlist's masters
  # --------------------------------------------------------------------------
  session "$level gds" "$out/${level}_gds.log" '^$' \
    klayout -b -r scripts/handoff_gds.py -rd gds="$dir/$level.gds" -rd top="$level" \
      -rd lef="$dir/$level.lef" -rd netlist="$dir/$level.pg.v"

  # --------------------------------------------------------------------------
  # Abstract with the netlist with supplies, the partition's LEF at the top
  # --------------------------------------------------------------------------
  lefs="$platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef"
  lefs="$lefs $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
  if [ "$level" = rcc_top ]; then
    lefs="$lefs $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef"
    lefs="$lefs $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $handoff/walk_pipe/walk_pipe.lef"
  fi
  session "$level abstract" "$out/${level}_abstract.log" "$lef_without_timing" \
    env LEVEL=$level LEFS="$lefs" ABSTRACT="$dir/$level.lef" NETLIST="$dir/$level.pg.v" \
      openroad -no_splash -threads "$threads" -exit scripts/handoff_abstract.tcl
  physical_instances=$(grep -o "^HANDOFF result instances [0-9]*" "$out/${level}_abstract.log" | awk '{print $4}')

  # --------------------------------------------------------------------------
  # Timing views, parasitics and constraints, the partition's Liberty at the top
  # --------------------------------------------------------------------------
  for corner in $corners; do
    for mode in func shift; do
      log=$out/${level}_${corner}_$mode.log
      session "$level $corner $mode" "$log" "$physical_only" \
        env LEVEL=$level LIBS="$(kit_libs $level $corner)" VIEW="$dir/${level}_$corner.lib" \
          NETLIST="$dir/$level.v" SPEF="$dir/${level}_$corner.spef" SDC="$dir/${level}_$mode.sdc" \
          sta -no_splash -threads "$threads" -exit scripts/handoff_timing.tcl
      timing_instances=$(grep -o "^HANDOFF result instances [0-9]*" "$log" | awk '{print $4}')
      if [ -n "$timing_instances" ] && [ "$timing_instances" != "${physical_instances:-none}" ]; then
        fail "$level $corner $mode: $timing_instances instances in $level.v, ${physical_instances:-none} in $level.pg.v"
      fi
    done
  done
done

if [ $status -ne 0 ]; then
  echo "HANDOFF CHECK FAIL"
  exit 1
fi
echo "HANDOFF CHECK PASS"
