#!/usr/bin/env bash
# eqcheck of mcdi_meco's ECO netlist against the synthesized patched RTL:
#   tools/eqcheck/meco.sh SYNTH_NETLIST ECO_NETLIST WORK TOP "LIBS" "SPARE=REGISTER ..."
# The job pairs registers by name (meco.yaml). Each spare flop that the ECO used is renamed in the
# job's copy to the register it stands for, and the unused ones are tied low as in run.sh. scan_en
# is held at 0 and scan_out is taken off both copies. MECO_CANDIDATE_EDIT names a sed script for a
# planted fault. Only exit 0 passes.
set -euo pipefail
synth=$1
eco=$2
work=$3
top=$4
libs=$5
registers=$6
threads=${THREADS:-8}
pin=${PIN_CPUS:-0-7}
tools=$(realpath "$(dirname "$0")")

work=$(realpath "$work")${MECO_CANDIDATE_EDIT:+_fault}
rm -rf "$work"
mkdir -p "$work/in"

lib_copies=()
for lib in $libs; do
    cp "$(realpath "$lib")" "$work/in/$(basename "$lib")"
    lib_copies+=("'in/$(basename "$lib")'")
done
libraries=$(IFS=,; echo "${lib_copies[*]}")

renames=()
for pair in $registers; do
    spare=${pair%%=*}
    register=${pair#*=}
    grep -q "^ *sky130_fd_sc_hd__sdf\w* $spare " "$eco" || { echo "eqcheck meco: no spare flop $spare in $eco"; exit 5; }
    renames+=(-e "s/^\( *sky130_fd_sc_hd__sdf\w*\) $spare /\1 \\\\$(printf '%s' "$register" | sed 's/[$.[\]/\\&/g') /")
done

python3 "$tools/strip_ports.py" scan_out < "$synth" > "$work/in/synth.v"
python3 "$tools/strip_ports.py" scan_out < "$eco" | sed "${renames[@]}" | python3 "$tools/tie_spares.py" > "$work/in/eco.v"
if [ -n "${MECO_CANDIDATE_EDIT:-}" ]; then
    cp "$work/in/eco.v" "$work/in/eco.unedited.v"
    sed -i -f "$MECO_CANDIDATE_EDIT" "$work/in/eco.v"
    if cmp -s "$work/in/eco.v" "$work/in/eco.unedited.v"; then
        echo "eqcheck meco: $MECO_CANDIDATE_EDIT changed nothing"
        exit 5
    fi
    rm "$work/in/eco.unedited.v"
fi

cd "$work"
sed -e "s/@TOP@/$top/g" -e "s/@THREADS@/$threads/g" -e "s|@LIBS@|$libraries|" "$tools/meco.yaml" > meco.yaml
result=0
taskset -c "$pin" eqcheck --config meco.yaml > meco.out 2>&1 || result=$?
grep -h "Verdict" meco.log | tail -1 || tail -5 meco.out
case $result in
    0) echo "eqcheck meco: equivalent" ;;
    1) echo "eqcheck meco: not equivalent" ;;
    *) echo "eqcheck meco: no answer (exit $result)" ;;
esac
exit $result
