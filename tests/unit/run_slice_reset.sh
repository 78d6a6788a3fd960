#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/slice_reset}
scenarios=(short_decode short_write_back long_decode long_write_back)
mkdir -p "$build"

# SOURCES
# RTL in synthesis order, from the folder chosen
design=${DESIGN_JSON:-$root/design.json}
mapfile -t rtl_files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$design")
if [[ ${#rtl_files[@]} -eq 0 ]]; then
  echo "slice_reset: no RTL files listed in $design"
  echo "SLICE_RESET FAIL"
  exit 1
fi

sources=("$root"/tb/models/*.sv)
for file in "${rtl_files[@]}"; do
  sources+=("$rtl/${file##*rtl/}")
done
sources+=(
  "$root/tb/fec_slice_tb_pkg.sv"
  "$root/tb/line_source.sv"
  "$root/tb/line_sink.sv"
  "$root/tb/cfg_master.sv"
  "$root/tests/unit/slice_reset_tb.sv"
)
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "slice_reset: missing source $file"
    echo "SLICE_RESET FAIL"
    exit 1
  fi
done
printf '%s\n' "${sources[@]}" > "$build/sources.f"

# BUILD
rm -f "$build/verilator/slice_reset_tb"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps \
     --top-module slice_reset_tb -Mdir "$build/verilator" -o slice_reset_tb \
     -f "$build/sources.f" > "$build/verilator_build.log" 2>&1; then
  tail -n 40 "$build/verilator_build.log"
  echo "slice_reset: FAIL (build)"
  echo "SLICE_RESET FAIL"
  exit 1
fi

# RUN
# Each scenario runs alone, since the simulator stops at the first failed assertion.
status=0
for scenario in "${scenarios[@]}"; do
  log=$build/$scenario.log
  run_status=0
  timeout 60 "$build/verilator/slice_reset_tb" "+scenario=$scenario" "+cases=$root/tests/cases" > "$log" 2>&1 \
    || run_status=$?
  # the simulator's own closing lines start with "- "
  if [[ $run_status -eq 0 ]] && [[ $(grep -v '^- ' "$log" | tail -n 1) == "SLICE_RESET PASS" ]] \
     && ! grep -qE 'Assertion failed|%Error' "$log"; then
    echo "slice_reset $scenario: PASS"
  else
    status=1
    echo "slice_reset $scenario: FAIL (exit $run_status, log $log)"
  fi
  grep -hE 'rst_dec_n fell|by bank 7|out alone|ERROR|Assertion failed|%Error|SLICE_RESET' "$log" \
    | head -n 20 || true
done

if [[ $status -eq 0 ]]; then
  echo "SLICE_RESET PASS"
else
  echo "SLICE_RESET FAIL"
fi
exit $status
