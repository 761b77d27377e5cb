#!/usr/bin/env bash
# =============================================================================
# run_ci.sh  Integration checks run on every landing
# =============================================================================
set -uo pipefail

BUILD=${BUILD:-build}
LEVEL=${LEVEL:-pti}
CONFIG=signoff/$LEVEL.toml
CONFIG_1_0=signoff/${LEVEL}_1_0.toml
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
step function-1.0 signoff run "$CONFIG_1_0" --only lock,design,bench --out "$BUILD/signoff/ci-function-1.0"
step withdrawn  make check-withdrawn
step xcheck     make xcheck
step stageerr-negative make sim-stageerr-negative
step stageerr-mutants make mutants-stage-error
step depths     make -j3 sim-depths
step formal     make formal-mutants
step formal-negative make formal-mutants-negative

# Flow through global placement, which release 1.1 shares with release 1.0
step synth      make synth
step synth-1.1  make synth-1.1
step place      make place
step floorplan  make check-floorplan RELEASE=1.0
step floorplan-negative make check-floorplan-negative
step early      signoff run "$CONFIG_1_0" --early "$PLACED"
step pins-kept  make check-pins-kept
step own        make own-checks LAYOUT_STAGE=place
step negative   make own-checks-negative LAYOUT_STAGE=place
step equivalence make equivalence NETLIST="$STITCHED"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
