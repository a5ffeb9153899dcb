#!/usr/bin/env bash
# eqcheck of the placed netlist against the RTL: tools/eqcheck/run.sh BUILD TOP "RTL" "LIBS"
# Two jobs, each with its own hints: the synthesized netlist against the RTL (guided by the stages
# of synthesis), and the placed netlist against the synthesized one, register by register. Both
# must end with exit 0.
# eqcheck refuses paths through links and inputs in its own folder, so the jobs run in the real
# build folder with their inputs one level below.
set -euo pipefail
build=$1
top=$2
rtl=$3
libs=$4
threads=${THREADS:-8}
pin=${PIN_CPUS:-0-7}
tools=$(realpath "$(dirname "$0")")

work=$(realpath "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

rtl_paths=()
for file in $rtl; do rtl_paths+=("$(realpath "$file")"); done

# The SRAMs are cells of their Liberty views and are compared at their pins.
lib_args=()
lib_copies=()
for lib in $libs; do
    lib_args+=(--lib "$(realpath "$lib")")
    cp "$(realpath "$lib")" "$work/in/$(basename "$lib")"
    lib_copies+=("'in/$(basename "$lib")'")
done
libraries=$(IFS=,; echo "${lib_copies[*]}")

# The RTL ties scan_out low and the stitched netlist drives it from the chains, so it is taken off
# the reference and off copies of both netlists.
taskset -c "$pin" gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/ref.findings" -o "$work/in/ref.v" "${rtl_paths[@]}"
python3 "$tools/strip_ports.py" scan_out < "$build/1_synth/$top.v" > "$work/in/synth.v"
# Spare flops have no partner in the synthesized netlist, and with scan_en at 0 their outputs reach
# nothing but scan inputs, so the copy of the placed netlist holds their Q nets low instead.
python3 "$tools/strip_ports.py" scan_out < "$build/6_place.v" | python3 "$tools/tie_spares.py" > "$work/in/net.v"
cp -r "$build/1_synth/stages" "$work/in/stages"

cd "$work"
status=0
for job in synthesis layout; do
    sed -e "s/@TOP@/$top/g" -e "s/@THREADS@/$threads/g" -e "s|@LIBS@|$libraries|" \
        "$tools/$job.yaml" > "$job.yaml"
    result=0
    taskset -c "$pin" eqcheck --config "$job.yaml" > "$job.out" 2>&1 || result=$?
    grep -h "Verdict" "$job.log" | tail -1 || true
    case $result in
        0) echo "eqcheck $job: equivalent" ;;
        1) echo "eqcheck $job: not equivalent" ;;
        *) echo "eqcheck $job: no answer (exit $result)" ;;
    esac
    if [ "$status" -eq 0 ]; then status=$result; fi
    if [ "$result" -ne 0 ]; then break; fi
done
exit $status
