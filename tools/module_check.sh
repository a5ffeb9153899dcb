#!/usr/bin/env bash
# A module-level testbench in poppy, four-state: tools/module_check.sh WORK_DIR TOP FILE...
set -u

if [ $# -lt 3 ]; then
  echo "usage: tools/module_check.sh WORK_DIR TOP FILE..."
  exit 2
fi
work=$1
top=$2
shift 2
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pin_cpus=${PIN_CPUS:-0-7}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# file list: kit cells as libraries for the clock gate, then the modules and the testbench
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "$top: FAIL no file $file" >&2
      exit 1
    fi
    readlink -f "$file"
  done
} > "$work/files.f" || exit 1

timeout 20 taskset -c "$pin_cpus" poppy sim -f "$work/files.f" --top "$top" --threads 1 --timescale 1ns/1ps \
  > "$work/$top.log" 2>&1
status=$?

# A pass needs the simulator's exit 0, the testbench's PASS line and no failure line.
grep -E '^CHECK FAIL|poppy: error|: error' "$work/$top.log" | head -n 3 | sed "s/^/$top: /"
if [ "$status" -eq 0 ] && grep -q '^CHECK PASS$' "$work/$top.log" && ! grep -q 'CHECK FAIL' "$work/$top.log"; then
  grep -E "^$top:" "$work/$top.log"
  echo "$top: PASS (log $work/$top.log)"
  exit 0
fi
echo "$top: FAIL (exit $status, log $work/$top.log)"
exit 1
