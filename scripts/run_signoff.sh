#!/usr/bin/env bash
# =============================================================================
# run_signoff.sh  Full rebuild, sign-off and the project's own checks
# =============================================================================
set -uo pipefail

BUILD=${BUILD:-build}
LEVEL=${LEVEL:-pti}
RELEASE=${RELEASE:-1.1}
export RELEASE
case "$RELEASE" in
    1.1) CONFIG=signoff/$LEVEL.toml; LOGS=$BUILD/signoff-logs ;;
    1.0) CONFIG=signoff/${LEVEL}_1_0.toml; LOGS=$BUILD/signoff-logs-1.0 ;;
    1.2) CONFIG=signoff/${LEVEL}_1_2.toml; LOGS=$BUILD/signoff-logs-1.2 ;;
    2.0) CONFIG=signoff/${LEVEL}_1200.toml; LOGS=$BUILD/signoff-logs-2.0 ;;
    2.1) CONFIG=signoff/${LEVEL}_2_1.toml; LOGS=$BUILD/signoff-logs-2.1 ;;
    3.0) CONFIG=signoff/${LEVEL}_3_0.toml; LOGS=$BUILD/signoff-logs-3.0 ;;
    4.0) CONFIG=signoff/${LEVEL}_4_0.toml; LOGS=$BUILD/signoff-logs-4.0 ;;
    *)   echo "signoff: no release $RELEASE"; exit 1 ;;
esac
mkdir -p "$LOGS"

failed=""

# Layout to GDS and views, then the committed feed points against the built
targets="gds handoff bump-sources picture-final"
make $targets > "$LOGS/build.log" 2>&1 \
    || { tail -n 40 "$LOGS/build.log"; echo "signoff: the build failed"; exit 1; }

signoff run "$CONFIG" "$@" 2>&1 | tee "$LOGS/signoff.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed="$failed signoff"

# Every release run also shows that the release inputs are unchanged and
# runs the directed cases of the injection rules on the RTL of every
# release, and on the RTL before their mend, where exactly the fault cases
# must fail. Release 1.0 checks its layout against its digest. Releases 1.0,
# 1.1 and 1.2 run the directed test of a fabric reset across a last-word
# write on the RTL, with the bridge before its mend as the failure case, and
# on their final netlist, and releases 1.1 and 1.2 the bench's reset run at
# 2.727 ns on their RTL and on that copy. Release 1.1
# adds the stage error test on its netlist and on faulty copies of its RTL,
# and release 1.2 the proofs of its surviving mutants. The grade checks its
# placement gate, the groups after the tree, its RTL against release 1.1 and
# the proofs of its surviving mutants. Release 2.1 adds the gate of each macro
# clock pin, their slews, the proofs of the gate enables and of the read
# data loads, its RTL against release 2.0 and the four-state runs with every
# macro gate open. Both 1.2 GHz releases report their light-load power.
# Release 3.0 lays out release 2.1's RTL and design file in a smaller slot,
# so it repeats the layout checks of release 2.1 with its own floorplan
# check, and leaves the checks of that RTL alone (the gate and load proofs,
# the RTL against release 2.0, the four-state runs and the mutant proofs)
# to the release 2.1 run of the same checkout. Release 4.0 runs release
# 3.0's layout checks, its abstract against release 3.0's pin by pin, the
# capture gate leads, its power by stage and, on its own RTL, release 2.1's
# RTL checks with the proofs of its split capture gates.
checks="xcheck own-checks clock-report path-groups check-floorplan check-floorplan-negative \
        check-handoff check-handoff-negative check-timing-model-negative \
        check-release-inputs check-release-inputs-negative inject-rules inject-rules-negative"
case "$RELEASE" in
    1.1) checks="$checks bridge-reset bridge-reset-final resets-2727-negative sim-netlist-stageerr mutants-stage-error" ;;
    1.2) checks="$checks bridge-reset bridge-reset-final resets-2727-negative formal-mutants formal-mutants-negative" ;;
    1.0) checks="$checks check-digest check-digest-negative bridge-reset bridge-reset-final" ;;
    2.0) checks="$checks check-placement-gate check-placement-gate-negative path-groups-tree equiv-grade equiv-grade-negative \
                 formal-mutants formal-mutants-negative power-light-window power-light-window-negative power-light" ;;
    2.1) checks="$checks check-placement-gate check-placement-gate-negative path-groups-tree \
                 check-macro-gates check-macro-gates-negative macro-clock-slew \
                 proof-macro-gates proof-macro-gates-negative equiv-2.1 equiv-2.1-negative sim-2.1-gates-open \
                 formal-mutants formal-mutants-negative power-light-window power-light-window-negative power-light" ;;
    3.0) checks="$checks check-placement-gate check-placement-gate-negative path-groups-tree \
                 check-macro-gates check-macro-gates-negative macro-clock-slew" ;;
    4.0) checks="$checks check-placement-gate check-placement-gate-negative path-groups-tree \
                 check-macro-gates check-macro-gates-negative macro-clock-slew \
                 check-pins-same check-pins-same-negative gate-leads power-stages power-stages-negative slvt-hold-stages gatesim-resets \
                 proof-macro-gates-4.0 proof-macro-gates-4.0-negative proof-capture-gates-4.0 proof-capture-gates-4.0-negative \
                 equiv-4.0 equiv-4.0-negative sim-4.0-4state sim-4.0-gates-open sim-4.0-gates-open-negative \
                 formal-mutants formal-mutants-negative" ;;
esac
for target in $checks; do
    if make "$target" > "$LOGS/$target.log" 2>&1; then
        echo "$target: PASS"
    else
        tail -n 20 "$LOGS/$target.log"
        echo "$target: FAIL"
        failed="$failed $target"
    fi
done

if [ -n "$failed" ]; then
    echo "make signoff (release $RELEASE): failed:$failed"
    exit 1
fi
echo "make signoff (release $RELEASE): every part passed"
