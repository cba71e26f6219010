#!/bin/sh
# Warp lane unit test: vectors from the reference model, then the simulation.
# usage: run_lane.sh BUILD_FOLDER [REQUESTS] [corrupt] [PACKAGE]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
requests=${2:-5000}
corrupt=${3:+--corrupt}
package=${4:-$root/rtl/tsu_pkg.sv}
mkdir -p "$build"

python3 "$root/tb/unit/lane_vectors.py" --out "$build/vectors" --requests "$requests" $corrupt

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module warp_lane_tb -Mdir "$build/obj_lane" -o warp_lane_tb \
  "$package" "$root/rtl/tsu_clock_gate.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root"/rtl/tsu_fp_*.sv "$root/rtl/tsu_warp_lane.sv" "$root/tb/unit/warp_lane_tb.sv" > "$build/lane_build.log"

"$build/obj_lane/warp_lane_tb" +vectors="$build/vectors"
