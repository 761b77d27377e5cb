..
   ===========================================================================
   10_signoff_depth4.rst  Full sign-off at capture buffer depth 4, passed
   ===========================================================================

==================================
Run 10: Sign-Off at Depth 4
==================================

1 Run
=====

``make signoff RECORD=1`` ran in a fresh clone of commit ``7ca396f``, with
an empty build folder. It synthesized the depth-4 RTL, rebuilt the layout
on the frozen outline to GDS and hand-off views, with the margins of run
06 and the hold repair on the routed layout of run 09, and ran the
sign-off command and the project's own checks in 16 minutes. It ended
with::

   SIGNOFF PASS pti: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   xcheck: PASS
   own-checks: PASS
   clock-report: PASS
   path-groups: PASS
   make signoff: every part passed

The lock check has nothing to compare in a clone with no locked limits
beside it, and continuous integration runs it. No ECO start is frozen, the
kit has no antenna rules, no macro is a hardened block, no project fault
is listed, and the record check writes the figures to
``runs/signoff.csv`` instead of comparing them. A first try of the same
target from an empty build folder stopped at the GDS merge, which got no
LEF or GDS files because make read the kit's makefile before the kit
existed. The kit is now built first (commit ``7ca396f``).

The same target in a fresh clone of commit ``5db89e5``, which adds the
continuous integration steps, the miter proofs, the constraint order of the
hand-off timing views and the documents, gave the same verdict and wrote
the same figures in 17 minutes.

A trial of the same layout in a work tree before the commit had passed
every check but the record, whose figures were still those of run 06, and
the scan shift simulation, which still expected ``STATUS`` to show a depth
of 2.

2 Figures
=========

The main figures of the run are listed below.

=================================  =========================================
Figure                             Value
=================================  =========================================
Setup slack, func at ss            +35.4 ps
Setup slack, shift at ss           +4.67 ns
Hold slack at ff, func and shift   +11.5 ps (+26.9 ps at ss, +17.7 ps at tt)
Clock skew, ``pipe_clk`` (ss)      29 ps, insertion 219 ps mean
Port skew                          14 ps ``pipe_clk``, 4 ps ``fab_clk`` (ss)
IR drop                            1.09% VDD (7.7 mV), 1.04% VSS
Power                              76.6 mW (macros 61.9 mW, clock 3.3 mW)
DRC, router violations             0, 0 (120,909 stock-rule markers not judged)
Synthesized cells, routed cells    23,913, 41,393
Instances without fill             47,825
Cell area                          6,635 um²
Utilization of the L core          55.7% routed, no fill
Wire length                        428,071 um on M2 to M7
Coverage                           99.1% lines, 98.3% branches
Mutants                            28 of 30, 20 of 20 in control logic
SLVT share                         2.3% of the routed netlist
=================================  =========================================

The worst setup path of each function at ss (``make path-groups``, the
router's extraction with ss alone) is listed below.

========================  ===========  ==========================================  ==========================================
Function                  Slack (ps)   Endpoint                                    Startpoint
========================  ===========  ==========================================  ==========================================
Shadow compare            +30.5        ``u_shadow.index_1[2]``                     ``u_shadow.key_0[88]``
Expected read and store   +86.5        ``u_slice_6.u_sram.u_macro/addr_in[7]``     ``u_capture.retry_ptr[3]``
Capture compare           +115.8       ``u_slice_0.mismatch[5]``                   ``u_capture.compare_select[2]``
Scheduler                 +196.9       ``u_sched.inject_entry[4]``                 ``u_bridge_pipe.acc_addr[12]``
Inject gather             +217.2       ``inj_data[177]``                           ``u_inject_out.inj_data[177]``
AHB and bridge            +653.1       ``u_bridge_pipe.acc_addr[6]``               ``u_bridge_fab.req_addr[6]``
========================  ===========  ==========================================  ==========================================

The set index of the shadow table's second stage, whose hash of the
96-bit key is the deepest logic of the pipe clock, is the worst path, as
at depth 2. The compare select of the four-entry buffer keeps 115.8 ps,
so it needed no restructuring. The AHB group is timed on its crossing
bound of 909 ps.

The hold repair on the routed layout added 4,762 delay cells and routed
9,504 nets again without a DRC marker, and raised the flow's hold at ff
from +1.2 to +12.7 ps. Sign-off read +11.5 ps. The macro clock pins lead
the registers that feed them by 39.4 to 58.6 ps at ss.

3 Limits of the Result
======================

Paths through the SRAM macros and the macros' power rest on typical-only
views and are estimates. ASAP7 has no LVS deck, so LVS traced the GDS's
metal to the cells' pins, and the DRC deck ran on 110 of the die's 546
windows. The timing of the hand-off views reads hold at ff lower than
sign-off (+1.8 ps), because their constraints leave out the driving cell
of the inputs, as a timing model must.
