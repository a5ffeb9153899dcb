#!/usr/bin/env bash
# Run every line of tb/runs.txt (or those containing the first argument) in poppy, four-state, on $DESIGN_JSON (design.json)
set -u
filter=${1:-}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/mcdi/bench_dev/poppy}
threads=${BENCH_THREADS:-4}
period=${BENCH_PERIOD_NS:-13.333}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root"
design=${DESIGN_JSON:-design.json}
if [ -n "${DESIGN_JSON:-}" ] && [ ! -f "$design" ]; then
  echo "no design file $design"
  echo "0 passed, 1 failed"
  exit 1
fi

# Sign-off runs the design file's list, so tb/runs.txt must hold the same runs in the same order.
if [ -f "$design" ] && ! diff <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") \
    <(grep -v -e '^\s*$' -e '^#' tb/runs.txt); then
  echo "tb/runs.txt and the runs of $design differ"
  echo "0 passed, 1 failed"
  exit 1
fi

# file list, from the design file when there is one
mkdir -p "$build"
list="$build/files.f"
{
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for file in sim/*.v; do [ -f "$file" ] && echo "$file"; done
  if [ -f "$design" ]; then
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design"
  else
    ls rtl/*.sv
    echo model/mcdi_model.sv tb/mcdi_stim_pkg.sv tb/mcdi_tb.sv | tr ' ' '\n'
  fi
} > "$list"

passed=0
failed=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  case "$line" in *"$filter"*) ;; *) continue ;; esac
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_-]/_}.log"
  # shellcheck disable=SC2086
  timeout 1200 poppy sim --cache "$build/cache" --threads "$threads" --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= -f "$list" --top mcdi_tb $line "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, last line: $last), see $log"
  fi
done < tb/runs.txt
echo "$passed passed, $failed failed ($design)"
[ "$failed" -eq 0 ]
