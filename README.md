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
at 1.3 GHz. Release 2.1 gates
the clock of each SRAM macro and draws 72.5 mW where release 2.0 draws
82.9 mW. Release 3.0 is release 2.1 in a smaller slot, an L of 237.6 by
202.0 um (47,986 um² of bounding box against 54,308 um²), and release 4.0
is the 1.3 GHz grade in that slot, with `pipe_clk` at 769 ps.

![Routed layout](runs/layout.png)

The L-shaped outline is 259.2 by 209.5 um with its northeast quarter left
to the deparser. The trace macros stand in two rows of two back-to-back
pairs in the west arm behind the pipe's port strip, the shadow pair faces
its compare channel on the south edge, and the mask macro sits at the
inner corner.

## Status

**Release 4.0, the 1.3 GHz grade in release 3.0's slot: every target met,
sign-off OPEN on one listed item of the locked testbench.** Release 4.0 is
release 3.0 with `pipe_clk` at 769 ps at SS, laid out anew in release
3.0's outline, bumps and pins, so that the top takes it in release 3.0's
place ([Specification section 20](doc/spec.rst), run records 27 to 29).
Before any change, release 3.0's layout was timed and powered at 769 ps:
only the capture gate's enable missed at every stage (-13.2 ps routed),
sign-off read 78.45 mW and an IR drop of 1.58% and 1.55%, and the clock
tree, macro gate drivers and hold cells drew 4.4 mW, which set the power
bar at placement to 76.4 mW (run record 27). The one RTL change splits the
capture gate into one gate for each slice's part of the debug input
register and one for the tag, each held by its part of the west strip
beside its pins, which cuts the gate's lead over its registers from
170.7 ps to 87 to 94 ps. The north row of macros moved 1.3 um into the
centre band, because M6 at T0's west edge was full, and the tree step
keeps its delay cells for hold repair alone (run record 28).

`make signoff RELEASE=4.0 RECORD=1`, run in a clean checkout of commit
`fcce150` with an empty build folder and an empty HOME, built release 4.0
from its RTL to GDS and views and ended with SIGNOFF OPEN pti_4_0: 28
checks passed, every goal met (`power_mw` 78.80 mW within 80.8,
`die_area_um2` 47,985.7 within 48,000, both latencies 6), setup +40.3 ps
at SS at 769 ps, hold +12.4 ps at FF in both modes, IR drop 1.34% and
1.45% from the 12 bumps, SLVT 6.05%, and every project check passed
(run record 29, 44 minutes). The open item is one run of `gatesim`: on
the final netlist the locked testbench's resets run reads `scan_out` in
the time step in which it drops `scan_mode`, because at 0.770 ns in the
simulator a `pipe_clk` edge falls on the `fab_clk` edge of that change.
With the fabric clock 1 ps later the run passes, and the team's
simulator passes the run on the same netlist as locked (`make
gatesim-resets RELEASE=4.0`, the stand-in). It is listed in
`signoff/pending` as a race of the locked bench, and the design is not
changed for it, so release 4.0 is not signed off.

In the same checkout release 3.0 signed off again with SIGNOFF PASS,
its figures unchanged and every project check passing, the hash list
with its own inputs among them, and then releases 2.1, 2.0, 1.2, 1.1 and
1.0, each with SIGNOFF PASS, its figures and inputs unchanged and every
project check passing (run record 29). CI of `fcce150` passed all 78
steps in 31.4 minutes beside the release runs. Later commits change
documents, run records, comments and the notes in `tools/` only.

![Routed layout of release 4.0](runs/layout_4_0.png)

**Release 3.0, release 2.1 in a smaller slot, signed off.** Release
3.0 lays out the release 2.1 RTL and design file anew in an L of 237.600
by 201.960 um, 47,986 um² of bounding box against the goal of at most
48,000 um² of the locked `pti_3_0` limits, with the northeast quarter
notched for the deparser ([Specification section 19](doc/spec.rst), run
records 24 to 26). Both floors of the size were measured before the
floorplan trial: sign-off's IR check on the release 2.1 layout fed from
the 12 bumps of a four-row L read 1.31% and 1.47%, and from the 8 of a
three-row L 1.46% and 1.62%, and release 2.1's global route used its
centre band to 9% and its busiest band to 48% (run record 24). Four
floorplans were placed and globally routed, and the outline was frozen on
the taller and narrower of the two that routed (run record 25). Its bands
and channels are split from the measured use, the channel of T3 is
14.8 um with a tap in every row piece, and 12 bumps fall inside the L.
Everything else is release 2.1's: the function, register map, latencies
and bench figures, the macro clock gates, 833 ps at SS, and release 1.0's
pin edges and order, at new positions on the shorter edges.

`make signoff RELEASE=3.0 RECORD=1`, run in a clean checkout of commit
`9ec9fc1` with an empty build folder and an empty HOME, built release 3.0
from the release 2.1 RTL to GDS and views and ended with SIGNOFF PASS
pti_3_0: 29 checks passed, `die_area_um2` 47,985.7 within its goal of
48,000 and `power_mw` 72.54 mW within 74.6, setup +51.5 ps at SS, hold
+12.4 ps at FF in both modes, IR drop 1.46% and 1.43% from its 12 bumps,
and every project check passed, among them the floorplan check with its
frozen box and a tap in every row piece and their failure cases, the
hand-off checks with release 1.0's pin order on each edge and layer and
the deparser in the new notch, the placement gate, the path groups at each
stage, the gate of each macro clock pin and the macro pin slews (run
record 26, 39 minutes). In the same checkout release 2.1 signed off
again with SIGNOFF PASS, its figures unchanged, every project check
passing and its 16 inputs now in the hash list, and so did release 2.0,
whose run now includes the proof of its mutant 4, and releases 1.2, 1.1
and 1.0, each with its figures and inputs unchanged and every project
check passing (run record 26). Releases 3.0, 2.1, 2.0, 1.2, 1.1 and 1.0
signed off again, with the same figures, from the release 4.0 checkout of
commit `fcce150` (run record 29).

![Routed layout of release 3.0](runs/layout_3_0.png)

**Release 2.1, the grade with its macro clocks gated, signed off.**
Release 2.1 is release 2.0 with each of the eleven SRAM macros behind its
own kit clock gate, laid out anew ([Specification section 18](doc/spec.rst),
run records 22 and 23). Each gate's enable is an OR of register outputs
that covers its macros' chip and write enables, with the pipe reset, and
`scan_en` opens every gate in shift. The release's own tree step hangs
each gate on the ungated tree net that gives the macro pin its 50 ps lead
and puts a driver of four or six times behind it, and its placement
constraints give every clock gate of the block its early clock. Over the
workload's stream window sign-off's `power_mw` reads 72.5 mW against the
goal of at most 74.6 mW of the locked `pti_2_1` limits, 10.4 mW below
release 2.0, and 41.1 mW against 71.9 mW over the light-load window from
the end of arming to the stream. Everything else is release 2.0's: the
function, register map, latencies and bench figures, 833 ps at SS, the
outline, pins and pin order. Proofs show each gate open at every edge
where its macro is enabled or written, and read data loaded only after a
read edge outside a reset, and an RTL proof matches every register and
output of release 2.0.

`make signoff RELEASE=2.1 RECORD=1`, run in a clean checkout of commit
`b8a441d` with an empty build folder and an empty HOME, built release 2.1
from its RTL to GDS and views and ended with SIGNOFF PASS: 29 checks
passed, `power_mw` 72.46 mW within its goal, and every project check
passed, among them the gate of each macro clock pin and its failure
cases, the macro pin slews, the placement gate, the path groups at each
stage, the gate and read data proofs with their planted faults, the RTL
proof against release 2.0, the four-state runs with the gates open, the
mutant proofs, the light-load window and the release inputs unchanged
(run record 23, 63 minutes). In the same checkout releases 2.0, 1.2, 1.1
and 1.0 signed off again with their inputs unchanged, each with SIGNOFF
PASS and every project check passing (run record 23). Release 2.1
signed off again, with the same figures, from the release 3.0 checkout of
commit `9ec9fc1` (run record 26) and from the release 4.0 checkout of
commit `fcce150` (run record 29).

![Routed layout of release 2.1](runs/layout_2_1.png)

**Release 1.2, signed off.** Release 1.2 is release 1.1 with the bridge
fix of release 2.0, made in metal alone on three spare cells of the bridge
group of the release 1.1 layout (run records 19 to 21,
[Specification section 17](doc/spec.rst)). It closes a fault of releases
1.0 and 1.1, now an erratum in the [release notes](doc/release_notes.rst)
and the [integration notes](doc/integration.rst) (section 16): a fabric
reset that falls in the half fabric cycle after a row's last-word address
edge lets the bridge write that row with a last word that was never
driven, at the shipped 909 ps against 2.5 ns too. Each bridge access takes
one more AHB wait state, as in release 2.0. The patch takes code 3 of the
bridge's two-bit state register, which the release 1.1 netlist leaves free
and decodes in full, so no flip-flop is added, and it was routed alone on
M2 and M3 against the held release 1.1 wiring: release 1.2 remakes the
masks of M2, V1, V2 and M3, 4 of the 109 layers of the release 1.1 GDS,
against 10 for release 1.1.

`make signoff RELEASE=1.2 RECORD=1`, run in a clean checkout of commit
`9a2ee56` with an empty build folder and an empty HOME, rebuilt releases
1.0 and 1.1 from their RTL, found the release 1.1 layout equal to its
committed digest of every mask layer, made and routed the patch, and
ended with SIGNOFF PASS: 30 checks passed, `frozen` among them, judged
against the release 1.1 layout (no cell added, moved or resized, 11 nets
rerouted, every layer from V3 up unchanged). Every project check passed,
among them the digests of releases 1.0 and 1.1, the state table, the
patched netlist's check, the splice's failure cases, the directed test on
the RTL and on both netlists, the bench's reset run at 2.727 ns failing on
release 1.1 and passing on 1.2, the RTL proof and the mutant proofs. In
the same checkout releases 1.1, 1.0 and 2.0 signed off again, each with
SIGNOFF PASS and every project check passing (run record 21), and all four
signed off once more from the release 2.1 checkout of commit `b8a441d`
(run record 23) and from the release 3.0 checkout of commit `9ec9fc1`
(run record 26).

Sign-off's `equiv` compares the patched netlist with the release 1.2 RTL
synthesized along the layout's own line (`make synth-1.2-incremental`):
the release 1.0 synthesis that the layout carries, with the next-state
logic of the registers that releases 1.1 and 1.2 change spliced in from
the synthesis of their RTL. Against the full release 1.2 synthesis, which
draws the CRC-8 of the shadow set index with other XOR cells, the command
leaves the eight index bits undecided. That kept `equiv` open on a tool row
in run record 20, and a second run of the same comparison in run record 21
gave the same result. `rtl` proves the patched netlist against the release
1.2 RTL, and `make check-patch-netlist` ties the patch to the full
synthesis too.

A sweep of the locked testbench's reset and bridge runs over 120 clock
points (`make bridge-sweep`, `runs/bridge_sweep.txt`) found no spoiled row
on releases 1.2 and 2.0, and every definite prediction for release 1.1
held, but the reset run's check that a capture follows the pipe reset
fails on all three releases once `fab_clk` is 3.516 or more pipe cycles
long. The bench's pipe model sends its last capture about 230 pipe edges
after an injection while the bench holds the pipe reset 64 fabric cycles,
so no design can pass there. The bench stays locked, and the item is open
in `signoff/pending` as a limit of the bench.

**Release 2.0, the 1.2 GHz grade `pti_1200`, signed off.** `pipe_clk` runs
at 833 ps at SS, with the function, register map, latencies, bench
figures, outline, pins and pin order of release 1.1, laid out anew (run
records 16 to 18, [Specification section 16](doc/spec.rst)). It was
signed off in run record 18 on commit `92ea556` and again from the
release checkouts of release 1.2 (run records 20 and 21) and of release
2.1 (run record 23, commit `b8a441d`), of release 3.0 (run record 26,
commit `9ec9fc1`) and of release 4.0 (run record 29, commit `fcce150`),
with SIGNOFF PASS and every
project check passing: the placement gate with its tree model, the
path groups at placement, after the tree and routed, the equivalence of
the grade's RTL with release 1.1, the miter proofs of its surviving
mutants, the release inputs unchanged, and the pins and pin order of
release 1.0 kept.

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
ahead of the retry select. The third change is the bridge fix that release
1.2 carries in metal: the bridge raises each request one fabric cycle
later. `make equiv-grade` proves the grade's RTL equal to release 1.1 at
806 of 807 compared points and shows that the bridge's state register,
listed as the one intended difference, is the only one. Releases 1.0 and
1.1 pass the locked testbench at 909 ps only because its reset trials
miss the fault's window there, by as little as 10 ps (run record 19); the
release 2.0 notes' margin of one pipe cycle was wrong and is corrected.

**Release 1.1, signed off** (run record 15, commit `47badb3`, and again
in run records 18, 20, 21, 23, 26 and 29, the last on commit `fcce150`). It adds `STATUS[5]` `STAGE_ERROR`, made in
metal and vias alone on ten spare cells of the release 1.0 layout, with 29
nets rerouted on M2 to M6 and every other layer and net held
(`make eco-layers`, sign-off's `frozen`). Its layout is now held by a
digest of its components and all 109 mask layers
(`eco/release_1_1.digest`, `make check-digest-1.1`), checked before the
release 1.2 patch and in the release runs of releases 1.1 and 1.2.
**Release 1.0** (run record 13, commit `401e55d`, and again in run records
18, 20, 21, 23, 26 and 29, the last on commit `fcce150`) is
built and signed off by `make signoff RELEASE=1.0`. The RTL, views and
sign-off configurations of all seven releases stay in the checkout, and
`make check-release-inputs` holds the 108 inputs of releases 1.0, 1.1,
1.2, 2.0, 2.1 and 3.0 to their committed hashes.

The releases deliver the routed block with its abstract, timing models,
constraints and pin order, committed in [handoff/](handoff) (release 1.1),
`handoff/release_1_0`, `handoff/release_1_2`, `handoff/grade_1200`,
`handoff/release_2_1`, `handoff/release_3_0` and `handoff/release_4_0`,
each compared by sign-off with the views that it rebuilds, and the kit
set-up script. The GDS, DEF, netlist and SPEF are rebuilt by
`make gds handoff` with the release's `RELEASE`. The
[release notes](doc/release_notes.rst) list the views, figures, known
limitations and open items, and the
[integration notes](doc/integration.rst) say how chip integration uses
them, with what differs at the top for the grade (section 13), for
release 1.2 (section 15), for release 2.1 (section 17), for release
3.0 (section 19) and for release 4.0 (section 20), each release's IR drop
beside what it leaves of the 2% for the package and bumps (section 9), the
points that sign-off's `rtl` check left to random cycles for each release
(section 18): the grade's clock, timing models, power and the
reset ports' bound, of which the top keeps about 697 ps for its reset tree
at 833 ps, and release 1.2's wait state and the bridge's clock range (any
ratio, `fab_clk` at 400 MHz or slower, any phase, against either grade's
`pipe_clk`), and release 2.1's power.

The outline of releases 1.0 to 2.1 is frozen at a bounding box of 259.200
by 209.520 um (54,308 um²), an L of 40,731 um² with a core of 38,724 um²,
and the locked limits of both grades hold it. Release 3.0's outline is its
own, 237.600 by 201.960 um (47,986 um²), an L of 35,989 um² with a core of
34,109 um², frozen at the end of its trial and held by the project's
floorplan check, which fails on a changed box. Release 4.0 keeps release
3.0's box, and its abstract's pins equal release 3.0's pin by pin (`make
check-pins-same RELEASE=4.0`).

What the sign-off rests on, and what stays an estimate: the SRAM views are
typical only, so paths through the macros and their power are estimates;
ASAP7 has no LVS deck, so LVS traced the GDS's metal to the cells' pins
without device extraction; the DRC deck ran on a sample of windows.

Open items, in `signoff/pending`: the testbench's capture check at clock
ratios of 3.516 and more (a limit of the locked bench), and release 4.0's
`gatesim` run of the resets test on the final netlist (a race of the
locked bench at coincident clock edges, above). None of the targets of
any release is open, release 2.1's power goal (72.5 of at most 74.6 mW),
release 3.0's bounding box (47,985.7 of at most 48,000 um²) and release
4.0's period (769 ps, +40.3 ps) and power goal (78.80 of at most 80.8 mW)
included. Release 4.0's own power analysis by stage reads 0.4% above
sign-off, and its tree stage gives the power of the cells that a placed
netlist lacks as measured, not scaled. The testbench cannot tell a faulty
capture gate from a good one, so only the two proofs hold the nine gates
to release 2.1's. The flow's repairs do not see the slew of nets that case
analysis holds constant, which sign-off judges; release 4.0's tree step
keeps delay cells off them, and sign-off's `electrical` check is the only
check of them. The integration notes' reset tree budgets of releases 1.1,
2.1 and 3.0 had counted the path inside the block without the
synchronizer's setup, and now give the bound's slack. The smallest margins are hold at the fast corner, +12.4 ps in
both modes in releases 1.x, 2.0 and 3.0 and +12.5 ps in release 2.1,
release 2.0's setup, +41.5 ps at SS, and release 3.0's box, 14 um² under
its goal. Release 3.0's pins keep release 1.0's order on each edge and
layer; where an M4 and an M6 pin of one bit pair stand nanometres apart
on their own track grids, their interleave in the combined order differs
from release 1.0's, and the check compares each layer's sequence. Its
trial global route, at release 2.1's reserve of 0.2 on M6, leaves a
one-track overflow on 9 gcell edges at T0's west edge, which the route
stage's reserve of 0.1 routes clean, and its placed crossing nets over T1
and T5 (967 and 882) are above the plan's 700. Its sign-off leaves the
checks of the RTL itself to release 2.1's run of the same checkout, since
the RTL is unchanged. The timing models
cannot carry the reset ports' bound, which the top applies as the
integration notes say. The mutant figures rest on the check's time-bounded
analysis, and miter proofs (`make formal-mutants`, with `RELEASE=2.0`,
`2.1` or `1.2`) show that the survivors leave the block's ports unchanged;
the proof of release 2.0's mutant 4 was added after its release run of
run record 23 and ran in its release run of run record 26. Sign-off's `rtl` check leaves the eight bits of the shadow
set index to random cycles on every release (integration notes, section
18).
The grade's placed crossing nets over T1 and T5 (834 and 782) are above
the plan's 700, with routing clean. Release 2.0's placement gate models the
macros' clock lead and the skew but not the clock gates' early clock:
after the tree the clock gate enables read 130 ps and the expected read
94 ps below their figures at placement, and the route stage's repair
brought them to +47.4 and +70.1 ps. Release 2.1's placement constraints
give every clock gate its early clock, and none of its groups reads more
than 22 ps less after the tree than at placement. Its mask macro gate is
open in 0.811 of the stream cycles against the macro's 0.749, since its
enable is a plain OR of registers, and its gate proofs hold `scan_en` low
at a capture buffer depth of 4 (release notes, Known Limitations). The flow's equivalence checker gave no
answer on the patched netlists of releases 1.1 and 1.2 and refused RTL
against RTL, so sign-off's `equiv` and `rtl` checks and the EQY proofs
take their place ([tools/README.rst](tools/README.rst)). The locked
testbench's bridge run
cannot see a register write spoiled by a stale word (its only reset during
a transfer meets a register write whose stale word it accepts), and the
register-write form of the erratum was found by reading the RTL, not by a
run. No top has routed to the abstract's pins yet.

## Targets and Results

The figures are those of the release runs of run record 23 (commit
`b8a441d`) unless the last column says otherwise, and those of release
3.0 come from its release run of run record 26 (commit `9ec9fc1`) and
those of release 4.0 from its release run of run record 29 (commit
`fcce150`). Releases 1.1 and 2.0
read the same figures as in run records 15 and 18 but for the mutants
(the check's analysis is time-bounded and draws anew), release 1.2,
whose change touches only `fab_clk` paths of the bridge, those of release
1.1, and release 2.1 those of its trial sign-off in run record 22.

| Target | Goal | Release 1.1, 1.1 GHz | Release 1.2, 1.1 GHz | Release 2.0, 1.2 GHz | Release 2.1, 1.2 GHz | Release 3.0, 1.2 GHz | Release 4.0, 1.3 GHz | From |
|---|---|---|---|---|---|---|---|---|
| `pipe_clk` at SS, 0.63 V, 100 C | 909 ps (1.x), 833 ps (2.x, 3.0), 769 ps (4.0) | setup slack +31.9 ps | setup slack +31.9 ps | setup slack +41.5 ps | setup slack +68.3 ps | setup slack +51.5 ps | setup slack +40.3 ps at 769 ps | sign-off slack |
| `fab_clk` | 400 MHz, asynchronous | met at every corner | met at every corner; the patch's paths +1,989.8 ps at SS | met at every corner | met at every corner | met at every corner | met at every corner | sign-off slack; `build/pti/eco_1_2/new_paths.rpt` |
| Hold, every mode and corner | not negative; at least 10 ps at FF for the chip top | +12.4 ps at FF in func and shift | +12.4 ps at FF; the patch's paths +65.3 ps or more | +12.4 ps at FF in func and shift | +12.5 ps at FF in func and shift | +12.4 ps at FF in func and shift | +12.4 ps at FF in func and shift | sign-off slack |
| Bridge request crossing | within one `pipe_clk` period | met | +687.5 ps of its 909 ps bound, net unchanged | met | met | met | met, bound 769 ps | sign-off exceptions; `request_crossing_ss.rpt` |
| Placement gate (2.x) | every path group at or above zero under the tree model | | | worst group +105.2 ps | worst group +61.2 ps, every clock gate's early clock modelled | worst group +45.4 ps, every clock gate's early clock modelled | worst group +47.1 ps, each capture gate's own lead modelled | `make check-placement-gate RELEASE=2.0`, `2.1`, `3.0` or `4.0` |
| Scan shift | 100 MHz on 8 chains, equal within one flop | chains of 1,383 and 1,384, shift intact | chains unchanged, shift intact | chains of 1,383 and 1,384, shift intact | chains of 1,383 and 1,384, shift intact | chains of 1,383 and 1,384, shift intact | chains of 1,383 and 1,384, shift intact | sign-off slack; `make scan-sim` |
| Function | that of release 1.1 (1.2 and 2.0: with the bridge fix) | patched netlist equal to the RTL | RTL equal to release 1.1 but the listed bridge state (806 of 807 points); netlist equal to its RTL and to the spliced synthesis | RTL equal to release 1.1 but the listed bridge state (806 of 807 points); netlist equal to its RTL | RTL equal to release 2.0 but the 22 listed gate enables and macro clock pins (818 points); netlist equal to its RTL | release 2.1's RTL, unchanged; netlist equal to its RTL | RTL equal to release 2.1 but the 8 listed part clock pins (870 points); the nine gated clocks equal release 2.1's; netlist equal to its RTL | sign-off equiv, rtl; `make equiv-1.2`, `make equiv-grade`, `make equiv-4.0`, `make proof-capture-gates-4.0` |
| Bridge reset fault | a fabric reset leaves a row old or new | fails in the window (erratum) | no spoiled row: directed test 154 of 154 steps, netlist 6 of 6, sweep 120 points | no spoiled row: directed test 154 of 154, sweep 120 points | the release 2.0 bridge, unchanged | the release 2.0 bridge, unchanged | the release 2.0 bridge, unchanged | `make bridge-reset`, `make bridge-reset-netlist-1.2`, `make bridge-sweep` |
| Change in metal (1.2) | metal only, fewer masks better | | 3 spare gates, no flip-flop, 11 nets rerouted; masks M2, V1, V2, M3; 0 cells added, moved or resized | |  | |  | sign-off frozen; `make eco-1.2-masks` |
| Clock uncertainty, port budgets, derates | as specified | met | met | met | met | met | met | sign-off sdc and clocks |
| Inject and shadow latency | exactly 6 cycles each | 6 and 6 | 6 and 6 | 6 and 6 | 6 and 6 | 6 and 6 | 6 and 6 | bench `+test=workload` |
| Injection interval | at most 16 slots | 16 | 16 | 16 | 16 | 16 | 16 | bench `+test=workload` |
| Checks per injection | at least 12 | 12 | 12 | 12 | 12 | 12 | 12 | bench `+test=workload` |
| Capture overflows | 0 | 0 | 0 | 0 | 0 | 0 | 0 | bench `+test=workload` |
| SLVT share | at most 32% of cells | 3.3% | 3.3% | 2.6% | 2.35% | 2.77% | 6.05% | `make check-slvt` |
| Outline, pins, pin order | L of 54,307 to 54,308 um² (3.0: at most 48,000 um²); pins and order of release 1.0 | 54,307.6 um²; kept | 54,307.6 um²; kept | 54,307.6 um²; kept | 54,307.6 um²; kept | its own L (3.0): 237.600 x 201.960 um, 47,985.7 um² of at most 48,000; utilization 0.565 at the floorplan, 0.618 routed; edges and order of release 1.0 on each layer at new positions | release 3.0's L, 47,985.7 um²; every pin equal to release 3.0's | sign-off goals; `make check-pins-kept`, `make check-pins-same` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | signals M2 to M7 | sign-off routing |
| Static IR drop | at most 2% per rail | 0.97% VDD, 1.02% VSS | 0.97% VDD, 1.02% VSS | 1.19% VDD, 1.13% VSS | 1.24% VDD, 1.30% VSS | 1.46% VDD, 1.43% VSS, 12 bumps | 1.34% VDD, 1.45% VSS, 12 bumps | sign-off ir |
| DRC, LVS | clean | 0 violations; LVS by metal trace | 0 violations; LVS by metal trace | 0 violations; LVS by metal trace | 0 violations; LVS by metal trace | 0 violations; LVS by metal trace | 0 violations; LVS by metal trace | sign-off drc, lvs |
| Size | about 50,000 instances planned; ceiling 100,000 | 24,067 synthesized cells | 24,421 cells in the spliced synthesis (24,039 in the full one) | 23,801 synthesized cells, 33,630 placed | 23,764 synthesized cells, 33,623 placed | 23,764 synthesized cells, 33,571 placed | 23,702 synthesized cells | sign-off size, placement |
| Power at TT, workload | (macros 2.5 and 1.2 mW at 1.1 GHz, 2.73 and 1.31 mW at 1.2 GHz) | 76.3 mW (macros 61.9) | 76.3 mW | 82.9 mW (macros 67.3) | 72.5 mW (macros 56.8) | 72.5 mW | 78.8 mW (macros 61.0) | sign-off power, an estimate |
| Power goal (2.1, 3.0, 4.0) | at most 74.6 mW at TT over the stream window (4.0: 80.8 mW) | | | 82.9 mW | 72.5 mW; light window 41.1 mW (2.0: 71.9 mW) | 72.54 mW, light window not measured | 78.80 mW; placement 74.52 mW against a bar of 76.4 mW | sign-off power and goals; `make power-light`, `make power-stages` |
| Macro clock gates (2.1, 3.0) | each macro pin behind its own gate; clock pin slew within 60 ps at TT | | | | every pin gated; at most 36.5 ps at TT, 53.3 ps at SS | every pin gated; at most 41.0 ps at TT, 62.0 ps at SS | every pin gated; at most 37.2 ps at TT, 54.0 ps at SS | `make check-macro-gates`, `make macro-clock-slew` |
| Coverage | 90% lines and branches | 99.1% and 98.3% | 99.6% and 98.7% | 99.6% and 98.7% | 99.6% and 98.7% | 99.6% and 98.7% | 99.6% and 98.7% | sign-off coverage |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 (28 of 30 and 20 of 20 in run record 18) | 27 of 30, 19 of 20; survivors 4, 21, 24, 109 proved unobservable | 27 of 30, 19 of 20; survivors 4, 21, 24, 109 proved unobservable (4 after the release run) | 28 of 30, 20 of 20; survivors 21, 24 proved unobservable | 28 of 30, 20 of 20; survivors 21, 24, those of release 2.1, proved unobservable | 28 of 30, 20 of 20; survivors 21, 24 proved unobservable | sign-off mutants; `make formal-mutants` |
| Hand-off views | equal to the routed block | rebuilt equal; models within 1.11 and 1.23 ps | rebuilt equal (`handoff/release_1_2`) | rebuilt equal; models within 1.23 ps (SS) and 0.63 ps (FF) | rebuilt equal (`handoff/release_2_1`); models within 1.10 ps (SS) and 0.62 ps (FF) | rebuilt equal (`handoff/release_3_0`); models within 1.40 ps (SS) and 0.69 ps (FF) | rebuilt equal (`handoff/release_4_0`); models within 1.80 ps (SS) and 0.72 ps (FF) | sign-off rebuilt; `make check-handoff` |
| Release inputs | releases 1.0, 1.1, 1.2 and 2.0 unchanged (3.0: and 2.1) | 1.0 and 1.1 layouts equal to their digests | 74 inputs equal to their hashes; 1.1 layout equal to its digest of 109 layers | 74 inputs equal to their hashes | 85 inputs equal to their hashes | 101 inputs of releases 1.0 to 2.1 equal to their hashes | 108 inputs of releases 1.0 to 3.0 equal to their hashes | `make check-release-inputs`, `make check-digest`, `make check-digest-1.1` |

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
miter proofs SymbiYosys (`sby`) with Yosys and Z3, and the proofs of the
grade's and release 1.2's RTL against release 1.1, and of release 2.1's
against release 2.0, EQY (`eqy`) with Yosys,
ABC and Z3.

## Use

The test command, which CI runs, is:

    make ci

It checks first that the release inputs are unchanged (with the check's
failure case), then runs the function checks of the sign-off command for
releases 1.1, 1.2, 2.0, 2.1 and 4.0 (lock, design, bench, coverage, mutants)
and for release 1.0 (lock, design, bench), and the capture run at depths
2, 3 and 4, side by side. After the kit of each build folder is made, the
rest runs in four lanes side by side, each in output folders of its own:

* the grade's and release 1.2's RTL against release 1.1 and the miter
  proofs of the surviving mutants of releases 1.1, 1.2 and 2.0, each with
  its failure cases;
* release 2.1's proofs of its macro gates and read data loads, its RTL
  against release 2.0, its four-state runs with the gates as written and
  forced open, and the proofs of its surviving mutants, each with its
  failure cases; then the directed test of a fabric reset across a
  last-word write on releases 1.1, 1.2 and 2.0, the bench's reset run at
  2.727 ns on releases 1.1 and 1.2, the RTL four-state check, and the
  stage error test on the release 1.0 RTL and on thirteen faulty copies
  of the release 1.1 RTL;
* the withdrawn-macro case, synthesis of releases 1.0 and 1.1, the layout
  through global placement, the floorplan and scan check with its failure
  cases, the early sign-off on the placed design, the pins kept from
  release 1.0, the project's netlist checks and their failure cases, and
  equivalence of the placed netlist with the RTL; then the grade and
  release 2.1, each synthesized and placed in its own build folder, with
  its floorplan check, placement gate and its failure case, early
  sign-off, kept pins and placed netlist equivalence; and release 3.0 in
  its smaller slot, synthesized and placed in its own build folder, with
  its floorplan check and its failure cases (a widened box, a row piece
  without a tap) and early sign-off;
* release 4.0, synthesized and placed in its own build folder, with its
  floorplan check and its failure cases, its placement gate and its
  failure case, early sign-off and placed netlist equivalence, then its
  RTL against release 2.1 and the proofs of its nine capture gates, each
  with its failure cases. Its function run (lock, design, bench,
  coverage, mutants on the release 4.0 RTL at 769 ps) runs with the
  others before the lanes.

From a fresh clone of commit `fcce150` with an empty HOME, beside the
release 4.0 and 3.0 runs of run record 29, it passed all 78 steps in
31.4 minutes (1,886 s), 17 of them for the function runs side by side.

From a fresh clone of commit `9ec9fc1` with an empty HOME, beside the
release 3.0 run of run record 26, before release 4.0's steps, it passed all 65 steps in 34.8 minutes
(2,086 s), release 3.0's synthesis, placement, floorplan check with its
failure cases and early sign-off among them. Before those steps were
added, from a fresh clone of commit `2fedd93` alone on the machine, it
passed all 60 steps in 25.0 minutes (1,500 s): 13 minutes for
the function runs side by side and 11 for the lanes, whose longest, the
proofs against release 1.1, took 660 s. From a fresh clone of commit
`36542b6` it passed in 30.9 minutes (1,851 s) beside the release 2.0 run
of run record 23: 17 minutes for the function runs side by side and 13
for the lanes. The same steps one after the other, from a fresh clone of
`b8a441d`, took 46.6 minutes (2,793 s) beside the release 2.1 run, of
which 29 minutes came after the function runs (run record 23).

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
| `make signoff RELEASE=4.0` | Release 4.0 in `build/release_4_0`: the rebuild from its RTL to GDS and views, the sign-off command with `signoff/pti_4_0.toml`, release 3.0's layout checks, the checks below and release 2.1's RTL checks on its RTL |
| `make measure-3.0-groups RELEASE=3.0`, `make measure-3.0-power RELEASE=3.0` | Release 3.0's layout at 769 ps: path groups at placement, after the tree and routed at 833 and 769 ps; sign-off's power and IR checks with the grade's limits and the power of the cells that a placed netlist lacks |
| `make gate-leads` | Each clock gate's lead over its registers after the tree at SS (releases 3.0 and 4.0) |
| `make power-stages`, `make power-stages-negative` | Release 4.0's power at TT at placement, after the tree, after hold repair and final, with its sign-off run's activity, against the placement bar and the goal; then the check against a 1 mW bar |
| `make slvt-hold-stages` | The SLVT share and hold at each stage of release 4.0 |
| `make check-pins-same`, `make check-pins-same-negative` | Release 4.0's abstract against release 3.0's pin by pin; then the check on a moved, a dropped and an extra pin and a cut file |
| `make gatesim-resets` | The locked testbench's resets run on release 4.0's final netlist in the four-state simulator, as locked and with the fabric clock 1 ps later |
| `make equiv-4.0`, `make proof-capture-gates-4.0`, `make sim-4.0-gates-open` | Release 4.0's RTL against release 2.1, its nine gated clocks against release 2.1's, and its testbench runs with every macro gate open, each with a `-negative` failure case |
| `make check-release-inputs`, `make check-release-inputs-negative` | The release inputs against `eco/release_inputs.sha256`; then the check on changed copies |
| `make signoff RELEASE=1.2` | Release 1.2: the rebuild of releases 1.0 and 1.1, the digest check of the release 1.1 layout, the patch, its route against the held wiring, the GDS and views, the sign-off command with `signoff/pti_1_2.toml`, and the project's checks with those below |
| `make eco-1.2`, `make picture-eco-1.2` | The release 1.2 change on the release 1.1 layout; a picture of the patch |
| `make check-digest-1.1`, `make check-digest-1.1-negative` | The release 1.1 layout against `eco/release_1_1.digest`, components and all 109 mask layers; then the check on eight spoiled layouts, a moved patch wire among them |
| `make eco-1.2-masks`, `make eco-1.2-layers` | The layers that release 1.2 remakes against the release 1.1 digest and GDS, failing on a held layer |
| `make check-state-table`, `make check-patch-netlist`, `make check-eco-1.2-negative` | The bridge state table of the release 1.1 and patched netlists; the patch's pins and the bridge registers against the 1.2 synthesis; the patch stage on four faulty patch lists |
| `make synth-1.2-incremental`, `make check-splice-negative` | The reference netlist of release 1.2's `equiv`: the release 1.0 synthesis with the registers of releases 1.1 and 1.2 spliced in from their syntheses; then the splice on two faulty inputs |
| `make bridge-reset`, `make bridge-reset-netlist NETLIST=... EXPECT=pass\|fail` | The directed test of a fabric reset across a last-word write on the RTL of releases 1.1, 1.2 and 2.0, or on a netlist |
| `make bridge-sweep`, `make resets-2727-negative` | The locked bench's reset and bridge runs over 120 clock points against their prediction (outside CI, about 10 minutes); the bench's reset run at 2.727 ns, failing on release 1.1 and passing on 1.2 |
| `make equiv-1.2`, `make equiv-1.2-negative` | The release 1.2 RTL against release 1.1 and its bridge against release 2.0's; then the same with a changed bit |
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
