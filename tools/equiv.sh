#!/usr/bin/env bash
# equivalence of a netlist of the flow with the rtl, in functional mode
# usage: tools/equiv.sh NETLIST OUT_DIR STAGES_DIR
set -euo pipefail
netlist=$(realpath "$1")
out=$(realpath -m "$2")
stages=$(realpath "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$PLATFORM_DIR/lib/NLDM

mkdir -p "$out/in"
rm -rf "$out/in/stages"
cp -r "$stages" "$out/in/stages"

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeregfile_32x46 fakeregfile_128x64 "${PSB_MACRO:-fakeram7_64x256}"; do
  libs+=("$lib_dir/$macro.lib")
done

# the scan outputs exist only after stitching, so they leave both sides
python3 "$root/tools/drop_scan_outputs.py" "$netlist" "$out/in/net.v"

rtl=$(grep -v '^\s*\(#\|//\|$\)' "$root/rtl/files.f" | sed "s|^|$root/|")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top tsu "${lib_args[@]}" --remove-port scan_out -o "$out/in/ref.v" --findings "$out/ref.findings" $rtl > "$out/ref.log" 2>&1

lib_list=$(printf "'%s', " "${libs[@]}")
# golden_x: dont_care: the reference holds x where the rtl reads a 24-entry table past its end (5-bit
# pointers that wrap at 23) and in the defaults of multiplexers that the reader builds for case and if
# chains; with each x a free input instead, 241 points in the sequencer and the scoreboard's issue
# registers differ at pointer values 24 to 31, which no state after reset holds, and no proof ends
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tsu'
verilog_design2_top: 'tsu'
liberty_files: [${lib_list%, }]
mode: replace
reset: {rst_n: 0, presetn: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_WALL:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
