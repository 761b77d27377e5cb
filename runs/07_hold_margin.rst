..
   ===========================================================================
   07_hold_margin.rst  Wider hold margin, tried and withdrawn
   ===========================================================================

==================================
Run 07: Hold Margin
==================================

1 Aim
=====

The signed-off block of run 06 keeps +3.8 ps of hold at the fast corner.
Timing at the chip top can read a block's inner hold a few ps worse than
the block alone, so a wider repair margin was tried after the clock tree
and after global routing. Nothing else changed.

2 Results
=========

Each try was taken through global routing. The route stage stops on any
overflow, so neither reached detailed routing.

====================================  ===========  ===========  ===========
Figure                                Run 06       Margins 12   Margins 8
                                                   and 10 ps    and 6 ps
====================================  ===========  ===========  ===========
Hold WNS ff after the tree (ps)       +6.3         +12.0        not read
Setup WNS ss after the tree (ps)      +28.7        +28.7        not read
Cells after the tree                  36,196       37,830       not read
Global route overflow                 0            1            1
====================================  ===========  ===========  ===========

Both tries overflowed by one track on one M6 edge over T5, at (49.0, 33.1)
to (51.3, 35.3) um, which the router rated at 120% of what detailed
routing can fill. The first try was repeated with the M6 adjustment cut
from 0.1 to 0.05, with the same result. M6 is the only east-west layer
over the macros, and the extra hold buffers of the south row's port
registers add crossing nets there.

3 Decision
==========

The margins went back to 5 and 3 ps. Rebuilding from the committed
settings gave a final DEF identical to that of run 06. The small hold
margin at the fast corner is stated in the integration notes, and a wider
one needs room for the crossing nets over the south row first.
