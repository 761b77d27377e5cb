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
CONFIG_3_0=signoff/${LEVEL}_3_0.toml
CONFIG_4_0=signoff/${LEVEL}_4_0.toml
PLACED=$BUILD/$LEVEL/place/$LEVEL.def
STITCHED=$BUILD/$LEVEL/place/$LEVEL.v
PLACED_1_1=$BUILD/release_1_1/$LEVEL/place/$LEVEL.def
STITCHED_1_1=$BUILD/release_1_1/$LEVEL/place/$LEVEL.v
PLACED_1200=$BUILD/grade_1200/$LEVEL/place/$LEVEL.def
STITCHED_1200=$BUILD/grade_1200/$LEVEL/place/$LEVEL.v
PLACED_2_1=$BUILD/release_2_1/$LEVEL/place/$LEVEL.def
STITCHED_2_1=$BUILD/release_2_1/$LEVEL/place/$LEVEL.v
PLACED_3_0=$BUILD/release_3_0/$LEVEL/place/$LEVEL.def
PLACED_4_0=$BUILD/release_4_0/$LEVEL/place/$LEVEL.def
STITCHED_4_0=$BUILD/release_4_0/$LEVEL/place/$LEVEL.v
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
echo "=== function, function-1.0, function-1.2, function-2.0, function-2.1, function-4.0, depths (side by side)"
run function signoff run "$CONFIG" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function" &
run function-1.0 signoff run "$CONFIG_1_0" --only lock,design,bench --out "$BUILD/signoff/ci-function-1.0" &
run function-1.2 signoff run "$CONFIG_1_2" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-1.2" &
run function-2.0 signoff run "$CONFIG_1200" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-2.0" &
run function-2.1 signoff run "$CONFIG_2_1" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-2.1" &
run function-4.0 signoff run "$CONFIG_4_0" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-function-4.0" &
run depths make -j3 sim-depths &
wait
for name in function function-1.0 function-1.2 function-2.0 function-2.1 function-4.0 depths; do
    report "$name"
done

# The rest runs in four lanes side by side, each a string of steps one
# after the other. The lanes share no output folder: lane 1 writes to
# equiv_1200, the formal folders of releases 1.1, 1.2 and 2.0 and the
# layout folder of release 1.1, lane 2 to formal_2_1, equiv_2_1,
# sim_2_1_open, release_2_1/formal, and the bridge_reset, bridge_pre_mend,
# inject_rules, bridge_sweep and sim folders of release 1.1, lane 3 to pti,
# checks and the layout folders of grade_1200, release_2_1 and release_3_0,
# and lane 4 to the folder of release 4.0. The kit of each build folder is
# made first, one after the other, since every make of a folder reads it.
step kits bash -c "make kit RELEASE=1.0 && make kit RELEASE=1.1 && make kit RELEASE=2.0 && make kit RELEASE=2.1 && make kit RELEASE=3.0 && make kit RELEASE=4.0"

# A lane step runs like a step and adds its name to the lane's list, which
# is reported once every lane has ended
lane_step() {
    local lane=$1
    shift
    echo "$1" >> "$LOGS/lane-$lane.names"
    run "$@"
}

# Lane 1: the grade's RTL against release 1.1 and the miter proofs of the
# surviving mutants of releases 1.1, 1.2 and 2.0, then release 1.1, laid
# out in its own build folder, through placement
lane_proofs() {
    lane_step 1 equiv-grade make equiv-grade
    lane_step 1 equiv-grade-negative make equiv-grade-negative
    lane_step 1 formal-2.0 make formal-mutants RELEASE=2.0
    lane_step 1 formal-2.0-negative make formal-mutants-negative RELEASE=2.0
    lane_step 1 formal-1.2 make formal-mutants RELEASE=1.2
    lane_step 1 formal-1.2-negative make formal-mutants-negative RELEASE=1.2
    lane_step 1 formal make formal-mutants
    lane_step 1 formal-negative make formal-mutants-negative

    lane_step 1 synth-1.1 make synth RELEASE=1.1
    lane_step 1 place-1.1 make place RELEASE=1.1
    lane_step 1 floorplan-1.1 make check-floorplan RELEASE=1.1
    lane_step 1 early-1.1 signoff run "$CONFIG" --early "$PLACED_1_1"
    lane_step 1 pins-kept make check-pins-kept RELEASE=1.1
    lane_step 1 equivalence-1.1 make equivalence RELEASE=1.1 NETLIST="$STITCHED_1_1"
}

# Lane 2: release 2.1's proofs of its macro gates and read data loads, its
# RTL against release 2.0, the four-state runs with the gates as written
# and forced open and the proofs of its surviving mutants; then the fabric
# reset across a last-word write, in the directed test and in the bench's
# reset run at 2.727 ns, the directed cases of the injection rules with the
# RTL before their mend, the RTL four-state check and the stage error tests
lane_release_2_1() {
    lane_step 2 proof-macro-gates make proof-macro-gates
    lane_step 2 proof-macro-gates-negative make proof-macro-gates-negative
    lane_step 2 equiv-2.1 make equiv-2.1
    lane_step 2 equiv-2.1-negative make equiv-2.1-negative
    lane_step 2 sim-2.1-4state make sim-2.1-4state
    lane_step 2 sim-2.1-gates-open make sim-2.1-gates-open
    lane_step 2 sim-2.1-gates-open-negative make sim-2.1-gates-open-negative
    lane_step 2 formal-2.1 make formal-mutants RELEASE=2.1
    lane_step 2 formal-2.1-negative make formal-mutants-negative RELEASE=2.1
    lane_step 2 bridge-reset make bridge-reset
    lane_step 2 inject-rules make inject-rules
    lane_step 2 inject-rules-negative make inject-rules-negative
    lane_step 2 resets-2727-negative make resets-2727-negative
    lane_step 2 xcheck make xcheck
    lane_step 2 stageerr-negative make sim-stageerr-negative
    lane_step 2 stageerr-mutants make mutants-stage-error
}

# Lane 3: the withdrawn-macro case, whose folder lies in the synthesis
# folder, release 1.0 through global placement, then the 1.2 GHz grade,
# release 2.1 and release 3.0 in its smaller slot through placement, each in
# its own build folder
lane_layouts() {
    lane_step 3 withdrawn make check-withdrawn RELEASE=1.0
    lane_step 3 synth make synth RELEASE=1.0
    lane_step 3 place make place RELEASE=1.0
    lane_step 3 floorplan make check-floorplan RELEASE=1.0
    lane_step 3 floorplan-negative make check-floorplan-negative RELEASE=1.0
    lane_step 3 early signoff run "$CONFIG_1_0" --early "$PLACED"
    lane_step 3 own make own-checks LAYOUT_STAGE=place RELEASE=1.0
    lane_step 3 negative make own-checks-negative LAYOUT_STAGE=place RELEASE=1.0
    lane_step 3 equivalence make equivalence RELEASE=1.0 NETLIST="$STITCHED"

    lane_step 3 synth-2.0 make synth RELEASE=2.0
    lane_step 3 place-2.0 make place RELEASE=2.0
    lane_step 3 floorplan-2.0 make check-floorplan RELEASE=2.0
    lane_step 3 gate-2.0 make check-placement-gate RELEASE=2.0
    lane_step 3 gate-2.0-negative make check-placement-gate-negative RELEASE=2.0
    lane_step 3 early-2.0 signoff run "$CONFIG_1200" --early "$PLACED_1200"
    lane_step 3 pins-kept-2.0 make check-pins-kept RELEASE=2.0
    lane_step 3 equivalence-2.0 make equivalence RELEASE=2.0 NETLIST="$STITCHED_1200"

    lane_step 3 synth-2.1 make synth RELEASE=2.1
    lane_step 3 place-2.1 make place RELEASE=2.1
    lane_step 3 floorplan-2.1 make check-floorplan RELEASE=2.1
    lane_step 3 gate-2.1 make check-placement-gate RELEASE=2.1
    lane_step 3 gate-2.1-negative make check-placement-gate-negative RELEASE=2.1
    lane_step 3 early-2.1 signoff run "$CONFIG_2_1" --early "$PLACED_2_1"
    lane_step 3 pins-kept-2.1 make check-pins-kept RELEASE=2.1
    lane_step 3 equivalence-2.1 make equivalence RELEASE=2.1 NETLIST="$STITCHED_2_1"

    lane_step 3 synth-3.0 make synth RELEASE=3.0
    lane_step 3 place-3.0 make place RELEASE=3.0
    lane_step 3 floorplan-3.0 make check-floorplan RELEASE=3.0
    lane_step 3 floorplan-3.0-negative make check-floorplan-negative RELEASE=3.0
    lane_step 3 early-3.0 signoff run "$CONFIG_3_0" --early "$PLACED_3_0"
}

# Lane 4: release 4.0 through placement with its placement gate, its
# synthesis proved against its RTL, its RTL against release 2.1 and the
# proofs of its split capture gates
lane_release_4_0() {
    lane_step 4 synth-4.0 make synth RELEASE=4.0
    lane_step 4 place-4.0 make place RELEASE=4.0
    lane_step 4 floorplan-4.0 make check-floorplan RELEASE=4.0
    lane_step 4 floorplan-4.0-negative make check-floorplan-negative RELEASE=4.0
    lane_step 4 gate-4.0 make check-placement-gate RELEASE=4.0
    lane_step 4 gate-4.0-negative make check-placement-gate-negative RELEASE=4.0
    lane_step 4 early-4.0 signoff run "$CONFIG_4_0" --early "$PLACED_4_0"
    lane_step 4 equivalence-4.0 make equivalence RELEASE=4.0 NETLIST="$STITCHED_4_0"
    lane_step 4 equiv-4.0 make equiv-4.0 RELEASE=4.0
    lane_step 4 equiv-4.0-negative make equiv-4.0-negative RELEASE=4.0
    lane_step 4 proof-capture-gates-4.0 make proof-capture-gates-4.0 RELEASE=4.0
    lane_step 4 proof-capture-gates-4.0-negative make proof-capture-gates-4.0-negative RELEASE=4.0
}

rm -f "$LOGS"/lane-*.names
echo "=== lanes: proofs against release 1.1 and release 1.1's layout; release 2.1 and the simulator's tests; layouts; release 4.0 (side by side)"
lane_proofs &
lane_release_2_1 &
lane_layouts &
lane_release_4_0 &
wait
for lane in 1 2 3 4; do
    # A lane that left no list ran no step, which fails
    [ -s "$LOGS/lane-$lane.names" ] || { failed=$((failed + 1)); failures="$failures lane-$lane"; \
        echo "    lane $lane: FAIL, it ran no step"; continue; }
    while read -r name; do
        echo "=== $name"
        report "$name"
    done < "$LOGS/lane-$lane.names"
done

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
fi
