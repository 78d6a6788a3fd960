#!/usr/bin/env bash
set -euo pipefail

[[ $# -ge 3 ]] || { echo "usage: $0 FILELIST TOP SEED [+PLUSARG ...]" >&2; exit 2; }
filelist=$1
top=$2
seed=$3
shift 3
[[ -f $filelist ]] || { echo "four-state simulation: no file list $filelist" >&2; exit 2; }
command -v poppy > /dev/null || { echo "four-state simulation: poppy not found" >&2; exit 2; }

# Files without a timescale of their own take this one
poppy sim -f "$filelist" --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" \
  --timescale "${SIM_TIMESCALE:-1ns/1ps}" "$@"
