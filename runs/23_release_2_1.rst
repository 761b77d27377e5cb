..
   ===========================================================================
   23_release_2_1.rst  Release runs of releases 2.1, 2.0, 1.2, 1.1 and 1.0
   ===========================================================================

=====================================
Run 23: Release 2.1
=====================================

1 Release Runs
==============

The five releases were signed off from one clean checkout of commit
``b8a441d`` (a fresh clone, so that the sign-off command compared the
lock) with an empty build folder and an empty HOME, one run after the
other on one machine:

=====================================  ===========  =========================================
Command                                Time         What it built
=====================================  ===========  =========================================
``make gds handoff RELEASE=2.0``       5 min        the release 2.0 layout ahead of the runs
``make signoff RELEASE=2.1 RECORD=1``  63 min       the release 2.1 synthesis, layout, GDS
                                                    and views (5 min); the sign-off command
                                                    (27 min) and the project checks (31 min)
``make signoff RELEASE=2.0 RECORD=1``  63 min       nothing: the layout was up to date; the
                                                    sign-off command (33 min) and the project
                                                    checks (29 min)
``make signoff RELEASE=1.2 RECORD=1``  59 min       the release 1.0, 1.1 and 1.2 syntheses,
                                                    the spliced reference, the release 1.0
                                                    layout, the release 1.1 change and the
                                                    release 1.2 patch (14 min); the sign-off
                                                    command (27 min) and the project checks
                                                    (18 min)
``make signoff RELEASE=1.1 RECORD=1``  44 min       the release 1.1 resynthesis (5 min); the
                                                    sign-off command (25 min) and the project
                                                    checks (14 min)
``make signoff RELEASE=1.0 RECORD=1``  30 min       nothing: the layout was up to date; the
                                                    sign-off command (26 min) and the project
                                                    checks (3 min)
=====================================  ===========  =========================================

Continuous integration ran beside the release 2.1 run and, in its lane
form, beside the release 2.0 run (section 6).

2 Release 2.1
=============

The sign-off command's verdict on release 2.1::

   PASS  lock 3 of 3         PASS  rebuilt 8 of 8      PASS  placement 4 of 4
   PASS  size 2 of 2         PASS  structure 7 of 7    PASS  design 14 of 14
   PASS  grid 7 of 7         PASS  crossings 6 of 6    PASS  parasitics 3 of 3
   PASS  electrical 13 of 13 PASS  corners 11 of 11    PASS  slack 36 of 36
   PASS  lvs 7 of 7          PASS  equiv 6 of 6        PASS  rtl 7 of 7
   PASS  macros 11 of 11     PASS  routing 6 of 6      PASS  bench 16 of 16
   PASS  coverage 3 of 3     PASS  exceptions 3 of 3   PASS  clocks 16 of 16
   PASS  constrained 19 of 19  PASS  sdc 21 of 21       PASS  gatesim 24 of 24
   PASS  power 4 of 4        PASS  drc 3 of 3          PASS  mutants 2 of 2
   PASS  ir 2 of 2           PASS  goals 10 of 10
   SIGNOFF PASS pti_2_1: 29 passed; not applicable: frozen, antenna, levels, faults, record

   power        72.46 mW on the run test=workload, mode func, corner TT
   drop/VDD     1.2433 % (at most 2), 8.7 mV at clk_macro_T44128 (21.87, 95.31)
   drop/VSS     1.3003 % (at most 2), 9.1 mV at clkbuf_leaf_2_pipe_clk (60.48, 159.3)

Its figures equal those of the trial sign-off of layout D in Run 22:
Release 2.1 Power, row for row in ``runs/signoff.csv``. The routed
layout's picture, drawn again by the release run, equals
``runs/layout_2_1.png`` byte for byte, and the views rebuilt from it equal
the committed ``handoff/release_2_1``.

================================  ==============================
Figure                            Release 2.1, Run 23
================================  ==============================
Verdict                           PASS, 29
``power_mw`` at TT, stream        72.461 mW (goal at most 74.6)
Macros, of it                     56.82 mW
Light window                      41.100 mW (macros 35.19 mW),
                                  ``make power-light``
Setup slack at SS                 +68.3 ps
Hold slack at FF, both modes      +12.5 ps
IR drop, VDD and VSS              1.24%, 1.30%
Synthesized cells                 23,764
Cell area                         6,172 um²
Coverage, lines and branches      99.6%, 98.7%
Mutants, all and control          28/30, 20/20
================================  ==============================

The survivors are mutants 21 (``~rst_n`` stuck at 1 in the enable of the
shadow table's key register gate) and 24 (the slave's last-word flag in
the buffer reset), each covered by its miter proof, and mutants 9 and 29
were set aside by rule. ``rtl`` rests 8 of its 35,785 compare points on
20,000 random cycles, the shadow set index ``u_shadow.index_1[0]`` to
``[7]`` (Packet-Trace Replay Injector: Integration, section 18).

Every project check of release 2.1 passed. Some of their lines::

   release_inputs: PASS, 85 release inputs match eco/release_inputs.sha256
   check-placement-gate: PASS, every group at or above zero with constraints/pti_2_1_place.sdc
   check_macro_gates: PASS, 11 macro clock pins each behind a buffer and its own gate on the ungated pipe_clk tree in build/release_2_1/pti/final/pti.v
   check-macro-gates-negative: PASS, a bypassed gate, a shared gate and a macro pin on the tree each fail
   proof-macro-gates: PASS, gate enables and read data loads proved unbounded on rtl/release_2_1/files.f, structure checked, covers reached, 105 s
   proof-macro-gates-negative: PASS, 8 of 8 planted faults fail in the expected property, 18 s
   equiv-2.1: PASS, 818 of 818 other partitions proved equivalent, 22 listed differences failing as stated
   equiv-2.1-negative: PASS, without the inverters partitions are cut at the macro clock pins
   sim-2.1-gates-open: PASS, 12 runs of pti_tb_gates_open on rtl/release_2_1/files.f at 0.833 ns, four-state, 6 s, logs in build/release_2_1/sim_2_1_open/open
   check-timing-model model ss: PASS, 2323 ports, 9180 checks, 2 not carried (fab_rst_n, pipe_rst_n), worst difference 1.10 ps, tolerance 1 ps or 1% of the arc, derates 0.95/1.05
   check-timing-model model ff: PASS, 2323 ports, 9180 checks, 2 not carried (fab_rst_n, pipe_rst_n), worst difference 0.62 ps, tolerance 1 ps or 1% of the arc, derates 0.95/1.05
   check-pins-kept: PASS, 2327 abstract pins and 2325 pin order rows as in handoff/release_1_0/pti.lef and handoff/release_1_0/pti_pins.txt
   light_window: PASS, from_ns = 66279.648 in signoff/pti_2_1_light.toml is the end of arming
   light_window: power_mw 41.100 over the window of signoff/pti_2_1_light.toml (macro_power_mw 35.192, workload_ns 133.452), from build/release_2_1/power_light/signoff/report.json
   make signoff (release 2.1): every part passed

The path groups at placement, after the tree and routed, and the slew at
the macro clock pins, equal those of Run 22, sections 3 and 4::

   group                         place        cts      final
   clock gate enables             61.2       62.2       65.8

   macro            ss func          ss shift           tt func          tt shift           ff func          ff shift
   worst               53.3              53.3              36.5              36.5              27.4              27.4

3 Release 2.0
=============

The release 2.0 run found its layout up to date and ended with SIGNOFF
PASS and every project check passing::

   SIGNOFF PASS pti_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   release_inputs: PASS, 85 release inputs match eco/release_inputs.sha256
   check-placement-gate: PASS, every group at or above zero with constraints/pti_1200_place.sdc
   equiv-grade: PASS, 806 of 806 partitions proved equivalent, and each of the 1 listed differences fails as stated
   check-timing-model model ss: PASS, 2323 ports, 9180 checks, 2 not carried (fab_rst_n, pipe_rst_n), worst difference 1.23 ps, tolerance 1 ps or 1% of the arc, derates 0.95/1.05
   check-timing-model model ff: PASS, 2323 ports, 9180 checks, 2 not carried (fab_rst_n, pipe_rst_n), worst difference 0.63 ps, tolerance 1 ps or 1% of the arc, derates 0.95/1.05
   light_window: power_mw 71.885 over the window of signoff/pti_1200_light.toml (macro_power_mw 65.890, workload_ns 133.452), from build/grade_1200/power_light/signoff/report.json
   make signoff (release 2.0): every part passed

Its recorded figures equal the rows of ``pti_1200`` in ``runs/signoff.csv``
from Run 21, and its routed layout's picture equals ``runs/layout_1200.png``
byte for byte. The light-load figure, 71.885 mW, equals that of Run 22,
which was made on the same layout in a work tree.

The mutants check caught 27 of 30 and 19 of 20 in the control logic
(28 of 30 in Run 21), with mutants 9 and 29 set aside by rule. Its
survivors were 4, 21, 24 and 109. The miter proofs of the release run
(``make formal-mutants RELEASE=2.0``, ten proofs) cover 21, 24 and 109.
Mutant 4, the reset term of the ``key_0`` gate stuck at 0, had not
survived a release 2.0 draw before, and releases 1.1 and 1.2 already prove
it. After the release run the grade's runs file gained its proof and its
register miter: proved equal by k-induction at depth 2 in 160.5 s, and a
counterexample at ``key_0`` in cycle 1 (Miter Proofs of Surviving
Mutants, section 6.3). So every survivor of the release 2.0 draw is
covered, the last by a proof made after the run.

4 Releases 1.2, 1.1 and 1.0
===========================

The three releases at 1.1 GHz ended with SIGNOFF PASS and every project
check passing. Release 1.2's run rebuilt both earlier layouts and found
them equal to their digests, ``frozen`` passed on release 1.2 (20 of 20)
and on release 1.1 (14 of 14), and ``equiv`` on both (6 of 6)::

   layout_digest: PASS, 103392 components and 31 base layers as in eco/release_1_0.digest
   layout_digest: PASS, 103392 components and 109 mask layers as in eco/release_1_1.digest
   layer_changes: 4 of 47 layers differ: M2/0 V1/0 V2/0 M3/0
   netlist_delta: PASS, 13 pins changed net, exactly those of flow/eco_1_2_config.tcl; 103392 cells as in build/pti/eco/pti.v
   release_1_1 rtl/files_1_1.f        PASS  fault seen, 27 in-window steps spoiled, 127 outside pass; predicted 0.000 to 1.250 ns, spoiled from 0.005 to 1.245 ns, intact at -0.005 and 1.255 ns  (0.2 s)
   SIGNOFF PASS pti_1_2: 30 passed; not applicable: antenna, levels, faults, record
   make signoff (release 1.2): every part passed
   SIGNOFF PASS pti: 30 passed; not applicable: antenna, levels, faults, record
   make signoff (release 1.1): every part passed
   SIGNOFF PASS pti_1_0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 1.0): every part passed

Their recorded figures equal the rows of ``pti_1_2``, ``pti`` and
``pti_1_0`` in ``runs/signoff.csv`` from Run 21.

================================  ==============  ==============  ==============
Figure                            Release 1.2     Release 1.1     Release 1.0
================================  ==============  ==============  ==============
Verdict                           PASS, 30        PASS, 30        PASS, 29
Setup slack at SS                 +31.9 ps        +31.9 ps        +31.9 ps
Hold slack at FF, both modes      +12.4 ps        +12.4 ps        +12.4 ps
Power at TT, workload             76.3 mW         76.3 mW         76.3 mW
IR drop, VDD and VSS              0.97%, 1.02%    0.97%, 1.02%    0.97%, 1.02%
Coverage, lines and branches      99.6%, 98.7%    99.1%, 98.3%    99.1%, 98.3%
Mutants, all and control          27/30, 19/20    27/30, 19/20    28/30, 19/20
================================  ==============  ==============  ==============

The survivors of releases 1.1 and 1.2 are mutants 4, 21, 24 and 109, each
covered by the miter proofs of its release run, and mutants 10 and 29 were
set aside by rule. Release 1.0's are 21, 24 and 109, with 4, 10 and 29 set
aside; the miter proofs of ``make formal-mutants`` cover them, and run in
continuous integration, not in the release 1.0 run.

5 Points Left to Random Cycles
==============================

Sign-off's ``rtl`` check left the same eight compare points to its random
cycles on every release, the CRC-8 shadow set index, and found one latch
that only the final netlist holds. Each release's ``points.txt`` reads::

   undecided registers u_shadow.index_1[0]
   ...
   undecided registers u_shadow.index_1[7]
   only in the final netlist: scan_lockup_7

==========  ==================  ==========================================
Release     Configuration       Note of the check
==========  ==================  ==========================================
2.1         ``pti_2_1``         8 of 35785 compare points rest on 20000
                                random cycles
2.0         ``pti_1200``        8 of 35774
1.2         ``pti_1_2``         8 of 35774
1.1         ``pti``             8 of 35774
1.0         ``pti_1_0``         8 of 35771
==========  ==================  ==========================================

The Integration notes (section 18) list them for chip integration.

6 Continuous Integration
========================

``.ci/run`` on a fresh clone of commit ``b8a441d`` with an empty HOME ran
beside the release 2.1 run and passed all 59 steps in 46.6 minutes
(2,793 s): 17 minutes for the five function runs and the depth runs side
by side (1,026 s) and 29 minutes for the 51 steps after them, one after the
other (1,731 s), of which release 2.1's 17 steps took 10 minutes (602 s).

The steps after the function runs were then put into three lanes side by
side, each writing to output folders of its own once the kit of each
build folder is made (commit ``36542b6``). On a fresh clone of that commit
with an empty HOME, beside the release 2.0 run, ``.ci/run`` passed all 60
steps (the kits step added) in 30.9 minutes (1,851 s): 17 minutes for the
function runs (1,025 s) and 13 for the lanes, whose longest, the proofs
against release 1.1, took 788 s. On a fresh clone of commit ``2fedd93``
(this record's, with the grade's proof of mutant 4 in lane 1), alone on
the machine, it passed all 60 steps in 25.0 minutes (1,500 s): 13 minutes
for the function runs (800 s) and 11 for the lanes (660, 443 and 565 s of
steps).

7 Not Covered
=============

The release runs used commit ``b8a441d``; later commits change the
continuous integration script, the grade's mutant runs file (mutant 4)
and documents. The grade's new mutant proof ran once in a work tree, not
in a release run. Release 2.1's layout equals that of Run 22 in its
figures, its picture and its views; its DEF was not compared with Run 22's,
whose build folder is gone. The limits listed in Packet-Trace Replay
Injector: Integration, section 14, hold for all five releases, and the
testbench's capture check at clock ratios of 3.516 and more stays open as
a limit of the locked bench.
