#!/usr/bin/env bash
set -euo pipefail

[[ $# -ge 5 ]] || { echo "usage: $0 PLACED.odb STAGES_DIR WORK_DIR TOP RTL_FILE..." >&2; exit 2; }
db=$(realpath -m "$1")
stages=$(realpath -m "$2")
work=$3
top=$4
shift 4
rtl=()
for file in "$@"; do
  rtl+=("$(realpath -m "$file")")
done
tools=$(cd "$(dirname "$0")" && pwd -P)
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-900}

# INPUTS
for tool in laypnr gatesyn eqcheck; do
  command -v $tool > /dev/null || { echo "equivalence: $tool not found" >&2; exit 2; }
done
[[ -f $db ]] || { echo "equivalence: no placed database $db" >&2; exit 2; }
[[ -f $stages/hints.lec ]] || { echo "equivalence: no synthesis stages in $stages" >&2; exit 2; }
for file in "${rtl[@]}"; do
  [[ -f $file ]] || { echo "equivalence: no RTL file $file" >&2; exit 2; }
done

# The checker refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# LIBRARIES
# The synthesis script's set: slow corner, all three Vt, SRAM last.
libs=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
               OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
libs+=("$platform/lib/NLDM/fakeram_256x64.lib")
for lib in "${libs[@]}"; do
  [[ -f $lib ]] || { echo "equivalence: no library $lib" >&2; exit 2; }
done

# PLACED NETLIST
EQUIV_DB=$db EQUIV_NETLIST=$work/in/placed.v EQUIV_NETLIST_NO_SCAN_OUT=$work/in/placed_no_scan_out.v \
  laypnr -exit "$tools/equiv_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; echo "equivalence: the placed netlist could not be written" >&2; exit 2; }

# REFERENCE
cp -r "$stages" "$work/in/stages"
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out --findings "$work/in/ref_findings.txt" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "equivalence: the reference could not be written" >&2; exit 2; }

# An x or an open case in the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref_findings.txt"; then
  golden_x=dont_care
fi

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed_no_scan_out.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_dec', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or a crash.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -vE "search is at work" eqcheck.out | tail -n 12
echo "equivalence: eqcheck exit $status, golden_x $golden_x, folder $work"
exit $status
