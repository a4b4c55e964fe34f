#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 LANES RUN..., each RUN the plusargs of one bench run (\"+test=host\")" >&2
  exit 2
fi
lanes=$1
shift
case "$lanes" in
  6|7|8) ;;
  *) echo "LANES must be 6, 7 or 8, not $lanes" >&2; exit 2 ;;
esac

work=${BENCH_BUILD:-build/bench}/lanes$lanes
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"

# RTL WITH ANOTHER DEFAULT
# The bench instantiates gienah_fpr without a parameter, so the top's default is changed in a copy.
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=()
for file in "${files[@]}"; do
  if [ "$(basename "$file")" = gienah_fpr.sv ]; then
    sed -E 's/^(\s*parameter\s+int\s+LANES\s*=\s*)[0-9]+/\1'"$lanes"'/' "$file" > "$work/gienah_fpr.sv"
    grep -Eq "^\s*parameter\s+int\s+LANES\s*=\s*$lanes\b" "$work/gienah_fpr.sv" \
      || { echo "LANES $lanes: no default LANES found in $file"; exit 1; }
    sources+=("$work/gienah_fpr.sv")
  else
    sources+=("$file")
  fi
done
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module gienah_fpr_tb -Mdir "$work/obj" -o bench -j 2 \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  scripts/checks/models/sg13g2_slgcp_1.v "${sources[@]}" "${bench[@]}" > "$work/build.log" 2>&1 \
  || { echo "LANES $lanes: build failed, see $work/build.log"; exit 1; }

# RUNS
status=0
for run in "$@"; do
  log="$work/run${run//[^A-Za-z0-9=_]/_}.log"
  start=$(date +%s.%N)
  # a run's plusargs are split at spaces
  timeout "${BENCH_SECONDS:-60}" "$work/obj/bench" +verilator+seed+1 $run > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  grep -E "^BENCH FAIL [0-9]+\.[0-9] ns:" "$log" | head -n 10 | sed "s/^/LANES $lanes $run: /" || true
  printf 'LANES %s %s: %s (%.1f s)\n' "$lanes" "$run" "${verdict:-no verdict}" "$seconds"
  if [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done

exit $status
