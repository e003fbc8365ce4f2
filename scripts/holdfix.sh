#!/usr/bin/env bash
# Hold-fix stage of a routed level in four OpenROAD sessions or more (flow/common/holdfix.tcl):
# edit, then detailed route when the edit left nets to route, then extraction and finish.
#
#   scripts/holdfix.sh FLOW LEVEL THREADS     e.g. scripts/holdfix.sh aligner ccs_aligner 12
#
# The router stops with DRT-1231 on a pin whose wire lost its access point beside a new
# cell. The route then starts again from the edited database in a new session, with the
# wires of those pins' nets taken off; after three attempts the stage fails.
set -euo pipefail
flow=$1
level=$2
threads=$3
run() {
    openroad -exit -no_splash -threads "$threads" "flow/$flow/holdfix.tcl"
}
rm -f "build/$level/holdfix_edit.nets" "build/$level/holdfix_routed.odb"
HOLDFIX_STEP=edit run 2>&1 | tee "build/$level/holdfix.log"
nets=$(cat "build/$level/holdfix_edit.nets")
routed=holdfix_edit
if [[ $nets -gt 0 ]]; then
    pins=""
    for attempt in 1 2 3; do
        log="build/$level/holdfix_route_$attempt.log"
        if HOLDFIX_STEP=route HOLDFIX_PINS="$pins" run > "$log" 2>&1; then
            routed=holdfix_routed
            break
        fi
        found=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}' | sort -u | tr '\n' ' ')
        if [[ -z $found ]]; then
            echo "hold fix: route attempt $attempt failed without DRT-1231 (see $log)" >&2
            tail -20 "$log" >&2
            exit 1
        fi
        echo "hold fix: route attempt $attempt stopped on pins without access points: $found"
        pins="$pins $found"
    done
    if [[ $routed != holdfix_routed ]]; then
        echo "hold fix: the route still stopped after three attempts (pins: $pins)" >&2
        exit 1
    fi
    grep -E "Number of violations|elapsed time = .*peak" "build/$level/holdfix_route_$attempt.log" | tail -4
else
    echo "hold fix: no net to route"
fi
HOLDFIX_STEP=extract HOLDFIX_ROUTED=$routed run 2>&1 | tee "build/$level/holdfix_extract.log"
HOLDFIX_STEP=finish HOLDFIX_ROUTED=$routed run 2>&1 | tee "build/$level/holdfix_finish.log"
