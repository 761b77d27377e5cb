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

**Signed off at a capture buffer depth of 4.** `make signoff RECORD=1`,
run in a fresh clone of commit `c04df57` with an empty build folder,
synthesized the RTL, rebuilt the block to GDS and the hand-off views and
ended with SIGNOFF PASS: 28 checks passed, and six had nothing to judge
(the lock, which CI checks, no ECO start, no antenna rules in the kit, no
hardened sub-block, no project fault listed, and the record, which the run
wrote). Every project check passed in the same run: scan shift through all
eight chains, the netlist and RTL four-state checks, SLVT share, L-core
utilization, clock skew, insertion and slew, and the worst path of each
function (run record 11). All figures below come from that run. Later
commits change only documents. The first sign-off at depth 4 (run record
10) had the same verdict; run 11 then stitched the scan chains by clock
gate, which took 8,100 hold cells out of the block.

The RTL was opened again after the first sign-off at depth 2 for one
reason, a review of the sizing rule: once the cells are counted, the
capture buffer depth is set within its accepted range of 1 to 4 to come
nearest the planned size of about 50,000 instances. Depth 4 comes nearest
(23,924 instances against 20,904 at depth 2), and its two further entries
let the debug bus run at one capture per cycle across two more refused
reads. The planned size is corrected to the depth-4 count, and nothing
else was added. **RTL freeze is declared again** at depth 4, with the
outline derived by the floorplan's own rule at 50% starting utilization
and frozen: a bounding box of 259.200 by 209.520 um (54,308 um²), an L of
40,731 um² with a core of 38,724 um². From now on the RTL changes only
for a reason from a report, a review or a failing test.

What the sign-off rests on, and what stays an estimate: the SRAM views are
typical only, so paths through the macros and their power are estimates;
ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins
without device extraction; the DRC deck ran on a sample of windows. Open
items: none of the targets. The review of the depth change (doc/design_review.rst,
D1 to D10) left one finding without a test: a capture of a vector injected
just before a pipe reset can be checked after the next arming, which a
software rule covers (integration notes). The smallest margin is hold at
the fast corner, +12.8 ps in both modes.

## Targets and Results

| Target | Goal | Result | From |
|---|---|---|---|
| `pipe_clk` | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | setup slack +49.0 ps at SS | sign-off slack, run 11 |
| `fab_clk` | 400 MHz, asynchronous | met at every corner | sign-off slack, run 11 |
| Hold, every mode and corner | not negative; at least 10 ps at FF for the chip top | +12.8 ps at FF in func and in shift | sign-off slack, run 11 |
| Scan shift | 100 MHz on 8 chains | setup +4.79 ns at SS; chains of 1,383 and 1,384 flops shift intact | sign-off slack; `make scan-sim` |
| Clock uncertainty, port budgets, derates | as specified | met; port skew 14 ps | sign-off sdc and clocks, run 11 |
| Inject latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Shadow latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Injection interval | at most 16 slots | 16 | bench `+test=workload` |
| Checks per injection | at least 12 | 12 | bench `+test=workload` |
| Capture overflows | 0 | 0 | bench `+test=workload` |
| SLVT share | at most 32% of cells | 2.4% | `make check-slvt`, run 11 |
| Outline and utilization | L, 50% at the floorplan | 49.8% at the floorplan, 54.4% routed (L core) | floorplan report; `make check-utilization` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off routing |
| Static IR drop | at most 2% per rail | 1.06% VDD, 1.07% VSS | sign-off ir, run 11 |
| DRC, LVS | clean | 0 violations; LVS by metal trace | sign-off drc, lvs |
| Size | about 50,000 instances planned; the limits' ceiling 100,000 | 23,913 synthesized cells, 33,189 routed | sign-off size, placement |
| Power | | 76.1 mW (estimate, macros 61.9 mW) | sign-off power |
| Coverage | 90% lines and branches | 99.1% and 98.3% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; the survivors proved unobservable | sign-off mutants; `make formal-mutants` |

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
equivalence of the placed netlist with the RTL. From a fresh clone with
an empty HOME it passed all 13 steps in about ten minutes.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | The twelve testbench runs in the two-state and four-state simulators |
| `make sim-depths` | The capture run at depths 2, 3 and 4 |
| `make formal-mutants` | Miter proofs that the surviving mutants leave the ports unchanged |
| `make model` | The two protocol models at every buffer depth (outside CI) |
| `make synth`, `make place`, `make route`, `make hold-eco`, `make final`, `make gds`, `make handoff` | Each layout stage, restarted from the last one whose inputs are unchanged |
| `make signoff` | The whole rebuild to GDS, the sign-off command, and the project's own checks (scan shift, netlist four-state, SLVT share, L-core utilization, clock skew and insertion, worst path of each function) |

`build/` is the working folder. Outputs are never committed.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocks, budgets and size
- [Interface](doc/interface.rst): ports, registers and ordering rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Run records](runs/README.rst)
