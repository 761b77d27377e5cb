..
   ===========================================================================
   29_release_4_0.rst  Release runs of release 4.0 and release 3.0
   ===========================================================================

==========================================
Run 29: Release 4.0
==========================================

Release 4.0 was signed off from a fresh clone of commit ``fcce150`` with
an empty build folder and an empty HOME, and release 3.0 was then signed
off again from the same checkout, each with ``make signoff RELEASE=...
RECORD=1``. Each run rebuilds its release from RTL to GDS and views, runs
the sign-off command, and then the project's checks of that release.
Continuous integration ran beside them from another fresh clone of the
same commit.

1 Release 4.0
=============

The run built the release 4.0 RTL at 769 ps in release 3.0's outline and
ended as below (44 minutes, the layout in about 3 of them). Its layout
equals try 8 of run record 28, and every view that sign-off rebuilt equals
the committed one.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 268 s
   OPEN  gatesim      23 of 24 items passed, 1681 s
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL monitor at
           40217.870 ns: scan_out 11101101 outside scan mode [open: ...]
   PASS  ir           2 of 2 items passed, 1709 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pti_4_0 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 4.0): every part passed

The one open item is the race of the locked testbench at coincident clock
edges that run record 28 traced, listed in ``signoff/pending``. The
project's stand-in, the resets run on the final netlist in the team's
four-state simulator, passed as locked and with the fabric clock 1 ps
later (``gatesim-resets``). Sign-off's items read as follows.

.. code-block:: text

   die_area_um2 47986 (at most 48000)
   power_mw 78.804 (at most 80.8)
   setup/func/SS 0.040286 ns (at least 0), dbg_stage[2] to u_capture.g_part[7].u_capture_gate.u_icg/ENA
   hold/func/FF 0.012375 ns (at least 0), u_inject_out.inj_data[784]$_DFF_P_/QN to u_inject_out.inj_data[774]$_DFF_P_/SI
   drop/VDD 1.3367 % (at most 2), 9.36 mV at clkbuf_leaf_0_pipe_clk (65.502, 168.75)
   drop/VSS 1.4476 % (at most 2), 10.1 mV at clkbuf_leaf_0_pipe_clk (65.502, 169.02)
   slew/func/SS 0 pins over; worst rebuffer3013/Y 0.2693 ns (at most 0.32)
   port_skew/func/SS/pipe_clk 0.012904 ns (at most 0.03845); 0 of 2207 port registers over
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   lines 99.576 % (at least 90), 470 of 472 covered

The figures beside those of release 3.0 (run record 26) and of release
3.0's layout at 769 ps (run record 27, whose slack is the project's path
groups and whose power and drop are sign-off's) are listed below.

================================  ==============  ==============  ==============
Figure                            Release 3.0     Release 3.0 at  Release 4.0
                                                  769 ps
================================  ==============  ==============  ==============
``pipe_clk`` at SS                833 ps          769 ps          769 ps
Setup slack, func at SS           +51.5 ps        -13.2 ps        +40.3 ps
Clock gate enables, routed        +50.8 ps        -13.2 ps        +40.4 ps
Hold slack at FF, both modes      +12.4 ps        n/a             +12.4 ps
``power_mw``, TT, stream window   72.54 mW        78.45 mW        78.80 mW
IR drop, VDD and VSS              1.46%, 1.43%    1.58%, 1.55%    1.34%, 1.45%
Cell area (sign-off)              6,145 um²       6,145 um²       6,217 um²
SLVT share                        2.77%           2.77%           6.05%
Synthesized cells                 23,764          23,764          23,702
================================  ==============  ==============  ==============

The project's checks all passed. Their figures:

==============================  ===================================================
Check                           Result
==============================  ===================================================
``path-groups-tree``            every group at or above zero at placement, after the
                                tree and routed; clock gate enables +47.1, +27.2,
                                +40.4 ps
``check-placement-gate``        worst group +47.1 ps under the tree model, failure
                                case with the period 200 ps short
``gate-leads``                  part gates 87.4 to 94.0 ps, tag gate 49.8 ps, the
                                inject gate 181.2 ps
``power-stages``                placement 74.52 mW (bar 76.4), tree 78.52, hold
                                repair 79.12, final 79.12 mW (goal 80.8); failure
                                case on a 1 mW bar
``slvt-hold-stages``            SLVT 4.23, 6.75, 6.05, 6.05%; hold +0.8 (ideal),
                                +5.8, +13.1, +13.1 ps at placement, tree, hold
                                repair and final
``check-macro-gates``,          every macro pin behind its own gate and driver;
``macro-clock-slew``            at most 37.2 ps at TT and 54.0 ps at SS
``check-pins-same``             2,327 pins and 2,403 shapes equal to release 3.0's,
                                size and obstructions equal; failure cases
``check-handoff``               models within 1.80 ps at SS and 0.72 ps at FF,
                                release 1.0's pin order per edge and layer
``check-floorplan``             release 3.0's frozen box and utilization, a tap in
                                every row piece, 8 chains of 1,383 and 1,384
``equiv-4.0``                   870 of 870 partitions proved beside the 8 listed
                                part clock pins, failure cases
``proof-capture-gates-4.0``     10 of 10 assertions, 18 of 18 covers, failure cases
``proof-macro-gates-4.0``       11 gate and 41 load assertions, 8 planted faults
``sim-4.0-4state``,             12 of 12 runs at 0.769 ns as written and with every
``sim-4.0-gates-open``          macro gate open; the late-load fault shows X
``formal-mutants``              survivors 21 and 24 proved unobservable
``check-release-inputs``        108 inputs of releases 1.0 to 3.0 equal to their
                                hashes, failure cases
==============================  ===================================================

The stand-in power of each stage comes from the project's own analysis
with the run's activity, which reads 0.4% above sign-off on the final
layout (79.12 against 78.80 mW), as it read on release 3.0's layout (run
record 27).

2 Continuous Integration
========================

``.ci/run`` on a fresh clone of ``fcce150`` with an empty HOME passed all
78 steps in 1,886 s (31.4 minutes) beside the release runs, with the new
fourth lane for release 4.0 and the function run of its RTL. The function
runs, side by side, took 17 of those minutes.

3 Release 3.0
=============

The run built release 2.1's RTL in release 3.0's outline, from the same
checkout after release 4.0, and ended with SIGNOFF PASS pti_3_0 (20
minutes, the layout in about 3 of them).

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pti_3_0: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff (release 3.0): every part passed

Its figures equal those of run record 26 (setup +51.5 ps at SS, hold
+12.4 ps at FF, ``power_mw`` 72.54 mW, ``die_area_um2`` 47,985.7, cell area
6,145 um²), and ``runs/signoff.csv`` kept its ``pti_3_0`` rows. Every
project check passed, the hash list of 108 inputs, now with release 3.0's
own, among them.

4 Earlier Releases
==================

After release 3.0 the earlier releases were signed off again one after
the other from the same checkout, each with its inputs held by the hash
list and its figures as before: ``runs/signoff.csv`` gained only the
``pti_4_0`` rows. Their mutant draws read 28 of 30 on every release, and
their survivors' proofs passed in each run.

=========  ====================================  ========  ====================================
Release    Sign-off                              Minutes   Figures
=========  ====================================  ========  ====================================
2.1        SIGNOFF PASS pti_2_1, 29 passed       36        +68.3 ps, +12.5 ps, 72.46 mW;
                                                           every project check passed
2.0        SIGNOFF PASS pti_1200, 29 passed      39        +41.5 ps, +12.4 ps, 82.87 mW;
                                                           mutants 28 of 30 and 19 of 20,
                                                           survivors proved; every project
                                                           check passed
1.2        SIGNOFF PASS pti_1_2, 30 passed       38        +31.9 ps, +12.4 ps, 76.33 mW;
                                                           frozen against release 1.1, the
                                                           1.1 digest equal; every project
                                                           check passed
1.1        SIGNOFF PASS pti, 30 passed           28        +31.9 ps, +12.4 ps, 76.33 mW;
                                                           every project check passed
1.0        SIGNOFF PASS pti_1_0, 29 passed       16        +31.9 ps, +12.4 ps, 76.33 mW;
                                                           every project check passed
=========  ====================================  ========  ====================================
