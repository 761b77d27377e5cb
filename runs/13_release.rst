..
   ===========================================================================
   13_release.rst  Release 1.0 sign-off from a clean checkout
   ===========================================================================

==========================
Run 13: Release 1.0
==========================

1 Run
=====

``make signoff RECORD=1`` ran in a fresh clone of commit ``401e55d`` with
an empty build folder and an empty HOME, in 23 minutes on 8 layout threads.
It built the kit, synthesized the RTL, ran the layout to GDS with the spare
cells and the hold repair on the routed layout, built the hand-off views,
and then ran the sign-off command with the locked limits, which now hold
the frozen outline as a goal on the bounding box (54,307 to 54,308 um²).
Continuous integration of the same commit (``make ci`` through
``.ci/run``, empty HOME) ran beside it and passed all 14 steps in 22
minutes.

The layout is that of Run 12: the commits between them changed the
testbench's run list, the design review and documents, so every layout
figure is the same. The bench now runs 12 runs, with ``linerate`` and
``latency``, and ``capture`` and ``masks``, sharing a run, which clears
sign-off's design check that failed in Run 12.

2 Result
========

Sign-off ended as below, and every project check passed after it::

   PASS  rebuilt      8 of 8 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pti: 29 passed; not applicable: frozen, antenna, levels, faults, record
   xcheck: PASS                    check-floorplan-negative: PASS
   own-checks: PASS                check-handoff: PASS
   clock-report: PASS              check-handoff-negative: PASS
   path-groups: PASS               check-timing-model-negative: PASS
   check-floorplan: PASS
   make signoff: every part passed

The ``rebuilt`` check holds the seven committed hand-off views and the
bump feed points equal to the ones this run built. The project's hand-off
checks read::

   check-abstract: PASS
   check-pin-order: PASS, 2325 signal pins, grid 0.001 um
   check-notch: PASS
   check-timing-model model ss: PASS, 2323 ports, 9180 checks, 2 not carried
     (fab_rst_n, pipe_rst_n), worst difference 1.11 ps
   check-timing-model model ff: PASS, ... worst difference 1.23 ps

The figures of the run are listed below.

================================  ==========================================
Figure                            Run 13
================================  ==========================================
Setup slack, ``func`` at SS       +31.9 ps
Hold slack at FF, func and shift  +12.4 ps
IR drop, VDD and VSS              0.97%, 1.02%
Power at TT                       76.3 mW, macros 61.9 mW
Cell area                         6,217 um²
Wire length                       429,817 um
Routed cells, SLVT share          34,417, 3.3%
L-core utilization                54.6%
Coverage, lines and branches      99.1%, 98.3%
Mutants caught                    28 of 30, 19 of 20 in the control logic
================================  ==========================================

3 Not Checked Here
==================

Mutant 109 of the control logic survived in this run and was set aside in
Run 11. Its analysis in sign-off is bounded in time, and the miter proof
of ``make formal-mutants`` (in continuous integration) shows that it leaves
the block's ports unchanged. The DRC deck ran on 110 of the die's 546
windows. The timing models were compared at SS and FF only.
