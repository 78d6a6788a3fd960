#!/usr/bin/env bash
set -euo pipefail

[[ $# -eq 4 ]] || { echo "usage: $0 SOURCES LIBRARIES TOP SEED" >&2; exit 2; }
sources=$1
libraries=$2
top=$3
seed=$4
[[ -f $sources ]] || { echo "scan shift simulation: no file list $sources" >&2; exit 2; }
[[ -f $libraries ]] || { echo "scan shift simulation: no library list $libraries" >&2; exit 2; }
command -v poppy > /dev/null || { echo "scan shift simulation: poppy not found" >&2; exit 2; }

# Cell libraries are read as library files, so only the cells that the netlist uses are built.
library_options=()
while read -r file; do
  [[ -n $file ]] || continue
  [[ -f $file ]] || { echo "scan shift simulation: no library file $file" >&2; exit 2; }
  library_options+=(-v "$file")
done < "$libraries"

# Zero delay: specify blocks and timing checks off
exec poppy sim -f "$sources" "${library_options[@]}" --top "$top" --seed "$seed" \
  --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps -nospecify
