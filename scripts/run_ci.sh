#!/usr/bin/env bash
# =============================================================================
# run_ci.sh  Integration checks run on every landing
# =============================================================================
set -uo pipefail

BUILD=${BUILD:-build}
LEVEL=${LEVEL:-pti}
CONFIG=signoff/$LEVEL.toml
PLACED=$BUILD/$LEVEL/place/$LEVEL.def
STITCHED=$BUILD/$LEVEL/place/$LEVEL.v
LOGS=$BUILD/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "    FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/    | /'
    fi
}

# Function
step function   signoff run "$CONFIG" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function"
step withdrawn  make check-withdrawn
step xcheck     make xcheck
step depths     make -j3 sim-depths
step formal     make formal-mutants
step formal-negative make formal-mutants-negative

# Flow through global placement
step synth      make synth
step place      make place
step floorplan  make check-floorplan
step floorplan-negative make check-floorplan-negative
step early      signoff run "$CONFIG" --early "$PLACED"
step own        make own-checks LAYOUT_STAGE=place
step negative   make own-checks-negative LAYOUT_STAGE=place
step equivalence make equivalence NETLIST="$STITCHED"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
