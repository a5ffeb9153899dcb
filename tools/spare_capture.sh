#!/usr/bin/env bash
# Spare scan flops through shift, capture and a test-mode reset in poppy: tools/spare_capture.sh NETLIST [WORK_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
work=${2:-$root/build/mcdi_spare/checks/spare_capture}
seed=${CAPTURE_SEED:-1}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
pin_cpus=${PIN_CPUS:-0-7}
threads=${THREADS:-3}
mkdir -p "$work"
[ -s "$netlist" ] || { echo "spare_capture: FAIL $netlist is missing or empty"; exit 1; }

# taps on every spare flop; one whose D is off its module's tie nets is in use
if ! python3 - "$netlist" "$work/spare_taps.sv" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
flops = []
for match in re.finditer(r"sky130_fd_sc_hd__sdfrtp_\d+\s+(spare_(\d+)_sdfrtp_1)\s*\((.*?)\);", text, re.S):
    name, module, pins = match.group(1), int(match.group(2)), match.group(3)
    d = re.search(r"\.D\(\s*(\S+?)\s*\)", pins)
    flops.append((module, name, d is not None and d.group(1) not in (f"spare_{module}_low", f"spare_{module}_high")))
if not flops:
    sys.exit("no spare flop in the netlist")
flops.sort()
with open(sys.argv[2], "w") as out:
    out.write("module mcdi_spare_taps;\n")
    out.write(f"  localparam int COUNT = {len(flops)};\n")
    out.write(f"  logic [COUNT-1:0] q, d, used;\n  int id [COUNT];\n")
    for index, (module, name, used) in enumerate(flops):
        out.write(f"  assign q[{index}] = mcdi_spare_capture_tb.dut.{name}.Q;\n")
        out.write(f"  assign d[{index}] = mcdi_spare_capture_tb.dut.{name}.D;\n")
        out.write(f"  assign used[{index}] = 1'b{int(used)};\n")
        out.write(f"  initial id[{index}] = {module};\n")
    out.write("endmodule\n")
print(f"spare_capture: {len(flops)} spare flops, {sum(f[2] for f in flops)} in use")
EOF
then
  echo "spare_capture: FAIL no spare flops found in $netlist"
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
  echo "$work/spare_taps.sv"
  echo "$root/tb/mcdi_spare_capture_tb.sv"
} > "$work/files.f"

# run
timeout 900 taskset -c "$pin_cpus" poppy sim -f "$work/files.f" --top mcdi_spare_capture_tb --seed "$seed" \
  --threads "$threads" > "$work/spare_capture.log" 2>&1
status=$?

grep -E '^(CAPTURE|ERROR|poppy: error)|: error' "$work/spare_capture.log" | head -n 40 | sed 's/^/spare_capture: /'
if [ "$status" -eq 0 ] && grep -qx 'CAPTURE PASS' "$work/spare_capture.log" && ! grep -q 'CAPTURE FAIL' "$work/spare_capture.log"; then
  echo "spare_capture: PASS (log $work/spare_capture.log)"
  exit 0
fi
echo "spare_capture: FAIL (exit $status, log $work/spare_capture.log)"
exit 1
