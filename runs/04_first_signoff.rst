..
   ===========================================================================
   04_first_signoff.rst  First full sign-off of the routed block
   ===========================================================================

==================================
Run 04: First Full Sign-Off
==================================

1 Run
=====

``signoff run signoff/pti.toml --record`` ran on the routed block of run
03 in 12 minutes. It ended with SIGNOFF FAIL: 26 checks passed, three
failed, and four had nothing to judge (no frozen start, no antenna rules in
the kit, no hardened sub-block, no project fault listed). Its figures are
in ``runs/signoff.csv``.

2 Failures
==========

The three failures and what followed are listed below.

============  ===============================================  ======================================
Check         Report                                           Action
============  ===============================================  ======================================
structure     8 unread inputs: ``ahb_hburst``, ``ahb_hprot``,  Listed under ``[[allow]]``: a slave
              ``ahb_htrans[0]``                                that takes every beat as a single
                                                               transfer needs none of them
crossings     178 unlisted crossings of the bridge, and a      The request, acknowledge and ready
              shift-mode reset entry that matched nothing      synchronizers and the two held
                                                               payloads listed. Shift mode is not
                                                               searched, so its entry was dropped
ir            VDD 2.18%, 15.3 mV at                            Fixed by the grid of run 05, and
              ``clkbuf_3_0_0_pipe_clk``; VSS 2.40%, 16.8 mV    passed in run 06
              near the clock root
============  ===============================================  ======================================

The drop is spread over the west arm, not local. A map of the VDD drop in
20 um bins read 9 to 15 mV over the whole logic strip and both macro rows,
and 2 to 9 mV in the southeast quarter.

3 Passed
========

The main figures of the passing checks are given below.

=================================  =====================================
Figure                             Value
=================================  =====================================
Setup slack (ss, func)             +41.8 ps
Hold slack (worst, shift at ff)    +3.7 ps
Clock skew, latency                39 ps, 224 ps
Clock slew at typical              29.7 ps
Port skew                          20 ps
Router violations, DRC             0, 0 (82,552 stock-rule markers not judged)
Wire length                        363,402 um
Power                              74.8 mW, of which macros 62.1 mW
Synthesized cells, registers       20,893, 8,987
Placed cells                       32,586
Coverage                           99.1% lines, 97.8% branches
Mutants                            27 of 30, 20 of 20 in control logic
=================================  =====================================

Three notes bear on what the figures mean. The SRAM timing views are typical
only, so paths through the macros are estimates. ASAP7 has no LVS deck, so
LVS traced the GDS's metal to the cells' pins without device extraction.
The DRC deck ran on 110 of the die's 546 windows.
