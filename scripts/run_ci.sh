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

# Each step leaves its result in a status file, so that steps run in the
# background count too
record() {
    local name=$1 code=$2 seconds=$3
    echo "$code $seconds" > "$LOGS/$name.status"
}

report() {
    local name=$1
    read -r code seconds < "$LOGS/$name.status" || { code=1; seconds=0; }
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "    $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "    $name: FAIL ($seconds s), last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/    | /'
    fi
}

run() {
    local name=$1
    shift
    local start=$SECONDS code=0
    "$@" >"$LOGS/$name.log" 2>&1 || code=$?
    record "$name" "$code" $((SECONDS - start))
}

step() {
    echo "=== $1: ${*:2}"
    run "$@"
    report "$1"
}

# Function. The two sign-off function runs and the depth runs are
# independent, and take most of the time, so they run side by side.
echo "=== function, function-1.0, depths (side by side)"
run function signoff run "$CONFIG" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function" &
run function-1.0 signoff run "$CONFIG_1_0" --only lock,design,bench --out "$BUILD/signoff/ci-function-1.0" &
run depths make -j3 sim-depths &
wait
for name in function function-1.0 depths; do
    report "$name"
done
step withdrawn  make check-withdrawn
step xcheck     make xcheck
step stageerr-negative make sim-stageerr-negative
step stageerr-mutants make mutants-stage-error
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
