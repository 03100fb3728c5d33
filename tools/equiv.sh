#!/bin/bash
# Equivalence of a netlist of tcu with the RTL in functional mode

set -uo pipefail

# A check that cannot be set up exits 9, never 1, so the self-test cannot take it for a found fault.
fail() {
    echo "equiv: $*" >&2
    exit 9
}

tools=$(dirname "$(realpath "$0")")
threads=6
wall=1800
libraries=()
defines=()
fault=()
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --lib) library=$(realpath -e "$2") || fail "no library $2"; libraries+=("$library"); shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --wall) wall=$2; shift 2 ;;
        --tie-d) fault=(--tie-d "$2"); shift 2 ;;
        --define) defines+=(-D "$2"); shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done
[[ $# -ge 4 ]] || fail "usage: equiv.sh [--threads N] [--wall SECONDS] [--tie-d INSTANCE] [--define NAME=VALUE]... --lib FILE... WORK NETLIST STAGES RTL_FILE..."
[[ ${#libraries[@]} -gt 0 ]] || fail "no --lib given"
netlist=$2
stages=$3
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $stages/hints.lec ]] || fail "no synthesis stages in $stages; synthesize again"

# eqcheck refuses paths through links and inputs beside the job, so it runs in the real
# folder with its inputs one folder below.
mkdir -p "$1" || fail "cannot make $1"
work=$(realpath "$1")
shift 3
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/verdict.txt"
mkdir "$work/in"

# Reference without the scan outputs
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top tcu "${library_options[@]}" "${defines[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || fail "reference not written, see $work/ref.log"

# Netlist copy without the scan outputs
python3 "$tools/equiv_netlist.py" --top tcu --remove-port scan_out "${fault[@]}" "$netlist" "$work/in/net.v" \
    || fail "netlist copy not written"
cp -r "$(realpath "$stages")" "$work/in/stages" || fail "stages not copied"

# Job
library_list=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBRARIES@|[${library_list%, }]|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall|" \
    "$tools/equiv_job.yaml" > "$work/job.yaml" || fail "job not written"

# Check
cd "$work" || fail "cannot enter $work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict:" eqcheck.out | tail -1 | sed 's/^.*\[eqcheck\] //' > verdict.txt
[[ -s verdict.txt ]] || fail "eqcheck exited $status after $seconds s with no verdict, see $work/eqcheck.out"
grep -h "Found difference\|diagnosis:" eqcheck.out | sed 's/^.*\[eqcheck\] //' | cut -c1-300
echo "equiv: $netlist, eqcheck exit $status after $seconds s"
cat verdict.txt
if [[ $status -eq 0 ]] && ! grep -q "^Verdict: EQUIVALENT (exit 0)" verdict.txt; then
    fail "exit 0 without a verdict of equivalence"
fi
exit $status
