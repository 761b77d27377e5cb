..
   ===========================================================================
   08_depth4_outline.rst  Outline at capture buffer depth 4, first layout
   ===========================================================================

==================================
Run 08: Outline at Depth 4
==================================

1 Change
========

The capture buffer depth went from 2 to 4 (specification, section 14.2).
Synthesis gave 23,924 instances, 3,020 more than at depth 2, with 11,067
flip-flops and 91 clock gates. The floorplan script sized the outline by
its own rule, 50% of cells and macros over the L core with the same
margin, aspect and steps, and the outline was frozen at the result.

==============================  ==================  ==================
Figure                          Depth 2 (run 06)    Depth 4
==============================  ==================  ==================
Die bounding box                254.016 x 205.200   259.200 x 209.520
Core area of the L              37,128 um²          38,724 um²
Utilization at the floorplan    49.9%               49.8%
North, centre, south bands      8.2, 16.4, 8.2 um   9.3, 18.6, 9.3 um
==============================  ==================  ==================

The macro rows keep their places relative to the core, so the 4.3 um of
added height went to the crossing bands, and the 2.6 um of added width of
the west arm to the slice channels.

2 First Layout
==============

The flow ran unchanged to the final database, with the hold margins of
run 06 (5 ps after the tree, 3 ps on global routes). It placed 32,115
instances, routed without overflow and with no DRC marker, and reported
the figures below (flow's own extraction, several corners in one session).

==============================  ============
Figure                          Value
==============================  ============
Setup WNS, ss                   +30.6 ps
Hold WNS, ff                    +5.0 ps
Instances without fill          43,063
Cell area                       6,541 um²
==============================  ============

The crossing nets counted after placement (nets whose pins lie on both
sides of a macro within its height) are listed below. The slices are a
third larger than at depth 2, and the placer spread more of their
registers between the port strip and the channels, so the westmost pair
carries more nets than the 700 of the plan (specification, section 9.2).

=====  ===========  ===========  ====================================
Macro  Depth 2      Depth 4      M6 guides over the macro's middle
=====  ===========  ===========  ====================================
T0     505          660          765
T1     609          823          766
T2     404          408          306
T3     277          280          315
T4     561          678          610
T5     577          732          620
T6     389          371          347
T7     262          243          350
=====  ===========  ===========  ====================================

The guides count M6 segments of the global route (run 09's route with
margins of 14 and 13 ps) across the middle of each macro. Over T0 and T1,
765 segments use 78% of the 980 usable tracks, and the fullest global
routing cells hold 10 segments. The router rated its tightest area, at
the east edge of T1, at 119% of what detailed routing can fill, and
detailed routing cleared it.

3 Not Checked Here
==================

Sign-off was not run on this layout. Its hold margin at ff was the open
item, and run 09 follows it.
