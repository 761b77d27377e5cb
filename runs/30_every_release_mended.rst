..
   ===========================================================================
   30_every_release_mended.rst  Mends of every release, new layouts, release runs
   ===========================================================================

==============================================
Run 30: Every Release Mended and Laid Out Anew
==============================================

Three faults of the released RTL and one gap of the hand-off views were
mended in every release that carried them, every release was laid out
anew from its RTL, and releases 1.0, 1.1, 1.2, 2.1, 3.0 and 4.0 were signed
off from a clean clone of commit ``84ada4d``. Release 2.0 was laid out but
not signed off (section 5).

1 Faults and Mends
==================

A ``TESTS`` write while armed acted one injection late. The scheduler
computed the entry of the next injection when the previous one passed, or
at arming, from the ``BASE`` of that time, and decided the restart with the
``COUNT`` of that time, so a later write changed neither. With the list at
``BASE`` 138 and ``COUNT`` 12, a write of ``BASE`` 224 and ``COUNT`` 17
before the first announcement gave ``inj_entry`` 138. The entry is now
formed at acceptance from the ``BASE``, ``COUNT`` and pointer of that edge,
with an offset register of 13 times the pointer. A first version left
the pointer at ``COUNT`` after a full list, so it would have sent test
``COUNT`` of a longer new list in place of test 0. The pointer now returns
to 0 after the last test of the list of its injection, and the directed
case ``tests_write_after_full_list`` holds that rule.

A pipe reset that acted at edge 5 of an injection lowered ``inj_valid`` and
still loaded ``inj_entry`` and ``inj_data`` (168 to 142), because their
clock gate was enabled by the done flag alone. The enable is now the done
flag ANDed with the pipe reset.

Releases 1.0 and 1.1 loaded the bridge payload at E1 and raised the
request at E2, before a fabric reset that fell 1 ps after the address edge
E0 reached the bridge at E3, and the pipe side performed the request. A
row got the previous data phase's word as its last word, and ``TESTS`` read
``0x00130068``. Every release now lists the one bridge file with the
``SETTLE`` state that release 1.2 and the grades had.

The directed tests, run on every release's RTL and on copies before the
mends (``tests/cases/*/pre_mend.patch``), read as follows.

==============================  =============================  ======================================
Test                            Mended RTL                     RTL before the mend
==============================  =============================  ======================================
``make inject-rules``           15 of 15 cases on 1.0, 1.1,    exactly the 7 fault cases fail, for
                                2.0, 2.1, 4.0                  example inj_entry 138 where 224 is
                                                               expected, 40 where 100 is expected
``make bridge-reset``, rows     154 steps kept, 1.0, 1.1, 2.0  27 steps in the window spoiled
``make bridge-reset``,          155 steps kept                 28 steps in the window read the
``TESTS``                                                      previous data phase's word
``make resets-2727-negative``   release 1.1 passes             spoils a row at 39,644 ns
==============================  =============================  ======================================

The timing models carried the functional mode alone. The hand-off step
now also writes a shift model at each corner from the shift constraints.
The model writer sets its own port delays, so a first model carried every
port's arcs at the shift clock (5.8 MB a corner). Only the chains carry
data in shift, so the step drops the timing groups of every other port
(1.4 MB a corner), and the check compares the chain ports with flat shift
timing and fails on an arc at any other port.

2 Layouts
=========

Every release was laid out anew from its RTL with its own flow, at the
pinned eight threads. Releases 1.1 and 1.2 are one layout of the release
1.1 RTL in ``build/release_1_1``. Each layout took four to eight minutes. The
first route of release 4.0 stopped with one M6 edge one track over its 0.1
reserve at (18.2, 62.7 um), slice 4's west side, where the debug input
register's outputs cross the west macros to the compare channel, with
free tracks under it (GRT-9010):

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:_07204_ net:_07205_ net:_11984_ ... net:scan_enable_0_239_net
   comment: capacity:8 usage:9 congestion:1
   overflow after global route: 1 (horizontal 1, vertical 0)

Release 4.0's route keeps no M6 reserve now, and routes with no overflow
and no router violation. The flow's own figures of the final layouts are
listed below.

=======  ===========  ==========  ===========  ========  ==============
Release  Setup at SS  Hold at FF  Cell area    Overflow  Router DRC
=======  ===========  ==========  ===========  ========  ==============
1.0      +28.7 ps     +13.4 ps    6,366.8 um²  0         0
1.1      +54.5 ps     +12.8 ps    6,377.7 um²  0         0
2.0      +31.2 ps     +14.0 ps    6,305.8 um²  0         0
2.1      +62.8 ps     +13.3 ps    6,363.5 um²  0         0
3.0      +23.0 ps     +13.2 ps    6,345.6 um²  0         0
4.0      +42.2 ps     +13.3 ps    6,411.1 um²  0         0
=======  ===========  ==========  ===========  ========  ==============

3 Trial Sign-off in the Work Tree
=================================

Before the views were committed, releases 4.0, 1.1, 3.0 and 2.1 were
signed off in the work tree. Release 4.0 ended SIGNOFF FAIL on its pending
row alone: the locked bench's resets run passed on the new final netlist,
and sign-off asked for the row of the race to be removed. Release 3.0
ended FAIL on ``record`` alone, since its setup slack moved from +51.5 to
+26.1 ps, outside 2% of the recorded figure; a run with ``RECORD=1``
writes the figures. Releases 1.1 and 2.1 passed. In those runs the hash
list check failed because release 1.2's configuration changed while they
ran, and it was written again.

4 Release Runs
==============

In a clean clone of ``84ada4d`` with an empty build folder and an empty
HOME, ``make signoff RELEASE=... RECORD=1`` ran in two lanes side by side:
4.0, 3.0, 1.1 and 1.2 in one, 1.0 and 2.1 in the other. Every run ended
with SIGNOFF PASS and ``every part passed``.

=======  ==================================  ========  =====================================
Release  Sign-off                            Minutes   Figures
=======  ==================================  ========  =====================================
1.0      SIGNOFF PASS pti_1_0, 28 passed     30        +39.3 ps, +12.7 ps, 76.17 mW,
                                                       IR 1.12%/1.22%, mutants 27/30, 19/20
1.1      SIGNOFF PASS pti, 28 passed         23        +67.0 ps, +12.1 ps, 76.30 mW,
                                                       IR 1.02%/1.15%, mutants 27/30, 19/20
1.2      SIGNOFF PASS pti_1_2, 29 passed     22        as release 1.1, lock compared
2.1      SIGNOFF PASS pti_2_1, 28 passed     51        +64.3 ps, +12.3 ps, 72.38 mW,
                                                       IR 1.08%/1.21%, mutants 29/30, 19/20
3.0      SIGNOFF PASS pti_3_0, 28 passed     28        +26.1 ps, +9.7 ps, 72.37 mW,
                                                       IR 1.17%/1.14%, mutants 29/30, 19/20
4.0      SIGNOFF PASS pti_4_0, 28 passed     33        +44.9 ps, +12.5 ps, 78.92 mW,
                                                       IR 1.16%/1.24%, mutants 29/30, 20/20
=======  ==================================  ========  =====================================

The clone had no copy of the locked limits beside it until release 1.2's
run, so ``lock`` was not applicable in the other five runs. Some lines of
the reports:

.. code-block:: text

   hold/func/FF 0.009705 ns (at least 0), u_bridge_pipe.acc_wdata[115]$_DFFE_PP_/QN to u_shadow.u_way1.u_macro/wd_in[115]
   setup/func/SS 0.044879 ns (at least 0), dbg_valid to u_capture.g_part[7].u_capture_gate.u_icg/ENA
   slew/func/SS 0 pins over; worst _25447_/A 0.3193 ns (at most 0.32)
   lines 98.958 % (at least 90), 475 of 480 covered; not rtl/pti_bridge_pipe.sv:96, ..., rtl/pti_inject_sched.sv:103, ...

The first line is release 3.0's: 0.3 ps under the 10 ps of hold that the
block keeps at FF for the chip top (Specification, section 11). The flow
repaired hold to 13 ps with its own derate of the typical-only macro pins,
which reads less than sign-off's on this path. The third is release 2.1's
worst slew. Sign-off's bench never restarts a list from a pointer at or
beyond a smaller ``COUNT`` (line 103 of the scheduler), which the directed
cases cover. The shift models read within 0.23 to 0.79 ps of flat shift
timing at SS and FF. The scan chains of releases 1.0 and 1.1 hold eight
flip-flops more than before, the offset register.

5 What Was Not Done
===================

Release 2.0's layout was built but not signed off, and its views were not
committed: the views of one release change by about 40 MB of text, and
five releases' views with release 1.2's old copies removed came to
221 MB of the 256 MiB of diffs that one submission may carry. Its committed views
are those of its earlier layout. Release 3.0's hold margin for the chip
top is 0.3 ps short. The bridge sweep, outside CI, was not run again.

6 Continuous Integration and a Second Run of Release 1.1
========================================================

CI of ``388f363``, from a fresh clone, failed three of 82 steps:
``make ci`` with the default release ran its script in release 1.1's
build folder, so the steps that name the placed designs of releases 1.0
and 1.1 by path missed them, and release 1.1's override of the testbench's
RTL list beat the list that the release 2.1 gate runs pass to their
sub-make. Commits ``0070078`` and ``bfca7cd`` mend both and hash the two
changed make includes. From a fresh clone of ``bfca7cd`` with an empty
HOME, ``.ci/run`` passed all 82 steps in 1,536 s (25.6 minutes), the
function runs side by side in 15 of them.

In a clean clone of ``bfca7cd``, beside that CI run, release 1.1 ended with
SIGNOFF PASS pti, 29 passed, the lock compared, every project check
passing and ``runs/signoff.csv`` unchanged (33 minutes), and then release
1.2 with SIGNOFF PASS pti_1_2, 29 passed, every project check passing and
its figures unchanged (20 minutes).
