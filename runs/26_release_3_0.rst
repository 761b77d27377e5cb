..
   ===========================================================================
   26_release_3_0.rst  Release runs of release 3.0 and the earlier releases
   ===========================================================================

==========================================
Run 26: Release 3.0
==========================================

Release 3.0 was signed off from a fresh clone of commit ``9ec9fc1`` with
an empty build folder and an empty HOME, and the earlier releases were
then signed off again one after the other from the same checkout, each
with ``make signoff RELEASE=... RECORD=1``. Each run rebuilds its release
from RTL to GDS and views, runs the sign-off command, and then the
project's checks of that release.

1 Release 3.0
=============

The run built release 2.1's RTL in the frozen outline of run record 25
and ended as below (39 minutes, the layout in 3 of them).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 235 s
   PASS  ir           2 of 2 items passed, 1641 s
   PASS  mutants      2 of 2 items passed, 1665 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pti_3_0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 3.0): every part passed

Sign-off's items read as follows.

.. code-block:: text

   die_area_um2 47986 (at most 48000)
   power_mw 72.538 (at most 74.6)
   setup/func/SS 0.051523 ns (at least 0), dbg_stage[2] to u_capture.u_capture_gate.u_icg/ENA
   hold/func/FF 0.012408 ns (at least 0), u_capture.capture_data[274]$_DFF_P_/QN to u_slice_2.g_entry[0].entry_data[18]$_DFF_P_/D
   drop/VDD 1.461 % (at most 2), 10.2 mV at clk_macro_T54205 (54.27, 99.63)
   drop/VSS 1.4304 % (at most 2), 10 mV at clk_macro_T54205 (54.27, 99.9)
   taps 12.42 um (at most 30), from FILLER_0_2528 at (138.672, 2.16) to a tap; 0 cells are too far
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The figures beside those of release 2.1 (run record 23) are listed below.

================================  ==============  ==============
Figure                            Release 2.1     Release 3.0
================================  ==============  ==============
Bounding box                      54,307.6 um²    47,985.7 um²
Core area of the L                38,724 um²      34,109 um²
Utilization, routed               0.545           0.618
Setup slack, func at SS           +68.3 ps        +51.5 ps
Hold slack at FF, both modes      +12.5 ps        +12.4 ps
``power_mw``, TT, stream window   72.46 mW        72.54 mW
IR drop, VDD and VSS              1.24%, 1.30%    1.46%, 1.43%
Bumps                             14              12
Cell area (sign-off)              6,172 um²       6,145 um²
Placed cells                      33,623          33,571
SLVT share                        2.35%           2.77%
Wire length                       434,734 um      472,635 um
Macro clock pin slew, TT and SS   36.5, 53.3 ps   41.0, 62.0 ps
Placement gate, worst group       +61.2 ps        +45.4 ps
Coverage, lines and branches      99.6%, 98.7%    99.6%, 98.7%
Mutants caught                    28 of 30        28 of 30
================================  ==============  ==============

The draw left mutants 21 and 24 alive, the survivors of release 2.1's
draw in run record 23, whose miter proofs on the same RTL show them
unobservable (``tests/cases/mutants/runs_2_1.txt``). The ``rtl`` check
left the eight bits of ``u_shadow.index_1`` to 20,000 random cycles, as on
every release. The worst setup path is the capture gate's enable, whose
clock pin leads the registers by the tree's insertion, and the worst hold
path lies between the capture buffer and slice 2's entry registers, as in
release 2.1. The slowest macro clock edges are those of the shadow ways
on the south edge, far from the tree's root (41.0 ps at TT against the
60 ps that sign-off allows at clock pins).

The project's checks all passed: the scan shift, the netlist four-state
check, the SLVT share, the L-core utilization, the clock report, the path
groups, the floorplan check (frozen box, utilization 0.565 within 0.02, a
tap in every row piece) with its failure cases (a widened box, a bare row
piece, and the spare and chain cases), the hand-off checks with their
failure cases (the pin order of release 1.0 on each edge and layer, with a
dropped pin, and the deparser of the new notch), the timing models' check,
the release inputs (101 files) with their failure cases, the placement
gate and its failure case, the path groups at placement, after the tree
and routed, the macro gates with their failure cases and the macro pin
slew table. The checks of the RTL itself run in release 2.1's run below.

Continuous integration of the same commit, from a fresh clone with an
empty HOME beside this run and the start of the next, passed all 65 steps
in 34.8 minutes (2,086 s). Its new steps are release 3.0's synthesis,
placement, floorplan check and its failure cases, and early sign-off.

2 Earlier Releases
==================

The earlier releases are signed off again from the same checkout in the
order 2.1, 2.0, 1.2, 1.1 and 1.0, release 2.1 after release 2.0's layout
and views were built for the checks that compare with it (4 minutes).

Release 2.1 ended with SIGNOFF PASS pti_2_1, 29 passed, and every project
check passing, the checks of its RTL among them: the gate and load proofs
with their planted faults, the RTL against release 2.0, the four-state
runs with the gates open, the proofs of survivors 21 and 24 (the draw's
survivors again), and the light-load window (54 minutes). Its figures equal
those of run record 23: setup +68.3 ps, hold +12.5 ps, ``power_mw``
72.46 mW, 41.1 mW over the light window, IR drop 1.24% and 1.30%. Its 16
inputs are now in the hash list, and the list's 101 files matched.

.. code-block:: text

   SIGNOFF PASS pti_2_1: 29 passed; not applicable: frozen, antenna, levels, faults, record
   release_inputs: PASS, 101 release inputs match eco/release_inputs.sha256
   make signoff (release 2.1): every part passed

Release 2.0 ended with SIGNOFF PASS pti_1200, 29 passed, and every project
check passing (48 minutes), setup +41.5 ps, hold +12.4 ps and
``power_mw`` 82.87 mW as in run record 23. Its draw caught 27 of 30 and 19
of 20 and left mutants 4, 21, 24 and 109 alive, the four whose miter
proofs on the grade's RTL stand in ``tests/cases/mutants/runs_1200.txt``.
Mutant 4's proof, added after run record 23, now ran inside a release
run (``make formal-mutants RELEASE=2.0``, passed).

Release 1.2 ended with SIGNOFF PASS pti_1_2, 30 passed with ``frozen``
judged against the release 1.1 layout (no change), and every project check
passing, the digests of releases 1.0 and 1.1 among them (51 minutes). Its
figures are those of run record 23 (setup +31.9 ps, hold +12.4 ps,
``power_mw`` 76.33 mW), and its draw caught 27 of 30 and 19 of 20, the
survivors proved as before.

Release 1.1 ended with SIGNOFF PASS pti, 30 passed with ``frozen`` judged
(no change), and every project check passing, the digests and the stage
error checks among them (39 minutes), with the figures of run record 23.

Release 1.0 ended with SIGNOFF PASS pti_1_0, 29 passed, and every project
check passing, its digest among them (26 minutes), with the figures of run
record 23. Its draw caught 27 of 30 and 19 of 20 (28 of 30 and 20 of 20 in
run record 23) and left mutants 4, 21, 24 and 109 alive, the same four as
release 1.1's draws. Their miter proofs on the release 1.0 and 1.1 shadow,
slave and slice RTL stand in ``tests/cases/mutants/runs.txt`` and run in
continuous integration (``make formal-mutants``), not in release 1.0's
own run.

No run of this record changed a figure of ``runs/signoff.csv`` but by
adding release 3.0's rows, and every release's inputs matched their
hashes. The whole chain took 4 hours 20 minutes.

.. code-block:: text

   07:59:17 start signoff-3.0
   08:38:20 end signoff-3.0 rc=0
   08:42:01 end prebuild-2.0 rc=0
   09:35:44 end signoff-2.1 rc=0
   10:23:45 end signoff-2.0 rc=0
   11:14:44 end signoff-1.2 rc=0
   11:53:17 end signoff-1.1 rc=0
   12:19:23 end signoff-1.0 rc=0
