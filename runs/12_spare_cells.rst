..
   ===========================================================================
   12_spare_cells.rst  Spare cells and the hand-off views
   ===========================================================================

==========================
Run 12: Spare Cells
==========================

1 Change
========

A new stage after the scan stitch places five groups of spare cells, 450
instances, at the register centres of the scheduler, the capture front
end, the check unit, the shadow table and the bridge (Specification,
section 9.4). Their inputs are tied low, their outputs are open, the gates
are dont_touch, and the 20 spare flip-flops hang on the clock trees but
stay off the chains. The hand-off views are written with their own
headers, the abstract's obstructions and OVERLAP shape cover only the L,
and the views are committed and compared by sign-off.

2 First Tries
=============

The first layout with spares, in a scratch work tree, ended with 43,014
instances without fill instead of about 40,100. With the spares in place,
hold on global-route parasitics missed by 4.4 ps at one bridge register,
which started the route stage's hold repair::

   Found 140 endpoints with hold violations.
       0 |  0 |    0 |  0 | +0.0% | -4.376 | -177.418 | u_bridge_pipe.acc_wdata[81]/D
   final |  0 | 2265 |  0 | +0.6% |  7.611 |    0.000 | u_shadow.entry_valid_1[45]/SI
   Inserted 2265 hold buffers.

The routed repair (``hold_eco``, 13 ps at ff) then added 3,449 more, so the
buffers on estimated wires saved nothing after extraction. A second try
with that repair's margin at 0 ps inserted 2,225. The route stage now
repairs setup alone and leaves hold to the routed repair. Run 11 never
started that repair, so its layout would not change.

Sign-off of that first layout stopped in six checks before any figure::

   ERROR rtl  ... final.v:107835: ERROR: Cannot add cell `\spare_bridge_tie_00'
              because a signal with the same name was already created
   FAIL  parasitics  fail SS: 50 of 36568 loaded nets have no or partial
              parasitics (unrouted or open?): spare_bridge_tie_00, ...

Each tie net had taken the name of its tie cell, which the netlist readers
of sign-off refuse. The nets are now ``spare_GROUP_low_NN``.

Setup at ss came out 17 ps below Run 11 in the flow's final report, on the
same CRC path of the shadow index. To see whether the 18 extra clock sinks
had changed the tree, one try tied the spare flip-flops' clocks low. It
read +26.3 ps against +26.7 ps with them clocked, so the loss comes from the
placement around the spares and the repair's different choices on the
25-level XOR path, not from the clock. The flip-flops stay clocked.

3 Results
=========

Run 12 is ``make signoff`` in the main work tree on the committed flow. The
figures are the sign-off command's, except the crossing nets and the cell
counts, which are the flow's.

================================  ==============  ==============
Figure                            Run 11          Run 12
================================  ==============  ==============
Spare cells                       0               450
Delay cells in the netlist        5,599           6,135
Instances without fill            39,621          40,849
Cell area (sign-off)              6,131 um²       6,217 um²
Setup slack at ss                 +49.0 ps        +31.9 ps
Hold slack at ff, both modes      +12.8 ps        +12.4 ps
Crossing nets over T1, T5         814, 730        805, 728
Power (tt)                        76.1 mW         76.3 mW
IR drop, VDD and VSS              1.06%, 1.07%    0.97%, 1.02%
Wire length                       428,753 um      429,817 um
================================  ==============  ==============

Every layout check of sign-off passed, with its own checks and the new
hand-off checks::

   SIGNOFF FAIL pti (not signed off): 29 passed; failed: design; not
   applicable: frozen, antenna, levels, faults
   check-floorplan: PASS          check-handoff: PASS
   check-floorplan-negative: PASS check-handoff-negative: PASS
   check-timing-model-negative: PASS

The one failure is the bench list: the two runs added for the pipe reset
in mid-burst made 14 runs, where sign-off takes at most 12 (``bench/runs:
14 runs (at most 12)``). The bench then ran pairs of tests in one run, and
the release run repeated sign-off on the same layout (Run 13: Release 1.0).

The timing models agree with flat timing of the routed block within
1.11 ps at ss and 1.23 ps at ff on every port but the two resets, whose
``set_max_delay -ignore_clock_latency`` bound has no Liberty form. The
worst setup path of each function at ss is listed below.

========================  ===========  ==========================================
Function                  Slack (ps)   Endpoint
========================  ===========  ==========================================
Shadow compare            +26.7        ``u_shadow.index_1[2]``
Expected read and store   +84.5        ``u_check.u_mask.u_macro/addr_in[7]``
Capture compare           +106.9       ``u_check.g_stage[4].checks[20]``
Inject gather             +200.1       ``inj_data[151]``
Scheduler                 +204.3       ``u_sched.inject_entry[0]``
AHB and bridge            +653.4       ``u_bridge_pipe.acc_addr[6]``
========================  ===========  ==========================================

The flow's report gives +26.7 ps for the shadow compare, and sign-off
+31.9 ps with its own extraction.

4 Not Checked Here
==================

No functional change has been made with the spare cells, so their use in
metal alone is not shown. Pin access to the abstract's pins from a top
has not been routed.
