..
   ===========================================================================
   20_release_1_2.rst  Release runs of releases 1.2, 1.1, 1.0 and 2.0
   ===========================================================================

==========================
Run 20: Release 1.2
==========================

1 Runs
======

The four releases were signed off from one clean checkout of commit
``6689abe`` with an empty build folder and an empty HOME, one run after
the other:

* ``make signoff RELEASE=1.2 RECORD=1`` synthesized the release 1.0 and
  1.2 RTL, laid out release 1.0, made the release 1.1 change on it,
  checked the release 1.1 layout against its digest of every mask layer,
  made and routed the release 1.2 patch, wrote its views, ran the sign-off
  command with ``signoff/pti_1_2.toml`` and then every project check of
  the release. It took 44 minutes: 9 for the build, 22 for the sign-off
  command and 13 for the project checks.
* ``make signoff RECORD=1`` (release 1.1) then resynthesized the release
  1.1 RTL, found every layout stage up to date, signed release 1.1 off and
  ran its project checks, the digests of releases 1.0 and 1.1 among them.
  It took 36 minutes.
* ``make signoff RELEASE=1.0 RECORD=1`` signed off release 1.0 on the
  layout of the same build. It took 23 minutes.
* ``make signoff RELEASE=2.0 RECORD=1`` signed off the grade. Its layout
  was built in ``build/grade_1200`` of the same checkout beside the
  release 1.1 run, by ``make gds handoff bump-sources picture-final
  RELEASE=2.0`` (the build targets of the grade's release run, at the same
  pinned thread counts, 4 minutes), so the release run found it up to date.
  It took 29 minutes.

Each layout repeats exactly: the routed DEFs of release 1.1 and of the
grade equal those of Run 18: Release 2.0 byte for byte.

Continuous integration of the same commit (``make ci`` through
``.ci/run``, a fresh clone, empty HOME) ran beside the release 1.2 run and
passed all 41 steps in 26.6 minutes (1,598 s), against 18.6 minutes for
the 34 steps of Run 18: Release 2.0. Its five function runs go side by
side and took 8.5 to 10.7 minutes under the load of the release run
(release 1.2's 639 s, release 1.1's 627 s, the grade's 630 s, release
1.0's 511 s, the depth runs 495 s). Release 1.2 adds seven steps after
them: its RTL proofs (56 and 107 s), its mutant proofs (76 and 10 s), the
directed reset test (2 s) and the 2.727 ns reset run (1 s). A second run
on a fresh clone of commit ``adae0ad``, which changes documents and run
records only, on an otherwise idle machine passed all 41 steps in 27.7
minutes (1,659 s). The five function runs took 8.1 to 10.7 minutes there
too (release 1.2's 641 s), so they, not the load of the release run, set
the time: the fifth function run lengthens that side-by-side step by
about 1.7 minutes, and release 1.2's proofs and tests add about 4.6
minutes, against the 21 minutes that the plan expected. Both runs are well
inside the 180 minutes that continuous integration allows.

2 Sign-off of Release 1.2
=========================

The sign-off command's verdict on release 1.2, with every check's line::

   PASS  lock 2 of 2         PASS  slack 36 of 36     PASS  bench 16 of 16
   PASS  rebuilt 8 of 8      PASS  frozen 20 of 20    PASS  coverage 3 of 3
   PASS  placement 4 of 4    PASS  corners 11 of 11   PASS  mutants 2 of 2
   PASS  size 2 of 2         PASS  lvs 7 of 7         PASS  gatesim 24 of 24
   PASS  structure 7 of 7    PASS  routing 6 of 6     PASS  drc 3 of 3
   PASS  grid 7 of 7         PASS  rtl 7 of 7         PASS  ir 2 of 2
   PASS  crossings 6 of 6    PASS  exceptions 3 of 3  PASS  power 4 of 4
   PASS  macros 11 of 11     PASS  clocks 16 of 16    PASS  goals 9 of 9
   PASS  parasitics 3 of 3   PASS  constrained 19 of 19
   PASS  electrical 13 of 13 PASS  sdc 21 of 21       PASS  design 14 of 14
   OPEN  equiv        5 of 6 items passed
         fail registers: 513 of 11068 registers' next states differ from the synthesised netlist:
         u_shadow.set_valid_0, u_shadow.set_valid_1, u_shadow.entry_valid_0[1], ... and 508 more
   SIGNOFF OPEN pti_1_2 (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

``frozen`` judged the change against the release 1.1 layout: ports, base
layers, pins, pin order, outline and clock tree unchanged, every layer
from V3 up unchanged, no cell added, removed, resized or moved, and 11
nets rerouted. The figures equal those of release 1.1, since the change
reaches only ``fab_clk`` paths of the bridge, and are listed below.

================================  ==============  ==============
Figure                            Release 1.1     Release 1.2
================================  ==============  ==============
Setup slack at SS                 +31.9 ps        +31.9 ps
Hold slack at FF, both modes      +12.4 ps        +12.4 ps
Synthesized cells                 24,067          24,039
Cell area                         6,217 um²       6,217 um²
Wire length                       430,219 um      430,450 um
Power at TT, workload             76.3 mW         76.3 mW
IR drop, VDD and VSS              0.97%, 1.02%    0.97%, 1.02%
Coverage, lines and branches      99.1%, 98.3%    99.6%, 98.7%
Mutants, all and control          28/30, 20/20    28/30, 19/20
SLVT share                        3.3%            3.3%
================================  ==============  ==============

The synthesized cells are those of the resynthesized RTL of each release,
and the coverage and mutants those of each release's own bench runs.
Mutants 21, 24 and 109 survive, as on the other releases, and the miter
proofs of release 1.2 (``make formal-mutants RELEASE=1.2``, 11 proofs)
show that each leaves the unit's outputs unchanged.

3 The Open equiv Check
======================

``equiv`` compares the patched netlist with the resynthesized release 1.2
RTL (``build/pti/synth_1_2/pti.v``). It left the eight bits of
``u_shadow.index_1``, the CRC-8 set index of the 96-bit key, undecided
(the command's ABC run at 50,000 conflicts), and reported 513 valid bits
of the shadow unit as different with them, among them
``u_shadow.entry_valid_0``, whose logic does not read the index. The
release 1.1 layout's netlist passes ``equiv`` against the release 1.1
synthesis in the same checkout, and the two layout netlists differ in the
patch's 13 pins alone. Synthesis of the release 1.2 RTL drew the CRC's
XOR cells anew (272 cells in front of ``index_1[0]`` against 303 in the
release 1.1 synthesis), although ``pti_shadow.sv`` is the same file. The
attempts made, none of which decided the index:

====================================================  ===========================================
Attempt                                               Result
====================================================  ===========================================
Synthesis at 4 and at 8 threads                       The same netlist, byte for byte
Sign-off at ``patience = 40`` in place of 4           Undecided after 390 s instead of 114 s
Synthesis built like the release 1.1 run (the         The same netlist: the option follows
synthesis tool's option for a small change of text)   operators, not the XOR cells of the CRC
Patched netlist against the release 1.1 synthesis     Undecided, beside the bridge's real
                                                      difference
====================================================  ===========================================

The item is open on a tool row of ``signoff/pending``, and
``make check-patch-netlist`` stands in for it, with ``rtl``, which passed
with the same eight bits resting on random runs::

   netlist_delta: PASS, 13 pins changed net, exactly those of flow/eco_1_2_config.tcl; 103392 cells as in build/pti/eco/pti.v
   cone_equal: PASS, 9 registers equal in build/pti/eco_1_2/pti.v and build/pti/synth_1_2/pti.v
   check-patch-netlist: PASS

A random evaluation of the cones of ``entry_valid_0[5]``, ``set_valid_0``
and ``index_1[0]`` and ``[7]`` in the patched netlist and the release 1.2
synthesis agreed in all 5,000 draws each. That evaluation is no proof and
is not part of the checks.

4 Project Checks of Release 1.2
===============================

Every project check of release 1.2 passed. Some of their lines::

   layout_digest: PASS, 103392 components and 109 mask layers as in eco/release_1_1.digest
   check-digest-1.1-negative: PASS, 8 spoiled copies fail the check
   layer_changes: 4 of 47 layers differ: M2/0 V1/0 V2/0 M3/0
   fsm_table: PASS, the table of build/pti/eco_1_2/pti.v is that of tests/cases/eco_1_2/state_table_1_2.txt
   release_1_1 rtl/files_1_1.f        PASS  fault seen, 27 in-window steps spoiled, 127 outside pass
   netlist build/pti/eco_1_2/pti.v EXPECT=pass PASS  6 steps pass, 3 of them in the window
   netlist build/pti/eco/pti.v EXPECT=fail PASS  fault seen, 3 in-window steps spoiled, 3 outside pass
   resets-2727-1.1  fails as it must: BENCH FAIL resets at 39644.150 ns: entry 30 is neither the old nor the new vector after a reset during its load
   equiv-1.2: PASS, 806 of 806 other partitions proved equivalent, 1 listed difference failing as stated
   equiv-1.2: PASS, 31 of 31 partitions proved equivalent
   release_inputs: PASS, 74 release inputs match eco/release_inputs.sha256
   check-slvt: PASS, SLVT 3.34% of 34417 cells (limit 32%) in build/pti/eco_1_2/pti.v
   make signoff (release 1.2): every part passed

The patched layout of the release run equals that of Run 19: Release 1.2
Change in Metal byte for byte in its DEF.

5 Releases 1.1, 1.0 and 2.0
===========================

Each of the three ended as in Run 18: Release 2.0, with every project
check passing. Their sign-off figures are listed below.

================================  ==============  ==============  ==============
Figure                            Release 1.1     Release 1.0     Release 2.0
================================  ==============  ==============  ==============
Verdict                           PASS, 30        PASS, 29        PASS, 29
Setup slack at SS                 +31.9 ps        +31.9 ps        +41.5 ps
Hold slack at FF, both modes      +12.4 ps        +12.4 ps        +12.4 ps
Power at TT, workload             76.3 mW         76.3 mW         82.9 mW
IR drop, VSS                      1.02%           1.02%           1.13%
Coverage, lines and branches      99.1%, 98.3%    99.1%, 98.3%    99.6%, 98.7%
Mutants, all and control          28/30, 19/20    28/30, 19/20    28/30, 19/20
================================  ==============  ==============  ==============

Release 1.1's control mutants read 19 of 20 here and 20 of 20 in Run 18:
Release 2.0. The check's analysis is time-bounded and draws anew, and
mutant 109, the control survivor, is covered by its miter proof. Some of
the lines of the three runs::

   SIGNOFF PASS pti: 30 passed; not applicable: antenna, levels, faults, record
   layout_digest: PASS, 103392 components and 31 base layers as in eco/release_1_0.digest
   layout_digest: PASS, 103392 components and 109 mask layers as in eco/release_1_1.digest
   make signoff (release 1.1): every part passed
   SIGNOFF PASS pti_1_0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 1.0): every part passed
   SIGNOFF PASS pti_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 2.0): every part passed

The runs wrote the figures of all four to ``runs/signoff.csv``. Those of
``pti``, ``pti_1_0`` and ``pti_1200`` equal the rows of Run 18: Release
2.0, and ``pti_1_2`` is new.

6 Not Covered
=============

The limits listed in Packet-Trace Replay Injector: Integration, section
14, hold for release 1.2 as for the other releases. The testbench's
capture check at clock ratios of 3.516 and more stays open as a limit of
the locked bench (Run 19: Release 1.2 Change in Metal).
