#!/usr/bin/env bash
# =============================================================================
# run_ci.sh  Integration checks run on every landing
# =============================================================================
set -uo pipefail

BUILD=${BUILD:-build}
LEVEL=${LEVEL:-pti}
CONFIG=signoff/$LEVEL.toml
CONFIG_1_0=signoff/${LEVEL}_1_0.toml
CONFIG_1200=signoff/${LEVEL}_1200.toml
CONFIG_1_2=signoff/${LEVEL}_1_2.toml
CONFIG_2_1=signoff/${LEVEL}_2_1.toml
PLACED=$BUILD/$LEVEL/place/$LEVEL.def
STITCHED=$BUILD/$LEVEL/place/$LEVEL.v
PLACED_1200=$BUILD/grade_1200/$LEVEL/place/$LEVEL.def
STITCHED_1200=$BUILD/grade_1200/$LEVEL/place/$LEVEL.v
PLACED_2_1=$BUILD/release_2_1/$LEVEL/place/$LEVEL.def
STITCHED_2_1=$BUILD/release_2_1/$LEVEL/place/$LEVEL.v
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

# Release inputs, unchanged by the grade
step release-inputs make check-release-inputs
step release-inputs-negative make check-release-inputs-negative

# Function. The sign-off function runs of both grades and releases and the
# depth runs are independent, and take most of the time, so they run side
# by side.
echo "=== function, function-1.0, function-1.2, function-2.0, function-2.1, depths (side by side)"
run function signoff run "$CONFIG" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function" &
run function-1.0 signoff run "$CONFIG_1_0" --only lock,design,bench --out "$BUILD/signoff/ci-function-1.0" &
run function-1.2 signoff run "$CONFIG_1_2" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-1.2" &
run function-2.0 signoff run "$CONFIG_1200" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-2.0" &
run function-2.1 signoff run "$CONFIG_2_1" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-2.1" &
run depths make -j3 sim-depths &
wait
for name in function function-1.0 function-1.2 function-2.0 function-2.1 depths; do
    report "$name"
done
step equiv-grade make equiv-grade
step equiv-grade-negative make equiv-grade-negative
step formal-2.0 make formal-mutants RELEASE=2.0
step formal-2.0-negative make formal-mutants-negative RELEASE=2.0

# Release 1.2: its RTL against release 1.1, the proofs of its surviving
# mutants, and the fabric reset across a last-word write, in the directed
# test and in the bench's reset run at 2.727 ns
step equiv-1.2 make equiv-1.2
step equiv-1.2-negative make equiv-1.2-negative
step formal-1.2 make formal-mutants RELEASE=1.2
step formal-1.2-negative make formal-mutants-negative RELEASE=1.2
step bridge-reset make bridge-reset
step resets-2727-negative make resets-2727-negative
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

# The 1.2 GHz grade through placement, in its own build folder
step synth-2.0  make synth RELEASE=2.0
step place-2.0  make place RELEASE=2.0
step floorplan-2.0 make check-floorplan RELEASE=2.0
step gate-2.0   make check-placement-gate RELEASE=2.0
step gate-2.0-negative make check-placement-gate-negative RELEASE=2.0
step early-2.0  signoff run "$CONFIG_1200" --early "$PLACED_1200"
step pins-kept-2.0 make check-pins-kept RELEASE=2.0
step equivalence-2.0 make equivalence RELEASE=2.0 NETLIST="$STITCHED_1200"

# Release 2.1: the proofs of its macro gates and read data loads, its RTL
# against release 2.0, the four-state runs with the gates as written and
# forced open, the proofs of its surviving mutants, and the layout through
# placement in its own build folder
step proof-macro-gates make proof-macro-gates
step proof-macro-gates-negative make proof-macro-gates-negative
step equiv-2.1  make equiv-2.1
step equiv-2.1-negative make equiv-2.1-negative
step sim-2.1-4state make sim-2.1-4state
step sim-2.1-gates-open make sim-2.1-gates-open
step sim-2.1-gates-open-negative make sim-2.1-gates-open-negative
step formal-2.1 make formal-mutants RELEASE=2.1
step formal-2.1-negative make formal-mutants-negative RELEASE=2.1
step synth-2.1  make synth RELEASE=2.1
step place-2.1  make place RELEASE=2.1
step floorplan-2.1 make check-floorplan RELEASE=2.1
step gate-2.1   make check-placement-gate RELEASE=2.1
step gate-2.1-negative make check-placement-gate-negative RELEASE=2.1
step early-2.1  signoff run "$CONFIG_2_1" --early "$PLACED_2_1"
step pins-kept-2.1 make check-pins-kept RELEASE=2.1
step equivalence-2.1 make equivalence RELEASE=2.1 NETLIST="$STITCHED_2_1"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
