..
   ===========================================================================
   11_scan_order.rst  Scan order by clock gate, and the closing sign-off
   ===========================================================================

==================================
Run 11: Scan Order by Clock Gate
==================================

1 Cause
=======

The block of run 10 holds 13,683 hold cells in 47,825 instances. Traced
from their outputs, 6,492 of them drive a scan input directly and most of
another 3,429 lead through further delay cells to one. In shift mode a
scan step runs from a flip-flop's QN to the SI of its chain neighbour,
with about 30 ps of clock-to-output at ff. Where the neighbour sits behind
another clock gate, the two clocks part at the tree's upper levels, so the
step pays the skew between the subtrees and the 5% derate on both
branches, which reconvergence credit removes only up to the split::

   u_check.g_log[13].containers_logged[3] -> u_check.g_log[10].containers_logged[35]/SI
   launch clock 132.2 ps, capture clock 154.9 ps, reconvergence -13.0 ps
   6.6   slack (MET), against a repair margin of 13 ps

The chains were stitched in plain snake order over the whole core, so
nearly every step crossed from one gate's subtree to another's.

2 Fix
=====

The stitch stage now groups the flip-flops by the clock gate that drives
them and splits each group at the trace macro pairs. The core east of the
pairs comes first, beside the fabric flip-flops of chain 7, then the
middle channel and the west channel, with the groups of each in snake
order of their centres. A first try without the split at the pairs let
the snake of a group that spans a pair cross it in every band, and global
routing overflowed by 2 with 919 nets over T1. With the split it routed
without overflow.

3 Results
=========

Both runs are full ``make signoff`` runs of the same RTL, outline and
settings. Run 11 ran in a fresh clone of commit ``c04df57`` in 19
minutes, beside a continuous integration run of the same commit, which
passed all 13 steps in 11 minutes.

================================  ==============  ==============
Figure                            Run 10          Run 11
================================  ==============  ==============
Hold cells after the tree         6,433           2,420
Hold cells on global routes       2,512           0
Hold cells on the routed layout   4,762           3,132
Delay cells in the netlist        13,683          5,599
Instances without fill            47,825          39,621
Cell area (sign-off)              6,635 um²       6,131 um²
Setup slack at ss (sign-off)      +35.4 ps        +49.0 ps
Hold slack at ff, both modes      +11.5 ps        +12.8 ps
Crossing nets over T1, T5         823, 732        814, 730
Power (sign-off, tt)              76.6 mW         76.1 mW
IR drop, VDD and VSS              1.09%, 1.04%    1.06%, 1.07%
Wire length                       428,071 um      428,753 um
================================  ==============  ==============

``make signoff RECORD=1`` ended with::

   SIGNOFF PASS pti: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   xcheck: PASS
   own-checks: PASS
   clock-report: PASS
   path-groups: PASS
   make signoff: every part passed

The scan shift simulation shifts all eight chains intact, the chains keep
three of 1,384 and five of 1,383 flip-flops, and the floorplan check
passes its chain rules. The worst setup path of each function at ss
(``make path-groups``) is listed below.

========================  ===========  ==========================================  ==========================================
Function                  Slack (ps)   Endpoint                                    Startpoint
========================  ===========  ==========================================  ==========================================
Shadow compare            +44.0        ``u_shadow.index_1[2]``                     ``u_shadow.key_0[92]``
Capture compare           +81.8        ``u_check.injected[31]``                    ``u_check.injected[0]``
Expected read and store   +87.1        ``u_slice_5.u_sram.u_macro/addr_in[5]``     ``u_capture.retry_ptr[3]``
Inject gather             +225.9       ``inj_data[177]``                           ``u_inject_out.inj_data[177]``
Scheduler                 +227.0       ``u_sched.inject_entry[4]``                 ``u_bridge_pipe.acc_addr[12]``
AHB and bridge            +662.5       ``u_bridge_pipe.acc_addr[4]``               ``u_bridge_fab.req_addr[4]``
========================  ===========  ==========================================  ==========================================

The capture compare group's worst path is now the 32-bit injection
counter of the check unit. The compare select into the slices keeps more
than that.

4 Not Checked Here
==================

The mutants check set mutant 109 aside in runs 10 and 11 but left it a
survivor in a trial of the same design in a work tree, since its analysis
is bounded in time. The miter proof covers it in either case (``make
formal-mutants``). The shift
timing of the new chain steps is left to static timing in shift mode,
which passes with +4.79 ns of setup at ss.
