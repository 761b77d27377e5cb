..
   ===========================================================================
   17_grade_1200.rst  Layout and sign-off of the 1.2 GHz grade
   ===========================================================================

==============================
Run 17: Grade pti_1200
==============================

1 First Layout
==============

The grade's first RTL (commit ``69235a2``) replaced two units of release
1.1: the shadow set index as its parity matrix, and the expected read
address summed ahead of the retry select (Specification, section 16.3).
``make RELEASE=2.0 final`` built it in ``build/grade_1200`` on the release
flow with the grade's constraints, 8 layout threads for the late stages.
Synthesis gave 24,081 cells and met 833 ps by its own estimate. Placement
timed under the tree model of ``constraints/pti_1200_place.sdc`` started at
-34.5 ps and ended at +42.5 ps after repair, every group at or above zero.
The routed layout read +53.7 ps of setup at SS and +13.0 ps of hold at FF
in the flow's final report, with no router violation, and the whole flow
took under two minutes.

The sign-off command passed every layout and timing check of that layout
(setup +55.3 ps, hold +12.3 ps, IR drop and DRC clean, power 83.2 mW) and
failed one bench run, which also stopped coverage, mutants and the gate
level runs::

   FAIL  bench   15 of 16 items passed
         fail run/test=resets: BENCH FAIL resets at 36329.040 ns: entry 30 is
         neither the old nor the new vector after a reset during its load

2 Diagnosis
===========

The same run fails on the release 1.1 RTL at 833 ps, so the fault was not
in the grade's changes. A debug copy of the bench under the build folder
printed each trial of the failing loop, a reset at every cycle of a row
write's last word. Trial 31, a fabric reset 12 pipe cycles after the first
address phase, left slice 7's row with its last word equal to the word
before it::

   DBG slice 7 hold 152659e7152659e7be695303a6c97bbc
               old  f1437ec9d00c297847feaf704e226067
               new  1d400baa152659e7be695303a6c97bbc

At 833 ps those 12 cycles are exactly four fabric cycles, so the port falls
on the edge that takes the last word's address phase. The master abandons
the transfer at once and never drives the last word, while the slave sees
the reset two edges later. The slave took the row to the bridge with the
previous word still on ``ahb_hwdata``, and the bridge raised its request one
cycle before the reset reached it. The request stayed high for one fabric
cycle, three pipe cycles at 833 ps, and the pipe side performed the write.
At 909 ps the same loop passes at 13 fabric clock phases from 0.05 to
2.3 ns, because the request covers at most three pipe cycles there and the
pipe side sees it fall first (not so, see section 5).

The grade's bridge (``rtl/grade_1200/pti_bridge_fab.sv``) now waits one more
cycle (state ``SETTLE``) before the request, so a reset that falls up to the
middle of the first data cycle reaches it first and the access is never
made. Each bridge access takes one more AHB wait state. The release codes
of the state register are kept, so only its next state differs from
release 1.1 (commit ``bcfafbe``). With the fix, the debug copy passes all
34 trials at 833 ps.

3 Second Layout and Sign-off
============================

The layout of the fixed RTL and its sign-off run passed every check but
``record``, which a sign-off run without ``--record`` cannot pass. The
figures are listed below, those of the layout from the flow's final report
and those of sign-off from its own extraction.

================================  ==============  ==============
Figure                            First RTL       Fixed RTL
================================  ==============  ==============
Synthesized cells                 24,081          23,801
Placement, worst group (model)    +42.5 ps        +105.2 ps
Setup at SS, flow                 +53.7 ps        +48.0 ps
Hold at FF, flow                  +13.0 ps        +13.0 ps
Setup at SS, sign-off             +55.3 ps        +41.5 ps
Hold at FF, sign-off              +12.3 ps        +12.4 ps
Cell area, sign-off               6,189.7 um²     6,134.1 um²
Wire length                       437,370 um      434,092 um
Power (TT, workload)              83.2 mW         82.9 mW
Bench runs passed                 15 of 16        16 of 16
================================  ==============  ==============

The worst setup slack of each group at placement (under the tree model),
after the clock tree and on the routed layout is listed below for the
fixed RTL (``make path-groups-tree RELEASE=2.0``). The clock tree stage
reports on placement estimates with the tree built, before routing.

=========================  =========  ========  ========
Group                      Placement  Tree      Routed
=========================  =========  ========  ========
Inject gather              +120.7     +101.1    +139.7
Capture compare            +107.8     +57.1     +50.9
Shadow compare             +121.9     +81.5     +110.0
AHB and bridge             +105.2     +56.9     +82.0
Expected read and store    +112.1     +17.8     +70.1
Scheduler                  +156.5     +137.2    +160.7
Capture buffer             +463.9     +472.7    +474.1
Slice read data            +458.9     +458.2    +503.3
Shadow macros              +218.9     +93.7     +119.6
Clock gate enables         +126.2     -3.7      +47.4
Reset synchronizers        +664.1     +690.4    +693.1
Other                      +409.9     +411.5    +468.8
=========================  =========  ========  ========

The shadow compare gained 159 ps on the release layout's -49.3 ps. No
endpoint is below zero on the routed layout. The model did not bound every
group from below, though. The expected read loses 94 ps from placement,
where the model already holds the macros' lead and the skew, to the tree
stage, and ends at +70.1 ps once the route stage has repaired it. The
clock gate enables lose 130 ps and read -3.7 ps on the tree stage's
estimates, because the capture gate's enable comes from the debug bus port
and the gate sits near the root, where its clock arrives about 170 ps
before the registers' and the model moves no gate clock. They end at
+47.4 ps routed. A model that also gave the clock gates' pins their early
arrival would have held the gate to what the tree takes. It was not tried,
because the routed layout met every group with the model that the plan
states.

4 Not Covered Here
==================

The sign-off run used a layout built in the main work tree. The release
run from a clean checkout is Run 18: Release 2.0, which also lists the
mutant survivors 21, 24 and 109 with their miter proofs.

5 Correction
============

Section 2 gave the request's length as the reason why the loop passes at
909 ps, and the release notes of release 2.0 took from it a margin of one
pipe cycle for releases 1.0 and 1.1. Both are wrong. The pipe side
performs the one-cycle request at 909 ps as well, and the row is spoiled
whenever ``fab_rst_n`` falls in the half fabric cycle after the last-word
address edge, at any ratio of the clocks. The loop passes at 909 ps
against 2.5 ns because its reset trials, 6, 12, 18 and 24 pipe cycles
after the first address phase, fall just outside that window there. Run
19: Release 1.2 Change in Metal shows both, with a directed test that
spoils the row at 909 ps against 2.5 ns at every step inside the window
and a sweep of the loop's clocks against a prediction.
