..
   ===========================================================================
   release_notes.rst  Release notes of the PTI hand-off
   ===========================================================================

==============================================
Packet-Trace Replay Injector: Release Notes
==============================================

1 Changes in Every Release
==========================

Every release, from 1.0 to 4.0, carries three changes of the RTL and is
laid out anew from it (Specification, section 21). Both six-cycle
latencies, the register map and every bench figure are unchanged. The
changes are listed below.

* The scheduler forms an injection's entry at its acceptance from the
  ``BASE``, ``COUNT`` and test pointer of that edge. A ``TESTS`` write
  while armed acts at the next injection, a pointer at or beyond a smaller
  ``COUNT`` restarts the list at test 0, and the pointer returns to 0
  after the last test of the list (Interface, section 3.1). Before, the
  first injection after such a write could send an entry of the old list.
* A pipe reset that acts at the edge where an injection's output register
  would load leaves ``inj_entry`` and ``inj_data`` as they were, as the
  Interface (section 1) requires. Before, they could change while
  ``inj_valid`` fell.
* The bridge of releases 1.2 to 4.0, with its ``SETTLE`` state, is now
  that of releases 1.0 and 1.1 as well. A fabric reset that falls after a
  last-word or register write's address edge and before the master drives
  its data writes nothing, in every release. Each bridge access of
  releases 1.0 and 1.1 takes one more AHB wait state than before, and
  software on them no longer rewrites a row or register after a fabric
  reset.

Every release is a layout of its own RTL, and none is a change in metal.
Release 1.0 is laid out in ``build/pti``, releases 1.1 and 1.2 in one
layout of the release 1.1 RTL in ``build/release_1_1``, and the other
releases in their own folders. Releases 1.0 and 1.1 keep their outline,
pins and pin order, and release 1.2 keeps its sign-off configuration and
takes release 1.1's views in ``handoff/``. Release 4.0's route keeps
no reserve on M6. Every release's views are built again from its new
layout, and every release also delivers the shift timing models of
section 9.

The project adds directed tests of the injection rules on every release's
RTL (``make inject-rules``), with the RTL before the change as their
failing case (``make inject-rules-negative``), and a register form of the
fabric reset test (``make bridge-reset``), which also runs on a release's
final netlist (``make bridge-reset-final``). Releases 2.0 and 3.0 repair
hold on the routed layout on OpenRCX's parasitics, the extraction that
sign-off times (Specification, section 21.2): release 3.0's repair on the
router's extraction had left 9.7 ps at FF, under the 10 ps that the block
keeps for the chip top, and release 2.0's new layout had broken sign-off's
slew limit at two clock gate enables of its scan enable tree, which its
repair now mends with a larger buffer. Every release was signed off on
its new layout with SIGNOFF PASS from a clean checkout of commit
``8e49927`` (run record 31), with the figures below. The figures of the
sections below are those of the runs that they name.

=======  ===========  ==========  ==========  ======================
Release  Setup at SS  Hold at FF  Power (mW)  IR drop, VDD and VSS
=======  ===========  ==========  ==========  ======================
1.0      +39.3 ps     +12.7 ps    76.17       1.12%, 1.22%
1.1      +67.0 ps     +12.1 ps    76.30       1.02%, 1.15%
1.2      +67.0 ps     +12.1 ps    76.30       1.02%, 1.15%
2.0      +42.6 ps     +13.9 ps    83.14       1.08%, 1.21%
2.1      +64.3 ps     +12.3 ps    72.38       1.08%, 1.21%
3.0      +26.1 ps     +13.1 ps    72.38       1.17%, 1.14%
4.0      +44.9 ps     +12.5 ps    78.92       1.16%, 1.24%
=======  ===========  ==========  ==========  ======================

2 Release 4.0
=============

Release 4.0 is the 1.3 GHz grade in release 3.0's slot: release 3.0 with
``pipe_clk`` at 769 ps at SS. The top takes it in release 3.0's place
unchanged, since its outline, notch, bumps and every pin's name, layer,
shape and position equal release 3.0's. The function, the register map,
both six-cycle latencies, every bench figure and the macro clock gates
are release 2.1's, so software and the pipe see no change but the clock.
One RTL change was made for timing: the capture gate over the debug input
register is split into one gate for each slice's 128 bits and one for the
tag, each by its part of the west strip, which brought its enable from
-13.2 ps to +40.3 ps at 769 ps (Specification, section 20). The north row
of macros moves 1.3 um down for the route, so every mask is new. Releases
1.0 to 3.0 stay in the checkout, with their inputs unchanged. The figures,
from the release run of run record 29, are listed below.

================================  ==========================================
Figure                            Release 4.0
================================  ==========================================
``pipe_clk``                      769 ps at SS (1.3 GHz)
Setup slack, ``func`` at SS       +40.3 ps
Hold slack at FF, both modes      +12.4 ps
Power at TT, stream window        78.8 mW (goal at most 80.8 mW)
Static IR drop, VDD and VSS       1.34% and 1.45% (limit 2%), 12 bumps
Bounding box                      237.600 x 201.960 um, 47,986 um² (goal at
                                  most 48,000 um²)
SLVT share                        6.05% (limit 32%)
Macro clock pin slew, TT and SS   at most 37.2 ps and 54.0 ps
Coverage, lines and branches      99.6% and 98.7%
Mutants caught                    28 of 30, 20 of 20 in control
Inject and shadow latency         6 and 6 cycles
DRC markers judged                0
================================  ==========================================

The release run ends with sign-off OPEN, not PASS, on one item that is
listed in ``signoff/pending``: the locked testbench's resets run on the
final netlist, in sign-off's two-state simulation, reads ``scan_out`` in
the time step in which the run drops ``scan_mode``, because at 0.770 ns in
the simulator a ``pipe_clk`` edge falls on the ``fab_clk`` edge of that
change (run record 28). The same netlist passes the run in the team's
four-state simulator as locked and with the fabric clock 1 ps later
(``make gatesim-resets RELEASE=4.0``). Every other check of sign-off and
of the project passed. On the layout of section 1 the locked bench's
resets run passes on the final netlist, the pending item is removed, and
release 4.0 signs off with SIGNOFF PASS (run records 30 and 31).

The views are committed in ``handoff/release_4_0/`` and rebuilt by
``make handoff RELEASE=4.0``, and the routed layout is
``build/release_4_0/pti/final/pti.gds`` and ``pti.def``. The Integration
notes (section 20) list what the top changes: the clock, the reset tree
budget, the timing models, the power and the drop.

3 Release 3.0
=============

Release 3.0 is release 2.1 in a smaller slot. Its bounding box is 237.600
by 201.960 um, 47,986 um² against release 2.1's 54,308 um² (11.6% less),
with the northeast quarter notched for the deparser as before. The RTL and
design file are release 2.1's, so the function, the register map, both
six-cycle latencies, every bench figure, the macro clock gates and the
power are those of release 2.1, and software and the pipe see no change.
The block is laid out anew in the new outline, so every mask and the
abstract are new, and the top must place it again (Specification, section
19). Release 2.1 stays in the checkout and is still signed off from it.

The pins keep release 1.0's edges and interfaces, and the pins on each
layer of each edge keep its order, at positions spread along the shorter
edges. The west arm keeps its two rows of four trace macros. The channels
beside T0 and between T1 and T2 stay at 16.2 um and the channel of T3 is
14.8 um, and the bands above, between and below the rows were split from
the measured use of release 2.1's routing (8.6, 7.0 and 14.0 um). Twelve
bumps fall inside the new L. The figures, from the sign-off of run record
26, are listed below.

================================  ==========================================
Figure                            Release 3.0
================================  ==========================================
Bounding box                      237.600 x 201.960 um, 47,986 um² (goal at
                                  most 48,000 um²)
Utilization of the L core         0.565 at the floorplan, 0.618 routed
Power at TT, stream window        72.5 mW (goal at most 74.6 mW)
Setup slack, ``func`` at SS       +51.5 ps (833 ps period)
Hold slack at FF, both modes      +12.4 ps
Static IR drop, VDD and VSS       1.46% and 1.43% (limit 2%), 12 bumps
Macro clock pin slew, TT and SS   at most 41.0 ps and 62.0 ps
Cell area                         6,321 um²
Synthesized cells                 23,764
SLVT share                        2.77% (limit 32%)
Coverage, lines and branches      99.6% and 98.7%
Mutants caught                    28 of 30, 20 of 20 in control
Inject and shadow latency         6 and 6 cycles
DRC markers judged                0
================================  ==========================================

The views are committed in ``handoff/release_3_0/`` and rebuilt by
``make handoff RELEASE=3.0``, and the routed layout is
``build/release_3_0/pti/final/pti.gds`` and ``pti.def``. The Integration
notes (section 19) list what the top changes to place release 3.0: the
new slot and notch, the pin spans and pitch on each edge, the bumps, the
power and the drop.

4 Release 2.1
=============

Release 2.1 is release 2.0, the 1.2 GHz grade, with the clock of each of
its eleven SRAM macros gated. ``pipe_clk`` runs at 833 ps at SS, and the
function, the register map with ``STATUS[5]``, both six-cycle latencies,
every bench figure, the outline, and the pins and pin order of release 1.0
are those of release 2.0. Software and the pipe see no change. It is laid
out anew, so every mask differs from release 2.0, which stays in the
checkout and is still signed off from it (Specification, section 18).

Each macro sits behind its own kit clock gate, whose enable is an OR of
register outputs that covers the macro's chip and write enables (an inject
read, a pending expected read, a bridge load, a lookup at edge 1) and the
pipe reset. ``scan_en`` opens every gate in shift. Over the workload's
stream window the macro clocks run at 0.811 of the ``pipe_clk`` edges
(trace and mask macros) and 0.250 (shadow ways), and sign-off's power
figure falls from 82.9 to 72.5 mW, against a goal of at most 74.6 mW. At
light load, from the end of arming to the stream, it falls from 71.9 to
41.1 mW. The figures, from the sign-off of run record 23, are listed below.

================================  ==========================================
Figure                            Release 2.1
================================  ==========================================
Power at TT, stream window        72.5 mW (goal at most 74.6 mW; release
                                  2.0 82.9 mW), macros 56.8 mW
Power at TT, light window         41.1 mW (release 2.0 71.9 mW), reported
Setup slack, ``func`` at SS       +68.3 ps (833 ps period)
Hold slack at FF, both modes      +12.5 ps
Static IR drop, VDD and VSS       1.24% and 1.30% (limit 2%)
Macro clock pin slew, TT and SS   at most 36.5 ps and 53.3 ps
Cell area                         6,172 um²
Synthesized cells                 23,764
SLVT share                        2.35% (limit 32%)
Coverage, lines and branches      99.6% and 98.7%
Mutants caught                    28 of 30, 20 of 20 in control
Inject and shadow latency         6 and 6 cycles
DRC markers judged                0
================================  ==========================================

Proofs show each gate open at every edge where its macro is enabled or
written, and every register that takes read data loading it only after a
read edge outside a reset, with loads during a reset never used. An RTL
proof matches every register and output of release 2.0, with the gate
enables and macro clock pins as the only differences. The locked
testbench passes all its runs, and its four-state runs pass also with
every macro gate forced open, where the macro model's X still shows a
misuse.

The views are committed in ``handoff/release_2_1/`` and rebuilt by
``make handoff RELEASE=2.1``, and the routed layout is
``build/release_2_1/pti/final/pti.gds`` and ``pti.def``. The Integration
notes (section 17) list what the top must take from release 2.1, and
their section 18 the points that sign-off's ``rtl`` check left to random
cycles: the eight bits of the shadow set index, as on every release.

5 Release 1.2
=============

Release 1.2 is the release 1.1 RTL and layout, signed off under a
configuration of its own (Specification, section 17). It runs at the
1.1 GHz grade, with ``pipe_clk`` at 909 ps at SS, under the locked ``pti``
limits and with the outline, pins and pin order of release 1.0. The
function, the register map with ``STATUS[5]``, both six-cycle latencies,
the wait states and every bench figure are those of release 1.1. Its
design file adds the locked testbench's reset run with ``fab_clk`` at
2.727 ns.

Release 1.2 was first made as a change in metal on the release 1.1 layout,
to give it the ``SETTLE`` state of the release 2.0 bridge (Run 19: Release
1.2 Change in Metal, run records 20 and 21). That bridge is now the RTL
of every release (section 1), so the RTL of release 1.2 is that of release
1.1 and the two releases are one layout.

Release 1.2's views are those of release 1.1 in ``handoff/``, which its
sign-off holds equal to the views that ``make handoff RELEASE=1.2`` builds
from the release 1.1 layout. The
routed layout is ``build/release_1_1/pti/final/pti.gds`` and ``pti.def``,
and the netlist and parasitics are written to
``build/release_1_1/pti/handoff/``. The Integration notes (section 15)
list what the top takes from release 1.2.

6 Release 2.0, Grade pti_1200
=============================

Release 2.0 is the 1.2 GHz grade of the PTI, ``pti_1200``, for the
switch's faster bin. ``pipe_clk`` runs at 833 ps at SS, 0.63 V, 100 C, and
everything else that the pipe sees is that of release 1.1: the function,
the register map with ``STATUS[5]``, both six-cycle latencies, every bench
figure, the outline, and the pins and pin order of release 1.0. It is laid
out anew from its own RTL, so every mask differs from releases 1.0 and
1.1, which stay in the checkout and are still signed off from it
(Specification, section 16).

Two units differ from release 1.1. The shadow set index is written as
its parity matrix, and the expected read address is summed ahead of the
retry select. Neither is seen at the ports. The grade first carried a
bridge that raises each request one fabric cycle later, after the locked
testbench found at 833 ps that a fabric reset falling as the master hands
over a row's last word could write that row with a last word that was
never driven (Run 17: Grade pti_1200). That bridge is now the RTL of every
release (section 1).

Release 2.0 was signed off by ``make signoff RELEASE=2.0 RECORD=1`` in a
clean checkout of commit ``92ea556`` with an empty build folder (Run 18:
Release 2.0), which ended with SIGNOFF PASS under the grade's locked
limits and with every project check passing. Releases 1.1 and 1.0 were
signed off again from the same checkout. Its figures are listed below.

================================  ==========================================
Figure                            Release 2.0
================================  ==========================================
Setup slack, ``func`` at SS       +41.5 ps (833 ps period)
Hold slack at FF, both modes      +12.4 ps
Static IR drop, VDD and VSS       1.19% and 1.13% (limit 2%)
Power at TT, workload run         82.9 mW (estimate, macros 67.3 mW)
Cell area                         6,134 um²
Instances without fill            40,062, of which 450 spare cells
Synthesized cells                 23,801
SLVT share                        2.6% (limit 32%)
Coverage, lines and branches      99.6% and 98.7%
Mutants caught                    28 of 30, 19 of 20 in control
Inject and shadow latency         6 and 6 cycles
DRC markers judged                0
================================  ==========================================

The views are committed in ``handoff/grade_1200/`` (abstract, timing
models at SS, TT and FF, constraints and pin order), and the routed layout
is ``build/grade_1200/pti/final/pti.gds`` and ``pti.def``. The Integration
notes (section 13) list what differs at the top: the clock, the timing
models, the reset ports' bound and the power.

7 Release 1.1
=============

Release 1.1 is the first functional change to the PTI after the sign-off
of release 1.0. It adds the sticky ``STAGE_ERROR`` bit to ``STATUS``,
listed below, and changes nothing else that is seen at the ports and
registers.

========  ======  ===========  ================================================
Register  Bits    Name         Function
========  ======  ===========  ================================================
STATUS    [5]     STAGE_ERROR  Sticky, set by a capture of stage 12 to 15.
                               Cleared by ``CLEAR`` bit 2 and a pipe reset
========  ======  ===========  ================================================

A capture sampled with ``dbg_valid`` high, the capture enable set and
``dbg_stage`` above 11 sets the bit. A capture in the cycle of a capture
enable clear (a ``CLEAR`` bit 0 write) is ignored and does not set it, as
for any capture. ``CLEAR`` bit 2 clears the bit together with the
counters, ``DROPS`` and ``CAPTURE_OVERFLOW``, and wins over a setting
capture in the same cycle. A fabric reset leaves the bit. Apart from
setting the bit, such a capture is ignored as in release 1.0. It is not
buffered, checked, counted, dropped or logged. The Interface (sections
3.2, 4.3 and 5.2) gives the rules in full, and the Specification (section
9.1) says how the release 1.1 RTL is kept apart from that of release 1.0.

For software, the bit tells a pipe that sends bad stage numbers from one
that sends no captures at all, because neither changes the counters or
the log. Software should clear it with the counters before a test and read
it with ``STATUS`` afterwards. Release 1.0 reads bit 5 as 0, so software
written for release 1.0 is unaffected. The block has no release register,
and on release 1.0 a 0 in bit 5 does not show that every capture had a
valid stage, so software that runs on both releases must be told which
release the chip carries.

The change was first made in metal and vias alone on ten spare cells of
the release 1.0 layout (Run 14: Stage-Error Change). Release 1.1 is now
laid out from its own RTL (section 1), with the abstract's pins and the
pin order of release 1.0.

Release 1.1 was signed off by ``make signoff RECORD=1`` in a clean checkout
of commit ``47badb3`` with an empty build folder (Run 15: Release 1.1),
which ended with SIGNOFF PASS, its ``frozen`` check judged against the
release 1.0 layout, and with every project check passing. The figures of
that run, on the layout of the change in metal, are listed below. Release
1.0 was signed off again from the same checkout.

================================  ==========================================
Figure                            Release 1.1
================================  ==========================================
Setup slack, ``func`` at SS       +31.9 ps (909 ps period)
Hold slack at FF, both modes      +12.4 ps
New paths, flow's timing          Setup +22.7 ps or more, hold +44.7 ps or
                                  more
Static IR drop, VDD and VSS       0.97% and 1.02% (limit 2%)
Power at TT, workload run         76.3 mW (estimate, macros 61.9 mW)
Instances without fill            40,849, of which 440 spare cells left
Nets rerouted, wire added         29, 402.6 um
Masks made again                  M2 to M6, V1 to V5
Synthesized cells                 24,067
Coverage, lines and branches      99.1% and 98.3%
Mutants caught                    28 of 30, 20 of 20 in control
DRC markers judged                0
================================  ==========================================

The release 1.1 views are in ``handoff/`` and those of release 1.0 in
``handoff/release_1_0/``. The routed layout of release 1.1 is
``build/release_1_1/pti/final/pti.gds`` and ``pti.def``.

8 Release 1.0
=============

Release 1.0 is the first hand-off of the PTI to chip integration: the
routed block ``pti`` (top module ``pti_top``) at a capture buffer depth of
4, on the L outline frozen at 259.200 by 209.520 um, with eleven SRAM
macros and both six-cycle latencies unchanged. It was signed off by
``make signoff RECORD=1`` in a clean checkout of commit ``401e55d`` with an
empty build folder (Run 13: Release 1.0), which ended with SIGNOFF PASS
under the locked limits and with every project check passing.

9 Delivered Views
=================

The views below are delivered for release 1.0. The first four are
committed in ``handoff/release_1_0/`` (``handoff/`` holds those of release
1.1 and 1.2, and
``handoff/grade_1200/``, ``handoff/release_2_1/``,
``handoff/release_3_0/`` and ``handoff/release_4_0/`` those of releases
2.0, 2.1, 3.0 and 4.0) and held
equal to the views just built by sign-off. The rest are
rebuilt from the checkout by ``make gds handoff RELEASE=1.0``. The
Integration notes (section 12) give their contents and sizes.

===========================  ================================================
View                         File
===========================  ================================================
Abstract (LEF)               ``handoff/release_1_0/pti.lef``
Timing models (Liberty)      ``handoff/release_1_0/pti_ss.lib``,
                             ``pti_tt.lib``, ``pti_ff.lib``
Constraints (SDC)            ``handoff/release_1_0/pti_func.sdc``,
                             ``pti_shift.sdc``
Pin order                    ``handoff/release_1_0/pti_pins.txt``
Routed layout (GDS, DEF)     ``build/pti/final/pti.gds``, ``pti.def``
Netlist                      ``build/pti/handoff_1_0/pti.v``
Parasitics (SPEF)            ``build/pti/handoff_1_0/pti_{ss,tt,ff}.spef``
Kit set-up script            ``scripts/kit_setup.py``
===========================  ================================================

Every release also delivers a shift timing model at each corner,
``pti_shift_ss.lib``, ``pti_shift_tt.lib`` and ``pti_shift_ff.lib`` in
the release's folder, written from the routed layout and the ``shift``
constraints. It carries the setup and hold arcs of ``scan_in[0:7]`` and the
clock-to-output arcs of ``scan_out[0:7]`` at the 10 ns shift clock, which
the functional models leave untimed, and no arc on the other ports.
``scan_en`` and ``scan_mode`` are held by case analysis and untimed in both
modes, in the models and in the block's constraints, and the Integration
notes (section 5) say how the top uses the model.

10 Figures
==========

The figures of the release run are listed below.

================================  ==========================================
Figure                            Release 1.0
================================  ==========================================
Setup slack, ``func`` at SS       +31.9 ps (909 ps period)
Hold slack at FF, both modes      +12.4 ps
Static IR drop, VDD and VSS       0.97% and 1.02% (limit 2%)
Power at TT, workload run         76.3 mW (estimate, macros 61.9 mW)
Cell area                         6,217 um²
Instances without fill            40,849, of which 450 spare cells
Synthesized cells                 23,913
SLVT share                        3.3% (limit 32%)
Coverage, lines and branches      99.1% and 98.3%
Mutants caught                    28 of 30, 19 of 20 in control
Inject and shadow latency         6 and 6 cycles
DRC markers judged                0
================================  ==========================================

11 Changes since the Closing Sign-off of Run 11
===============================================

* Spare cells: five groups of 80 cells and 10 tie cells beside the
  scheduler, capture front end, check unit, shadow table and bridge, for
  changes in metal alone (Specification, section 9.4).
* The abstract leaves the deparser's notch free: its OVERLAP shape and
  its obstructions cover only the L.
* The hand-off views are committed and compared by sign-off, and project
  checks hold the abstract to the routed DEF and GDS, the pin order to the
  abstract, and the timing models to flat timing of the routed block.
* The route stage repairs setup alone, and hold is repaired after detailed
  routing.
* The bench runs a pipe reset in mid-burst with the re-arming wait of the
  software rule and without it (review finding D9).
* The withdrawn-macro case also shows that the layout refuses to link a
  gate netlist with the 256x256 shape.

12 Known Limitations
====================

* The SRAM views are typical only, so paths through the macros, the
  block's power and its IR drop are estimates.
* ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins, and no device was extracted. The macros are black boxes.
* The DRC deck ran on a sample of the die's windows, and the kit has no
  antenna rules.
* The timing models cannot carry the reset ports' bound, the input
  driving cell or the output reconvergence credit. The Integration notes
  (section 4.3) say how the top applies each.
* The kit's technology LEF has the OVERLAP layer commented out. A top that
  reads it drops the abstract's OVERLAP shape and takes the whole bounding
  box for the block.
* The trace pairs T1 and T5 carry 805 and 728 placed crossing nets, above
  the plan's 700, with 175 and 252 of their usable M6 tracks left.
* Three mutants survive the bench. Miter proofs show that they leave the
  block's ports unchanged, under the proofs' assumptions of equal power-up
  states, zero delay and scan held at 0. The same holds for the grade's
  three survivors, proved on the grade's RTL, and for the four survivors
  of release 1.2 (4, 21, 24 and 109), proved on its RTL. The release 2.0
  draw of run record 23 also left mutant 4 alive on the grade (27 of 30);
  its proof on the grade's RTL was added after that run and ran in the
  release run of run record 26, whose draw left the same four. The
  survivors 21 and 24 of releases 2.1 and 3.0 are proved on their RTL.
* The locked testbench's ``+test=resets`` fails on releases 1.1, 1.2 and
  2.0 alike at every point of the bridge reset sweep whose fabric-to-pipe
  ratio is 3.516 or more, and that check passes at every point of 3.360
  or less. Its first failure there reads ``no capture of an earlier vector came after
  the pipe reset``. In that run the bench's pipe model sends its last
  capture about 230 pipe edges after an injection, while the bench holds
  the pipe reset 64 fabric cycles and counts captures only from 4 fabric
  cycles after its release. From a ratio of about 3.4 those 68 fabric
  cycles outlast the last capture, so no design can pass the check. The
  bench is locked and unchanged, and the item stays open as a limit of the
  bench (Run 19: Release 1.2 Change in Metal). The sweep's committed
  table is that of its run on the RTL with the changes of section 1 (run
  record 31).
* The locked testbench's ``+test=bridge`` cannot fail on a bridge without
  the ``SETTLE`` state at any ratio of the clocks. Its one fabric reset
  during a transfer meets a register write, whose previous data word the
  bench accepts as well as the new one. The register form of the directed
  test (``make bridge-reset``) covers that case, and ``+test=resets`` at
  2.727 ns in the release 1.2 design file the row form.
* The directed fabric reset test on a final netlist
  (``make bridge-reset-final``) has no failing netlist of its own. The
  same bench fails on the RTL before the mend.
* The grade's placed crossing nets over T1 and T5 are 834 and 782, above
  the plan's 700, and its routing is clean.
* The grade's placement gate of release 2.0 models the macros' clock lead
  and the tree's skew, not the clock gates' early clock. After the tree
  the clock gate enables read 130 ps and the expected read 94 ps below
  their figures at placement, and the route stage's repair brought them
  to +47.4 and +70.1 ps. Release 2.1's placement constraints give every
  clock gate its early clock, and no group of its layout reads more than
  22 ps less after the tree than at placement.
* Release 2.1's mask macro gate is open in 0.811 of the stream cycles,
  where its macro is enabled in 0.749, because a capture waits in every
  inject read cycle and the gate's enable is a plain OR of registers. A
  term for that cycle would save about 0.2 mW more.
* The release 2.1 gate proofs hold ``scan_en`` low and are made at a
  capture buffer depth of 4. Their load conditions of the ungated output
  registers ``shr_hit`` and ``shr_action`` are written into the proof's
  harness from the RTL, and the rule that the register file returns a log
  entry only below ``log_count`` was read from the RTL, not proved.
* The release 2.1 mutant miters compare the macro gate enables, so a
  future survivor inside a gate enable (for example its reset term) could
  not be proved unobservable by them and would stay open.
* Sign-off's ``clocks`` check judges clock slew at the register pins, not
  at the macro pins. Release 2.1's macro pin slews are recorded by the
  project's own table (``make macro-clock-slew RELEASE=2.1``). In release
  3.0 the shadow ways' pins, farthest from the tree's root, see 41.0 ps at
  TT and 62.0 ps at SS.
* Release 3.0's placed crossing nets over T1 and T5 are 967 and 882, above
  the plan's 700. The trial global route, with its reserve of 0.2 on M6,
  leaves a one-track overflow on 9 gcell edges at T0's west edge, where
  the north row's data ports climb to M6. The route stage, with the
  release reserve of 0.1, has none, and detailed routing ends with no
  violation (Run 25: Release 3.0 Floorplan Trial).
* Release 3.0's channel of T3 is 14.8 um, under the 16.2 um floor of the
  earlier releases. Every row piece beside it holds a tap, which the
  floorplan check counts.
* Release 3.0's sign-off runs release 2.1's layout checks on its own
  layout. The checks of the RTL itself (the gate and load proofs, the RTL
  against release 2.0, the four-state runs with the gates open, the mutant
  proofs and the light-load window) run in release 2.1's sign-off of the
  same checkout, since the RTL and design file are unchanged.

13 Open Items
=============

* No target is open, for releases 1.0, 1.1, 1.2, 2.0, 2.1, 3.0 and 4.0.
* The locked testbench's reset run cannot pass at a fabric-to-pipe ratio
  of 3.5 or more on any release (Known Limitations). It stays open as a
  limit of the bench while the testbench is locked.
* The grade's RTL equals release 1.1's at every compared point, with no
  listed difference.
* The views of every release are written from the router's extraction,
  and their port arcs have not been compared with OpenRCX's, which
  sign-off uses (Integration notes, section 12).
* The figures of the release sections are those of the runs that they
  name, on the layouts before these changes.
* No top has routed to the abstract's pins.
* Pipe latency in the D9 runs is the testbench's own figure, because the
  pipe's injection-to-capture time is not specified to the block.
