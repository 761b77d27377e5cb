..
   ===========================================================================
   15_release_1_1.rst  Release run of release 1.1, and release 1.0 again
   ===========================================================================

==========================
Run 15: Release 1.1
==========================

1 Runs
======

Both releases were signed off from one clean checkout of commit
``47badb3`` with an empty build folder, one run after the other on the
same machine:

* ``make signoff RECORD=1`` (release 1.1) synthesized the release 1.0 and
  release 1.1 RTL, rebuilt release 1.0 to its routed layout, checked that
  layout against ``eco/release_1_0.digest``, made the change, wrote the
  views, ran the sign-off command with ``signoff/pti.toml`` and then every
  project check. It took 31 minutes.
* ``make signoff RELEASE=1.0 RECORD=1`` then ran the sign-off command with
  ``signoff/pti_1_0.toml`` on the release 1.0 layout of the same build, and
  the project checks of release 1.0. It took 22 minutes.

A first clean-checkout run of commit ``68e1ca6`` never got past
synthesis: the rule for the release 1.1 netlist made its own sub-make call
itself, and the run was stopped. A second run, of ``c2289d4``, passed the
sign-off command (SIGNOFF PASS, the same figures as below) and failed one
project check, whose expected message in ``check-handoff-negative`` missed
the quotes around the pin name. A third run was stopped by mistake in its
route stage. The run recorded here is the fourth.

2 Sign-off
==========

The sign-off command's verdicts are listed below.

==============  ==============================================  ==============================================
Check group     Release 1.1                                     Release 1.0
==============  ==============================================  ==============================================
Verdict         SIGNOFF PASS, 30 passed                         SIGNOFF PASS, 29 passed
Frozen          14 of 14 items, 0 changes; 29 nets rerouted     N/A (no start)
Equivalence     1,105 outputs and 11,068 registers proved       1,105 outputs and 11,067 registers proved
                against the release 1.1 netlist                 against the release 1.0 netlist
N/A             antenna, levels, faults, record                 frozen, antenna, levels, faults, record
==============  ==============================================  ==============================================

Lines from the release 1.1 run, with items of its report below them::

   PASS  frozen       14 of 14 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  drc          3 of 3 items passed, 1037 s
   PASS  equiv        6 of 6 items passed, 1111 s
   SIGNOFF PASS pti: 30 passed; not applicable: antenna, levels, faults, record

   frozen  base_layers 0 changes; clock_tree 0 changes; layer/V6 ... layer/Pad 0 changes
   drc     ran 258 rules; 0 violations; the deck ran on 110 of the die's 546 windows
   lvs     0 shorts; 0 of 36592 nets open
   figures cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=29

The project checks of both runs passed: scan shift (chain 7 with 1,384
flip-flops and the flag in release 1.1), the netlist and RTL four-state
checks, SLVT share, L-core utilization, clock report, path groups,
floorplan and spare cells (with the flag allowed on chain 7), the hand-off
checks with the pins of release 1.0 kept, the failure cases of each check,
and for release 1.1 the digest, patch-stage and stage error checks.

3 Figures
=========

The figures of both releases are listed below, from the sign-off command
unless marked.

================================  ==================  ==================
Figure                            Release 1.0         Release 1.1
================================  ==================  ==================
Setup slack at ss                 +31.9 ps            +31.9 ps
Hold slack at ff, both modes      +12.4 ps            +12.4 ps
Scan shift setup at ss            +4.79 ns            +4.79 ns
IR drop, VDD and VSS              0.97%, 1.02%        0.97%, 1.02%
Power (tt)                        76.3 mW             76.3 mW
Cell area                         6,217 um²           6,217 um²
Wire length                       429,817 um          430,219 um
Synthesized cells                 23,913              24,067
Registers                         11,067              11,068
Coverage, lines and branches      99.1%, 98.3%        99.1%, 98.3%
Mutants, all and control          28 of 30, 20 of 20  28 of 30, 20 of 20
Path group AHB and bridge (flow)  +86.6 ps            +22.7 ps
================================  ==================  ==================

Until this release the path group report took the first path that came
back for each group, which for the AHB and bridge group was a crossing
under ``set_max_delay``, so run records 10 and 12 give +653.1 and +653.4
ps for that group. The report now takes the worst path of every clock and
exception group. Read so, release 1.0's AHB and bridge group holds +86.6
ps at the read data's bit 5 (``make path-groups RELEASE=1.0`` on the same
layout), and release 1.1 +22.7 ps on the same endpoint through the
patch's OR2. The other groups read as before.

4 Not Covered
=============

* The DRC deck ran on 110 of the die's 546 windows, and LVS traced the
  metal to the cells' pins without device extraction, as in release 1.0.
* The timing of the new paths is the flow's. Sign-off reads no path of
  the block below +31.9 ps of setup or +12.4 ps of hold.
