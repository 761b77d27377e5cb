..
   ===========================================================================
   01_trial_placement.rst  First synthesis and trial placement
   ===========================================================================

==================================
Run 01: Trial Placement
==================================

1 Setup
=======

The full RTL at a capture buffer depth of 2 was synthesized at the slow
corner and placed on the L outline with the func constraints, scan flops
swapped after the floorplan and the eight chains stitched after the first
global placement. Synthesis gave 21,035 instances (8,987 flip-flops, 75
clock gates, 11 macros, 2.6% SLVT). The outline came out at 254.880 by
205.200 um for 50% utilization of cells and macros over the L-shaped core.

2 Results
=========

The first placement was timed after design repair alone, and then again
with setup repair at placement. The figures below are from the placement
stage's own report at the slow corner, with the 5% derates and the clock
uncertainty, on ideal clocks.

=====================================  ==============  ==============
Figure                                 Repair design   Repair timing
=====================================  ==============  ==============
Setup WNS (ps)                         -33.4           +54.6
Setup TNS (ps)                         -114.6          0
Hold WNS (ps)                          not read        +0.8
Utilization of the L core              0.525           0.525
Global route overflow                  not run         0
=====================================  ==============  ==============

The worst paths before setup repair ran from the capture register through
the expected address add and the store port arbitration to the address
pins of the nine trace and mask macros, which synthesis had left
unbuffered at 560 ps slew. Repair buffered the fan-out, and the worst path
after it is the shadow CRC-8 (``u_shadow.key_0`` to ``u_shadow.index_1``,
+54.6 ps)::

   worst input         163.6 ps  dbg_stage[3] -> u_capture.capture_valid
   worst output        124.1 ps  u_regs.stage[3] -> inj_stage[3]
   worst pipe_clk       54.6 ps  u_shadow.key_0[93] -> u_shadow.index_1[4]
   worst fab_clk      1111.0 ps  u_bridge_fab.xfer_rdata[28] -> scan_lockup_7/D

3 Congestion
============

Global routing of the trial placement ended without overflow. The east-west
nets that cross each trace macro column on M6 stayed under the 700 of the
Specification (section 9), against about 980 usable tracks.

======  =============================  ===================================
Macro   Crossing nets after placement  Nets on M6 over it after routing
======  =============================  ===================================
T0      476                            528
T1      590                            528
T2      402                            283
T3      275                            284
T4      564                            550
T5      575                            535
T6      390                            303
T7      263                            308
======  =============================  ===================================

The placer pulled most slice logic into the west strip rather than into
the channels between the macros, so the westmost columns carry the most
nets. The outline was kept.

4 Decision
==========

Setup repair stays in the placement stage. The CRC-8 and the expected-read
request are the paths to watch after the clock tree.
