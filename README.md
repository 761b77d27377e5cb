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

The L-shaped outline is 254.0 by 205.2 um with its northeast quarter left
to the deparser. The trace macros stand in two rows of four in the west
arm behind the pipe's port strip, the shadow pair faces its compare channel
on the south edge, and the mask macro sits at the inner corner.

## Status

**Signed off.** `make signoff` on commit `49d18b9` rebuilt the block from
the RTL to GDS and the hand-off views and ended with SIGNOFF PASS: 29
checks passed, and four had nothing to judge (no ECO start, no antenna
rules in the kit, no hardened sub-block, no project fault listed). The
project's own checks passed in the same run (run record 06). The run was
repeated on commit `f89b18c`, after the last testbench additions, with the
same verdict, the same layout and the same figures, but for the mutants of
the control logic, of which all 20 were caught. All figures below come
from that repeat. The RTL is frozen at that commit, with the
outline of 254.016 by 205.200 um (an L of 39,093 um², core 37,128 um²).

What the sign-off rests on, and what stays an estimate: the SRAM views are
typical only, so paths through the macros and their power are estimates;
ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins
without device extraction; the DRC deck ran on a sample of windows. The
smallest margin is hold at the fast corner, +3.8 ps.

## Targets and Results

| Target | Goal | Result | From |
|---|---|---|---|
| `pipe_clk` | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | setup slack +30.0 ps at SS | sign-off slack, run 06 |
| `fab_clk` | 400 MHz, asynchronous | met at every corner | sign-off slack, run 06 |
| Hold, every mode and corner | not negative | +3.8 ps (shift, FF) | sign-off slack, run 06 |
| Scan shift | 100 MHz on 8 chains | setup +4.67 ns at SS; chains of 1,123 and 1,124 flops shift intact | sign-off slack; `make scan-sim` |
| Clock uncertainty, port budgets, derates | as specified | met; port skew 21 ps | sign-off sdc and clocks, run 06 |
| Inject latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Shadow latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Injection interval | at most 16 slots | 16 | bench `+test=workload` |
| Checks per injection | at least 12 | 12 | bench `+test=workload` |
| Capture overflows | 0 | 0 | bench `+test=workload` |
| SLVT share | at most 32% of cells | 1.7% | `make check-slvt`, run 06 |
| Outline and utilization | L, 50% at the floorplan | 49.9% at the floorplan, 54.6% routed (L core) | floorplan report; `make check-utilization` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off routing |
| Static IR drop | at most 2% per rail | 1.39% VDD, 1.29% VSS | sign-off ir, run 06 |
| DRC, LVS | clean | 0 violations; LVS by metal trace | sign-off drc, lvs |
| Size | about 50,000 instances planned | 20,893 synthesized cells, 32,593 placed | sign-off size, placement |
| Power | | 74.8 mW (estimate, macros 62.1 mW) | sign-off power |
| Coverage | 90% lines and branches | 99.1% and 97.8% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | sign-off mutants |

The planned size of about 50,000 instances was an estimate before trial
synthesis. At a capture buffer depth of 2, which the capture model shows
to be enough for the debug bus contract, the design is smaller, and nothing
was added to reach the estimate.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS signs
the block off. The flow also needs a synthesis tool, a place-and-route
tool, a four-state simulator and an equivalence checker, which are named,
with their versions and the steps they run, in [tools/README.rst](tools/README.rst).
Verilator, OpenROAD (pictures), KLayout (GDS merge), Python 3 and GNU make
are used as installed on the machine, and the ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. The protocol models need `rumur`.

## Use

The test command, which CI runs, is:

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), the withdrawn-macro case, the RTL four-state check,
synthesis, the layout through global placement, the floorplan and scan
check, the early sign-off on the placed design, the project's netlist
checks and their failure cases, and equivalence of the placed netlist with
the RTL. It takes about five minutes.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | The ten testbench runs in the two-state and four-state simulators |
| `make model` | The two protocol models at every buffer depth (outside CI) |
| `make synth`, `make place`, `make final`, `make gds`, `make handoff` | Each layout stage, restarted from the last one whose inputs are unchanged |
| `make signoff` | The whole rebuild to GDS, the sign-off command, and the project's own checks (scan shift, netlist four-state, SLVT share, L-core utilization, clock skew and insertion) |

`build/` is the working folder. Outputs are never committed.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocks, budgets and size
- [Interface](doc/interface.rst): ports, registers and ordering rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Run records](runs/README.rst)
