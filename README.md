# Packet-Trace Replay Injector (PTI)

The PTI is the debug partition of one 1.6 Tb/s switch pipe. It replays
stored 1,024-bit header vectors into empty slots of the pipe, captures what
each of the twelve stages makes of them, and compares every capture with an
expected vector under a container mask. A 2-way shadow exact-match table
answers the lookups of tagged vectors, and an AHB-Lite slave on the fabric
clock loads the memories and reads the counters and the mismatch log. The
block is one flat level, `pti` (top module `pti_top`), in ASAP7 with eleven
SRAM macros: eight 256x128 for the trace store, two 256x128 for the shadow
ways and one 256x64 for the container masks. It comes in two speed grades
of the same function and slot: releases 1.0 and 1.1 at 1.1 GHz, and the
grade `pti_1200`, release 2.0, at 1.2 GHz.

![Routed layout](runs/layout.png)

The L-shaped outline is 259.2 by 209.5 um with its northeast quarter left
to the deparser. The trace macros stand in two rows of two back-to-back
pairs in the west arm behind the pipe's port strip, the shadow pair faces
its compare channel on the south edge, and the mask macro sits at the
inner corner.

## Status

**Release 2.0, the 1.2 GHz grade `pti_1200`, signed off.** `pipe_clk` runs
at 833 ps at SS, with the function, register map, latencies, bench
figures, outline, pins and pin order of release 1.1, laid out anew (run
records 16 to 18, [Specification section 16](doc/spec.rst)).
`make signoff RELEASE=2.0 RECORD=1`, run in a clean checkout of commit
`92ea556` with an empty build folder, rebuilt the grade from its RTL to GDS
and views in its own build folder and ended with SIGNOFF PASS under the
grade's locked limits (29 checks; frozen, antenna, levels and faults had
nothing to judge), and every project check passed: the placement gate
with its tree model, the path groups at placement, after the tree and
routed, the equivalence of the grade's RTL with release 1.1, the miter
proofs of its surviving mutants, the release inputs unchanged, the pins
and pin order of release 1.0 kept, and the checks of the releases. In the
same checkout `make signoff RECORD=1` (release 1.1) and
`make signoff RELEASE=1.0 RECORD=1` signed both releases off again, each
with SIGNOFF PASS and every project check passing, the release 1.0 layout
found equal to its committed digest. Later commits change documents, run
records and `tools/README.rst` only.

![Routed layout of the 1.2 GHz grade](runs/layout_1200.png)

The L-shaped outline is 259.2 by 209.5 um with its northeast quarter left
to the deparser. The trace macros stand in two rows of two back-to-back
pairs in the west arm behind the pipe's port strip, the shadow pair faces
its compare channel on the south edge, and the mask macro sits at the
inner corner. The grade keeps that floorplan and the release flow, with
its own constraints, settings file, build folder and views
(`handoff/grade_1200`).

The grade changes three units of the release 1.1 RTL (`rtl/grade_1200`).
The shadow set index, which read -49.3 ps on the release layout at 833 ps,
is written as its parity matrix, and the expected read address is summed
ahead of the retry select. The third change fixes a fault that the locked
testbench found in the release RTL at 833 ps: a fabric reset that falls as
the master hands over a row's last word let the bridge write that row with
a last word that was never driven. The bridge now raises each request one
fabric cycle later, so each bridge access takes one more AHB wait state.
`make equiv-grade` proves the grade's RTL equal to release 1.1 at 806 of
807 compared points and shows that the bridge's state register, listed as
the one intended difference, is the only one. Releases 1.0 and 1.1 pass
the same test at 909 ps and keep their RTL; their margin against that
fault is one pipe cycle, as the release notes say.

**Release 1.1, signed off** (run record 15, commit `47badb3`, and again
in run record 18). It adds `STATUS[5]` `STAGE_ERROR`, made in metal and
vias alone on ten spare cells of the release 1.0 layout, with 29 nets
rerouted on M2 to M6 and every other layer and net held
(`make eco-layers`, sign-off's `frozen`). **Release 1.0** (run record 13)
is built and signed off by `make signoff RELEASE=1.0`. The RTL, views and
sign-off configurations of all three stay in the checkout, and
`make check-release-inputs` holds the 59 release inputs to their committed
hashes.

The releases deliver the routed block with its abstract, timing models,
constraints and pin order, committed in [handoff/](handoff) (release 1.1),
`handoff/release_1_0` and `handoff/grade_1200`, each compared by sign-off
with the views that it rebuilds, and the kit set-up script. The GDS, DEF,
netlist and SPEF are rebuilt by `make gds handoff` with the release's
`RELEASE`. The [release notes](doc/release_notes.rst) list the views,
figures, known limitations and open items, and the
[integration notes](doc/integration.rst) say how chip integration uses
them, with what differs at the top for the grade (section 13): the clock,
the timing models, the power and the reset ports' bound, of which the top
keeps about 697 ps for its reset tree at 833 ps.

The outline is frozen at a bounding box of 259.200 by 209.520 um (54,308
um²), an L of 40,731 um² with a core of 38,724 um², and the locked limits
of both grades hold it.

What the sign-off rests on, and what stays an estimate: the SRAM views are
typical only, so paths through the macros and their power are estimates;
ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins
without device extraction; the DRC deck ran on a sample of windows. Open
items: none of the targets of either grade. The smallest margins are hold
at the fast corner, +12.4 ps in both modes in both grades, and the grade's
setup, +41.5 ps at SS. The timing models cannot carry the reset ports'
bound, which the top applies as the integration notes say. The mutant
figures rest on the check's time-bounded analysis, and miter proofs
(`make formal-mutants`, with `RELEASE=2.0` for the grade) show that the
survivors leave the block's ports unchanged. The grade's placed crossing
nets over T1 and T5 (834 and 782) are above the plan's 700, with routing
clean. The grade's placement gate models the macros' clock lead and the
skew but not the clock gates' early clock: after the tree the clock gate
enables read 130 ps and the expected read 94 ps below their figures at
placement, and the route stage's repair brought them to +47.4 and
+70.1 ps. The flow's equivalence checker gave no answer on the release 1.1
patched netlist and refused the grade's RTL as a second design, so
sign-off's `equiv` and `rtl` checks and the EQY proof stand in
([tools/README.rst](tools/README.rst)). No top has routed to the
abstract's pins yet.

## Targets and Results

The figures are those of the release runs of run record 18 (commit
`92ea556`) unless the last column says otherwise. Release 1.1's figures are
unchanged from run record 15.

| Target | Goal | Release 1.1, 1.1 GHz | Release 2.0, 1.2 GHz | From |
|---|---|---|---|---|
| `pipe_clk` at SS, 0.63 V, 100 C | 909 ps (1.1), 833 ps (2.0) | setup slack +31.9 ps | setup slack +41.5 ps | sign-off slack |
| `fab_clk` | 400 MHz, asynchronous | met at every corner | met at every corner | sign-off slack |
| Hold, every mode and corner | not negative; at least 10 ps at FF for the chip top | +12.4 ps at FF in func and shift | +12.4 ps at FF in func and shift | sign-off slack |
| Placement gate (2.0) | every path group at or above zero under the tree model | | worst group +105.2 ps | `make check-placement-gate RELEASE=2.0` |
| Scan shift | 100 MHz on 8 chains, equal within one flop | chains of 1,383 and 1,384, shift intact | chains of 1,383 and 1,384, shift intact | sign-off slack; `make scan-sim` |
| Function | that of release 1.1 | patched netlist equal to the RTL | RTL equal to release 1.1 but the listed bridge state (806 of 807 points); netlist equal to its RTL | sign-off equiv, rtl; `make equiv-grade` |
| Clock uncertainty, port budgets, derates | as specified | met | met | sign-off sdc and clocks |
| Inject and shadow latency | exactly 6 cycles each | 6 and 6 | 6 and 6 | bench `+test=workload` |
| Injection interval | at most 16 slots | 16 | 16 | bench `+test=workload` |
| Checks per injection | at least 12 | 12 | 12 | bench `+test=workload` |
| Capture overflows | 0 | 0 | 0 | bench `+test=workload` |
| SLVT share | at most 32% of cells | 3.3% | 2.6% | `make check-slvt` |
| Outline, pins, pin order | L of 54,307 to 54,308 um²; pins and order of release 1.0 | 54,307.6 um²; kept | 54,307.6 um²; kept | sign-off goals; `make check-pins-kept` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | signals M2 to M7 | sign-off routing |
| Static IR drop | at most 2% per rail | 0.97% VDD, 1.02% VSS | 1.19% VDD, 1.13% VSS | sign-off ir |
| DRC, LVS | clean | 0 violations; LVS by metal trace | 0 violations; LVS by metal trace | sign-off drc, lvs |
| Size | about 50,000 instances planned; ceiling 100,000 | 24,067 synthesized cells | 23,801 synthesized cells, 33,630 placed | sign-off size, placement |
| Power at TT, workload | (macros 2.5 and 1.2 mW at 1.1 GHz, 2.73 and 1.31 mW at 1.2 GHz) | 76.3 mW (macros 61.9) | 82.9 mW (macros 67.3) | sign-off power, an estimate |
| Coverage | 90% lines and branches | 99.1% and 98.3% | 99.6% and 98.7% | sign-off coverage |
| Mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 | 28 of 30, 19 of 20; survivors 21, 24, 109 proved unobservable | sign-off mutants; `make formal-mutants` |
| Hand-off views | equal to the routed block | rebuilt equal; models within 1.11 and 1.23 ps | rebuilt equal; models within 1.23 ps (SS) and 0.63 ps (FF) | sign-off rebuilt; `make check-handoff` |
| Release inputs (2.0) | releases 1.0 and 1.1 unchanged | | 59 inputs equal to their hashes; 1.0 layout equal to its digest | `make check-release-inputs`, `make check-digest` |

The planned size of about 50,000 instances was an estimate before trial
synthesis. The limits that sign-off applies give 100,000 cells as a ceiling
for the size check, twice that estimate, not a restated planned size.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS signs
the block off. The flow also needs a synthesis tool, a place-and-route
tool, a four-state simulator and an equivalence checker, which are named,
with their versions and the steps they run, in [tools/README.rst](tools/README.rst).
Verilator, OpenROAD (pictures), KLayout (GDS merge), Python 3 and GNU make
are used as installed on the machine, and the ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. The protocol models need `rumur`, the
miter proofs SymbiYosys (`sby`) with Yosys and Z3, and the grade's proof
against release 1.1 EQY (`eqy`) with Yosys, ABC and Z3.

## Use

The test command, which CI runs, is:

    make ci

It checks first that the release inputs are unchanged (with the check's
failure case), then runs the function checks of the sign-off command for
release 1.1 and for the grade (lock, design, bench, coverage, mutants) and
for release 1.0 (lock, design, bench), and the capture run at depths 2, 3
and 4, side by side. Then come the grade's proof against release 1.1 and
the miter proofs of its surviving mutants, each with its failure cases,
the withdrawn-macro case, the RTL four-state check, the stage error test
on the release 1.0 RTL and on thirteen faulty copies of the release 1.1
RTL, the release miter proofs and their failure cases, synthesis of both
releases, the layout through global placement, the floorplan and scan
check with its failure cases, the early sign-off on the placed design, the
pins kept from release 1.0, the project's netlist checks and their failure
cases, and equivalence of the placed netlist with the RTL. Last, the grade
is synthesized and placed in its own build folder, and its floorplan
check, placement gate with its failure case, early sign-off, kept pins and
placed netlist equivalence run. From a fresh clone with an empty HOME it
passed all 34 steps in 18.6 minutes on commit `92ea556`, beside the
grade's release run (run record 18), and in 18.3 minutes alone on commit
`8605a32`. The grade's 14 steps add about 5 minutes of it, because its
function run goes beside the others.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | The twelve testbench runs (15 tests) in the two-state and four-state simulators; `SIM_RELEASE=1.0` runs them on the release 1.0 RTL |
| `make sim-depths` | The capture run at depths 2, 3 and 4 |
| `make formal-mutants` | Miter proofs that the surviving mutants leave the ports unchanged |
| `make model` | The two protocol models at every buffer depth (outside CI) |
| `make synth`, `make place`, `make route`, `make hold-eco`, `make final`, `make gds`, `make handoff` | Each layout stage, restarted from the last one whose inputs are unchanged |
| `make handoff-update` | Copies the views just built into `handoff/`, after a change that moves the layout |
| `make check-handoff`, `make check-handoff-negative` | The abstract against the routed DEF and GDS, the pin order against the abstract, the test top with the deparser in the notch, and the timing models against flat timing; then each check on spoiled inputs |
| `make check-withdrawn` | Synthesis of an RTL case and the link of a netlist case with the withdrawn 256x256 shape both fail |
| `make eco` | The release 1.1 change on the release 1.0 layout: digest check of the start, patch, route against held wiring, final database and GDS |
| `make check-digest`, `make check-digest-negative` | The release 1.0 layout against `eco/release_1_0.digest`; then the check on five spoiled layouts |
| `make check-eco-negative` | The patch stage on three faulty patch lists, each of which must stop it |
| `make eco-layers`, `make picture-eco` | The GDS layers that differ between the releases, failing on a held layer; a picture of the patch |
| `make sim-netlist-stageerr`, `make mutants-stage-error` | The stage error test on the patched netlist in the four-state simulator; the same test on thirteen faulty copies of the release 1.1 RTL |
| `make signoff` | Release 1.1: the whole rebuild from both RTLs to the patched GDS and views, the sign-off command, and the project's own checks (scan shift, netlist four-state, SLVT share, L-core utilization, clock skew and insertion, worst path of each function, floorplan and spare cells, hand-off views, the digest, patch and stage error checks, and the failure cases of the project's checks) |
| `make signoff RELEASE=1.0` | The same for release 1.0, with its own configuration and views |
| `make signoff RELEASE=2.0` | The 1.2 GHz grade in `build/grade_1200`: the rebuild from its RTL to GDS and views, the sign-off command with `signoff/pti_1200.toml`, the project's checks, the placement gate, the path groups at placement, after the tree and routed, its RTL against release 1.1, and its mutant proofs. `RELEASE=2.0` selects the grade for every other target too |
| `make path-groups`, `make path-groups-tree` | The worst path and the endpoints below zero of each of twelve groups that together hold every endpoint; the same at placement, after the tree and routed |
| `make check-placement-gate` | Every group at or above zero at placement under the placement constraints, and its failure case |
| `make equiv-grade`, `make equiv-grade-negative`, `make sim-grade` | The grade's RTL against release 1.1; the same with a changed index bit; the locked testbench on the grade's RTL at 833 ps |
| `make check-release-inputs`, `make check-release-inputs-negative` | The release inputs against `eco/release_inputs.sha256`; then the check on changed copies |

`build/` is the working folder. Outputs are never committed.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocks, budgets and size
- [Interface](doc/interface.rst): ports, registers and ordering rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Run records](runs/README.rst)
