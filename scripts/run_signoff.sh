#!/usr/bin/env bash
# =============================================================================
# run_signoff.sh  Full rebuild, sign-off and the project's own checks
# =============================================================================
set -uo pipefail

BUILD=${BUILD:-build}
LEVEL=${LEVEL:-pti}
CONFIG=signoff/$LEVEL.toml
LOGS=$BUILD/signoff-logs
mkdir -p "$LOGS"

failed=""

# Layout to GDS and views, then the committed feed points against the built
make gds handoff bump-sources picture-final > "$LOGS/build.log" 2>&1 \
    || { tail -n 40 "$LOGS/build.log"; echo "signoff: the build failed"; exit 1; }

signoff run "$CONFIG" "$@" 2>&1 | tee "$LOGS/signoff.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed="$failed signoff"

for target in xcheck own-checks clock-report path-groups check-floorplan check-floorplan-negative \
              check-handoff check-handoff-negative check-timing-model-negative; do
    if make "$target" > "$LOGS/$target.log" 2>&1; then
        echo "$target: PASS"
    else
        tail -n 20 "$LOGS/$target.log"
        echo "$target: FAIL"
        failed="$failed $target"
    fi
done

if [ -n "$failed" ]; then
    echo "make signoff: failed:$failed"
    exit 1
fi
echo "make signoff: every part passed"
