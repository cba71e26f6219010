#!/usr/bin/env bash
# delay-free verilog models of the kit's cells, from the typical libraries
# usage: tools/cell_models.sh OUT.v
set -euo pipefail
out=$1
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

lib_args=()
for vt in RVT LVT SLVT; do
  for lib in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_TT_nldm_*.lib*; do
    lib_args+=(--lib "$lib")
  done
done

# clock gates get no model from the libraries, and the runs that need one take
# the project's own view of ICGx1
mkdir -p "$(dirname "$out")"
gatesyn models "${lib_args[@]}" -o "$out.new" > "$out.log" 2>&1 || { tail -20 "$out.log"; exit 1; }
mv "$out.new" "$out"
