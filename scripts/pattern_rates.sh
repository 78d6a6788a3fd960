#!/usr/bin/env bash
set -euo pipefail

# STATED BOUNDS
# Cycles per block of the one-bank and bank-burst patterns by FB_ENTRIES, from the fec_slice
# specification, section Bank budget. A bound of 0 is not stated and fails the check. The one-bank
# rate at 24 entries is derived instead (scripts/block_flow.py): its bound depends on the blocks in
# the rate window, and each stream's log is checked against the premises of the derivation.
declare -A stated=(
  [onebank_12]=2876
  [onebank_16]=2813
  [bankburst_12]=2545
  [bankburst_16]=2462
  [bankburst_24]=2407
)

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/ci/pattern_rates}
sizes=${SIZES:-12 16 24}
streams=${STREAMS:-16}
blocks=${BLOCKS:-12}
burst_streams=${BURST_STREAMS:-4}
jobs=${JOBS:-4}
run_timeout=${RUN_TIMEOUT:-600}
cd "$root"

# An ECO's patched sources come in through their own design description and bench folder.
design=${DESIGN_JSON:-design.json}
bench_dir=${BENCH_DIR:-tb}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
status=0

# The monitors reach inside the slice, so they go into these builds and not into the sign-off bench.
monitors=("$bench_dir/drain_monitor.sv" "$bench_dir/flip_monitor.sv" "$bench_dir/drain_wait_monitor.sv"
          "$bench_dir/block_flow_monitor.sv")

for value in "$streams" "$blocks" "$burst_streams" "$jobs" "$run_timeout"; do
  if ! [[ $value =~ ^[1-9][0-9]*$ ]]; then
    echo "STREAMS, BLOCKS, BURST_STREAMS, JOBS and RUN_TIMEOUT must be positive integers, got $value"
    exit 1
  fi
done

# BOUNDS
# A derived bound is given per run, as "derived"; ONEBANK_LIMIT_24 or the like sets a fixed one.
declare -A bound=()
for pattern in onebank bankburst; do
  for size in $sizes; do
    name=${pattern^^}_LIMIT_$size
    if [[ -z ${!name:-} && $pattern == onebank ]] && python3 scripts/block_flow.py bound --entries "$size" \
         --window 1 > /dev/null 2>&1; then
      bound[${pattern}_$size]=derived
      continue
    fi
    bound[${pattern}_$size]=${!name:-${stated[${pattern}_$size]:-0}}
    if ! [[ ${bound[${pattern}_$size]} =~ ^[0-9]+$ ]]; then
      echo "$name is ${bound[${pattern}_$size]}, not a number of cycles"
      exit 1
    fi
  done
done

rm -rf "$build/cases" "$build/runs" "$build"/fb* "$build"/pattern_rates*.tsv
mkdir -p "$build/cases" "$build/runs"

# blocks of a case folder's pattern, from the header of its input file
case_blocks() {
  sed -n 's|^// \([0-9][0-9]*\) blocks of 1024 tiles.*|\1|p' "$1" | head -n 1
}

# last value of a figure, empty when the log has no such line
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$2" | tail -n 1
}

# block at which a drain figure was largest
figure_block() {
  sed -n "s/^drain wait: $1 [0-9]* cycles at block \([0-9][0-9]*\) .*/\1/p" "$2" | tail -n 1
}

throttle() {
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n || true
  done
}

# STREAMS
# Each one-bank stream places its errors from its own seed. The bank-burst pattern places its
# errors the same way in every block, so its streams differ only in their codewords.
onebank_seeds=$(seq 2001 $((2000 + streams)))
burst_seeds=$(seq 3001 $((3000 + burst_streams)))
echo "onebank: the case's own blocks, plus streams of $blocks blocks from seeds $(echo $onebank_seeds | tr ' ' ,)"
echo "bankburst: the case's own blocks, plus streams of $blocks blocks from seeds $(echo $burst_seeds | tr ' ' ,)," \
  "which differ only in their codewords"
echo "RUN_TIMEOUT $run_timeout s a run, $jobs runs at once"

runs=()
for pattern in onebank bankburst; do
  runs+=("$pattern case $root/tests/cases")
  seeds=$onebank_seeds
  if [[ $pattern == bankburst ]]; then
    seeds=$burst_seeds
  fi
  for seed in $seeds; do
    folder=$build/cases/${pattern}_s$seed
    runs+=("$pattern s$seed $folder")
    throttle
    python3 model/gen_cases.py --out "$folder" --case "$pattern" --seed "$seed" --blocks "$blocks" \
      > "$folder.log" 2>&1 &
  done
done
wait
for run in "${runs[@]}"; do
  read -r pattern stream folder <<< "$run"
  if [[ $stream != case ]] && ! grep -q '^total [0-9]* bytes' "$folder.log"; then
    echo "$pattern $stream: the generator did not finish (log $folder.log)"
    status=1
  fi
  for file in "${pattern}_in.hex" "${pattern}_out_it4.hex" "${pattern}_cnt_it4.hex"; do
    if [[ ! -s $folder/$file ]]; then
      echo "$pattern $stream: no $folder/$file (log $folder.log)"
      status=1
    fi
  done
done
if (( status != 0 )); then
  exit 1
fi

# BUILDS
built=()
for size in $sizes; do
  dir=$build/fb$size
  mkdir -p "$dir/rtl"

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
open(target, "w").write(f"// Copy of {source} with FB_ENTRIES = {size}, written by scripts/pattern_rates.sh.\n" + text)
PY
      sources+=("$dir/rtl/fec_slice.sv")
    else
      sources+=("$file")
    fi
  done

  start=$SECONDS
  if verilator --binary --timing -j 4 -Wno-fatal --assert --top-module "$top" --Mdir "$dir/verilator" \
       -o bench "$bench_dir"/models/*.sv "${sources[@]}" $bench "${monitors[@]}" > "$dir/build.log" 2>&1; then
    echo "FB_ENTRIES $size: built in $((SECONDS - start)) s"
    built+=("$size")
  else
    tail -n 20 "$dir/build.log"
    echo "FB_ENTRIES $size: build FAIL (log $dir/build.log)"
    status=1
  fi
done

# RUNS
# One row a run: entries, pattern, stream, blocks out, rate, drain start and wait maxima with their
# blocks, verdict and what went wrong.
run_one() {
  local size=$1
  local pattern=$2
  local stream=$3
  local folder=$4
  local log=$build/fb$size/$pattern-$stream.log
  local code=0
  local problem=""
  local rate start_max start_block wait_max wait_block verdict out window limit
  local premises=-

  # The bench holds its own bound for 12 entries only, so the bound of this size is judged here.
  timeout -k 10 "$run_timeout" "$build/fb$size/verilator/bench" "+test=$pattern" "+cases=$folder" \
    +period_ns=0.941 "+${pattern}_limit=1000000" > "$log" 2>&1 || code=$?
  rate=$(figure "${pattern}_cycles_per_block" "$log")
  start_max=$(figure drain_start_max "$log")
  wait_max=$(figure drain_wait_max "$log")
  start_block=$(figure_block drain_start_max "$log")
  wait_block=$(figure_block drain_wait_max "$log")
  out=$(sed -n "s/^test $pattern: [0-9]* blocks in, \([0-9]*\) blocks out.*/\1/p" "$log" | tail -n 1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)

  # A derived bound holds for the stream's window and only while the log keeps every premise.
  limit=${bound[${pattern}_$size]}
  if [[ $limit == derived ]]; then
    window=$(case_blocks "$folder/${pattern}_in.hex")
    limit=-
    premises=FAIL
    if [[ -n $window ]]; then
      limit=$(python3 scripts/block_flow.py bound --entries "$size" --window "$window" \
                | sed -n 's/^window [0-9]* \([0-9][0-9]*\)$/\1/p')
      if python3 scripts/block_flow.py check --entries "$size" --window "$window" "$log" \
           > "$log.premises" 2>&1; then
        premises=PASS
      fi
    fi
  fi

  if (( code == 124 || code == 137 )); then
    problem="timed out after $run_timeout s"
  elif [[ -z $verdict ]]; then
    problem="no verdict, exit $code"
  elif [[ $verdict != "BENCH PASS" ]]; then
    problem=$verdict
  elif (( code != 0 )); then
    problem="exit $code after BENCH PASS"
  fi
  if [[ -z $rate || -z $start_max || -z $wait_max || -z $start_block || -z $wait_block ]]; then
    problem+="${problem:+, }figures missing"
  fi
  if [[ -z $limit || $limit == - ]]; then
    problem+="${problem:+, }no derived bound"
    limit=-
  fi
  if [[ $premises == FAIL ]]; then
    problem+="${problem:+, }premises of the derived bound broken ($log.premises)"
  fi
  verdict=${verdict:-no verdict}

  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$size" "$pattern" "$stream" "${out:--}" \
    "${rate:--}" "$limit" "$premises" "${start_max:--}" "${start_block:--}" "${wait_max:--}" "${wait_block:--}" \
    "$verdict" "${problem:--}" > "$build/runs/fb$size-$pattern-$stream.tsv"
  echo "FB_ENTRIES $size, $pattern $stream: ${rate:-no} cycles per block, ${out:-no} blocks out," \
    "drain start max ${start_max:-no} (block ${start_block:-no}), drain wait max ${wait_max:-no}" \
    "(block ${wait_block:-no}), ${verdict}${problem:+ [$problem]} (log $log)"
}

start=$SECONDS
for size in "${built[@]}"; do
  for run in "${runs[@]}"; do
    read -r pattern stream folder <<< "$run"
    throttle
    run_one "$size" "$pattern" "$stream" "$folder" &
  done
done
wait
echo "runs: $((SECONDS - start)) s"

# A run whose row is missing ended without a result.
rows=$build/pattern_rates_runs.tsv
printf 'entries\tpattern\tstream\tblocks_out\tcycles_per_block\tbound\tpremises\tdrain_start_max\tdrain_start_block' > "$rows"
printf '\tdrain_wait_max\tdrain_wait_block\tverdict\tproblem\n' >> "$rows"
for size in "${built[@]}"; do
  for run in "${runs[@]}"; do
    read -r pattern stream folder <<< "$run"
    row=$build/runs/fb$size-$pattern-$stream.tsv
    if [[ -s $row ]]; then
      cat "$row" >> "$rows"
    else
      printf '%s\t%s\t%s\t-\t-\t-\t-\t-\t-\t-\t-\tno verdict\tno result\n' "$size" "$pattern" "$stream" >> "$rows"
    fi
  done
done

# SUMMARY
limits=()
for key in "${!bound[@]}"; do
  limits+=("$key=${bound[$key]}")
done
python3 - "$rows" "$build/pattern_rates.tsv" "$sizes" "${limits[@]}" <<'PY' || status=1
import csv
import sys

rows_path, table_path, sizes = sys.argv[1], sys.argv[2], [int(size) for size in sys.argv[3].split()]
# a fixed bound in cycles, or "derived": each row then carries the bound of its own window
bounds = {key: value for key, value in (item.split("=") for item in sys.argv[4:])}
rows = list(csv.DictReader(open(rows_path), delimiter="\t", quoting=csv.QUOTE_NONE))
failures = []

for row in rows:
    if row["problem"] != "-":
        failures.append(f"FB_ENTRIES {row['entries']}, {row['pattern']} {row['stream']}: {row['problem']}")


def largest(group, field):
    measured = [row for row in group if row[field].isdigit()]
    if not measured:
        return None
    return max(measured, key=lambda row: int(row[field]))


# stream of the largest value, with its block for the drain figures
def where(group, row, field, block=None):
    if row is None:
        return "-"
    if len(group) > 1 and all(other[field] == row[field] for other in group):
        return "all"
    return f"{row['stream']} block {row[block]}" if block else row["stream"]


header = ["pattern", "entries", "streams", "failed", "rate_min", "rate_max", "rate_max_stream", "bound",
          "drain_start_max", "drain_start_stream", "drain_wait_max", "drain_wait_stream", "check"]
table = []
for pattern in ("onebank", "bankburst"):
    for size in sizes:
        group = [row for row in rows if row["pattern"] == pattern and int(row["entries"]) == size]
        if not group:
            continue
        given = bounds[f"{pattern}_{size}"]
        derived = given == "derived"

        def row_bound(row):
            if derived:
                return int(row["bound"]) if row["bound"].isdigit() else 0
            return int(given)

        bound = "derived " + "/".join(sorted({row["bound"] for row in group})) if derived else int(given)
        rates = [int(row["cycles_per_block"]) for row in group if row["cycles_per_block"].isdigit()]
        failed = sum(row["problem"] != "-" for row in group)
        slowest = largest(group, "cycles_per_block")
        start = largest(group, "drain_start_max")
        wait = largest(group, "drain_wait_max")
        over = [row for row in group if row["cycles_per_block"].isdigit() and row_bound(row) > 0
                and int(row["cycles_per_block"]) > row_bound(row)]
        if bound == 0:
            check = "no stated bound"
            failures.append(f"FB_ENTRIES {size}, {pattern}: no stated bound")
        elif failed or len(rates) < len(group):
            check = "FAIL"
        elif over:
            check = f"FAIL, {len(over)} over"
        else:
            check = "PASS"
        for row in over:
            failures.append(f"FB_ENTRIES {size}, {pattern} {row['stream']}: {row['cycles_per_block']} cycles "
                            f"per block, over the {'derived' if derived else 'stated'} {row_bound(row)}")
        table.append([
            pattern, str(size), str(len(group)), str(failed),
            str(min(rates)) if rates else "-", str(max(rates)) if rates else "-",
            where(group, slowest, "cycles_per_block"), str(bound),
            start["drain_start_max"] if start else "-",
            where(group, start, "drain_start_max", "drain_start_block"),
            wait["drain_wait_max"] if wait else "-",
            where(group, wait, "drain_wait_max", "drain_wait_block"),
            check,
        ])

with open(table_path, "w") as table_file:
    for line in [header] + table:
        table_file.write("\t".join(line) + "\n")
widths = [max(len(line[k]) for line in [header] + table) for k in range(len(header))]
print()
for line in [header] + table:
    print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
print()
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
PY

if (( ${#built[@]} == 0 )); then
  echo "no build, no run"
  status=1
fi
echo "table: $build/pattern_rates.tsv, runs: $rows"
if (( status == 0 )); then
  echo "pattern rates: PASS"
else
  echo "pattern rates: FAIL"
fi
exit $status
