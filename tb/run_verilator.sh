#!/usr/bin/env bash
# Build mcdi_tb with Verilator and run the lines of tb/runs.txt that contain the first argument.
# BENCH_SKIP_BUILD=1 reuses the last build.
set -u
filter=${1:-}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/mcdi/bench_dev/verilator}
threads=${BENCH_THREADS:-4}
period=${BENCH_PERIOD_NS:-13.333}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root"

# sources, from design.json when there is one
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

  # Sign-off runs the design file's list, so tb/runs.txt must hold the same runs in the same order.
  if ! diff <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
      <(grep -v -e '^\s*$' -e '^#' tb/runs.txt); then
    echo "tb/runs.txt and the runs of design.json differ"
    echo "0 passed, 1 failed"
    exit 1
  fi
else
  rtl=(rtl/*.sv)
  bench=(model/mcdi_model.sv tb/mcdi_stim_pkg.sv tb/mcdi_tb.sv)
fi
models=()
for file in sim/*.v; do
  [ -f "$file" ] && models+=("$file")
done

# build
mkdir -p "$build"
if [ "${BENCH_SKIP_BUILD:-0}" != 1 ] && ! verilator --binary --timing -j "$threads" --top-module mcdi_tb -Mdir "$build" -o mcdi_tb \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# runs
passed=0
failed=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  case "$line" in *"$filter"*) ;; *) continue ;; esac
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/mcdi_tb" $line "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-28s %6.2f s  see %s\n' "$name" "$seconds" "$log"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log"
  fi
done < tb/runs.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
