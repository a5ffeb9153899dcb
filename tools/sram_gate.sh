#!/usr/bin/env bash
# Gated SRAM port clocks against the macro models in poppy: tools/sram_gate.sh [SOURCE_ROOT] [WORK_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
work=${2:-${SRAM_GATE_BUILD:-$root/build/mcdi_lp/checks/sram_gate}}
design=${DESIGN_JSON:-design_lp.json}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pin_cpus=${PIN_CPUS:-0-7}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# file list: kit cells as libraries, SRAM models, the design's RTL, the testbench
if ! mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/$design"); then
  echo "sram_gate: FAIL no file list in $source_root/$design"
  exit 1
fi
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for model in "$source_root"/sim/*.v; do echo "$model"; done
  for file in "${rtl[@]}"; do echo "$source_root/$file"; done
  echo "$root/tb/mcdi_sram_gate_tb.sv"
} > "$work/files.f"

# run
timeout 600 taskset -c "$pin_cpus" poppy sim -f "$work/files.f" --top mcdi_sram_gate_tb --threads 1 \
  > "$work/sram_gate.log" 2>&1
status=$?

# A pass needs the simulator's exit 0, the testbench's own PASS line and no failure line.
grep -E '^(SRAM GATE|ERROR|poppy: error)|: error' "$work/sram_gate.log" | head -n 30 | sed 's/^/sram_gate: /'
if [ "$status" -eq 0 ] && grep -q '^SRAM GATE PASS' "$work/sram_gate.log" && ! grep -q 'SRAM GATE FAIL' "$work/sram_gate.log"; then
  echo "sram_gate: PASS ($design, log $work/sram_gate.log)"
  exit 0
fi
echo "sram_gate: FAIL ($design, exit $status, log $work/sram_gate.log)"
exit 1
