..
   ===========================================================================
   05_power_grid.rst  Static IR drop brought under the limit
   ===========================================================================

==================================
Run 05: Power Grid
==================================

1 Cause
=======

Run 04 read a static drop of 2.18% on VDD and 2.40% on VSS against the 2%
limit, spread over the whole west arm. The grid was analysed again on the
sign-off database with the same instance powers and feed points, making
one layer at a time ideal. The worst drop in mV is listed below.

=======================================  ========  ========  ===========
Layers made ideal                        VDD       VSS       VDD mean
=======================================  ========  ========  ===========
None (as signed off)                     15.3      16.8      7.25
M9                                       7.1       8.2       1.49
M8, V8 and M9                            5.7       6.7       0.45
M2 to M9                                 3.8       4.0       0.03
M7 at twice the conductance              14.7      16.0      6.75
V7 or V8                                 14.6 to   15.9 to
                                         15.0      16.6
=======================================  ========  ========  ===========

Most of the drop is current spreading sideways through M8 and M9 from the
bump feed points. The straps were 1.6 um wide at a 10.8 um pitch, so each
net had 15% of those layers. Their width is capped at 2.0 um (the LEF's
MAXWIDTH on M8 and the deck's rule M9.W.5), and straps longer than 1 um
need 1.0 um of spacing.

2 Fix
=====

The M8 and M9 straps are now 2.0 um wide at a 6.0 um pitch, 33% of each
layer for each net. Each 16 um pad now lies over two or three straps of
its net, so the feed points rose from 30 to 54 on VDD and from 27 to 60 on
VSS. The bump model itself is unchanged. With only one strap fed under
each pad, the drop read 1.56% and 1.57%, which is the gain from the metal
alone.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
IR drop VDD (sign-off power and ir)     2.18%           1.39%
IR drop VSS                             2.40%           1.29%
Power (mW)                              74.81           74.84
Setup WNS ss, flow (ps)                 +32.2           +20.9
Hold WNS ss / ff, flow (ps)             +17.5 / +3.6    +13.4 / +4.3
Global route overflow                   0               0
Router DRC                              0               0
Signal wire length (um)                 363,401         363,488
======================================  ==============  ==============

Setup lost 11 ps because the repair after the clock tree moves cells off
the rails that sag most, and a new grid moves those cells. Rerunning the
old grid reproduced the old figures exactly.

3 Open
======

The worst points now sit at the local rails under the macro clock
buffers, where about 4 mV would remain with every layer from M2 to M9
ideal. The grid stage still warns of 28 missing M5 to M6 vias on VSS at
y = 110.78 um, as it did before the change.
