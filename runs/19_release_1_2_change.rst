..
   ===========================================================================
   19_release_1_2_change.rst  Release 1.2 bridge fix in metal on release 1.1
   ===========================================================================

=====================================
Run 19: Release 1.2 Change in Metal
=====================================

1 Change
========

Release 1.2 makes the bridge fix of release 2.0 (Specification, section
16.3) in metal and vias alone on the release 1.1 layout. The fault that it
closes is a fabric reset that falls after the edge that takes a row's
last-word address phase and before the master drives that word. Releases
1.0 and 1.1 then write the row with the previous data phase's word as its
last word, at any ratio of the clocks (Specification, section 17.2). Four
stages follow the release 1.1 ``eco`` stage (``mk/eco_1_2.mk``):

* ``check-digest-1.1`` compares the rebuilt release 1.1 layout with
  ``eco/release_1_1.digest``: every component and all 109 mask layers of
  its GDS. The patch stage does not start when it fails.
* ``eco_1_2_patch`` makes the connections of ``flow/eco_1_2_config.tcl``
  on three spares of the bridge group, frees their inputs from the tie
  cells and writes the distances from each spare to the pins that it
  reaches. It stops on a spare of another group, a spare flip-flop, a
  spare input that is not on its tie net and an output onto a net that has
  a driver.
* ``eco_1_2_route`` holds every net outside the patch as fixed special
  wiring, routes the 11 patch nets on M2 and M3, and splices their routes
  into the patched DEF. The splice fails if any other net differs from
  the release 1.1 DEF.
* ``eco_1_2`` writes the database, netlist, GDS and timing again from the
  spliced DEF and repeats the comparison of the nets outside the patch.

The change was built in the work tree. The patch landed in commit
``25a20af``, the directed test in ``f306ae1``, the RTL proofs in
``c5720f4``, the sweep in ``70bfa50`` and the release 1.1 digest in
``4412595``. The figures below come from the stages' reports and from the
checks named with them.

2 Encoding
==========

The encoding of the bridge state register was read from the release 1.1
netlist before the patch was designed (``make check-state-table``,
committed as ``tests/cases/eco_1_2/state_table_1_1.txt``). Its lines for
code 3 show a free code that the netlist decodes in full::

   code  next codes    req                 done                error               payload             read_data
   0     0 1           clear/hold          clear/hold          clear/hold          clear/hold/set      hold
   3     0             clear/hold          clear/hold          clear/hold          hold                hold
   entered from another code: 0 1 2

Code 3 goes to IDLE for every input, sets neither the request nor done nor
error, and holds the payload and read data registers, so ``SETTLE`` took
it and the patch needs no flip-flop. The patched netlist reads IDLE to 0
or 3 and code 3 to 0 or 1, every other entry as release 1.1, and this table
equals the one of the resynthesized release 1.2 RTL. The release 1.1
netlist fails against it, which is the check's failure case::

   fsm_table: expected '3     0 1           clear/hold ...'
   fsm_table: read     '3     0             clear/hold ...'
   fsm_table: FAIL, the table of build/pti/eco/pti.v differs from tests/cases/eco_1_2/state_table_1_2.txt

3 Patch
=======

The three spares are a NOR2 that decodes code 3 from the QN pins of both
state flip-flops, an OR2 that joins it to the existing ``IDLE and start``
net at pin B2 of the AO32 ``_34215_`` (next s0), and an AO22 that ORs
``next s0 and not s0`` into the release 1.1 next s1 at the D pin of
``state[1]`` (Specification, section 17.3). Two pins changed net,
``_34215_/B2`` and ``state[1]/D``. No cell was added, removed, moved or
resized, and the scan chains stay at eight chains of 1,383 and 1,384
flip-flops. The four failure cases of the stage (``make
check-eco-1.2-negative``) stop with::

   ERROR: spare_check_030_nor2x1 is not a spare of the spare_bridge group
   ERROR: spare_bridge_077_sdfhx1 is a flip-flop, and the patch adds none
   ERROR: spare_bridge_031_nor2x1/A is not on a tie net
   ERROR: spare_bridge_030_nor2x1/Y would drive _21470_, which _34218_ drives

The bridge group stands at x 113.7 to 127.2 and y 118.5 to 122.0 um,
centred on the registers of both bridge halves. The fabric side's state
register stands about 28 um north of it, at x 120.6 to 120.9 and y 149.6
to 150.1 um, so the distance was measured rather than assumed. The patch
stage's distances, centre to centre and Manhattan, run from 28.2 um (the
AO22 to ``_34218_``, which drives the release 1.1 next s1) to 35.7 um (the
NOR2 to ``_26707_``)::

   spare_bridge_055_ao22x1    _21470_                            _34218_/Y                        0.11    28.08    28.19
   spare_bridge_067_or2x2     eco_bridge_start_or_settle         _34215_/B2                      -3.56    29.43    32.99
   spare_bridge_031_nor2x1    _05172_                            _26707_/A                        6.53    29.16    35.69
   farthest 35.69 um

4 Route
=======

M2 and M3 were fixed as the routing layers in the configuration before the
route, and every other layer is held. The splice summary of the final
stage reads::

   nets rerouted             11
   wire length removed (um)  21.44
   wire length routed (um)   252.15
   layers and vias routed    M2 M3 VIA12 VIA23

The 11 nets are five nets of release 1.1 (``_05172_``, ``_05173_``,
``_13958_``, ``_21467_``, ``_21470_``), the three new nets and three tie
nets of the group. The router ended with no violation, and the wiring of
every other net equals release 1.1's after the route and again on the
final database (``scripts/eco_splice.py``).

5 Masks and Digest
==================

The GDS of release 1.2 was compared with that of release 1.1 layer by
layer (``make eco-1.2-layers``) and with the release 1.1 digest
(``make eco-1.2-masks``)::

   changed: M2/0 V1/0 V2/0 M3/0
   held: M1 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
   layout_digest: components as in eco/release_1_1.digest
   layout_digest: 4 of 109 layers differ from eco/release_1_1.digest, masks remade: M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0

Release 1.2 remakes 4 masks where release 1.1 remade 10. The failure case
of the comparison (``make check-eco-1.2-masks``) finds the ten layers of
release 1.1 on the release 1.0 layout, and stops on the release 1.0
digest, which holds the base layers alone, and on a copy of the release
1.1 digest without its M4 label row. M1 is left out of sign-off's held
layers because a new VIA12 at a spare's pin has its bottom enclosure on
M1. That enclosure lies inside the pin, and the comparison above shows the
M1 mask unchanged.

The release 1.1 digest passed on the rebuilt start::

   layout_digest: PASS, 103392 components and 109 mask layers as in eco/release_1_1.digest

Its eight failure cases (``make check-digest-1.1-negative``) each fail
with their own line, among them::

   check-digest-1.1-negative: moved_wire.gds fails as expected: layout_digest: FAIL in mask layer M4 drawing 40/0
   check-digest-1.1-negative: removed_via.gds fails as expected: layout_digest: FAIL in mask layer V3 drawing 35/0
   check-digest-1.1-negative: added_metal.gds fails as expected: layout_digest: FAIL in mask layer M7 drawing 70/0

The moved wire is the longest M3 or M4 wire of the release 1.1 patch net
``eco_stage_error_set_n`` shifted by one M4 track, and the removed via a
VIA34 of the same net. The others are a shape on an unmapped layer, a
moved cell, a changed master, a missing filler and a truncated DEF.

6 Timing of the New Paths
=========================

The slack of each new net's worst path, from the extracted timing of the
``eco_1_2`` stage at every scene (``build/pti/eco_1_2/new_paths.rpt``), is
listed below.

==============================  ==============  ==============  ==================
Net                             Setup at SS     Hold at FF      Hold at FF, shift
==============================  ==============  ==============  ==================
``eco_bridge_settle``           +2,065.4 ps     +92.8 ps        +92.8 ps
``eco_bridge_start_or_settle``  +1,989.8 ps     +92.8 ps        +92.8 ps
``eco_bridge_state_1_d``        +1,989.8 ps     +65.3 ps        +65.3 ps
==============================  ==============  ==============  ==================

The setup path runs from the slave's state through the OR2, the AO32 and
the AO22 into ``state[1]`` within the 2.5 ns ``fab_clk``::

        1    3.6   29.3   45.6  506.1 ^ spare_bridge_067_or2x2/Y (OR2x2_ASAP7_75t_L)
        2    5.4   75.2   59.6  565.8 ^ _34215_/Y (AO32x1_ASAP7_75t_L)
        1    4.7   65.3   60.3  626.1 ^ spare_bridge_055_ao22x1/Y (AO22x1_ASAP7_75t_L)
                   65.7    3.0  629.1 ^ u_bridge_fab.state[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1989.8   slack (MET)

The request's crossing from ``u_bridge_fab.req`` to
``u_bridge_pipe.u_req_sync.meta`` is not on a changed net and keeps
+687.5 ps of its 909 ps bound at SS. The flow's timing summary of the
block, at every corner and mode, equals that of release 1.1 line for
line. A full sign-off run of the release 1.2 configuration on the work
tree read the block's worst setup at +31.9 ps at SS and its worst hold at
+12.4 ps at FF, as release 1.1. The release figures are those of run
record 20.

7 Directed Test
===============

The project's directed test (``make bridge-reset``,
``tests/bridge_reset``) loads trace entry 90, slice 5, through the AHB
slave and the bridge with ``pipe_clk`` at 909 ps and ``fab_clk`` at
2.5 ns, and drops ``fab_rst_n`` at 154 steps from -2.475 to +4.975 ns
around the last-word address edge, 25 ps off the clock edges, with the
window's edges at -0.005, +0.005, +1.245 and +1.255 ns. It predicts the
window from the clocks as 0 to 1.250 ns. Each step ends with the old row,
the new row or a spoiled one. The results are listed below.

=====================================  =========  =========  =========
Run                                    Old row    New row    Spoiled
=====================================  =========  =========  =========
Release 1.1 RTL, 154 steps             51         76         27
Release 1.2 RTL, 154 steps             104        50         0
Release 2.0 RTL, 154 steps             104        50         0
Release 1.1 netlist, 6 steps           1          2          3
Release 1.2 patched netlist, 6 steps   5          1          0
=====================================  =========  =========  =========

The release 1.1 RTL spoils the row at exactly the 27 steps inside the
window, from +0.005 to +1.245 ns, and keeps it at -0.005 and +1.255 ns::

   row  150   -0.005  out  0.576  old      a5a50963_a5a50962_a5a50961_a5a50960  pass
   row  151    0.005  in   0.603  spoiled  5a5a0972_5a5a0972_5a5a0971_5a5a0970  FAIL
   row  152    1.245  in   0.402  spoiled  5a5a0982_5a5a0982_5a5a0981_5a5a0980  FAIL
   row  153    1.255  out  0.201  new      5a5a0993_5a5a0992_5a5a0991_5a5a0990  pass

The spoiled rows hold the new words 0 to 2 and word 2 again as word 3.
Releases 1.2 and 2.0 keep the old row for every reset up to +2.475 ns and
write the new one from +2.525 ns, one fabric cycle later than release
1.1, because a reset in that cycle now stops the access before the
request rises. ``make bridge-reset-netlist-1.2`` and ``-1.1`` put the
same bench on the two netlists, four-state and without cell delays, at
six steps (-0.005, +0.005, +0.625, +1.245, +1.255 and +2.525 ns).

8 Sweep of the Locked Testbench
===============================

``make bridge-sweep`` ran the locked testbench's ``+test=resets`` and
``+test=bridge`` at 120 clock points on the RTL of releases 1.1, 1.2 and
2.0, each in the two-state and the four-state simulator, 1,440 runs. The
points take ``pipe_clk`` at 0.909, 0.833 and 1.25 ns, ``fab_clk`` from 2.5
ns to about five pipe cycles, and the phases 0.37, 0.111, 0.523 and 0.777
ns. The bridge runs start from random register values, as the testbench's
own bridge runs do. The expected outcome of each point on release 1.1 was
written before the runs (``runs/bridge_sweep_prediction.txt``) from the
window and the trial offsets, and the results stand in
``runs/bridge_sweep.txt``. The sweep ran on commit ``c5720f4``, with its
own make file and scripts not yet committed. Its 1,440 runs took 169 s on
four jobs, and the whole sweep 588 s from a clean build folder. The
outcomes, equal in both simulators, are listed below.

===========  ======  =============  ===========  ==============  ===========
Release      Resets  Spoiled row    Capture      Capture check   Bridge run
             pass    first          check first  first, spoiled  pass
                                                 row later
===========  ======  =============  ===========  ==============  ===========
1.1          21      39             35           25              120
1.2          60      0              60           0               120
2.0          60      0              60           0               120
===========  ======  =============  ===========  ==============  ===========

Some points are listed below, each with the same outcome at all four
phases. The prediction gives the share of the possible offsets of the
pipe clock that put a trial in the window, or for a definite pass the
margin by which the nearest trial falls outside it.

=====  ======  =====  ===============================  ===========  =======  =======
Pipe   Fab     Ratio  Prediction for release 1.1       Release 1.1  1.2      2.0
=====  ======  =====  ===============================  ===========  =======  =======
0.909  2.5     2.747  Pass, margin 10 to 19 ps         pass         pass     pass
0.909  2.727   2.998  Either, 451 of 455 or 456 in     row          pass     pass
0.833  2.5     2.998  Either, 413 of 417 or 418 in     row          pass     pass
0.909  2.73    3.000  Fail                             row          pass     pass
0.909  3.0     3.297  Either, 42 of 91 or 92 in        pass         pass     pass
0.909  3.2     3.516  Pass                             cap          cap      cap
0.909  3.64    4.000  Pass, margin over 1 ns           cap          cap      cap
0.909  4.2     4.615  Fail                             cap+row      cap      cap
1.25   2.5     2.000  Pass                             pass         pass     pass
=====  ======  =====  ===============================  ===========  =======  =======

No run of release 1.2 or 2.0 spoiled a row. On release 1.1 the prediction
fixed the outcome of 84 points, and all 168 of those runs came out as
predicted. At the 36 points that it left to the bench's history, 42 runs
spoiled a row and 30 did not. No run stopped on the bench's time limit,
and the longest took 92 of the 120 us of ``+test=resets`` and 175 of the
200 us of ``+test=bridge``.

The sweep fails, and the failure stays as a listed miss. At every point
with a fabric-to-pipe ratio of 3.516 or more, ``+test=resets`` fails on
all three releases, while every point at 3.360 or less passes that
check::

   BENCH FAIL resets at 6703.060 ns: no capture of an earlier vector came after the pipe reset
   bridge_sweep: 1440 runs in 169 s, 240 unexpected, 0 crashed or unread; table runs/bridge_sweep.txt

The 240 unexpected runs are those of releases 1.2 and 2.0 at these 60
points in both simulators. In that run the bench's pipe model sends its
last capture about 230 pipe edges after an injection, while the bench
holds the pipe reset 64 fabric cycles and counts captures only from 4
fabric cycles after its release. From a ratio of about 3.4 those 68 fabric
cycles outlast the last capture, so no design can pass the check there.
The testbench is locked and stays unchanged, and the item stays open as a
limit of the bench.

``+test=bridge`` cannot fail on release 1.1 at any ratio. Its one fabric
reset during a transfer meets the single ``TESTS`` write of its sweep,
never a row write, and in the window that write stores the data of the
write before it, which the bench accepts as well as the new value. The
run passed on all three releases at all 120 points, and it is no evidence
for the fix.

The release 1.2 design file adds the reset run at 909 ps against 2.727 ns.
Its failure case (``make resets-2727-negative``) runs it four-state on
both RTLs::

   BENCH FAIL resets at 39644.150 ns: entry 30 is neither the old nor the new vector after a reset during its load
   resets-2727-negative: PASS, release 1.1 spoils a row at 2.727 ns and release 1.2 passes

9 RTL Proofs and Mutants
========================

The release 1.2 RTL was proved against release 1.1 and its bridge against
the release 2.0 bridge on EQY, because the flow's equivalence checker
refused RTL as its second design (exit 3). ``make equiv-1.2`` proved 806
of 807 points and showed ``u_bridge_fab.state_reg.D`` as the one listed
difference, where release 1.1 goes from IDLE to PENDING and release 1.2 to
``SETTLE``, and proved the bridges equal at 31 of 31 points. Its three
failure cases fail as they must: a changed reset value of the ``TESTS``
count, a stale list of differences and a changed ``SETTLE`` target (PTI
Formal: Release 1.2 RTL).

A function run of the sign-off command on the release 1.2 configuration
(lock, design, bench, coverage and mutants), made on the work tree,
passed all 16 bench items on the release 1.2 RTL and caught 27 of 30
mutants, 19 of 20 in control, with mutants 10 and 29 set aside by the
check's own rule. Its survivors 4, 21, 24 and 109 are those of the
releases, and 11 miter proofs (``make formal-mutants RELEASE=1.2``) show
that each leaves the ports unchanged, with 14 expected counterexamples in
the failure cases. The hash list of the release inputs now holds 74
inputs, and its check fails on a one-byte change of a release 2.0 input.

10 Before and After
===================

The figures of release 1.1 and release 1.2 are listed below, from the
checks above.

==================================  ====================  =======================
Figure                              Release 1.1           Release 1.2
==================================  ====================  =======================
Codes of the bridge state register  0, 1, 2               0, 1, 2, 3
Bridge spare cells used             0 of 80               3 of 80
Nets rerouted against release 1.1   n/a                   11
Wire routed                         n/a                   252.2 um, M2 and M3
Masks made for the release          10 (against 1.0)      4 (against 1.1)
Flow's timing summary               Setup +22.7 ps at     Equal line for line
                                    SS, hold +13.1 ps at
                                    FF
Directed test, spoiled steps        27 of 154             0 of 154
Netlist test, spoiled steps         3 of 6                0 of 6
Reset run at 2.727 ns               Fails                 Passes
Wait states of a bridge access      n                     n + 1
==================================  ====================  =======================

11 Not Covered
==============

* The sweep fails at the 60 points from a ratio of 3.516 on every
  release, as section 8 says. The reset run's capture check is not
  evidence there, and the spoiled row check still ran at those points
  because the runs go on past a failed check.
* ``+test=bridge`` cannot see the fault on release 1.1 at any ratio.
* Both simulators round each half period to 1 ps, so every run at 909 ps
  ran ``pipe_clk`` at 0.910 ns. The locked bench's margin of 10 to 19 ps
  at 909 ps against 2.5 ns is that of the rounded clocks. Whether the
  bench passes release 1.1 at exactly 909 ps was not simulated.
* At 36 of the 120 points the prediction leaves release 1.1's outcome to
  the bench's history, and the capture check's outcome was left open
  (``cap?``) at 20 points. Those runs show outcomes but test no
  prediction.
* The directed test loads one row (entry 90, slice 5) at one start phase
  and one pair of periods. The netlist runs take six of its steps, without
  cell delays. A register write in the window, which takes the previous
  data word in releases 1.0 and 1.1 by reading of the RTL, is tested by no
  run.
* The timing above is the flow's extracted timing of the ``eco_1_2``
  stage. The sign-off figures of release 1.2 are those of run record 20.
