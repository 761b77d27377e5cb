..
   ===========================================================================
   21_release_1_2_equiv.rst  Release 1.2 equivalence and the release runs
   ===========================================================================

=====================================
Run 21: Release 1.2 Equivalence
=====================================

1 The Open Check Run Again
==========================

Release 1.2 ended Run 20: Release 1.2 with SIGNOFF OPEN on one tool row,
sign-off's ``equiv`` check. The same sign-off command (version 1.6d) was
run again on the same build with ``--only equiv -j 4`` and gave the same
result in 437 s::

   OPEN  equiv        5 of 6 items passed, 437 s
   fail registers: 513 of 11068 registers' next states differ from the synthesised netlist
   note: 2 registers of the final netlist have no partner: scan_lockup_7, u_shadow.entry_valid_0[0]
   points.txt: 8 undecided (u_shadow.index_1[0] to [7]), 513 differs, 2 only in the final netlist

2 Cause
=======

The patched layout is not built from the synthesis of any one release. It
carries the release 1.0 synthesis, changed in metal twice: by release 1.1
(``STATUS.STAGE_ERROR``) and by release 1.2 (the bridge). The logic in
front of ``u_shadow.index_1[0]``, the CRC-8 of the 96 key bits, differs
between the three syntheses although ``pti_shadow.sv`` is the same file in
all three. The table gives the cells in front of that one register.

==========================  ===========  ====================================
Synthesis                   Cells        Of them XOR2 and XNOR2
==========================  ===========  ====================================
Release 1.0 (the layout's)  326          193
Release 1.1                 303          170
Release 1.2                 272          142
Spliced (section 3)         326          193
==========================  ===========  ====================================

The command proved the release 1.1 layout against the release 1.1
synthesis in Run 20 (with 1,182 s for ``equiv``), so two different XOR
trees can be proved, but it left them undecided between the release 1.2
layout and the release 1.2 synthesis. A proof of two parity trees that
share no inner node is hard for the solver, and whether it ends inside the
command's conflict limit does not follow from the change.

3 Attempts
==========

``equiv`` compares the final netlist with ``files.synth``, after a
functional change the resynthesized RTL. The layout's line of synthesis
gives a reference that keeps the layout's own logic wherever the RTL did
not change: the release 1.0 synthesis, with the next-state logic of the
registers that the two changes reach taken from the synthesis of their
RTL. ``scripts/splice_cones.py`` copies a register's logic from a donor
netlist up to flip-flops and ports, matched by name, reconnects the
register's D pin and removes the base cells that only fed the old D pin.
A register that the base lacks is copied whole, and so is the logic of
every register that reads it.

=========================================  ========================================  ==========================
Reference netlist                          Result of ``equiv``                       Time
=========================================  ========================================  ==========================
Full release 1.2 synthesis (Run 20)        8 index bits undecided, 513 registers     437 s
                                           differ
Release 1.1 synthesis, bridge registers    8 index bits undecided, 536 registers     111 s
from the release 1.2 synthesis             differ
Release 1.0 synthesis, ``stage_error``     PASS, 6 of 6 items                        42 s
and its reader from the release 1.1
synthesis, bridge registers from the
release 1.2 synthesis
=========================================  ========================================  ==========================

The second attempt starts from the release 1.1 synthesis, whose index
logic is not the layout's either, and left the same bits undecided. It
also reported 23 bits of ``u_bridge_fab.xfer_rdata`` as different,
whose cones ``scripts/cone_equal.py`` finds equal to those of the layout
at all 256 values of their inputs with the registers matched by name.
The third is the layout's own line, and ``make synth-1.2-incremental``
now builds it::

   splice_cones: 2 registers, 204 cells copied, 33 removed, written to build/pti/synth_1_2_incremental/release_1_1.v
   splice_cones: 184 registers, 697 cells copied, 360 removed, written to build/pti/synth_1_2_incremental/pti.v.part

The first splice takes ``u_regs.stage_error``, which release 1.1 adds,
and ``u_bridge_pipe.ack_rdata[5]``, which reads it, from the release 1.1
synthesis. The second takes all 184 registers of ``u_bridge_fab`` from
the release 1.2 synthesis, of which ``state[0]`` and ``state[1]`` differ
from release 1.1 in function. The result has 24,421 cells, against 24,039
in the full release 1.2 synthesis. With it the command passed ``size``,
``equiv`` (58 s) and ``gatesim`` (24 of 24, 568 s, the bench on the
spliced netlist and on the layout's) in one run of those three checks.
``signoff/pti_1_2.toml`` names it as ``files.synth``, and the tool row
left ``signoff/pending``.

The chain from the RTL to the layout is closed by the command: ``rtl``
proves the patched netlist against the release 1.2 RTL, with the eight
index bits on random runs as before, and ``equiv`` proves it against the
spliced netlist. ``make check-patch-netlist`` still compares the patch
with the full release 1.2 synthesis. The splice has two failure cases,
a register pattern that matches nothing and a base that holds a register
which its donor lacks (``make check-splice-negative``, in the release run
of release 1.2).

4 Timing Views
==============

The views are written one corner a session from constraints without
``set_driving_cell`` (``flow/handoff.tcl``), so the fast model carries the
fast clock-to-output delays (164.5 to 403.0 ps in ``pti_ff.lib``, against
270.9 to 759.2 ps in ``pti_ss.lib``). ``make check-timing-model-negative``
gained a failure case with the SS model read as the FF one, which a fast
model written with several corners loaded would resemble at its outputs::

   slow_view: inj_data       min        1024     +193.38   4.69       20.77       134.35   1.51  inj_data[151] fall

5 Release Runs
==============

The four releases were signed off from one clean checkout of commit
``9a2ee56`` with an empty build folder and an empty HOME, one run after
the other, as in Run 20: Release 1.2:

* ``make signoff RELEASE=1.2 RECORD=1`` synthesized the release 1.0, 1.1
  and 1.2 RTL, spliced the reference netlist, laid out release 1.0, made
  the release 1.1 change, checked the release 1.1 layout against its
  digest of every mask layer, made and routed the release 1.2 patch,
  wrote its views, ran the sign-off command and every project check of
  the release. It took 53 minutes: 13 for the build, 27 for the sign-off
  command and 13 for the project checks, with continuous integration
  running beside it for the first 30.
* ``make signoff RECORD=1`` (release 1.1) then resynthesized the release
  1.1 RTL, found every layout stage up to date, signed release 1.1 off and
  ran its project checks, the digests of releases 1.0 and 1.1 among them.
  It took 41 minutes, with the grade's layout built beside it in
  ``build/grade_1200`` by the build targets of the grade's release run
  (3 minutes), as in Run 20.
* ``make signoff RELEASE=1.0 RECORD=1`` signed off release 1.0 on the
  layout of the same build. It took 25 minutes.
* ``make signoff RELEASE=2.0 RECORD=1`` signed off the grade, whose
  release run found its layout up to date. It took 29 minutes.

Each layout repeats exactly: the routed DEFs of releases 1.0, 1.1 and 1.2
and of the grade equal those of Run 20: Release 1.2 byte for byte, and the
patched one that of Run 19: Release 1.2 Change in Metal.

The sign-off command's verdict on release 1.2::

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
   PASS  equiv 6 of 6 (979 s)
   SIGNOFF PASS pti_1_2: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal those of Run 20 but for the synthesized cells, now
those of the spliced netlist, and the mutants, whose analysis is
time-bounded and draws anew.

================================  ==============  ==============
Figure                            Run 20          Run 21
================================  ==============  ==============
Verdict                           OPEN, 29        PASS, 30
Setup slack at SS                 +31.9 ps        +31.9 ps
Hold slack at FF, both modes      +12.4 ps        +12.4 ps
Synthesized cells                 24,039          24,421
Cell area                         6,217 um²       6,217 um²
Power at TT, workload             76.3 mW         76.3 mW
Coverage, lines and branches      99.6%, 98.7%    99.6%, 98.7%
Mutants, all and control          28/30, 19/20    27/30, 19/20
================================  ==============  ==============

The survivors are mutants 4, 21, 24 and 109 as before, each covered by its
miter proof (``make formal-mutants RELEASE=1.2``), and mutants 10 and 29
were set aside by the check. Every project check of release 1.2 passed.
Some of their lines::

   layout_digest: PASS, 103392 components and 109 mask layers as in eco/release_1_1.digest
   layer_changes: 4 of 47 layers differ: M2/0 V1/0 V2/0 M3/0
   netlist_delta: PASS, 13 pins changed net, exactly those of flow/eco_1_2_config.tcl; 103392 cells as in build/pti/eco/pti.v
   cone_equal: PASS, 9 registers equal in build/pti/eco_1_2/pti.v and build/pti/synth_1_2/pti.v
   check-splice-negative: donor_lacks fails as expected: names registers of the base that the donor lacks: ['u_regs.stage_error']
   release_inputs: PASS, 74 release inputs match eco/release_inputs.sha256
   make signoff (release 1.2): every part passed

Releases 1.1, 1.0 and 2.0 ended as in Run 20, with every project check
passing. Their sign-off figures are listed below.

================================  ==============  ==============  ==============
Figure                            Release 1.1     Release 1.0     Release 2.0
================================  ==============  ==============  ==============
Verdict                           PASS, 30        PASS, 29        PASS, 29
Setup slack at SS                 +31.9 ps        +31.9 ps        +41.5 ps
Hold slack at FF, both modes      +12.4 ps        +12.4 ps        +12.4 ps
Power at TT, workload             76.3 mW         76.3 mW         82.9 mW
Coverage, lines and branches      99.1%, 98.3%    99.1%, 98.3%    99.6%, 98.7%
Mutants, all and control          27/30, 19/20    28/30, 19/20    28/30, 19/20
================================  ==============  ==============  ==============

Release 1.1's mutants read 27 of 30 here, against 28 of 30 in Run 20,
with two mutants set aside by the check, whose analysis is time-bounded and
draws anew. The runs wrote the figures of all four to ``runs/signoff.csv``.
Those of ``pti``, ``pti_1_0`` and ``pti_1200`` equal the rows of Run 20,
and ``pti_1_2`` differs in ``synth_cells`` alone (24,421 in place of
24,039). Some of the lines of the three runs::

   SIGNOFF PASS pti: 30 passed; not applicable: antenna, levels, faults, record
   layout_digest: PASS, 103392 components and 31 base layers as in eco/release_1_0.digest
   layout_digest: PASS, 103392 components and 109 mask layers as in eco/release_1_1.digest
   make signoff (release 1.1): every part passed
   SIGNOFF PASS pti_1_0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 1.0): every part passed
   SIGNOFF PASS pti_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 2.0): every part passed

6 Continuous Integration
========================

``.ci/run`` on a fresh clone of commit ``9a2ee56`` with an empty HOME ran
beside the release 1.2 run and passed all 41 steps in 29.5 minutes
(1,770 s), against 26.6 minutes beside the release run of Run 20. The
five function runs side by side took 8.3 to 10.8 minutes (release 1.2's
633 s), and release 1.2's proofs and tests 4.9 minutes. The changes of
this run add no step.

7 Not Covered
=============

The limits listed in Packet-Trace Replay Injector: Integration, section
14, hold for release 1.2 as for the other releases. The testbench's
capture check at clock ratios of 3.516 and more stays open as a limit of
the locked bench (Run 19: Release 1.2 Change in Metal). ``equiv`` was not
run against the full release 1.2 synthesis in the release run; its
result there is that of sections 1 and 3. The flow's equivalence checker
was not run again on the patched netlist.
