#!/usr/bin/env bash
set -u
def=$1
netlist=$2
synth=$3
out=$4
here=$(dirname "$0")
mkdir -p "$out"
failed=0

# SLVT FAULT
# 40% of the standard cells on SLVT, in the DEF and the netlist alike.
python3 "$here/cell_faults.py" slvt --def "$def" --netlist "$netlist" --share 0.40 --out "$out/slvt" || exit 1
python3 scripts/check_cells.py --def "$out/slvt/$(basename "$def")" --netlist "$out/slvt/$(basename "$netlist")" \
  > "$out/slvt.log" 2>&1
status=$?
grep -E '^(FAIL|PASS) slvt_share' "$out/slvt.log"
if [ $status -ne 0 ] && grep -q '^FAIL slvt_share' "$out/slvt.log"; then
  echo "PASS slvt fault: the check fails (exit $status)"
else
  echo "FAIL slvt fault: the check does not fail on it (exit $status, log $out/slvt.log)"
  failed=1
fi

# CLOCK GATE FAULT
# The register port's answer gate removed: its 32 registers hold through a multiplexer instead.
python3 "$here/cell_faults.py" gate --netlist "$synth" --gate u_reg_file.u_cg_answer.u_icg --out "$out/gate" || exit 1
python3 scripts/check_cells.py --def "$def" --netlist "$netlist" --synth "$out/gate/$(basename "$synth")" \
  > "$out/gate.log" 2>&1
status=$?
grep -E '^(FAIL|PASS) synthesized_gated_enables|behind no clock gate' "$out/gate.log"
if [ $status -ne 0 ] && grep -qE '^    enable .*: 32 flops behind no clock gate, such as u_reg_file\.ans_rdata' "$out/gate.log"; then
  echo "PASS gate fault: the check lists the ungated group (exit $status)"
else
  echo "FAIL gate fault: the check does not list the ungated group (exit $status, log $out/gate.log)"
  failed=1
fi

exit $failed
