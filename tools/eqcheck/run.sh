#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Equivalence of a netlist to the RTL, by eqcheck
# ----------------------------------------------------------------------------

set -euo pipefail

while [[ $# -gt 0 ]]; do
    case $1 in
        --dir)     dir=$2 ;;
        --top)     top=$2 ;;
        --units)   units=$2 ;;
        --synth)   synth=$2 ;;
        --netlist) netlist=$2 ;;
        --hints)   hints=$2 ;;
        --job)     job=$2 ;;
        --threads) threads=$2 ;;
        --sources) sources=$2 ;;
        --liberty) liberty=$2 ;;
        *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done

tools=$(dirname "$(realpath "$0")")

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with each input one level below.
mkdir -p "$dir"
work=$(realpath "$dir")
rm -rf "$work"/{ref,synth,net,hints} "$work"/*.yaml "$work"/verdict.*
mkdir -p "$work/ref" "$work/synth" "$work/net"

# ----------------------------------------------------------------------------
# Inputs without the scan outputs
# ----------------------------------------------------------------------------

libs=()
for file in $liberty; do
    libs+=(--lib "$(realpath "$file")")
done
gatesyn ref --top "$top" "${libs[@]}" -G "N_UNITS=$units" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $sources

python3 "$tools/strip_ports.py" "$synth" "$work/synth/netlist.v" scan_out
python3 "$tools/strip_ports.py" "$netlist" "$work/net/netlist.v" scan_out
cp -r "$hints" "$work/hints"

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# An x of the RTL (a read past the end of a table) may take any value in the
# netlist, so the check lets it.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

quoted=$(for file in $liberty; do printf "'%s', " "$(realpath "$file")"; done)

# $1 step, $2 golden, $3 candidate, $4 golden_x, $5 coarse cells, $6 hints
write_job() {
    sed -e "s|@STEP@|$1|" -e "s|@GOLDEN@|$2|" -e "s|@CANDIDATE@|$3|" \
        -e "s|@GOLDEN_X@|$4|" -e "s|@COARSE@|$5|" -e "s|@HINTS@|$6|" \
        -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$threads|" \
        "$job" > "$work/$1.yaml"
}

# First the RTL against the synthesized netlist, guided by the synthesis
# stages. Then that netlist against the flow's last one, whose scan flops,
# lockup latches and buffers the first check never sees.
write_job rtl_synth "['ref/ref.v', 'ref/ref.v.boxes']" "['synth/netlist.v', 'ref/ref.v.boxes']" \
    "$golden_x" true "'hints'"
write_job synth_layout "['synth/netlist.v']" "['net/netlist.v']" free false ""

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

cd "$work"
for step in rtl_synth synth_layout; do
    status=0
    eqcheck --config "$step.yaml" || status=$?
    grep -h "Verdict:" "$step.log" | tail -1 >> verdict.txt || true
    if [[ $status -ne 0 ]]; then
        mv verdict.txt verdict.failed
        exit "$status"
    fi
done
