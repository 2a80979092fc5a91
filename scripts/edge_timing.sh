#!/usr/bin/env bash
# ============================================================================
# edge_timing.sh : partition edge, timing view against flat netlist
# ============================================================================
# Usage: edge_timing.sh BUILD OUT
set -u -o pipefail

build=$1
out=$2
threads=${THREADS:-4}
pipe_views=${PIPE_VIEWS:-$build/walk_pipe/signoff_views}
pipe_parasitics=${PIPE_PARASITICS:-$build/signoff/walk_pipe/parasitics}
margin=${EDGE_MARGIN_NS:-0.050}

rm -rf "$out"
mkdir -p "$out"
status=0

# Runs one session of edge_timing.tcl and passes only on its closing line
# Arguments: log, environment...
session() {
  local log=$1
  shift
  env "$@" sta -no_splash -threads "$threads" -exit scripts/edge_timing.tcl > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || [ "$(tail -n 1 "$log")" != "EDGE TIMING PASS" ]; then
    grep -m 3 "^Error\|FAIL" "$log"
    echo "FAIL edge timing: session ended with $code, see $log"
    return 1
  fi
}

printf "%-5s %-6s %-5s %-15s %-32s %10s %10s %10s\n" mode check dir copy "partition pin" view_ns flat_ns diff_ns \
  | tee "$out/summary.txt"
for mode in func shift; do
  for check in setup hold; do
    case $check in
      setup) corner=slow_1p08V_125C delay=max ;;
      hold)  corner=fast_1p32V_m40C delay=min ;;
    esac
    paths=$out/${mode}_$check.paths
    common="MODE=$mode CORNER=$corner DELAY=$delay SDC=constraints/$mode.sdc TOP_NETLIST=$build/rcc_top/final.v
            TOP_SPEF=$build/signoff/rcc_top/parasitics/$corner.spef PATHS=$paths"
    session "$out/${mode}_${check}_view.log" $common PIPE_LIB=$pipe_views/walk_pipe_$corner.lib || { status=1; continue; }
    session "$out/${mode}_${check}_flat.log" $common PIPE_NETLIST=$build/walk_pipe/final.v \
      PIPE_SPEF=$pipe_parasitics/$corner.spef || { status=1; continue; }

    # The view may read worse than the flat netlist, never better by more
    # than the margin
    paste -d '\n' "$paths" "$paths.flat" | awk -v mode=$mode -v check=$check -v margin="$margin" '
      NR % 2 == 1 { view = $NF; next }
      {
        diff = view - $NF
        pin = $4
        gsub(/[{}]/, "", pin)
        printf "%-5s %-6s %-5s %-15s %-32s %10.3f %10.3f %10.3f\n", mode, check, $1, $2, pin, view, $NF, diff
        if (diff > margin) {
          printf "FAIL edge timing: %s %s, the view is %.3f ns better than flat through %s\n", mode, check, diff, pin
          failed = 1
        }
      }
      END { exit failed }' | tee -a "$out/summary.txt"
    [ "${PIPESTATUS[1]}" -eq 0 ] || status=1
    [ "$(wc -l < "$paths")" -eq 4 ] && [ "$(wc -l < "$paths.flat")" -eq 4 ] \
      || { echo "FAIL edge timing: $mode $check has not four paths on each side"; status=1; }
  done
done

if [ $status -ne 0 ]; then
  echo "EDGE TIMING FAIL"
  exit 1
fi
echo "EDGE TIMING PASS"
