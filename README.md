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

**Release 1.1, signed off.** Release 1.1 adds one sticky status bit,
`STATUS[5]` `STAGE_ERROR`, set by a capture of stage 12 to 15, made in
metal and vias alone on the spare cells of the release 1.0 layout.
`make signoff RECORD=1`, run in a clean checkout of commit `47badb3` with
an empty build folder, rebuilt release 1.0 from its own RTL to the routed
layout, found it equal to the committed digest of the release 1.0 layout,
made the change, and ended with SIGNOFF PASS under the locked limits: 30
checks passed, among them `frozen`, which held ports, base layers, pins,
pin order, outline, clock tree and every layer from V6 up to the release
1.0 layout, and `equiv`, which proved the patched netlist equal to the
resynthesized release 1.1 RTL. Antenna (no rules in the kit), levels (no
hardened sub-block), faults (none listed) and record (written by the run)
had nothing to judge. Every project check passed in the same run (run
record 15). In the same checkout, `make signoff RELEASE=1.0 RECORD=1`
signed release 1.0 off again, as listed under Targets and Results. Later
commits change documents, run records and a log excerpt under tools/.

![Patched region, used spares in red](runs/eco_region.png)

The change (run record 14) used ten of the 400 spare gates and flip-flops:
the set term stands in the capture group beside the debug bus ports, one
net carries it east to a spare flip-flop on the `pipe_clk` tree of the
scheduler group, which joined scan chain 7, and the flag's read joins the
read data's bit 5 in the check group. No cell was added, removed, moved or
resized. 29 nets were rerouted on M2 to M6 with every other net held, 402.6
um of wire was added, and the masks of M2 to M6 and V1 to V5 differ from
release 1.0 (`make eco-layers`). The release 1.0 RTL, views and sign-off
configuration stay in the checkout (`rtl/files.f`, `handoff/release_1_0`,
`signoff/pti_1_0.toml`), and `make signoff RELEASE=1.0` builds and signs
off release 1.0.

The release delivers the routed block with its abstract, timing models,
constraints and pin order, committed in [handoff/](handoff) and compared
by sign-off with the views that it rebuilds, and the kit set-up script.
The GDS, DEF, netlist and SPEF are rebuilt by `make gds handoff`. The
[release notes](doc/release_notes.rst) list the views, the figures, the
known limitations and the open items, and the
[integration notes](doc/integration.rst) say how chip integration uses
them.

The outline is frozen at a bounding box of 259.200 by 209.520 um (54,308
um²), an L of 40,731 um² with a core of 38,724 um², and the locked limits
hold it. The RTL of release 1.0 is frozen, and release 1.1 opened it for
the one change, kept apart in `rtl/release_1_1`.

What the sign-off rests on, and what stays an estimate: the SRAM views are
typical only, so paths through the macros and their power are estimates;
ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins
without device extraction; the DRC deck ran on a sample of windows. Open
items: none of the targets. The smallest margin is hold at the fast
corner, +12.4 ps in both modes. The new path with least setup margin is
the read data's bit 5, +22.7 ps in the flow's own extraction (sign-off's
worst path of the block is +31.9 ps). The timing models cannot carry the
reset ports' bound, which the top applies as the integration notes say.
The flow's equivalence checker gave no answer on the patched netlist,
which sign-off's `equiv` and `rtl` checks prove. The mutant figure rests
on the check's time-bounded analysis: mutant 4 of the release 1.1 draw
was set aside in the release run and survived a separate run under load,
and a miter proof (`make formal-mutants`) shows it leaves the shadow
unit's outputs unchanged. The patch was routed against the other nets
held as special wiring, which the router spaces by the layer rules, not
by the clock nets' wider spacing. No top has routed to the abstract's
pins yet.

## Targets and Results

The figures are those of the release 1.1 run (run record 15) unless the
last column says otherwise.

| Target | Goal | Result | From |
|---|---|---|---|
| `pipe_clk` | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C | setup slack +31.9 ps at SS | sign-off slack |
| `fab_clk` | 400 MHz, asynchronous | met at every corner | sign-off slack |
| Hold, every mode and corner | not negative; at least 10 ps at FF for the chip top | +12.4 ps at FF in func and in shift | sign-off slack |
| New paths of the change | setup at SS not negative, hold at FF at least 10 ps | setup +22.7 ps or more, hold +44.7 ps or more | flow's timing of the `eco` stage, run 14 |
| Scan shift | 100 MHz on 8 chains of at most 1,384 | setup +4.79 ns at SS; chains of 1,383 and 1,384 flops shift intact, chain 7 with the flag | sign-off slack; `make scan-sim` |
| Metal-only change | base layers, placement, pins, clock tree and held layers unchanged | 0 changes in 14 frozen items; 0 cells added, removed, moved or resized; 29 nets rerouted | sign-off frozen |
| Function of release 1.1 | patched netlist equal to the release 1.1 RTL | 11,068 of 11,068 registers and 1,105 of 1,105 outputs proved | sign-off equiv, rtl |
| Clock uncertainty, port budgets, derates | as specified | met | sign-off sdc and clocks |
| Inject latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Shadow latency | exactly 6 cycles | 6 | bench `+test=workload` |
| Injection interval | at most 16 slots | 16 | bench `+test=workload` |
| Checks per injection | at least 12 | 12 | bench `+test=workload` |
| Capture overflows | 0 | 0 | bench `+test=workload` |
| SLVT share | at most 32% of cells | 3.3% | `make check-slvt` |
| Outline and utilization | L, 50% at the floorplan; bounding box 54,307 to 54,308 um² | 49.8% at the floorplan; 54,307.6 um² | floorplan report; sign-off goals |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; the change on M2 to M6 | sign-off routing; `make eco-layers` |
| Static IR drop | at most 2% per rail | 0.97% VDD, 1.02% VSS | sign-off ir |
| DRC, LVS | clean | 0 violations; LVS by metal trace | sign-off drc, lvs |
| Size | about 50,000 instances planned; the limits' ceiling 100,000 | 24,067 synthesized cells, 34,417 routed | sign-off size, placement |
| Power | | 76.3 mW (estimate, macros 61.9 mW) | sign-off power |
| Coverage | 90% lines and branches | 99.1% and 98.3% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (109 set aside); the survivors proved unobservable; 13 of 13 faults of the new logic caught | sign-off mutants; `make formal-mutants`; `make mutants-stage-error` |
| Hand-off views | equal to the routed block; pins and pin order of release 1.0 | abstract, pin order and timing models checked; committed views rebuilt equal; pins and pin order kept | sign-off rebuilt; `make check-handoff` |
| Release 1.0 from the same checkout | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen N/A); setup +31.9 ps, hold +12.4 ps; every project check passed | `make signoff RELEASE=1.0`, run 15 |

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

It runs the function checks of the sign-off command for release 1.1
(lock, design, bench, coverage, mutants) and for release 1.0 (lock, design,
bench), the capture run at depths 2, 3 and 4, the withdrawn-macro case, the
RTL four-state check, the stage error test on the release 1.0 RTL and on
thirteen faulty copies of the release 1.1 RTL, the miter proofs of the
surviving mutants and their failure cases, synthesis of both releases, the
layout through global placement, the floorplan and scan check with its
failure cases, the early sign-off on the placed design, the pins kept from
release 1.0, the project's netlist checks and their failure cases, and
equivalence of the placed netlist with the RTL. The two sign-off function
runs and the depth runs go side by side. From a fresh clone with an empty
HOME it passed all 19 steps in 12 minutes on commit `d4319d4`.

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

`build/` is the working folder. Outputs are never committed.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocks, budgets and size
- [Interface](doc/interface.rst): ports, registers and ordering rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Run records](runs/README.rst)
