#!/usr/bin/env bash
# four-state simulation of the reset check, on the rtl or on a netlist
# usage: tools/four_state.sh rtl|netlist FILES.f LOG
set -uo pipefail
mode=$1
files=$2
log=$3

options=(--top four_state_tb --seed 1 --threads 1 --build-threads 2)
if [ "$mode" = netlist ]; then
  options+=(-nospecify +define+FOUR_STATE_NETLIST)
fi

poppy sim -f "$files" "${options[@]}" > "$log" 2>&1
status=$?

grep -E '^(PASS|FAIL) ' "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 20 "$log"
  echo "FAIL simulation ended without a result (exit $status)"
  exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
  exit 1
fi
