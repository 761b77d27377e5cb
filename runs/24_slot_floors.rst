..
   ===========================================================================
   24_slot_floors.rst  Supply and west arm floors of the smaller slot
   ===========================================================================

==========================================
Run 24: Floors of the Release 3.0 Slot
==========================================

Release 3.0 puts release 2.1 into an L of at most 48,000 um² of bounding
box (Specification, section 19). The plan sets the size from two floors,
the bumps that a lower outline keeps and the width of the west arm, and
both were estimates from the released figures. Both were measured on the
release 2.1 layout before any candidate of the floorplan trial was chosen.
The layout is the final database of the release 2.1 sign-off in run
record 23 (clean checkout of ``b8a441d``), copied into this build folder,
so no stage was run again up to placement.

1 Supply
========

``make bump-trial RELEASE=2.1`` runs sign-off's IR check on that layout
with its power and activity, fed only from the bumps that an L of each
bounding box keeps, with the L put at the die's origin (its notch then
lies inside release 2.1's). The bump assumption is unchanged: a 50 um
checkerboard centred on the candidate's box, and a bump counts only where
its 16 um pad lies wholly inside the L. The four-row outline is that of the
goal at 200.88 um, and the three-row outline is an L of 45,000 um² under
200 um, the case of the plan's estimate.

=====================================  ======  ===========  ===========
Feed                                   Bumps   VDD drop     VSS drop
=====================================  ======  ===========  ===========
Release 2.1 outline (run record 23)    14      1.243%       1.300%
L of 238.464 by 200.880 um             12      1.314%       1.473%
L of 224.640 by 199.800 um             8       1.462%       1.616%
=====================================  ======  ===========  ===========

The twelve bumps of a four-row array leave about 0.5% to the 2% limit, so
no grid change on M6 or M7 was planned. The eight bumps of a three-row
array also stay inside 2%, well below the plan's estimate of 2.2 to 2.3%.
The estimate scaled the drop with the current of each bump. Going from 14
to 8 bumps adds only 0.2 to 0.3 points, so most of the 1.2 to 1.3% lies
below the bumps' spreading in M8 and M9, which the feed count does not
change. The worst point moves from the clock driver of the T4 macro to
leaf buffers in the corners as bumps drop out. The height is still held at 200.88 um, because the goal
was set from it, and a lower outline would buy no area inside the goal
without a narrower west arm.

2 Route Use
===========

The trial global route of the release 2.1 placement (``make grt route-use
RELEASE=2.1``) gives the nets that cross each band and channel, against
its tracks less the router's trial adjustment (``scripts/route_use.py``).
A band's nets are those on a horizontal layer across a cut at the middle
of each macro column, and the busiest cut is given. A channel's nets are
those on a vertical layer across cuts at a quarter, half and three
quarters of its row. The placement reported these crossing nets over the
trace macros.

========  ===============  ==========  ===========
Macro     Crossing nets    M6 nets     M6 use
          (placed)         (routed)    (1,050)
========  ===============  ==========  ===========
T0        686              713         68%
T1        837              702         67%
T2        405              283         27%
T3        278              289         28%
T4        694              599         57%
T5        774              598         57%
T6        377              323         31%
T7        250              325         31%
========  ===============  ==========  ===========

The bands carry far less than the plan feared, because the router takes
the slice nets over the macros on M6 rather than through the bands.

==============  ==========  ======  ========  ======
Band            Height      Nets    Tracks    Use
==============  ==========  ======  ========  ======
North           9.31 um     106     401       26%
Centre          18.58 um    73      800       9%
South           9.31 um     193     401       48%
==============  ==========  ======  ========  ======

The channels' vertical tracks are used to at most about half.

==================  ==========  ======  ========  ======
Channel             Width       Nets    Tracks    Use
==================  ==========  ======  ========  ======
T0, with strip      22.14 um    380     1,076     35%
T1 to T2            20.11 um    376     977       38%
T3                  15.90 um    291     773       38%
T4, with strip      22.14 um    556     1,076     52%
T5 to T6            20.11 um    389     977       40%
T7                  16.22 um    271     788       34%
==================  ==========  ======  ========  ======

The global route had no overflow, and its tightest area, 105% of what
detailed routing can fill, lay beside T1 at the top of the north row.

3 What the Trial Takes From It
==============================

The centre band held 73 nets on 800 tracks, against the plan's load of
about 336 nets at column 0, so it gives up the most height. The south band
carries the nets of the south row's middle channel towards the west strip
and the compare logic of the south arm, and keeps the most. The channels
of T0 and of T1 and T2 stay at the 16.2 um floor, the channel of T3 takes
what is left. Its row pieces then fall under the floor, so every one must
hold a tap, which the floorplan check counts. Run 25: Release 3.0
Floorplan Trial gives the candidates built on these splits.

Nothing else was run in this record. The IR figures rest on the macros'
power estimate of the limits (``power.macro_mw``), as sign-off notes.
