#!/bin/sh
# FP library unit test: vectors from the reference model, then the simulation.
# usage: run_fp.sh BUILD_FOLDER [COUNT] [CORRUPT_MODULE] [PACKAGE]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
count=${2:-100000}
corrupt=${3:-}
package=${4:-$root/rtl/tsu_pkg.sv}
mkdir -p "$build"

python3 "$root/tb/unit/fp_vectors.py" --out "$build/vectors" --count "$count" --corrupt "$corrupt"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module fp_tb -Mdir "$build/obj_fp" -o fp_tb \
  "$package" "$root/rtl/tsu_clock_gate.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root"/rtl/tsu_fp_*.sv "$root/tb/unit/fp_tb.sv" > "$build/fp_build.log"

"$build/obj_fp/fp_tb" +vectors="$build/vectors"
