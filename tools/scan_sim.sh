#!/usr/bin/env bash
# four-state run of a self-checking bench, its exit status is the bench's
# usage: tools/scan_sim.sh WORK_DIR TOP FILE...
set -euo pipefail
work=$(realpath -m "$1")
top=$2
shift 2
files=()
for file in "$@"; do
  files+=("$(realpath "$file")")
done

mkdir -p "$work"
cd "$work"
poppy sim --threads 1 --build-threads 3 --timescale 1ns/1ps --top "$top" "${files[@]}"
