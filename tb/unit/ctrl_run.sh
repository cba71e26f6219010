#!/bin/sh
# Control-path unit benches (front: input queue, vertex buffer, sequencer; scoreboard).
# usage: ctrl_run.sh BUILD_FOLDER front|scoreboard [SEED] [PLANTED_BUG]
# A planted bug edits a copy of one RTL file, and the bench must then fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
bench=${2:?bench name}
seed=${3:-1}
bug=${4:-}
work="$build/$bench${bug:+_$bug}"
mkdir -p "$work/rtl"

for file in "$root"/rtl/*.sv; do
  cp "$file" "$work/rtl/"
done

plant() {
  file="$work/rtl/$1"
  before=$(md5sum < "$file")
  sed -i "$2" "$file"
  if [ "$(md5sum < "$file")" = "$before" ]; then
    echo "planted bug $bug did not change $1" >&2
    exit 2
  fi
}

case "$bug" in
  "") ;;
  write_ignores_use) plant tsu_input_queue.sv 's/assign vw_valid = head_vtx & ~slot_in_use\[head_vslot\];/assign vw_valid = head_vtx;/' ;;
  single_pending) plant tsu_vertex_buffer.sv 's/ & ~younger_write;/;/' ;;
  sweep_skipped) plant tsu_vertex_buffer.sv 's/(~result_sweep | slot_loaded\[result_slot\])/~result_sweep/' ;;
  limit_off) plant tsu_quadrant_sequencer.sv 's/full_q \( *\)<= full_next;/full_q <= 1'"'"'b0;/' ;;
  duplicate_warp) plant tsu_scoreboard.sv 's/ \& (rq_slot1 != rq_slot0);/;/' ;;
  late_full) plant tsu_scoreboard.sv 's/5.(WREQ_DEPTH - 3)/5'"'"'(WREQ_DEPTH - 1)/' ;;
  issue_early) plant tsu_scoreboard.sv 's/iss_state\[iss_slot1\] & iss_state\[iss_slot2\]/iss_state[iss_slot1]/' ;;
  *) echo "unknown planted bug $bug" >&2; exit 2 ;;
esac

rtl="$work/rtl"
common="$rtl/tsu_pkg.sv $rtl/tsu_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_R.v"

case "$bench" in
  front)
    sources="$common $rtl/tsu_fp_mul.sv $rtl/tsu_fp_add.sv $rtl/tsu_class_unit.sv $rtl/tsu_sram_vb.sv
      $root/tb/models/fakeregfile_32x46.sv $rtl/tsu_input_queue.sv $rtl/tsu_vertex_buffer.sv
      $rtl/tsu_quadrant_sequencer.sv $root/tb/unit/ctrl_front_tb.sv"
    top=ctrl_front_tb ;;
  scoreboard)
    sources="$common $rtl/tsu_scoreboard.sv $root/tb/unit/ctrl_scoreboard_tb.sv"
    top=ctrl_scoreboard_tb ;;
  *) echo "unknown bench $bench" >&2; exit 2 ;;
esac

# shellcheck disable=SC2086
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module "$top" -Mdir "$work/obj" -o "$top" $sources > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/$top" +seed="$seed" > "$work/run.log" 2>&1 || status=$?
tail -5 "$work/run.log"
exit ${status:-0}
