#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/ci/rate_sizes}
sizes=${SIZES:-16 24}
limit=${RATE_LIMIT:-2048}
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
status=0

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
       -o bench tb/models/*.sv "${sources[@]}" $bench > "$dir/build.log" 2>&1; then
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
      rate=$(sed -n 's/^FIGURE cycles_per_block \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    else
      rate=$(sed -n "s/^FIGURE ${test}_cycles_per_block \\([0-9]*\\)\$/\\1/p" "$log" | tail -n 1)
    fi
    peak=$(sed -n 's/^FIGURE flip_peak \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [[ -z $verdict ]]; then
      verdict="BENCH FAIL: no verdict, exit $run"
    elif [[ $run -ne 0 && $verdict == "BENCH PASS" ]]; then
      verdict="BENCH FAIL: exit $run after BENCH PASS"
    fi
    echo "FB_ENTRIES $size, $test: ${rate:-no} cycles per block${peak:+, flip peak $peak}, $verdict"

    # The workload must hold the block rate; the write-back stress run is judged by the bench.
    if [[ $test == workload ]]; then
      if [[ -z $rate || $verdict != "BENCH PASS" ]]; then
        echo "FB_ENTRIES $size: the workload run gave no rate or failed (log $log)"
        status=1
      elif (( rate > limit )); then
        echo "FB_ENTRIES $size: workload at $rate cycles per block, over $limit"
        status=1
      fi
    fi
  done
done

exit $status
