#!/usr/bin/env bash
# two-state run of a self-checking bench, its exit status is the bench's
# usage: scripts/scan_shift/verilator_sim.sh WORK_DIR TOP FILE...
set -euo pipefail
work=$(realpath -m "$1")
top=$2
shift 2

mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$top" --Mdir "$work/obj" -o "$top" "$@" \
  > "$work/build.log" 2>&1 || { grep -m 10 '%Error' "$work/build.log"; exit 1; }

# random initial state in place of the unknown one, so a chain must be flushed to pass
"$work/obj/$top" +verilator+seed+1 +verilator+rand+reset+2
