#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/bch_engine}
seed=${1:-1}

sources=(
  "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/bch_engine.sv"
  "$root/tests/unit/bch_engine_tb.sv"
)

# BUILD
mkdir -p "$build/verilator"
verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps \
  --top-module bch_engine_tb -Mdir "$build/verilator" -o bch_engine_tb \
  "${sources[@]}" > "$build/verilator_build.log" 2>&1 || { tail -40 "$build/verilator_build.log"; exit 1; }

# RUN
"$build/verilator/bch_engine_tb" +seed="$seed" | tee "$build/bch_engine_seed$seed.log"
grep -q "^BENCH PASS" "$build/bch_engine_seed$seed.log"
