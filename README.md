# Packet-Trace Replay Injector (PTI)

The PTI is the debug partition of one 1.6 Tb/s switch pipe. It replays
stored 1,024-bit header vectors into empty slots of the pipe, captures what
each of the twelve stages makes of them, and compares every capture with an
expected vector under a container mask. A 2-way shadow exact-match table
answers the lookups of tagged vectors, and an AHB-Lite slave on the fabric
clock loads the memories and reads the counters and the mismatch log. The
block is one flat level, `pti` (top module `pti_top`), in ASAP7 with eleven
SRAM macros: eight 256x128 for the trace store, two 256x128 for the shadow
ways and one 256x64 for the container masks. It comes in three speed
grades of the same function: releases 1.0, 1.1 and 1.2 at 1.1 GHz, the
grade `pti_1200`, releases 2.0, 2.1 and 3.0, at 1.2 GHz, and release 4.0
at 1.3 GHz. Release 1.2 is the release 1.1 layout under a sign-off
configuration of its own. Release 2.1 gates the clock of each SRAM macro,
release 3.0 is release 2.1 in a smaller slot, an L of 237.6 by 202.0 um,
and release 4.0 is the 1.3 GHz grade in that slot, with `pipe_clk` at
769 ps.

![Routed layout of release 1.1](runs/layout.png)

The L-shaped outline of releases 1.0 to 2.1 is 259.2 by 209.5 um with its
northeast quarter left to the deparser. The trace macros stand in two rows
of two back-to-back pairs in the west arm behind the pipe's port strip, the
shadow pair faces its compare channel on the south edge, and the mask
macro sits at the inner corner.

## Status

**Every release mended, laid out anew and signed off with SIGNOFF PASS
from one clean checkout (run record 31).** Three faults of the released
RTL are mended in every release that carried them (Specification,
section 21; design review L1 to L3; run record 30):

* The scheduler forms an injection's entry at its acceptance from the
  `BASE`, `COUNT` and test pointer of that edge, so a `TESTS` write while
  armed acts at the next injection. Before, the first injection after the
  write sent an entry of the old list.
* The clock gate of `inj_entry` and `inj_data` is closed by the pipe reset,
  so a reset that acts where an injection's output register would load no
  longer changes them while `inj_valid` is low.
* Releases 1.0 and 1.1 take the bridge with the `SETTLE` state that release
  1.2 and the later releases had, so a fabric reset in a write's address
  phase no longer writes a row or register with a word that was never
  driven. Their bridge accesses take one more AHB wait state.

Both six-cycle latencies, the register map and every bench figure are
unchanged. Each fault has a directed test that fails on the RTL before the
mend and passes after it (`make inject-rules`, `make bridge-reset` and
their failure cases), in CI and in the release runs. Every release also
hands off a scan shift timing model at each corner
(`pti_shift_{ss,tt,ff}.lib`), checked against flat shift timing (design
review L4). Every release is a layout of its own RTL: release 1.0 in
`build/pti`, releases 1.1 and 1.2 in one layout of the release 1.1 RTL in
`build/release_1_1`, and the others in their own folders. None is a change
in metal any more. The scripts of the changes in metal that once made
releases 1.1 and 1.2 stay in the tree, outside the build and CI, and run
at commit `4850c92`.

The router's extraction and timer read the routed layout more kindly
than sign-off, which extracts with OpenRCX (design review L5 and L6; run
record 31). On release 3.0 the router read 13.96 ps of hold on the path
into shadow way 1 where sign-off read 9.71 ps, under the 10 ps that the
block keeps at FF for the chip top. On release 2.0's new layout it read
203 ps of slew at a clock gate enable at the far end of a 228 um scan
enable net, where sign-off read 330 ps against the 320 ps limit. Both
releases now time their hold repair on the routed layout on OpenRCX's
parasitics (`HOLD_ON_RCX`, `flow/rcx_spef.tcl`, which writes sign-off's
SPEF byte for byte but for the date); release 3.0's repair keeps 10% of
each slew limit in hand, and release 2.0's first gives that scan enable
buffer the size BUFx12f. Their views were built again and committed.

In a clean clone of commit `8e49927` with the locked limits beside it, an
empty build folder and an empty HOME, `make signoff RELEASE=... RECORD=1`
rebuilt each release from its RTL to GDS and views, two releases side by
side, and each ended with SIGNOFF PASS, 29 parts passed with `lock`
compared, and every project check passing (run record 31):

| Release | Sign-off | Setup at SS | Hold at FF | `power_mw` | IR drop VDD, VSS | Minutes |
|---|---|---|---|---|---|---|
| 1.0 | SIGNOFF PASS pti_1_0, 29 passed | +39.3 ps at 909 ps | +12.7 ps | 76.17 | 1.12%, 1.22% | 26 |
| 1.1 | SIGNOFF PASS pti, 29 passed | +67.0 ps at 909 ps | +12.1 ps | 76.30 | 1.02%, 1.15% | 25 |
| 1.2 | SIGNOFF PASS pti_1_2, 29 passed | +67.0 ps at 909 ps | +12.1 ps | 76.30 | 1.02%, 1.15% | 23 |
| 2.0 | SIGNOFF PASS pti_1200, 29 passed | +42.6 ps at 833 ps | +13.9 ps | 83.14 | 1.08%, 1.21% | 53 |
| 2.1 | SIGNOFF PASS pti_2_1, 29 passed | +64.3 ps at 833 ps | +12.3 ps | 72.38 (goal 74.6) | 1.08%, 1.21% | 44 |
| 3.0 | SIGNOFF PASS pti_3_0, 29 passed | +26.1 ps at 833 ps | +13.1 ps | 72.38 (goal 74.6) | 1.17%, 1.14% | 34 |
| 4.0 | SIGNOFF PASS pti_4_0, 29 passed | +44.9 ps at 769 ps | +12.5 ps | 78.92 (goal 80.8) | 1.16%, 1.24% | 35 |

Releases 1.0, 1.1, 1.2, 2.1 and 4.0 recorded every figure as in run
record 30, and their views equal those committed from it. Later commits
change documents, run records, pictures, `runs/signoff.csv` and the
runner of the release 4.0 capture gate proof only, none of them a release
input.
CI of `2ff5895`, from a fresh clone with an empty HOME, passed all 82
steps in about 20 minutes (07:04 to 07:25 on 29 December 2026).

The figures that the [Integration notes](doc/integration.rst) give the
chip top for each release (clock insertion, skew and slew, slacks, model
comparison, reset paths and what their bounds leave, the input driver's
share, spare cell places, light-load power and the RTL proof's compare
points) were read on these same layouts and views in the work tree at
`103bf86`, where every rebuilt view equalled the committed one (run
record 32).

Open items:

* The views of every release, releases 2.0 and 3.0 too, are written from
  the router's extraction, and their port arcs have not been compared
  with OpenRCX's (Integration notes, section 12). Releases 1.0, 1.1, 1.2,
  2.1 and 4.0 keep the hold repair on the router's extraction; sign-off
  reads at least 12.1 ps of hold at FF on each.
* `signoff/pending` keeps the locked bench's capture check at clock ratios
  of 3.516 and more (a limit of the locked bench). The bridge sweep
  (`make bridge-sweep`, outside CI) ran again at `8e49927` on the mended
  RTL with every outcome as before.
* Sign-off's bench never starts a list from a pointer beyond a smaller
  `COUNT` (`rtl/pti_inject_sched.sv` line 103 in its coverage list);
  `make inject-rules` covers it.
* The model check's limit of 1% of an arc failed once on release 2.0's
  first new views (`ahb_hresp`, 0.21 ps over, from the model writer's
  load points; design review L7). The views of its repaired layout pass.
* With the input driver of the budgets, release 3.0's model reads
  `ahb_hwdata` up to 4.0 ps from flat timing (setup better, hold worse),
  where the other releases stay within 1.22 ps; the model check, which
  compares without the driver, passes (Integration notes, section 4.3).
* Release 1.1's macro clock pins, on the tree without gates, reach
  53.1 ps of slew at TT and 80.8 ps at SS; sign-off's clock slew check
  counts register clock pins only (Integration notes, sections 3 and 14).

The smallest margins are release 3.0's setup at SS (+26.1 ps), release
1.1's hold at FF (+12.1 ps), release 2.1's worst slew (319.3 of 320 ps)
and release 1.1's (316.8 ps), and release 3.0's box, 14 um² under its goal. What the
sign-off rests on, and what stays an estimate: the SRAM views are typical
only, so paths through the macros and their power are estimates; ASAP7 has
no LVS deck, so LVS traced the GDS's metal to the cells' pins without
device extraction; the DRC deck ran on a sample of windows. No top has
routed to the abstract's pins yet.

The history of each release, its layout trials and earlier sign-offs, is
in the [release notes](doc/release_notes.rst) and the
[run records](runs/README.rst).

![Routed layout of release 4.0](runs/layout_4_0.png)

## Targets and Results

The figures are those of the release runs of run record 31 (commit
`8e49927`).

| Target | Goal | Release 1.0 | Release 1.1 and 1.2 | Release 2.0 | Release 2.1 | Release 3.0 | Release 4.0 | From |
|---|---|---|---|---|---|---|---|---|
| `pipe_clk` at SS, 0.63 V, 100 C | 909 ps (1.x), 833 ps (2.x, 3.0), 769 ps (4.0) | +39.3 ps | +67.0 ps | +42.6 ps | +64.3 ps | +26.1 ps | +44.9 ps | sign-off slack |
| `fab_clk` | 400 MHz, asynchronous | met | met | met | met | met | met | sign-off slack |
| Hold, every mode and corner | not negative; at least 10 ps at FF for the chip top | +12.7 ps | +12.1 ps | +13.9 ps | +12.3 ps | +13.1 ps | +12.5 ps | sign-off slack |
| Inject and shadow latency | exactly 6 cycles each | 6 and 6 | 6 and 6 | 6 and 6 | 6 and 6 | 6 and 6 | 6 and 6 | bench `+test=workload` |
| Injection interval, checks, overflows | at most 16 slots, at least 12, 0 | 16, 12, 0 | 16, 12, 0 | 16, 12, 0 | 16, 12, 0 | 16, 12, 0 | 16, 12, 0 | bench `+test=workload` |
| Injection rules and bridge reset | the Interface's rules | 15 cases; rows and `TESTS` kept at every step | 15 cases; rows and `TESTS` kept at every step | RTL: 15 cases, rows and `TESTS` kept | RTL: 15 cases | RTL of 2.1 | RTL: 15 cases | `make inject-rules`, `make bridge-reset`, `make bridge-reset-final` |
| Scan shift | 100 MHz on 8 chains, equal within one flop | shift intact | shift intact | shift intact | shift intact | shift intact | shift intact | sign-off slack; `make scan-sim` |
| Timing models | equal to the routed block, both modes | functional within 1.38 ps (SS) and 0.66 ps (FF), shift within 0.37 and 0.30 ps | 1.09 and 0.71 ps, shift 0.55 and 0.23 ps | 3.74 and 1.82 ps, shift 0.37 and 0.31 ps | 1.50 and 0.72 ps, shift 0.36 and 0.29 ps | 1.32 and 0.81 ps, shift 0.37 and 0.31 ps | 1.68 and 0.87 ps, shift 0.79 and 0.34 ps | sign-off rebuilt; `make check-handoff` |
| SLVT share | at most 32% of cells | 2.67% | 2.61% | 2.87% | 2.12% | 2.34% | 6.35% | `make check-slvt` |
| Outline, pins, pin order | L of 54,307 to 54,308 um² (3.0, 4.0: at most 48,000 um²); pins and order of release 1.0 | 54,307.6 um² | 54,307.6 um²; kept | 54,307.6 um²; kept | 54,307.6 um²; kept | 47,985.7 um²; release 1.0's order per layer | 47,985.7 um²; equal to release 3.0's | sign-off goals; `make check-pins-kept`, `make check-pins-same` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | sign-off routing |
| Static IR drop | at most 2% per rail | 1.12%, 1.22% | 1.02%, 1.15% | 1.08%, 1.21% | 1.08%, 1.21% | 1.17%, 1.14% | 1.16%, 1.24% | sign-off ir |
| DRC, LVS | clean | clean; LVS by metal trace | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Power at TT, workload | goal 74.6 mW (2.1, 3.0), 80.8 mW (4.0) | 76.17 mW | 76.30 mW | 83.14 mW | 72.38 mW | 72.38 mW | 78.92 mW | sign-off power, an estimate |
| Coverage | 90% lines and branches | 98.9%, 98.3% | 99.0%, 98.3% | 99.0%, 98.3% | 99.0%, 98.3% | 99.0%, 98.3% | 99.0%, 98.3% | sign-off coverage |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 28 of 30, 20 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off mutants; `make formal-mutants` |
| Size | ceiling 100,000 cells | 23,881 synthesized | 23,967 synthesized | 23,858 synthesized | 23,990 synthesized | 23,990 synthesized | 23,933 synthesized | sign-off size |
| Release inputs | unchanged from this commit on | 94 inputs of releases 1.0 to 3.0 equal to their hashes; the release 1.0 layout equal to its digest | | | | | | `make check-release-inputs`, `make check-digest` |

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS signs
the block off. The flow also needs a synthesis tool, a place-and-route
tool, a four-state simulator and an equivalence checker, which are named,
with their versions and the steps they run, in [tools/README.rst](tools/README.rst).
Verilator, OpenROAD (pictures, and the route extraction of releases 2.0
and 3.0 for their hold repair), KLayout (GDS merge), Python 3 and GNU make
are used as installed on the machine, and the ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. The protocol models need `rumur`, the
miter proofs SymbiYosys (`sby`) with Yosys and Z3, and the proofs of the
grade's RTL against release 1.1, of release 2.1's against release 2.0 and
of release 4.0's against release 2.1, EQY (`eqy`) with Yosys, ABC and Z3.

## Use

The test command, which CI runs, is:

    make ci

It checks first that the release inputs are unchanged (with the check's
failure case), then runs the function checks of the sign-off command for
releases 1.1, 1.2, 2.0, 2.1 and 4.0 (lock, design, bench, coverage, mutants)
and for release 1.0 (lock, design, bench), and the capture run at depths
2, 3 and 4, side by side. After the kit of each build folder is made, the
rest runs in four lanes side by side, each in output folders of its own:

* the grade's RTL against release 1.1 and the miter proofs of the
  surviving mutants of releases 1.1, 1.2 and 2.0, each with its failure
  cases; then release 1.1 synthesized and placed in its own build folder,
  with its floorplan check, early sign-off, the pins kept from release 1.0
  and placed netlist equivalence;
* release 2.1's proofs of its macro gates and read data loads, its RTL
  against release 2.0, its four-state runs with the gates as written and
  forced open, and the proofs of its surviving mutants, each with its
  failure cases; then the directed test of a fabric reset across a
  last-word and a `TESTS` write on releases 1.0, 1.1 and 2.0 with the
  bridge before its mend as the failure case, the directed cases of the
  injection rules on every release with the RTL before their mend, the
  bench's reset run at 2.727 ns, the RTL four-state check, and the stage
  error test on the release 1.0 RTL and on thirteen faulty copies of the
  release 1.1 RTL;
* the withdrawn-macro case, release 1.0 synthesized and placed, the
  floorplan and scan check with its failure cases, the early sign-off on
  the placed design, the project's netlist checks and their failure
  cases, and equivalence of the placed netlist with the RTL; then the
  grade and release 2.1, each synthesized and placed in its own build
  folder, with its floorplan check, placement gate and its failure case,
  early sign-off, kept pins and placed netlist equivalence; and release
  3.0 in its smaller slot, synthesized and placed in its own build
  folder, with its floorplan check and its failure cases (a widened box, a
  row piece without a tap) and early sign-off;
* release 4.0, synthesized and placed in its own build folder, with its
  floorplan check and its failure cases, its placement gate and its
  failure case, early sign-off and placed netlist equivalence, then its
  RTL against release 2.1 and the proofs of its nine capture gates, each
  with its failure cases.

Its latest run from a fresh clone with an empty HOME is given under
Status.

Other targets:

| Target | Result |
|---|---|
| `make sim`, `make sim-4state` | The twelve testbench runs (15 tests) in the two-state and four-state simulators; `SIM_RELEASE=1.0` runs them on the release 1.0 RTL |
| `make sim-depths` | The capture run at depths 2, 3 and 4 |
| `make formal-mutants` | Miter proofs that the surviving mutants leave the ports unchanged |
| `make model` | The two protocol models at every buffer depth (outside CI) |
| `make synth`, `make place`, `make route`, `make hold-eco`, `make final`, `make gds`, `make handoff` | Each layout stage, restarted from the last one whose inputs are unchanged |
| `make handoff-update` | Copies the views just built into `handoff/`, after a change that moves the layout |
| `make check-handoff`, `make check-handoff-negative` | The abstract against the routed DEF and GDS, the pin order against the abstract, the test top with the deparser in the notch, and the functional and shift timing models against flat timing; then each check on spoiled inputs |
| `make inject-rules`, `make inject-rules-negative` | Fifteen directed cases of the injection rules (`TESTS` writes while armed, pipe resets around an injection, list order) on the RTL of every release; then the RTL before the mend, on which exactly the seven fault cases must fail |
| `make check-withdrawn` | Synthesis of an RTL case and the link of a netlist case with the withdrawn 256x256 shape both fail |
| `make check-digest`, `make check-digest-negative` | The release 1.0 layout against `eco/release_1_0.digest`; then the check on five spoiled layouts |
| `make sim-netlist-stageerr`, `make mutants-stage-error` | The stage error test on release 1.1's final netlist in the four-state simulator; the same test on thirteen faulty copies of the release 1.1 RTL |
| `make signoff` | Release 1.1 in `build/release_1_1`: the whole rebuild from its RTL to GDS and views, the sign-off command, and the project's own checks (scan shift, netlist four-state, SLVT share, L-core utilization, clock skew and insertion, worst path of each function, floorplan and spare cells, hand-off views and timing models of both modes, the injection rules, the bridge reset test on the RTL and the final netlist, the stage error checks, and the failure cases of the project's checks) |
| `make signoff RELEASE=1.0` | The same for release 1.0 in `build/pti`, with its own configuration and views and its layout digest (`eco/release_1_0.digest`) |
| `make signoff RELEASE=2.0` | The 1.2 GHz grade in `build/grade_1200`: the rebuild from its RTL to GDS and views, the sign-off command with `signoff/pti_1200.toml`, the project's checks, the placement gate, the path groups at placement, after the tree and routed, its RTL against release 1.1, and its mutant proofs. `RELEASE=2.0` selects the grade for every other target too |
| `make path-groups`, `make path-groups-tree` | The worst path and the endpoints below zero of each of twelve groups that together hold every endpoint; the same at placement, after the tree and routed |
| `make check-placement-gate` | Every group at or above zero at placement under the placement constraints, and its failure case |
| `make equiv-grade`, `make equiv-grade-negative`, `make sim-grade` | The grade's RTL against release 1.1; the same with a changed index bit; the locked testbench on the grade's RTL at 833 ps |
| `make signoff RELEASE=4.0` | Release 4.0 in `build/release_4_0`: the rebuild from its RTL to GDS and views, the sign-off command with `signoff/pti_4_0.toml`, release 3.0's layout checks, the checks below and release 2.1's RTL checks on its RTL |
| `make measure-3.0-groups RELEASE=3.0`, `make measure-3.0-power RELEASE=3.0` | Release 3.0's layout at 769 ps: path groups at placement, after the tree and routed at 833 and 769 ps; sign-off's power and IR checks with the grade's limits and the power of the cells that a placed netlist lacks |
| `make gate-leads` | Each clock gate's lead over its registers after the tree at SS (releases 3.0 and 4.0) |
| `make power-stages`, `make power-stages-negative` | Release 4.0's power at TT at placement, after the tree, after hold repair and final, with its sign-off run's activity, against the placement bar and the goal; then the check against a 1 mW bar |
| `make slvt-hold-stages` | The SLVT share and hold at each stage of release 4.0 |
| `make check-pins-same`, `make check-pins-same-negative` | Release 4.0's abstract against release 3.0's pin by pin; then the check on a moved, a dropped and an extra pin and a cut file |
| `make gatesim-resets` | The locked testbench's resets run on release 4.0's final netlist in the four-state simulator, as locked and with the fabric clock 1 ps later |
| `make equiv-4.0`, `make proof-capture-gates-4.0`, `make sim-4.0-gates-open` | Release 4.0's RTL against release 2.1, its nine gated clocks against release 2.1's, and its testbench runs with every macro gate open, each with a `-negative` failure case |
| `make check-release-inputs`, `make check-release-inputs-negative` | The release inputs against `eco/release_inputs.sha256`; then the check on changed copies |
| `make signoff RELEASE=1.2` | Release 1.2: the release 1.1 layout and views, the sign-off command with `signoff/pti_1_2.toml`, and the project's checks with its mutant proofs |
| `make bridge-reset`, `make bridge-reset-final`, `make bridge-reset-netlist NETLIST=... EXPECT=pass\|fail` | The directed test of a fabric reset across a last-word write and across a `TESTS` write on the RTL of releases 1.0, 1.1 and 2.0, passing, and on release 1.1's RTL with the bridge before its mend, failing in the window; the same on a release's final netlist, or on any netlist |
| `make bridge-sweep`, `make resets-2727-negative` | The locked bench's reset and bridge runs over 120 clock points against their prediction (outside CI, about 8 minutes on two jobs, last run at `8e49927` on the mended RTL); the bench's reset run at 2.727 ns, failing on release 1.1's RTL with the bridge before its mend and passing on release 1.1 |
| `make signoff RELEASE=2.1` | Release 2.1 in `build/release_2_1`: the rebuild from its RTL to GDS and views, the sign-off command with `signoff/pti_2_1.toml`, the project's checks, the placement gate, the path groups at each stage, and the checks below. `RELEASE=2.1` selects it for every other target too |
| `make proof-macro-gates`, `make proof-macro-gates-negative` | Unbounded proofs that each macro gate is open whenever its macro is enabled or written, and that read data is loaded only after a read edge outside a reset; then the same on eight planted faults |
| `make equiv-2.1`, `make equiv-2.1-negative` | The release 2.1 RTL against release 2.0, register by register, with the gate enables and macro clock pins as the listed differences; then the failure cases |
| `make sim-2.1-4state`, `make sim-2.1-gates-open`, `make sim-2.1-gates-open-negative` | The twelve testbench runs on the release 2.1 RTL in the four-state simulator, as written and with every macro gate forced open; a late read data load that shows X only with the gates open |
| `make check-macro-gates`, `make check-macro-gates-negative`, `make macro-clock-slew` | Each macro clock pin behind its own buffer and gate on the ungated tree (`RELEASE=2.1`); the check on three spoiled netlists; the slew at each macro clock pin at every corner in both modes |
| `make power-light-window`, `make power-light` | The end of arming in the workload run against the light-load window of the configuration, with its failure cases; sign-off's power check over that window (`RELEASE=2.0` or `2.1`) |
| `make signoff RELEASE=3.0` | Release 3.0 in `build/release_3_0`: the rebuild of release 2.1's RTL in its own outline to GDS and views, the sign-off command with `signoff/pti_3_0.toml`, the project's checks, and release 2.1's layout checks. `RELEASE=3.0` selects it for every other target too, and `TRIAL_SETTINGS` with its own `BUILD` adds a floorplan candidate's settings (`flow/release_3_0/trial`) |
| `make route-use` | The nets and tracks of each band and channel and the M6 nets over each trace macro on the trial global route (`make grt`) |
| `make bump-trial` | Sign-off's IR check on the release's final layout fed only from the bumps of smaller L outlines (`BUMP_OUTLINES`) |

`build/` is the working folder. Outputs are never committed.

## Documents

- [Specification](doc/spec.rst), with the floorplan, clocks, budgets and size
- [Interface](doc/interface.rst): ports, registers and ordering rules
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): findings and the tests that cover them
- [Run records](runs/README.rst)
