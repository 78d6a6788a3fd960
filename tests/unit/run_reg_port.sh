#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/reg_port}
seed=${SEED:-1}
four_state=${FOUR_STATE_SIM:-$root/tools/four_state_sim.sh}
crossing_delays=${CROSSING_DELAYS:-0 900}
mkdir -p "$build"

sources=(
  "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sync_cell.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/reg_bridge.sv"
  "$root/rtl/reg_file.sv"
  "$root/tests/unit/reg_port_tb.sv"
)
printf '%s\n' "${sources[@]}" > "$build/sources.f"

status=0

# VERILATOR
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps --top-module reg_port_tb -Wno-fatal -Wno-lint \
     -Wno-style --Mdir "$build/verilator" -o reg_port_tb -f "$build/sources.f" > "$build/verilator_build.log" 2>&1; then
  status=1
  echo "reg_port verilator: FAIL (build)"
  tail -n 20 "$build/verilator_build.log"
fi
for crossing in $crossing_delays; do
  log=$build/verilator_crossing_$crossing.log
  if [[ -x $build/verilator/reg_port_tb ]] \
     && "$build/verilator/reg_port_tb" "+seed=$seed" "+crossing_ps=$crossing" > "$log" 2>&1 \
     && grep -q "^REG_PORT PASS" "$log"; then
    echo "reg_port verilator, crossing delay $crossing ps: PASS"
  else
    status=1
    echo "reg_port verilator, crossing delay $crossing ps: FAIL"
  fi
  grep -hE "^accesses|^withdrawn|REG_PORT|rror" "$log" | head -n 20 || true
done

# FOUR-STATE SIMULATOR
# The simulator's own command line lives in the tools folder, which this script only calls
if [[ ! -x $four_state ]]; then
  status=1
  echo "reg_port four-state: FAIL (no simulator hook at $four_state)"
else
  for crossing in $crossing_delays; do
    log=$build/four_state_crossing_$crossing.log
    if "$four_state" "$build/sources.f" reg_port_tb "$seed" "+seed=$seed" "+crossing_ps=$crossing" > "$log" 2>&1 \
       && grep -q "^REG_PORT PASS" "$log"; then
      echo "reg_port four-state, crossing delay $crossing ps: PASS"
    else
      status=1
      echo "reg_port four-state, crossing delay $crossing ps: FAIL"
    fi
    grep -hE "^accesses|^withdrawn|REG_PORT|rror" "$log" | head -n 20 || true
  done
fi

exit $status
