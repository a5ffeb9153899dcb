#!/usr/bin/env bash
# Measurement testbench of mcdi in poppy, four-state: tools/rates_check.sh WORK_DIR [+PLUSARG...]
set -u

if [ $# -lt 1 ]; then
  echo "usage: tools/rates_check.sh WORK_DIR [+measure=NAME +sizes=WxH,... +parity=0|1|both +seed=N +check=0|1]"
  exit 2
fi
work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${RATES_SOURCE:-$root}" && pwd)
design=${DESIGN_JSON:-design.json}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pin_cpus=${PIN_CPUS:-0-7}
threads=${RATES_THREADS:-1}
limit=${RATES_TIMEOUT:-1800}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# file list: kit cells as libraries for the clock gate, SRAM models, the design, model and testbench
if ! mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/$design"); then
  echo "mcdi_rates_tb: FAIL no file list in $source_root/$design"
  exit 1
fi
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for model in "$source_root"/sim/*.v; do echo "$model"; done
  for file in "${rtl[@]}"; do echo "$source_root/$file"; done
  echo "$root/model/mcdi_model.sv"
  echo "$root/tb/mcdi_stim_pkg.sv"
  echo "$root/tb/mcdi_rates_tb.sv"
} > "$work/files.f"
for file in $(grep -v '^-' "$work/files.f"); do
  if [ ! -f "$file" ]; then
    echo "mcdi_rates_tb: FAIL no file $file"
    exit 1
  fi
done

# run, one log for each set of plusargs
name=$(echo "${*:-default}" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_-]/_/g')
if [ ${#name} -gt 120 ]; then
  name="${name:0:100}_$(echo "$name" | md5sum | cut -c1-8)"
fi
log="$work/$name.log"
start=$(date +%s)
# shellcheck disable=SC2068
timeout "$limit" taskset -c "$pin_cpus" poppy sim --cache "$work/cache" -f "$work/files.f" --top mcdi_rates_tb \
  --threads "$threads" --timescale 1ns/1ps $@ > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A pass needs the simulator's exit 0, the testbench's PASS line and no failure line.
grep -E '^CHECK FAIL|poppy: error|: error' "$log" | head -n 3 | sed 's/^/mcdi_rates_tb: /'
grep -E '^mcdi_rates_tb:' "$log"
if [ "$status" -eq 0 ] && grep -q '^CHECK PASS$' "$log" && ! grep -q 'CHECK FAIL' "$log"; then
  echo "mcdi_rates_tb: PASS in $seconds s (log $log)"
  exit 0
fi
echo "mcdi_rates_tb: FAIL (exit $status after $seconds s, log $log)"
exit 1
