#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/ci/rate_sizes}
sizes=${SIZES:-12 16 24}
limit=${RATE_LIMIT:-2048}
cd "$root"

# An ECO's patched sources come in through their own design description and bench folder.
design=${DESIGN_JSON:-design.json}
bench_dir=${BENCH_DIR:-tb}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
status=0

# The monitors reach inside the slice, so they go into these builds and not into the sign-off bench.
monitors=("$bench_dir/drain_monitor.sv" "$bench_dir/flip_monitor.sv")

# last value of a figure, empty when the log has no such line
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$2" | tail -n 1
}

for size in $sizes; do
  dir=$build/fb$size
  rm -rf "$dir"
  mkdir -p "$dir/rtl"

  # RTL COPY
  # Only the top's default changes, because the bench instantiates the slice without parameters.
  sources=()
  for file in $files; do
    if [[ $(basename "$file") == fec_slice.sv ]]; then
      python3 - "$file" "$dir/rtl/fec_slice.sv" "$size" <<'PY'
import re
import sys

source, target, size = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
text, count = re.subn(r"(parameter\s+int\s+FB_ENTRIES\s*=\s*)\d+", r"\g<1>" + size, text)
if count != 1:
    sys.exit(f"{source}: {count} defaults of FB_ENTRIES, expected one")
open(target, "w").write(f"// Copy of {source} with FB_ENTRIES = {size}, written by scripts/rate_sizes.sh.\n" + text)
PY
      sources+=("$dir/rtl/fec_slice.sv")
    else
      sources+=("$file")
    fi
  done

  # BUILD
  if ! verilator --binary --timing -j 4 -Wno-fatal --assert --top-module "$top" --Mdir "$dir/verilator" \
       -o bench "$bench_dir"/models/*.sv "${sources[@]}" $bench "${monitors[@]}" > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "FB_ENTRIES $size: build FAIL"
    status=1
    continue
  fi

  # RUNS
  for test in workload wbstress; do
    log=$dir/$test.log
    run=0
    "$dir/verilator/bench" "+test=$test" +period_ns=0.941 > "$log" 2>&1 || run=$?
    if [[ $test == workload ]]; then
      rate=$(figure cycles_per_block "$log")
      names=(flip_peak)
    else
      rate=$(figure "${test}_cycles_per_block" "$log")
      names=()
    fi
    names+=(post_latency_max flip_full_cycles engine_refusals post_wait_cycles)
    declare -A value=()
    missing=()
    for name in "${names[@]}"; do
      value[$name]=$(figure "$name" "$log")
      if [[ -z ${value[$name]} ]]; then
        missing+=("$name")
      fi
    done
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [[ -z $verdict ]]; then
      verdict="BENCH FAIL: no verdict, exit $run"
    elif [[ $run -ne 0 && $verdict == "BENCH PASS" ]]; then
      verdict="BENCH FAIL: exit $run after BENCH PASS"
    fi
    line="FB_ENTRIES $size, $test: ${rate:-no} cycles per block"
    if [[ $test == workload ]]; then
      line+=", flip peak ${value[flip_peak]:-no}"
    fi
    line+=", post latency max ${value[post_latency_max]:-no}, flip full ${value[flip_full_cycles]:-no} cycles"
    line+=", engine refusals ${value[engine_refusals]:-no}, post wait ${value[post_wait_cycles]:-no} cycles, $verdict"
    echo "$line"

    # Both runs must pass the bench, which holds them to the block rate, and give every figure.
    if [[ -z $rate || $verdict != "BENCH PASS" ]]; then
      echo "FB_ENTRIES $size: the $test run gave no rate or failed (log $log)"
      status=1
    elif [[ $test == workload ]] && (( rate > limit )); then
      echo "FB_ENTRIES $size: workload at $rate cycles per block, over $limit"
      status=1
    fi
    if (( ${#missing[@]} > 0 )); then
      echo "FB_ENTRIES $size: no figure ${missing[*]} in the $test run (log $log)"
      status=1
    fi
    unset value
  done
done

exit $status
