..
   ===========================================================================
   02_clock_tree_and_routing.rst  Clock trees, routing and the first final
   ===========================================================================

==================================
Run 02: Clock Trees and Routing
==================================

1 Setup
=======

The trial placement of run 01 was taken through the clock trees, hold
repair at the slow and fast corners, global and detailed routing and the
final extraction. Between layouts, timing was judged with
``signoff run signoff/pti.toml --only slack,electrical,clocks``. Six runs
decided something. Figures are in ps, at the slow (ss) and fast (ff)
corners.

2 Runs
======

The table gives each run's result and the fix that went into the next.

====  =======================  =========  =========  ========  ==========================================
Run   Stage reached            Setup ss   Hold ss    Hold ff   Finding and fix
====  =======================  =========  =========  ========  ==========================================
be-0  Clock tree               not read   -29.6      -17.8     Port inputs have a minimum delay of 0 at the
                                                               mean clock arrival, so about 1,150 input
                                                               registers pay the 5% derate gap on 260 ps of
                                                               tree. Repair stopped at its buffer cap with
                                                               the HB delay cells barred. Fix: SLVT clock
                                                               cells and HB delay cells freed for hold
be-1  Final, extracted         +46.4      +17.2      +4.4      Sign-off: 76 switching ports met logic with
                                                               no buffer, and shift mode missed hold by 74
                                                               ps from fab_clk to pipe_clk, whose insertion
                                                               was 130 ps longer. Fix: a buffer on every
                                                               such port, seven delay stages at the
                                                               fab_clk root, shift mode repaired too
be-2  Global route             +39.2      +19.3      +6.1      One M6 edge over T5 overflowed by one track.
                                                               Fix: M6 adjustment 0.2 to 0.1 in the route
                                                               stage, the only horizontal layer over the
                                                               macros
be-2  Final, extracted         +39.5      +15.7      +3.8      Sign-off: 161 pins of the scan enable tree
                                                               over the slew limit (739 ps against 320),
                                                               because repair shrank its buffers while
                                                               scan_en is constant in both modes. Fix: the
                                                               tree is kept as stitched
be-4  Final, extracted         +35.8      +10.1      +1.9      Sign-off slack, electrical and clocks pass.
                                                               The macro clock leads spread 13 to 63 ps,
                                                               because macros share tree nets. Fix: each
                                                               trial judged by the misses of all eleven
                                                               macros together
be-5  Final, extracted         +39.7      +20.5      +5.2      Macro leads 39.5 to 51.3 ps at ss. The
                                                               router's checker still found 1,756 M4
                                                               spacing markers between the back-to-back
                                                               macro pairs (run 03)
====  =======================  =========  =========  ========  ==========================================

Sign-off on be-5 (``build/signoff/be-5``) passed all three groups::

   PASS  electrical  13 of 13 items passed
   PASS  slack       36 of 36 items passed      setup +48.4 ps, hold +4.8 ps
   PASS  clocks      16 of 16 items passed

3 Clock Trees
=============

The clock report of be-5 (``make clock-report``, extracted) gives the
arrivals below at register clock pins, in ps.

=========  =======  =====  =====  =====  =====  =========
Clock      Corner   Min    Max    Mean   Skew   Max slew
=========  =======  =====  =====  =====  =====  =========
pipe_clk   ss       198    240    218    42     70
pipe_clk   tt       147    182    164    35     48
pipe_clk   ff       119    151    135    32     36
fab_clk    ss       215    220    218    5      31
fab_clk    tt       160    163    162    3      23
fab_clk    ff       128    131    130    3      19
=========  =======  =====  =====  =====  =====  =========

4 Unchecked
===========

Only slack, electrical and clocks were judged on these layouts. Routing,
DRC, LVS, power and IR were first run in run 04.
