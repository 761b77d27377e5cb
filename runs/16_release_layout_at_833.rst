..
   ===========================================================================
   16_release_layout_at_833.rst  Release 1.0 layout timed at 833 ps
   ===========================================================================

====================================
Run 16: Release 1.0 Layout at 833 ps
====================================

1 Run
=====

The 1.2 GHz grade starts from the released layout. The routed release 1.0
database (``build/pti/final``, the layout signed off in runs 13 and 15) was
timed at the slow corner with the grade's constraints,
``constraints/pti_1200_func.sdc``, and again with the release constraints
for comparison::

   make path-groups RELEASE=1.0 FUNC_SDC=constraints/pti_1200_func.sdc PATH_GROUP_DIR=...
   make path-groups RELEASE=1.0 PATH_GROUP_DIR=...

The path-group report was extended for this run. The six groups of Run
12: Spare Cells name the endpoints of each function, and sign-off's worst path says only
that no other endpoint is below it. The report now also names the capture
buffer, the slices' read data registers, the shadow macros' pins, the
clock gate enables and the reset synchronizers, and puts every remaining
endpoint in a group of its own (``other``), so each of the 24,820 timed
endpoints belongs to exactly one group. Each group gives its count of
endpoints below zero and their total.

2 Result
========

The worst setup slack of each group at both periods is listed below, in
ps at the slow corner with propagated clocks and extracted parasitics.

=========================  =========  ======  ======  ==============================================
Group                      Endpoints  909 ps  833 ps  Worst endpoint at 833 ps
=========================  =========  ======  ======  ==============================================
Inject gather              2,079      +200.1  +124.1  ``inj_data[151]``
Capture compare            2,273      +106.9  +30.9   ``u_check.g_stage[4].checks[20]``
Shadow compare             949        +26.7   -49.3   ``u_shadow.index_1[2]`` from ``key_0[89]``
AHB and bridge             573        +86.6   +10.6   ``u_bridge_pipe.ack_rdata[5]``
Expected read and store    2,310      +84.5   +8.5    mask macro ``addr_in[7]`` from ``waiting[3]``
Scheduler                  42         +204.3  +128.3  ``u_sched.inject_entry[0]``
Capture buffer             4,096      +603.9  +527.9  ``u_slice_5.g_entry[1].entry_data[100]``
Slice read data            1,024      +584.7  +508.7  ``u_slice_3.read_data[56]``
Shadow macros              276        +196.4  +120.4  ``u_shadow.u_way1.u_macro/ce_in``
Clock gate enables         91         +95.3   +19.3   capture gate ``ENA`` from ``dbg_stage[3]``
Reset synchronizers        4          +754.8  +678.8  ``u_pipe_reset.meta``
Other                      11,103     +512.5  +436.5  scan input of ``u_slice_3.read_data[124]``
=========================  =========  ======  ======  ==============================================

At 833 ps, 8 endpoints are below zero, every one a bit of the shadow set
index (total -242.0 ps)::

   -49.3 u_shadow.index_1[2]  <- key_0[89]     -23.1 u_shadow.index_1[7]  <- key_0[89]
   -45.9 u_shadow.index_1[3]  <- key_0[89]     -22.3 u_shadow.index_1[1]  <- key_0[94]
   -36.5 u_shadow.index_1[4]  <- key_0[94]     -16.4 u_shadow.index_1[6]  <- key_0[89]
   -32.6 u_shadow.index_1[5]  <- key_0[94]     -15.7 u_shadow.index_1[0]  <- key_0[94]

The new groups hold no endpoint below zero. The least margins outside the
shadow index are the mask macro address (+8.5 ps, the same path
reaches the slice macros at +15.8 ps), the bridge read data (+10.6 ps) and
the capture clock gate enable from the debug bus port (+19.3 ps), whose
port budget shrinks with the period. Of the 43 untimed endpoints in
``other``, 20 are open outputs of spare flip-flops, 19 gating checks that
scan's case analysis leaves unconstrained, and 4 full-adder carry pins
that no path reaches.

3 Placement Gate on the Release Placement
=========================================

The grade's placement gate models the clock tree: the eleven macro clock
pins get the tree's 50 ps lead as a latency of -50 ps, and setup
uncertainty gains 30 ps for skew (``constraints/pti_1200_place.sdc``).
Applied to the release 1.0 placement, it fails in four groups, as it
should for a layout that is not yet made for the period.

=========================  ==========  ======================
Group                      Worst (ps)  Below zero, total (ps)
=========================  ==========  ======================
Capture compare            -34.5       2, -44.4
Shadow compare             -59.1       8, -350.9
AHB and bridge             -4.2        1, -4.2
Expected read and store    -73.9       19, -486.4
=========================  ==========  ======================

For the expected read the same release layout reads -73.9 ps at placement
under the model, +6.1 ps at placement with ideal clocks and no model,
-7.7 ps after the tree and +8.5 ps routed. The model is about 65 to 80 ps
more pessimistic than the tree that was built, which the clock tree stage
also repairs. On this path the gate leaves margin after the tree. Run 17:
Grade pti_1200 shows two groups for which it does not.

4 Consequence
=============

The shadow set index is the one function that misses at 833 ps, and the
grade's RTL writes it as its parity matrix (Run 17: Grade pti_1200). The expected read
is the next, and its address sum moves ahead of the retry select in the
grade's capture unit, so that it passes the gate with margin.
