#!/usr/bin/env bash
# ============================================================================
# latency_depths.sh : latency run at another window depth, in a copy
# ============================================================================
# Usage: scripts/latency_depths.sh DEPTH [GUARD]
# The copy's WINDOW_DEPTH is set, and with GUARD also the guard of LAT_MIN in
# the RTL and the model; its latency case is generated and run there, in
# build/latency_depths.
set -euo pipefail

depth=$1
guard=${2:-}
dir=build/latency_depths/depth${depth}${guard:+_guard${guard}}

root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$dir"
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
cd "$root"
tar -cf - rtl tb model tests designs design.json Makefile tools flow scripts constraints signoff | tar -xf - -C "$dir"
cd "$dir"

sed -i "s/localparam int WINDOW_DEPTH = [0-9]*;/localparam int WINDOW_DEPTH = ${depth};/" rtl/rcc_pkg.sv
grep -q "WINDOW_DEPTH = ${depth};" rtl/rcc_pkg.sv
if [ -n "$guard" ]; then
  sed -i "s|localparam int LATENCY_GUARD = .*;|localparam int LATENCY_GUARD = ${guard};|" rtl/rcc_pkg.sv
  sed -i "s|    return (4 \* depth + 12) // 3|    return ${guard}|" model/rcc_model.py
  grep -q "LATENCY_GUARD = ${guard};" rtl/rcc_pkg.sv
  grep -q "    return ${guard}$" model/rcc_model.py
fi

python3 model/gen_cases.py --only latency
make -s bench-run-latency BUILD="$dir/build"
