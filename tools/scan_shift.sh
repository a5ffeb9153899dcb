#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist in poppy: tools/scan_shift.sh NETLIST PLACE_LOG [WORK_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
place_log=${2:?log of the placement with the scan lines}
work=${3:-$root/build/mcdi/scan_shift}
seed=${SCAN_SEED:-1}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pin_cpus=${PIN_CPUS:-0-7}
threads=${THREADS:-3}
mkdir -p "$work"

for input in "$netlist" "$place_log"; do
  [ -s "$input" ] || { echo "scan_shift: FAIL $input is missing or empty"; exit 1; }
done

# chain lengths as stitched, e.g. "scan: chain 7 on fab_clk, 483 flops"
mapfile -t lengths < <(sed -nE 's/^scan: chain ([0-9]+) on [A-Za-z_]+, ([0-9]+) flops$/+chain\1=\2/p' "$place_log")
if [ "${#lengths[@]}" -ne 8 ]; then
  echo "scan_shift: FAIL ${#lengths[@]} chains reported in $place_log, expected 8"
  exit 1
fi

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-nospecify"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for model in "$root"/sim/*.v; do echo "$model"; done
  readlink -f "$netlist"
  echo "$root/tb/mcdi_scan_tb.sv"
} > "$work/files.f"

# run
timeout 600 taskset -c "$pin_cpus" poppy sim -f "$work/files.f" --top mcdi_scan_tb --seed "$seed" --threads "$threads" \
  "${lengths[@]}" > "$work/scan_shift.log" 2>&1
status=$?

grep -E '^(SCAN|ERROR|poppy: error)|: error' "$work/scan_shift.log" | head -n 30 | sed 's/^/scan_shift: /'
passed=$(grep -c '^SCAN chain [0-9]*: .* out after' "$work/scan_shift.log")
if [ "$status" -eq 0 ] && [ "$passed" -eq 8 ] && grep -qx 'SCAN PASS 8 chains' "$work/scan_shift.log"; then
  echo "scan_shift: PASS (log $work/scan_shift.log)"
  exit 0
fi
echo "scan_shift: FAIL (exit $status, log $work/scan_shift.log)"
exit 1
