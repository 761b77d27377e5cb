..
   ===========================================================================
   03_macro_spacing.rst  Back-to-back macro pairs against M4 spacing
   ===========================================================================

==================================
Run 03: Macro Pair Spacing
==================================

1 Finding
=========

The router's own count on the routed design of run 02 was 4 markers, but
its checker on the final database found 1,756, all M4 metal spacing along
the shared edges of the back-to-back macro pairs (T0 and T1, T2 and T3, T4
and T5, T6 and T7)::

   violation type: Metal Spacing
       srcs: inst:u_slice_4.u_sram.u_macro inst:u_slice_5.u_sram.u_macro
       bbox = (40.2640, 10.4160) - (40.2840, 94.4160) on Layer M4

The floorplan placed the second macro of each pair one macro width after
the first, and the snap to the 0.108 um macro grid then left 0.020 um
between them. The macros' M4 obstructions and the supply pins 0.048 um
from their edges need the 0.072 um wide-metal spacing.

2 Fix
=====

The second macro of each pair now starts one wide-metal spacing (0.072 um)
after the snapped edge of the first, before its own snap. The outline and
every channel stayed as they were. The table compares the final database
of run 02 (be-5) with the rebuilt one.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Checker markers (M4 spacing)           1,756        0
Router markers                         4            0
Global route overflow                  0            0
Setup WNS at ss (ps)                   +39.7        +32.2
Hold WNS at ff (ps)                    +5.2         +3.6
Cells without fill                     39,076       38,874
=====================================  ===========  ===========
