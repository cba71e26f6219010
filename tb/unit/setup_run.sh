#!/bin/sh
# Plane-setup unit testbench: random emissions against the Python model.
# usage: tb/unit/setup_run.sh [SETUP_CYCLES [FP_MUL_LAT FP_ADD_LAT [COUNT [SEED [CORRUPT]]]]]
set -eu

setup_cycles=${1:-4}
mul_latency=${2:-2}
add_latency=${3:-2}
count=${4:-10000}
seed=${5:-1}
corrupt=${6:--1}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/tsu-build/unit-setup}/s${setup_cycles}m${mul_latency}a${add_latency}
mkdir -p "$build"

# package copy with the sizing and latency under test
sed -e "s/SETUP_CYCLES = [0-9]*/SETUP_CYCLES = $setup_cycles/" \
    -e "s/FP_MUL_LAT   = [0-9]*/FP_MUL_LAT   = $mul_latency/" \
    -e "s/FP_ADD_LAT   = [0-9]*/FP_ADD_LAT   = $add_latency/" \
    "$root/rtl/tsu_pkg.sv" > "$build/tsu_pkg.sv"
grep -q "SETUP_CYCLES = $setup_cycles;" "$build/tsu_pkg.sv"
grep -q "FP_MUL_LAT   = $mul_latency;" "$build/tsu_pkg.sv"
grep -q "FP_ADD_LAT   = $add_latency;" "$build/tsu_pkg.sv"

python3 "$root/tb/unit/setup_vectors.py" --count "$count" --seed "$seed" --corrupt "$corrupt" --out "$build/vectors"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module setup_tb -Mdir "$build/obj" \
  "$build/tsu_pkg.sv" \
  "$root/rtl/tsu_clock_gate.sv" \
  "$root/rtl/tsu_fp_mul.sv" \
  "$root/rtl/tsu_fp_add.sv" \
  "$root/rtl/tsu_fp_from_int.sv" \
  "$root/rtl/tsu_setup_hold.sv" \
  "$root/rtl/tsu_setup_seed.sv" \
  "$root/rtl/tsu_setup_area.sv" \
  "$root/rtl/tsu_plane_setup.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "$root/tb/unit/setup_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/Vsetup_tb" +count="$count" +stim="$build/vectors.stim" +expect="$build/vectors.expect" > "$build/run.log" 2>&1 || status=$?
grep -v "setup_tb: op \|setup_tb: value " "$build/run.log" | grep "setup_tb:\|ERROR" || true
exit ${status:-0}
