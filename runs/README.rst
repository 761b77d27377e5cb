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

=======  ======================  =========  =======  ========  =========  =========  ==============
Run      Stage reached           WNS        TNS      Hold      Overflow   DRC        Area (um2)
=======  ======================  =========  =======  ========  =========  =========  ==============
01a      Placement, no repair    -33.4      -114.6   n/a       n/a        n/a        4,600
01b      Placement               +54.6      0        +0.8 ss   0          n/a        4,631
02 be-0  Clock tree              n/a        n/a      -17.8     n/a        n/a        n/a
02 be-1  Final                   +46.4      0        +4.4      0          4 router   n/a
02 be-2  Global route (stopped)  +38.2      0        +6.2      1          n/a        n/a
02 be-5  Final                   +39.7      0        +5.2      0          1,756      5,568
03       Final                   +32.2      0        +3.6      0          0          5,534
04       Sign-off (IR failed)    +41.8      0        +3.7      0          0          5,351
05       Final (new grid)        +20.9      0        +4.3      0          0          5,534
06       Sign-off, passed        +30.0      0        +3.8      0          0          5,351
07       Global route (stopped)  +28.7      0        +12.0     1          n/a        5,480
08       Final, depth 4          +30.6      0        +5.0      0          0          6,541
09 A     Sign-off slack          +35.3      0        +4.6      0          0          6,784
09 B     Sign-off (slew failed)  +35.2      0        +13.0     0          0          6,914
09 C     Sign-off slack          +35.1      0        +13.1     0          0          6,914
10       Sign-off, passed        +35.4      0        +11.5     0          0          6,635
11       Sign-off, passed        +49.0      0        +12.8     0          0          6,131
12       Sign-off (bench list)   +31.9      0        +12.4     0          0          6,217
13       Sign-off, passed        +31.9      0        +12.4     0          0          6,217
14       Sign-off (2 failed)     +31.9      0        +12.4     0          0          6,217
15       Sign-off, passed        +31.9      0        +12.4     0          0          6,217
15 1.0   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
16       Timing of 13 at 833 ps  -49.3      -242.0   n/a       n/a        n/a        6,217
17a      Sign-off, bench failed  +55.3      0        +12.3     0          0          6,190
17b      Sign-off slack          +41.5      0        +12.4     0          0          6,134
18       Sign-off, passed        +41.5      0        +12.4     0          0          6,134
18 1.1   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
18 1.0   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
19       Release 1.2 change      +22.7      0        +13.1     0          0          6,404
20 1.2   Sign-off, open (equiv)  +31.9      0        +12.4     0          0          6,217
20 1.1   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
20 1.0   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
20 2.0   Sign-off, passed        +41.5      0        +12.4     0          0          6,134
21 1.2   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
21 1.1   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
21 1.0   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
21 2.0   Sign-off, passed        +41.5      0        +12.4     0          0          6,134
22 A     Clock tree              -96.2      -96.2    +5.1      n/a        n/a        n/a
22 B     Sign-off (record only)  +36.4      0        +11.4     0          0          6,138
22 C     Final                   +68.0      0        +13.5     0          0          n/a
22 D     Sign-off (record only)  +68.3      0        +12.5     0          0          6,172
23 2.1   Sign-off, passed        +68.3      0        +12.5     0          0          6,172
23 2.0   Sign-off, passed        +41.5      0        +12.4     0          0          6,134
23 1.2   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
23 1.1   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
23 1.0   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
24 2.1   Global route, IR only   n/a        n/a      n/a       0          n/a        n/a
25 A     Final                   +39.5      0        +13.4     0          0          6,367
25 B     Final                   +51.3      0        +11.7     0          0          6,321
25 C     Macros (stopped)        n/a        n/a      n/a       n/a        n/a        n/a
25 D     Global route (trial)    +88.3      0        +0.8 ss   12 trial   n/a        n/a
26 3.0   Sign-off, passed        +51.5      0        +12.4     0          0          6,145
26 2.1   Sign-off, passed        +68.3      0        +12.5     0          0          6,172
26 2.0   Sign-off, passed        +41.5      0        +12.4     0          0          6,134
26 1.2   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
26 1.1   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
26 1.0   Sign-off, passed        +31.9      0        +12.4     0          0          6,217
27 3.0   Timing at 769 ps        -13.2      -17.8    n/a       n/a        n/a        n/a
28 1     Route (stopped)         -9.5 cts   -15.3    +5.3      2          n/a        n/a
28 2     Route (stopped)         +36.5 cts  0        n/a       2          n/a        n/a
28 5     Final                   +39.7      0        +13.1     0          0          6,410
28 6     Route (stopped)         +39.3 pl   0        n/a       1          n/a        n/a
28 7     Sign-off, 2 failed      +50.7      0        +12.7     0          0          6,213
28 8     Final                   +39.4      0        +13.1     0          0          6,393
29 4.0   Sign-off, open          +40.3      0        +12.4     0          0          6,217
29 3.0   Sign-off, passed        +51.5      0        +12.4     0          0          6,145
30 4.0   Route (stopped)         n/a        n/a      n/a       1          n/a        n/a
30 4.0   Sign-off, passed        +44.9      0        +12.5     0          0          6,235
30 3.0   Sign-off, passed        +26.1      0        +9.7      0          0          6,170
30 2.1   Sign-off, passed        +64.3      0        +12.3     0          0          6,176
30 2.0   Final                   +31.2      0        +14.0     0          0          6,306
30 1.2   Sign-off, passed        +67.0      0        +12.1     0          0          6,190
30 1.1   Sign-off, passed        +67.0      0        +12.1     0          0          6,190
30 1.0   Sign-off, passed        +39.3      0        +12.7     0          0          6,180
31 2.0a  Sign-off, 1 failed      +42.6      0        +12.9     0          0          6,119
31 3.0q  Slack only, 1 failed    +26.1      0        +13.1     0          0          n/a
31 3.0   Sign-off, passed        +26.1      0        +13.1     0          0          6,191
31 2.0   Sign-off, passed        +42.6      0        +13.9     0          0          6,140
31 1.1   Sign-off, passed        +67.0      0        +12.1     0          0          6,190
31 1.2   Sign-off, passed        +67.0      0        +12.1     0          0          6,190
31 4.0   Sign-off, passed        +44.9      0        +12.5     0          0          6,235
31 1.0   Sign-off, passed        +39.3      0        +12.7     0          0          6,180
31 2.1   Sign-off, passed        +64.3      0        +12.3     0          0          6,176
32       Readings of 31 layouts  as 31      as 31    as 31     n/a        n/a        n/a
=======  ======================  =========  =======  ========  =========  =========  ==============

The sign-off figures of runs 04, 06 and 09 to 13 are the command's own,
with parasitics extracted afresh, and so is the area of runs 06 and 10 to
13. The flow's figures of the layouts of runs 04 and 06 are those of runs
03 and 05, and the other rows give the flow's own figures. Runs 01 to 07
are at a capture buffer depth of 2 on the first outline, and runs 08 to 13
at depth 4 on the outline frozen for it. Runs 12 and 13 hold the spare
cells, and run 13 is the release run of release 1.0. Runs 14 and 15 are
the metal-only change of release 1.1 on the release 1.0 layout, and run
15 is its release run, with release 1.0 signed off again from the same
checkout (15 1.0). Run 16 times the release 1.0 layout with the 1.2 GHz
grade's constraints, and runs 17 and 18 are the grade ``pti_1200``
(release 2.0) at 833 ps, laid out anew, with releases 1.1 and 1.0 signed
off again from the grade's release checkout. Runs 17 and 18 give
sign-off's figures. Run 19 is the release 1.2 change in metal on the
release 1.1 layout, with the flow's figures of the patched layout, and
run 20 the release runs of all four releases from one clean checkout,
with sign-off's figures. Run 21 is release 1.2's ``equiv`` against the
netlist spliced along the layout's line of synthesis, and the release runs
of all four again from one clean checkout. Run 22 is release 2.1, the
grade with its macro clocks gated, in four layouts (A to D): A and C give
the flow's figures, B and D sign-off's, whose one failed check was
``record``. Run 23 is the release runs of all five releases from one clean
checkout, with sign-off's figures. Run 24 measures the floors of release 3.0's smaller
slot on the release 2.1 layout: its trial global route and sign-off's IR
check fed from the bumps of smaller outlines. Run 25 is release 3.0's
floorplan trial of four candidates (A to D), with the flow's figures; its
overflow column is the route stage's, and the trial route's at its
larger M6 reserve for D. Run 26 is the release runs of release 3.0 and
all five earlier releases from one clean checkout, with sign-off's
figures. Run 27 times release 3.0's routed layout at 769 ps, with the
project's path groups. Run 28 is release 4.0's layout in eight tries, of
which 1 to 6 and 8 give the flow's figures (``cts`` and ``pl`` mark slack
after the tree and at placement where the route stage stopped) and 7 a
trial sign-off's, whose failed checks were ``electrical`` and
``gatesim``. Run 29 is the release runs of releases 4.0 and 3.0 from one
clean checkout, with sign-off's figures; release 4.0 ends OPEN on the
listed ``gatesim`` item. Run 30 is every release mended and laid out
anew, with the stopped first route of release 4.0 and the flow's figures
of release 2.0's new layout, and the release runs of releases 1.0, 1.1,
1.2, 2.1, 3.0 and 4.0 from one clean checkout, with sign-off's figures.
Run 31 is release 2.0's first sign-off on that layout (2.0a, failed
``electrical``), release 3.0's first layout with its hold repair on
OpenRCX's parasitics (3.0q, a sign-off of slack and electrical that
failed ``electrical``), and the release runs of all seven releases from
one clean checkout, with sign-off's figures. Run 32 reads, on the same
layouts and views, the figures that the Integration notes give the chip
top, and changes no layout. The pictures of the routed
layouts are ``layout.png`` (releases 1.1 and 1.2), ``layout_1_0.png``,
``layout_2_1.png`` and ``layout_4_0.png`` of run 30, and
``layout_1200.png`` and ``layout_3_0.png`` of run 31, and ``eco_region.png`` and ``eco_region_1_2.png`` the patched
regions of the changes in metal of runs 14 and 19. ``signoff.csv`` holds
the figures recorded by run 31 for every configuration.
