..
   ===========================================================================
   18_release_2_0.rst  Release run of the 1.2 GHz grade and both releases
   ===========================================================================

==========================
Run 18: Release 2.0
==========================

1 Runs
======

The grade and both releases were signed off from one clean checkout of
commit ``92ea556`` with an empty build folder and an empty HOME, one run
after the other:

* ``make signoff RELEASE=2.0 RECORD=1`` synthesized the grade's RTL, laid
  it out in ``build/grade_1200`` through the clock tree, routing, the hold
  repair on the routed layout and the final database, wrote its views, ran
  the sign-off command with ``signoff/pti_1200.toml`` and then every
  project check of the grade. It took 27 minutes.
* ``make signoff RECORD=1`` (release 1.1) then rebuilt release 1.0 from
  its own RTL, checked it against its committed digest, made the release
  1.1 change and signed it off. It took 30 minutes.
* ``make signoff RELEASE=1.0 RECORD=1`` signed off release 1.0 on the
  layout of the same build. It took 23 minutes.

Continuous integration of the same commit (``make ci`` through
``.ci/run``, a fresh clone, empty HOME) ran beside the grade's run and
passed all 34 steps in 18.6 minutes (1,113 s). Its four function runs,
with coverage and mutants for release 1.1 and the grade, go side by side
and take about 9 minutes. The grade adds 14 steps and about 5 minutes: its
function run (532 s) goes beside the others, and its equivalence proofs
(76 s), mutant proofs (104 s), synthesis and placement (37 s) and early
sign-off (68 s) run after them. A second run of a fresh clone of commit
``8605a32``, which changes documents only, on an otherwise idle machine
passed all 34 steps in 18.3 minutes (1,098 s), so the load of the release
run beside the first cost it little.

2 Sign-off of the Grade
=======================

The sign-off command's verdict on the grade, with every check's line::

   PASS  rebuilt 8 of 8      PASS  slack 36 of 36     PASS  bench 16 of 16
   PASS  placement 4 of 4    PASS  corners 11 of 11   PASS  coverage 3 of 3
   PASS  size 2 of 2         PASS  macros 11 of 11    PASS  mutants 2 of 2
   PASS  structure 7 of 7    PASS  lvs 7 of 7         PASS  gatesim 24 of 24
   PASS  grid 7 of 7         PASS  equiv 6 of 6       PASS  drc 3 of 3
   PASS  design 14 of 14     PASS  rtl 7 of 7         PASS  ir 2 of 2
   PASS  crossings 6 of 6    PASS  exceptions 3 of 3  PASS  power 4 of 4
   PASS  parasitics 3 of 3   PASS  clocks 16 of 16    PASS  routing 6 of 6
   PASS  electrical 13 of 13 PASS  constrained 19 of 19  PASS  sdc 21 of 21
   PASS  lock 3 of 3         PASS  goals 9 of 9
   SIGNOFF PASS pti_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check of the grade passed, among them::

   check-placement-gate: PASS, every group at or above zero with constraints/pti_1200_place.sdc
   equiv-grade: PASS, 806 of 806 partitions proved equivalent, and each of the 1 listed differences fails as stated
   formal-mutants: PASS (10 proofs, mutants 21, 24 and 109 among them)
   check-release-inputs: PASS, 59 release inputs match eco/release_inputs.sha256
   make signoff (release 2.0): every part passed

The figures equal those of the sign-off run of Run 17: Grade pti_1200,
because the layout repeats exactly at the pinned thread counts. They are
listed below with those of release 1.1.

================================  ==============  ==============
Figure                            Release 1.1     Release 2.0
================================  ==============  ==============
``pipe_clk`` period               909 ps          833 ps
Setup slack at SS                 +31.9 ps        +41.5 ps
Hold slack at FF, both modes      +12.4 ps        +12.4 ps
Setup slack at SS, shift          +4.79 ns        +4.76 ns
Synthesized cells                 24,067          23,801
Cell area                         6,217 um²       6,134 um²
Wire length                       430,219 um      434,092 um
Power at TT, workload             76.3 mW         82.9 mW
Macro power                       61.9 mW         67.3 mW
IR drop, VDD and VSS              0.97%, 1.02%    1.19%, 1.13%
Coverage, lines and branches      99.1%, 98.3%    99.6%, 98.7%
Mutants, all and control          28/30, 20/20    28/30, 19/20
================================  ==============  ==============

The path groups of the grade at placement under the tree model, after the
clock tree and routed repeat those of Run 17: Grade pti_1200, with the worst group at
placement +105.2 ps (AHB and bridge) and every group at or above zero once
routed (worst +47.4 ps, clock gate enables).

3 Mutants
=========

Mutants 21, 24 and 109 survive the bench on the grade, as on the
releases. Mutant 21 sits in the grade's own shadow unit (the reset term of
the key 1 clock gate), mutant 24 in the AHB slave (the last-word term of
the staging buffer's store) and mutant 109 in the trace slice (the
compare valid of the mismatch register). The miter proofs of the grade's
list (``make formal-mutants RELEASE=2.0``) show each one leaves the unit's
outputs unchanged, by k-induction at depth 2 in 4 to 71 s, and each miter
finds the counterexample of a real fault and of the mutant at a narrower
boundary (13 runs).

4 Releases 1.1 and 1.0
======================

Release 1.1 ended as in Run 15: Release 1.1, with the same figures
(setup +31.9 ps, hold +12.4 ps, power 76.3 mW, wire 430,219 um), and every
project check passed, the release input check among them::

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS pti: 30 passed; not applicable: antenna, levels, faults, record
   layout_digest: PASS, 103392 components and 31 base layers as in eco/release_1_0.digest
   check-release-inputs: PASS
   make signoff (release 1.1): every part passed

Release 1.0 ended as it did in Run 15: Release 1.1, with the same
figures (setup +31.9 ps, hold +12.4 ps, power 76.3 mW), and
every project check passed, among them the digest and the release inputs::

   SIGNOFF PASS pti_1_0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check-release-inputs: PASS
   check-digest: PASS
   make signoff (release 1.0): every part passed

The run wrote the figures of all three to ``runs/signoff.csv``. Those of
``pti`` and ``pti_1_0`` equal the rows that Run 15: Release 1.1 wrote, and ``pti_1200``
is new.

5 Not Covered
=============

The limits listed in Packet-Trace Replay Injector: Integration, section
14, hold for the grade as for the releases.
