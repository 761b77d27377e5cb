# Packet-Trace Replay Injector (PTI)

The PTI is the debug partition of one 1.6 Tb/s switch pipe. It replays
stored 1,024-bit header vectors into empty slots of the pipe, captures what
each of the twelve stages makes of them, and compares every capture with an
expected vector under a container mask. A 2-way shadow exact-match table
answers the lookups of tagged vectors, and an AHB-Lite slave on the fabric
clock loads the memories and reads the counters and the mismatch log. The
block is one flat level, `pti` (top module `pti_top`), in ASAP7 at 1.1 GHz
with eleven SRAM macros: eight 256x128 for the trace store, two 256x128 for
the shadow ways and one 256x64 for the container masks.

![Routed layout](runs/layout.png)

The L-shaped outline is 259.2 by 209.5 um with its northeast quarter left
to the deparser. The trace macros stand in two rows of two back-to-back
pairs in the west arm behind the pipe's port strip, the shadow pair faces
its compare channel on the south edge, and the mask macro sits at the
inner corner.

## Status

**Release 1.0, signed off.** `make signoff RECORD=1`, run in a clean
checkout of commit `401e55d` with an empty build folder, synthesized the
RTL, rebuilt the block to GDS and the hand-off views and ended with
SIGNOFF PASS under the locked limits: 29 checks passed, and five had
nothing to judge (no ECO start, no antenna rules in the kit, no hardened
sub-block, no project fault listed, and the record, which the run wrote).
Every project check passed in the same run: scan shift through all eight
chains, the netlist and RTL four-state checks, SLVT share, L-core
utilization, clock skew, insertion and slew, the worst path of each
function, the floorplan and spare-cell check, and the hand-off checks
with their failure cases (run record 13). All figures below come from
that run. Later commits change only documents, run records and the CI
script, which now builds the three depth runs in parallel.

The release delivers the routed block with its abstract, timing models,
constraints and pin order, committed in [handoff/](handoff) and compared
by sign-off with the views that it rebuilds, and the kit set-up script.
The GDS, DEF, netlist and SPEF are rebuilt by `make gds handoff`. The
[release notes](doc/release_notes.rst) list the views, the figures, the
known limitations and the open items, and the
[integration notes](doc/integration.rst) say how chip integration uses
them.

The RTL is frozen at a capture buffer depth of 4 and has not changed since
the closing sign-off of run 11. The outline is frozen at a bounding box of
259.200 by 209.520 um (54,308 um²), an L of 40,731 um² with a core of
38,724 um², and the locked limits hold it. Since run 11 the layout gained
450 spare cells for changes in metal alone, and the route stage leaves
hold to the repair on the routed layout (run record 12).

What the sign-off rests on, and what stays an estimate: the SRAM views are
typical only, so paths through the macros and their power are estimates;
ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins
without device extraction; the DRC deck ran on a sample of windows. Open
items: none of the targets. The smallest margin is hold at the fast
corner, +12.4 ps in both modes. The timing models cannot carry the reset
ports' bound, which the top applies as the integration notes say.

## Targets and Results

| Target | Goal | Result | From |
|---|---|---|---|
| `pipe_clk` | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | setup slack +31.9 ps at SS | sign-off slack, run 13 |
| `fab_clk` | 400 MHz, asynchronous | met at every corner | sign-off slack, run 13 |
| Hold, every mode and corner | not negative; at least 10 ps at FF for the chip top | +12.4 ps at FF in func and in shift | sign-off slack, run 13 |
| Scan shift | 100 MHz on 8 chains | setup +4.79 ns at SS; chains of 1,383 and 1,384 flops shift intact | sign-off slack; `make scan-sim`, run 13 |
| Clock uncertainty, port budgets, derates | as specified | met | sign-off sdc and clocks, run 13 |
| Inject latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Shadow latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Injection interval | at most 16 slots | 16 | bench `+test=workload` |
| Checks per injection | at least 12 | 12 | bench `+test=workload` |
| Capture overflows | 0 | 0 | bench `+test=workload` |
| SLVT share | at most 32% of cells | 3.3% | `make check-slvt`, run 13 |
| Outline and utilization | L, 50% at the floorplan; bounding box 54,307 to 54,308 um² | 49.8% at the floorplan; 54,307.6 um² | floorplan report; sign-off goals |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off routing |
| Static IR drop | at most 2% per rail | 0.97% VDD, 1.02% VSS | sign-off ir, run 13 |
| DRC, LVS | clean | 0 violations; LVS by metal trace | sign-off drc, lvs |
| Size | about 50,000 instances planned; the limits' ceiling 100,000 | 23,913 synthesized cells, 34,417 routed | sign-off size, placement |
| Power | | 76.3 mW (estimate, macros 61.9 mW) | sign-off power |
| Coverage | 90% lines and branches | 99.1% and 98.3% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the survivors proved unobservable | sign-off mutants; `make formal-mutants` |
| Hand-off views | equal to the routed block | abstract, pin order and timing models checked; committed views rebuilt equal | sign-off rebuilt; `make check-handoff` |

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
`$FLOW_HOME/platforms/asap7`. The protocol models need `rumur`, and the
miter proofs SymbiYosys (`sby`) with Yosys and Z3.

## Use

The test command, which CI runs, is:

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the withdrawn-macro case, the RTL four-state check,
the capture run at depths 2, 3 and 4, the miter proofs of the surviving
mutants and their failure cases, synthesis, the layout through global
placement, the floorplan and scan check, the early sign-off on the placed
design, the project's netlist checks and their failure cases, and
equivalence of the placed netlist with the RTL, with the floorplan check's
failure cases. From a fresh clone with an empty HOME it passed all 14
steps in 22 minutes beside the release run, and in 16 minutes alone on
commit `17a6c34`.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | The twelve testbench runs (14 tests) in the two-state and four-state simulators |
| `make sim-depths` | The capture run at depths 2, 3 and 4 |
| `make formal-mutants` | Miter proofs that the surviving mutants leave the ports unchanged |
| `make model` | The two protocol models at every buffer depth (outside CI) |
| `make synth`, `make place`, `make route`, `make hold-eco`, `make final`, `make gds`, `make handoff` | Each layout stage, restarted from the last one whose inputs are unchanged |
| `make handoff-update` | Copies the views just built into `handoff/`, after a change that moves the layout |
| `make check-handoff`, `make check-handoff-negative` | The abstract against the routed DEF and GDS, the pin order against the abstract, the test top with the deparser in the notch, and the timing models against flat timing; then each check on spoiled inputs |
| `make check-withdrawn` | Synthesis of an RTL case and the link of a netlist case with the withdrawn 256x256 shape both fail |
| `make signoff` | The whole rebuild to GDS and views, the sign-off command, and the project's own checks (scan shift, netlist four-state, SLVT share, L-core utilization, clock skew and insertion, worst path of each function, floorplan and spare cells, hand-off views, and the failure cases of the project's checks) |

`build/` is the working folder. Outputs are never committed.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocks, budgets and size
- [Interface](doc/interface.rst): ports, registers and ordering rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Run records](runs/README.rst)
