#!/bin/sh
# Builds the testbench with Verilator and runs the entries of tb/runs.json.
# tb/run.sh [WORD] runs only the entries whose plusargs contain WORD.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/tsu-build/bench}
period_ns=${PERIOD_NS:-1.111}
only=${1:-}
cd "$root"
mkdir -p "$build"

# build
verilator --binary --timing --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Irtl -Itb --top-module tsu_tb --Mdir "$build/obj" -o tsu_tb \
  -f rtl/files.f tb/models/*.sv tb/cells/*.v \
  tb/tsu_tb_pkg.sv tb/tsu_tb_protocol.sv tb/tsu_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m 10 '%Error' "$build/build.log"; exit 1; }

# runs
failed=0
total=0
python3 -c 'import json; print("\n".join(json.load(open("tb/runs.json"))["plusargs"]))' > "$build/runs.txt"
while read -r args; do
  case "$args" in *"$only"*) ;; *) continue ;; esac
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  "$build/obj/tsu_tb" +verilator+seed+1 $args "+period_ns=$period_ns" > "$log" 2>&1 || true
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    verdict="$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
  fi
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(echo "$total + ${seconds:-0}" | bc)
  printf '%-36s %7s s  %s\n' "$name" "${seconds:-?}" "$(echo "$verdict" | cut -c 1-120)"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done < "$build/runs.txt"
printf '%-36s %7s s  %d failing\n' "total" "$total" "$failed"
[ "$failed" -eq 0 ]
