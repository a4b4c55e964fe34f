#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 LANES RUN...  (each RUN the plusargs of one run, quoted: \"+test=reset_length +seed=1\")" >&2
  exit 2
fi
lanes=$1
shift

work=${BENCH_BUILD:-build/bench}/lanes$lanes
rm -rf "$work"
mkdir -p "$work"

# RTL WITH ANOTHER DEFAULT
# The bench instantiates gienah_fpr without a parameter, so the copy's default
# sets the lane count.
sed -E "s/^(\s*parameter int LANES = )[0-9]+/\1$lanes/" rtl/gienah_fpr.sv > "$work/gienah_fpr.sv"
if ! grep -Eq "^\s*parameter int LANES = $lanes\$" "$work/gienah_fpr.sv"; then
  echo "LANES $lanes: no default LANES found in rtl/gienah_fpr.sv"
  exit 1
fi

read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
read -r -a macros < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# The clock gate takes the checks' own model, because the kit's cell model is
# a UDP.
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(scripts/checks/models/sg13g2_slgcp_1.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${macros[@]}"; do
  sources+=("$sram/$file.v")
done
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "LANES $lanes: model $file is missing"
    exit 1
  fi
done
for file in "${rtl[@]}"; do
  if [ "$file" = rtl/gienah_fpr.sv ]; then
    sources+=("$work/gienah_fpr.sv")
  else
    sources+=("$file")
  fi
done
sources+=("${bench[@]}")

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module gienah_fpr_tb -Mdir "$work/obj" -o bench -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${sources[@]}" > "$work/build.log" 2>&1; then
  echo "LANES $lanes: build failed, see $work/build.log"
  exit 1
fi

# RUNS
status=0
for run in "$@"; do
  name=$(echo "$run" | tr -c 'A-Za-z0-9_=\n' '_' | sed 's/^_*//')
  log=$work/run_$name.log
  start=$(date +%s.%N)
  read -r -a plusargs <<< "$run"
  timeout 60 "$work/obj/bench" "${plusargs[@]}" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  printf 'LANES %s %s: %s (%.1f s)\n' "$lanes" "$run" "${result:-no result}" "$seconds"
  if [ "$result" != "BENCH PASS" ]; then
    grep -E '^BENCH FAIL' "$log" | head -n 12 | sed 's/^/  /' || true
    status=1
  fi
done

exit $status
