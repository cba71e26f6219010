#!/usr/bin/env bash
# equivalence of a layout netlist with the synthesized one, register by register, in functional mode
# usage: tools/equiv_netlists.sh GOLDEN CANDIDATE OUT_DIR
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
out=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$PLATFORM_DIR/lib/NLDM

mkdir -p "$out/in"
python3 "$root/tools/drop_scan_outputs.py" "$golden" "$out/in/golden.v"
python3 "$root/tools/drop_scan_outputs.py" "$candidate" "$out/in/candidate.v"

# a spare flop that a metal stepping put in a register's place takes that register's name, so the
# registers pair by name (EQUIV_RENAME="SPARE=REGISTER ...", the register as the synthesis names it)
for pair in ${EQUIV_RENAME:-}; do
  spare=${pair%%=*}
  register=${pair#*=}
  grep -q " $spare (" "$out/in/candidate.v" || { echo "FAIL no cell $spare in $candidate"; exit 1; }
  python3 - "$out/in/candidate.v" "$spare" "$register" <<'RENAME'
import sys
path, spare, register = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(f" {spare} (", f" \\{register} (", 1))
RENAME
done

libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
for macro in fakeregfile_32x46 fakeregfile_128x64 "${PSB_MACRO:-fakeram7_64x256}"; do
  libs+=("$lib_dir/$macro.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")

# two clocks: the crossings are checked by their own run, not by this job
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'tsu'
verilog_design2_top: 'tsu'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_WALL:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -3 run.log
exit $status
