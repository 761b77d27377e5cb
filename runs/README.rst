..
   ===========================================================================
   README.rst  Table of layout runs
   ===========================================================================

==================================
PTI Run Records
==================================

Each run that decided something has a record in this folder. The table
gives the stage each reached and its main figures, in ps at the slow corner
for setup and at the fast corner for hold. Area is the standard cell area
without fill.

=======  ======================  ========  =======  ========  =========  =========  ==============
Run      Stage reached           WNS       TNS      Hold      Overflow   DRC        Area (um2)
=======  ======================  ========  =======  ========  =========  =========  ==============
01a      Placement, no repair    -33.4     -114.6   n/a       n/a        n/a        4,600
01b      Placement               +54.6     0        +0.8 ss   0          n/a        4,631
02 be-0  Clock tree             n/a       n/a      -17.8     n/a        n/a        n/a
02 be-1  Final                   +46.4     0        +4.4      0          4 router   n/a
02 be-2  Global route (stopped)  +38.2     0        +6.2      1          n/a        n/a
02 be-5  Final                   +39.7     0        +5.2      0          1,756      5,568
03       Final                   +32.2     0        +3.6      0          0          5,534
04       Sign-off (IR failed)    +41.8     0        +3.7      0          0          5,351
05       Final (new grid)        +20.9     0        +4.3      0          0          5,534
06       Sign-off, passed        +30.0     0        +3.8      0          0          5,351
07       Global route (stopped)  +28.7     0        +12.0     1          n/a        5,480
=======  ======================  ========  =======  ========  =========  =========  ==============

The sign-off figures of runs 04 and 06 are the command's own, with
parasitics extracted afresh. The flow's figures of the same layouts are
those of runs 03 and 05. The picture of the routed layout is ``layout.png``.
