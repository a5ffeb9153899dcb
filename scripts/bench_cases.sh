#!/usr/bin/env bash
# Run the testbench on each faulty copy of tests/cases/bench_cases.txt and pass only if every
# listed run fails with its message, and every run of a listed miss (message MISS) still passes the
# copy. Usage: bench_cases.sh OUT_DIR [JOBS]
set -u
jobs=${2:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "${1:?output folder}"
out=$(cd "$1" && pwd)

one_case() {
  local patch=$1 filter=$2 periods=$3 message=$4
  local name=${patch%.patch}
  local miss=0
  if [ "$message" = MISS ]; then
    miss=1
    name=${name}_miss
  fi
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/source"
  cp -r design.json rtl model tb sim "$dir/source/" 2>/dev/null
  if ! patch -s -d "$dir/source" -p1 < "tests/cases/$patch"; then
    echo "FAIL $name: the patch does not apply"
    return 1
  fi
  local runs=${filter//,/ +}
  local status=0 first=1
  for period in ${periods//,/ }; do
    if [ $first = 1 ]; then skip=0; else skip=1; fi
    first=0
    BENCH_BUILD="$dir/verilator" BENCH_THREADS=2 BENCH_SKIP_BUILD=$skip BENCH_PERIOD_NS=$period \
      "$dir/source/tb/run_verilator.sh" "$runs" > "$dir/result_$period.txt" 2>&1
    if grep -q '^build failed' "$dir/result_$period.txt"; then
      echo "FAIL $name: the bench did not build"
      return 1
    fi
    local selected
    selected=$(grep -c '^\(PASS\|FAIL\) ' "$dir/result_$period.txt")
    if [ "$selected" -eq 0 ]; then
      echo "FAIL $name: no run matches $filter"
      status=1
      continue
    fi
    while read -r verdict run _; do
      local log="$dir/verilator/${run//[^A-Za-z0-9=,_-]/_}.log"
      if [ $miss = 1 ]; then
        if [ "$verdict" = PASS ]; then
          echo "miss $name: $run at $period ns passes the faulty copy (listed miss)"
        else
          echo "FAIL $name: $run at $period ns now fails the listed miss: $(grep -m 1 'BENCH FAIL at' "$log")"
          status=1
        fi
      elif [ "$verdict" = PASS ]; then
        echo "FAIL $name: $run at $period ns passed the faulty copy"
        status=1
      elif ! grep -q -E "BENCH FAIL at .*$message" "$log"; then
        echo "FAIL $name: $run at $period ns failed, but not with: $message"
        grep -m 2 'BENCH FAIL at' "$log"
        status=1
      else
        echo "ok   $name: $run at $period ns: $(grep -m 1 -E "BENCH FAIL at .*$message" "$log")"
      fi
    done < <(grep '^\(PASS\|FAIL\) ' "$dir/result_$period.txt")
  done
  return $status
}

# every case in parallel, each with its own copy and build
pids=()
names=()
while read -r patch filter periods message; do
  case "$patch" in ''|'#'*) continue ;; esac
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  name=${patch%.patch}
  [ "$message" = MISS ] && name=${name}_miss
  one_case "$patch" "$filter" "$periods" "$message" > "$out/$name.txt" 2>&1 &
  pids+=($!)
  names+=("$name")
done < tests/cases/bench_cases.txt

failed=0
for i in "${!pids[@]}"; do
  if ! wait "${pids[$i]}"; then failed=$((failed + 1)); fi
  cat "$out/${names[$i]}.txt"
done
misses=$(cat "$out"/*_miss.txt 2>/dev/null | grep -c '^miss ')
echo "${#names[@]} cases, $failed not as expected, $misses runs of listed misses"
[ "$failed" -eq 0 ] && [ "${#names[@]}" -gt 0 ]
