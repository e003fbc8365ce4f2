#!/usr/bin/env bash
# ECO stage of a routed, hold-fixed level in five OpenROAD sessions or more
# (flow/common/eco.tcl): extraction of the input, edit, detailed route, up to two mend
# rounds for markers that the route left, extraction and finish.
#
#   scripts/eco.sh FLOW LEVEL THREADS [mend]     e.g. scripts/eco.sh aligner ccs_aligner 12
#
# The router stops with DRT-1231 on a pin whose wire lost its access point beside a new
# cell. The route then starts again from the edited database in a new session, with the
# wires of those pins' nets taken off; after three attempts the stage fails. It fails as
# well when markers remain after the mend rounds.
#
# With "mend" the stage starts again at the mend rounds, from the route's database and
# report of an earlier run of the same inputs (make always runs the whole stage).
set -euo pipefail
flow=$1
level=$2
threads=$3
run() {
    openroad -exit -no_splash -threads "$threads" "flow/$flow/eco.tcl"
}
resume=${4:-}
count_markers() {
    if [[ ! -f $1 ]]; then
        echo "eco: no router report $1" >&2
        exit 1
    fi
    grep -c '^violation type' "$1" || true
}
rm -f "build/$level/eco.odb" build/$level/eco_mended_*.odb build/$level/eco_mend_drc_*.rpt
if [[ -z $resume ]]; then
rm -f "build/$level/eco_edit.nets" "build/$level/eco_routed.odb" "build/$level/eco_drc.rpt"
ECO_STEP=input run 2>&1 | tee "build/$level/eco_input.log"
ECO_STEP=edit run 2>&1 | tee "build/$level/eco.log"
nets=$(cat "build/$level/eco_edit.nets")
if [[ $nets -eq 0 ]]; then
    echo "eco: the edit left no net to route" >&2
    exit 1
fi
pins=""
routed=0
for attempt in 1 2 3; do
    log="build/$level/eco_route_$attempt.log"
    if ECO_STEP=route ECO_PINS="$pins" run > "$log" 2>&1; then
        routed=1
        break
    fi
    found=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}' | sort -u | tr '\n' ' ')
    if [[ -z $found ]]; then
        echo "eco: route attempt $attempt failed without DRT-1231 (see $log)" >&2
        tail -20 "$log" >&2
        exit 1
    fi
    echo "eco: route attempt $attempt stopped on pins without access points: $found"
    pins="$pins $found"
done
if [[ $routed -ne 1 ]]; then
    echo "eco: the route still stopped after three attempts (pins: $pins)" >&2
    exit 1
fi
grep -E "Number of violations|elapsed time = .*peak" "$log" | tail -4
elif [[ $resume != mend ]]; then
    echo "eco: the fourth argument is $resume, not mend" >&2
    exit 1
fi
routed=eco_routed
report="build/$level/eco_drc.rpt"
markers=$(count_markers "$report")
echo "eco: the route left $markers markers"
for round in 1 2; do
    if [[ $markers -eq 0 ]]; then
        break
    fi
    ECO_STEP=mend ECO_MEND_ROUND=$round ECO_MEND_INPUT=$routed ECO_MEND_REPORT=$(basename "$report") run \
        > "build/$level/eco_mend_$round.log" 2>&1 || { tail -20 "build/$level/eco_mend_$round.log" >&2; exit 1; }
    routed=eco_mended_$round
    report="build/$level/eco_mend_drc_$round.rpt"
    markers=$(count_markers "$report")
    grep -E "^eco:|Number of violations|elapsed time = .*peak" "build/$level/eco_mend_$round.log" | tail -5
    echo "eco: mend round $round left $markers markers"
done
if [[ $markers -ne 0 ]]; then
    echo "eco: $markers markers remain ($report)" >&2
    exit 1
fi
ECO_STEP=extract ECO_ROUTED=$routed run 2>&1 | tee "build/$level/eco_extract.log"
ECO_STEP=finish ECO_ROUTED=$routed run 2>&1 | tee "build/$level/eco_finish.log"
