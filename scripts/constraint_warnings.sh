#!/usr/bin/env bash
# a constraint that names nothing, or an exception that matches nothing, fails the stage
log=$1
if [ ! -s "$log" ]; then
  echo "constraint warnings: no log $log"
  exit 1
fi
if grep -E "WARNING STA-(0366|0349|0350|0351|0352|0471)|not found\.|does nothing" "$log"; then
  echo "constraint warnings: $log names objects that do not exist"
  exit 1
fi
