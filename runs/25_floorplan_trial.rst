..
   ===========================================================================
   25_floorplan_trial.rst  Floorplan candidates of release 3.0
   ===========================================================================

==========================================
Run 25: Release 3.0 Floorplan Trial
==========================================

Four floorplans of release 2.1's netlist were placed and globally routed
in the smaller slot, each in a build folder of its own with its settings
in ``flow/release_3_0/trial``:

.. code-block:: text

   make RELEASE=3.0 BUILD=build/trial_NAME TRIAL_SETTINGS=flow/release_3_0/trial/NAME.tcl grt route-use

Each reads release 2.1's settings and ``flow/release_3_0/config.tcl``
first. The macro step of release 3.0 (``flow/release_3_0/macros.tcl``)
takes the channel beside T0 and the middle channel from the settings and
gives the channel of T3 the rest, and takes the heights of the outer bands,
giving the centre band the rest. The splits of candidate A came from the
measured use of Run 24: Floors of the Release 3.0 Slot. The two that
routed were also taken through the tree, routing and hold repair, and
sign-off's IR check ran on each with its own bumps (``--only ir``), as did
its ``slack``, ``electrical`` and ``clocks`` checks, which passed on both.

1 Candidates
============

The candidates are these.

* A: the four-row bump floor of 200.88 um and the widest width step under
  48,000 um² (238.464 um). Bands of 8.1, 7.0 and 13.5 um from north to
  south, the channel beside T0 and the middle channel at the 16.2 um floor.
* B: one row taller and one width step narrower, the extra height in the
  outer bands and the channel of T3 giving up the width.
* C: A's outline with the released shares (bands of 1, 2 and 1 parts, a
  third and two thirds of the free width beside T0 and in the middle).
* D: A with 0.8 um moved from the channel of T3 to the channel beside T0,
  where the trial route of A overflowed.

The table gives each candidate's figures. Use is nets against tracks as in
run record 24. The trial global route keeps release 2.1's reserves (0.2 on
M6), and the route stage keeps its own (0.1 on M6, 100 congestion rounds),
which stops on any overflow. Slack is the router's at the final stage, in
ps.

=============================  ============  ============  ==========  ============
Figure                         A             B             C           D
=============================  ============  ============  ==========  ============
Bounding box (um)              238.5 x       237.6 x       238.5 x     238.5 x
                               200.9         202.0         200.9       200.9
Bounding box (um²)             47,903        47,986        47,903      47,903
Utilization at floorplan       0.566         0.565         0.566       0.566
Bumps                          12            12            12          12
Bands N, C, S (um)             8.1, 7.0,     8.6, 7.0,     7.1, 14.3,  8.1, 7.0,
                               13.5          14.0          7.1         13.5
Channels T0, T1-T2, T3 (um)    16.2, 16.2,   16.2, 16.2,   18.6, 13.1  17.1, 16.2,
                               15.4          14.9                      14.5
Macro step                     passed        passed        stopped     passed
Crossing nets, most (T1)       967           967           n/a         949
M6 nets over T0                704 (67%)     700 (67%)     n/a         708 (67%)
Band use, most (north)         51%           51%           n/a         44%
Channel use, most (T3)         57%           56%           n/a         53%
Trial route overflow           12            9             n/a         12
Setup at placement             +60.7         +45.4         n/a         +88.3
Route stage overflow           0             0             n/a         not run
Router DRC after routing       0             0             n/a         not run
Setup SS, routed               +39.5         +51.3         n/a         not run
Hold FF, after repair          +13.4         +11.7         n/a         not run
IR drop VDD, VSS               1.22, 1.17%   1.46, 1.43%   n/a         not run
Sign-off setup, func SS        +48.7         +51.5         n/a         not run
Sign-off hold, FF both modes   +12.8         +12.4         n/a         not run
=============================  ============  ============  ==========  ============

C stopped at the macro step, as the plan's review expected: with the
released shares the middle channel is 13.1 um, under the 14.4 um that the
trial allows for a channel whose row pieces are checked for taps.

Every candidate that was routed had its trial overflow in one place, one
track over on M6 in the gcells at T0's west edge at the height of the
north row's data pins (18.2 to 20.5 um across, 150 to 180 um up). The nets
are the data ports of slices 2 and 3, which cross T0 and T1 on M6 from
the west edge. The wider channel of D moved the hot spot with T0's edge
and left it as it was, so the width of that channel is not its cause. The
route stage routed both A and B with no overflow, and detailed routing
ended with no violation. The route stage's reserves are those of every
release, unchanged in ``flow/config.tcl``.

2 Choice
========

The outline is frozen on B. Both A and B route and meet every target that
the trial can judge, and B is the taller and narrower west arm that the
plan prefers while the goal holds. Against A it has 1.1 um more of band
height, three fewer overflowing edges in the trial, and 11.8 ps more setup
after routing. It pays for this with a hold of 11.7 ps against A's 13.4 ps
after the repair by the router's reckoning (sign-off read +12.4 and +12.8
ps, both over the 10 ps that the chip top needs), an IR drop 0.24 points
higher, and 83 um² more of bounding box, 14 um² under the goal.
The release settings take B's outline, bands and channels, and its
frozen utilization of 0.565 (``flow/release_3_0/config.tcl``).

Not run: candidate D past global routing, and the other checks of
sign-off on A and B before the release run.
