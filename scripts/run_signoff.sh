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
    2.0) CONFIG=signoff/${LEVEL}_1200.toml; LOGS=$BUILD/signoff-logs-2.0 ;;
    *)   echo "signoff: no release $RELEASE"; exit 1 ;;
esac
mkdir -p "$LOGS"

failed=""

# Layout to GDS and views, then the committed feed points against the built.
# Release 1.1 also needs its resynthesized netlist.
targets="gds handoff bump-sources picture-final"
[ "$RELEASE" = 1.1 ] && targets="synth-1.1 $targets eco-layers picture-eco"
make $targets > "$LOGS/build.log" 2>&1 \
    || { tail -n 40 "$LOGS/build.log"; echo "signoff: the build failed"; exit 1; }

signoff run "$CONFIG" "$@" 2>&1 | tee "$LOGS/signoff.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed="$failed signoff"

# Every release run also shows that the release inputs are unchanged. The
# releases check the release 1.0 layout against its digest, and the grade
# its placement gate, the groups after the tree, its RTL against release
# 1.1 and the proofs of its surviving mutants.
checks="xcheck own-checks clock-report path-groups check-floorplan check-floorplan-negative \
        check-handoff check-handoff-negative check-timing-model-negative \
        check-release-inputs check-release-inputs-negative"
case "$RELEASE" in
    1.1) checks="$checks check-digest check-digest-negative check-eco-negative sim-netlist-stageerr mutants-stage-error" ;;
    1.0) checks="$checks check-digest" ;;
    2.0) checks="$checks check-placement-gate check-placement-gate-negative path-groups-tree equiv-grade equiv-grade-negative \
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
