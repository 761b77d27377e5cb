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

**Not signed off.** The last full sign-off run (`signoff run
signoff/pti.toml`, run record 04) ended with SIGNOFF FAIL: 26 checks
passed, and three failed. Two of those were configuration gaps, since
fixed: the crossings of the bridge were not listed, and the AHB-Lite inputs
that the slave does not need were not allowed as unread. The third is the
static IR drop, which is open at 2.18% on VDD and 2.40% on VSS against the
2% limit. All figures below come from the layout built by commit `eafc76a`,
judged with the configuration of commit `528a00b`.

## Targets and Results

| Target | Goal | Result | From |
|---|---|---|---|
| `pipe_clk` | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | setup slack +41.8 ps at SS | sign-off slack, run 04 |
| `fab_clk` | 400 MHz, asynchronous | setup slack met at every corner | sign-off slack, run 04 |
| Hold, every mode and corner | not negative | +3.7 ps (shift, FF) | sign-off slack, run 04 |
| Scan shift | 100 MHz on 8 chains | setup +4.69 ns at SS; chains of 1,123 and 1,124 flops shift intact | sign-off slack; `make scan-sim` |
| Clock uncertainty, port budgets, derates | as specified | met | sign-off sdc, run 04 |
| Inject latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Shadow latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Injection interval | at most 16 slots | 16 | bench `+test=workload` |
| Checks per injection | at least 12 | 12 | bench `+test=workload` |
| Capture overflows | 0 | 0 | bench `+test=workload` |
| SLVT share | at most 32% of cells | 1.66% | `make check-slvt` |
| Outline and utilization | L, 50% at the floorplan | 49.8% at the floorplan, 54.6% routed (L core) | `make check-utilization` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off routing |
| Static IR drop | at most 2% per rail | **2.18% VDD, 2.40% VSS (open)** | sign-off ir, run 04 |
| DRC, LVS | clean | 0 violations; LVS by metal trace | sign-off drc, lvs |
| Size | about 50,000 instances planned | 20,884 synthesized cells, 32,586 placed | sign-off size, placement |
| Power | | 74.8 mW (estimate, macros dominate) | sign-off power |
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
| `make sim`, `make sim-poppy` | The ten testbench runs in the two-state and four-state simulators |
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
