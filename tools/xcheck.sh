#!/usr/bin/env bash
# Four-state reset check of the RTL in poppy: tools/xcheck.sh [SOURCE_ROOT] [WORK_DIR], on $DESIGN_JSON (design.json)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
work=${2:-${XCHECK_BUILD:-$root/build/mcdi/xcheck}}
seed=${XCHECK_SEED:-1}
design=${DESIGN_JSON:-design.json}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pin_cpus=${PIN_CPUS:-0-7}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# file list: kit cells as libraries, SRAM models, the design from its design file, the testbench
if ! mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/$design"); then
  echo "xcheck: FAIL no file list in $source_root/$design"
  exit 1
fi
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for model in "$source_root"/sim/*.v; do echo "$model"; done
  for file in "${rtl[@]}"; do echo "$source_root/$file"; done
  echo "$root/tb/mcdi_xcheck_tb.sv"
} > "$work/files.f"

# run
timeout 600 taskset -c "$pin_cpus" poppy sim -f "$work/files.f" --top mcdi_xcheck_tb --seed "$seed" --threads 1 \
  > "$work/xcheck.log" 2>&1
status=$?

# A pass needs the simulator's exit 0, the testbench's own PASS line and no failure line.
grep -E '^(XCHECK|ERROR|poppy: error)|: error' "$work/xcheck.log" | head -n 30 | sed 's/^/xcheck: /'
if [ "$status" -eq 0 ] && grep -qx 'XCHECK PASS' "$work/xcheck.log" && ! grep -q 'XCHECK FAIL' "$work/xcheck.log"; then
  echo "xcheck: PASS (log $work/xcheck.log)"
  exit 0
fi
echo "xcheck: FAIL (exit $status, log $work/xcheck.log)"
exit 1
