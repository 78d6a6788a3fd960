#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
make_command=${MAKE:-make}
ci_dir=build/ci
logs=$ci_dir/logs
results=$ci_dir/results
rm -rf "$logs" "$results"
mkdir -p "$logs" "$results"
steps=(model-test via-deck unit bench eco-unit eco-bench eco2-unit eco2-bench check-grade-sdc place check-floorplan equiv early four-state)
start_all=$SECONDS

run_step() {
  local step=$1
  local start=$SECONDS
  echo "start $step"
  if $make_command --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$results/$step"
  else
    echo "FAIL $((SECONDS - start))" > "$results/$step"
  fi
  echo "done  $step: $(cat "$results/$step") s"
}

skip_step() {
  echo "FAIL 0 not run, because $2 failed" > "$results/$1"
  echo "not run: $1 ($2 failed)" > "$logs/$1.log"
}

passed() {
  [[ $(cut -d' ' -f1 "$results/$1") == PASS ]]
}

# LANES
# The simulations and the layout share no files, so they run side by side. The proof and the
# early constraint check both read the placed design.
simulation_lane() {
  run_step model-test
  run_step via-deck
  run_step unit
  run_step four-state
  run_step bench
  run_step eco-unit
  run_step eco-bench
  run_step eco2-unit
  run_step eco2-bench
}

layout_lane() {
  run_step check-grade-sdc
  run_step place
  if passed place; then
    run_step check-floorplan
    run_step equiv &
    run_step early &
    wait
  else
    skip_step check-floorplan place
    skip_step equiv place
    skip_step early place
  fi
}

simulation_lane &
layout_lane &
wait

# REPORT
echo
for step in "${steps[@]}"; do
  read -r result seconds reason < "$results/$step"
  echo "==== $step: $result, $seconds s ${reason:-}"
  case $step in
    bench|eco-bench|early)
      grep -vE '^\s*$' "$logs/$step.log" | tail -n 40
      ;;
    equiv)
      tail -n 16 "$logs/$step.log"
      ;;
    *)
      if [[ $result != PASS ]]; then
        tail -n 30 "$logs/$step.log"
      fi
      ;;
  esac
done

passes=0
failures=0
echo
printf '%-16s %-6s %8s\n' step result seconds
for step in "${steps[@]}"; do
  read -r result seconds reason < "$results/$step"
  printf '%-16s %-6s %8s\n' "$step" "$result" "$seconds"
  if [[ $result == PASS ]]; then
    passes=$((passes + 1))
  else
    failures=$((failures + 1))
  fi
done
echo "total: $((SECONDS - start_all)) s, logs in $logs"
echo
echo "$passes passed, $failures failed"
[[ $failures -eq 0 ]]
