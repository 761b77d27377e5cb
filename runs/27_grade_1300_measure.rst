..
   ===========================================================================
   27_grade_1300_measure.rst  Release 3.0 measured at 769 ps
   ===========================================================================

==========================================
Run 27: Release 3.0 at the 1.3 GHz Period
==========================================

Release 4.0 is release 3.0 with ``pipe_clk`` at 769 ps (Specification,
section 20). Before any change of RTL or layout, release 3.0's own layout
was timed and powered at that period. The databases are those of the
release 3.0 sign-off in run record 26 (clean checkout of ``9ec9fc1``),
read in place, so no stage was run again.

1 Path Groups
=============

``make measure-3.0-groups RELEASE=3.0`` times the placed, tree and routed
databases with the grade's function constraints (``pti_4_0_func.sdc``,
769 ps, crossings and the pipe reset bound to 769 ps) and, at placement,
with release 2.1's tree model sourcing them. The table gives each group's
worst setup slack in ps at the slow corner beside the same database at
833 ps.

=======================  ========  ========  ========  ========  ========  ========
Group                    Place     Place     Tree      Tree      Routed    Routed
                         833       769       833       769       833       769
=======================  ========  ========  ========  ========  ========  ========
inject gather               +72.8      +8.8    +102.6     +38.6    +121.9     +57.9
capture compare             +57.5      -6.5     +56.7      -7.3     +59.4      -4.6
shadow compare              +95.2     +31.2    +107.7     +43.7    +112.7     +48.7
AHB and bridge              +74.0     +10.0     +55.4      -8.6     +74.1     +10.1
expected read and store     +70.4      +6.4     +87.1     +23.1    +101.0     +37.0
scheduler                  +144.9     +80.9    +141.9     +77.9    +124.5     +60.5
capture buffer             +505.6    +441.6    +468.4    +404.4    +462.1    +398.1
slice read data            +465.9    +401.9    +505.0    +441.0    +538.7    +474.7
shadow macros              +149.3     +85.3    +141.7     +77.7    +137.0     +73.0
clock gate enables          +45.4     -18.6     +38.2     -25.8     +50.8     -13.2
reset synchronizers        +665.4    +601.4    +687.5    +623.5    +681.1    +617.1
other                      +378.6    +314.6    +397.2    +333.2    +451.6    +387.6
=======================  ========  ========  ========  ========  ========  ========

Every group loses the 64 ps of the period. Of 24,917 endpoints, these are
below zero at 769 ps:

=========  ===================================================  ========
Stage      Endpoint (group)                                     Slack
=========  ===================================================  ========
Place      ``u_capture.u_capture_gate.u_icg/ENA`` (gate)        -18.6
Place      ``u_check.drops[31]`` (capture compare)              -6.5
Tree       ``u_capture.u_capture_gate.u_icg/ENA`` (gate)        -25.8
Tree       ``u_slice_4.mismatch[0]``, ``[3]``, ``u_slice_6``    -7.3 to
           ``.mismatch[7]``, ``u_check.drops[31]`` (compare)    -6.2
Tree       ``u_bridge_pipe.ack_rdata[22]``, ``[14]`` (AHB)      -8.6, -4.1
Routed     ``u_capture.u_capture_gate.u_icg/ENA`` (gate)        -13.2
Routed     ``u_check.drops[31]`` (capture compare)              -4.6
=========  ===================================================  ========

Only the capture gate's enable misses at every stage. It starts at
``dbg_valid`` or ``dbg_stage`` with the port's 400 ps, and the gate's
clock pin leads the mean arrival of its 1,036 registers by 170.7 ps at
the slow corner after the tree (``make gate-leads RELEASE=3.0``). The
other misses are a few ps on paths that release 3.0 sized for 833 ps:
the 32-bit drop counter's carry, the compare select into the slice
mismatch bits, and the bridge's read data mux. Placement and
sizing at the grade's period are expected to recover these, so no RTL
change is made for them.

2 IR Drop at the Grade's Power
==============================

``make measure-3.0-power RELEASE=3.0`` runs sign-off's power and IR checks
on the same layout with the grade's limits (macro power 2.96 and 1.42 mW),
its design file (workload at 0.769 ns, which the simulator runs at
0.770 ns) and its function constraints, fed from release 3.0's 12 bumps.

=====================  ===========  ===========  ===========
Period                 power_mw     VDD drop     VSS drop
=====================  ===========  ===========  ===========
833 ps (run 26)        72.54        1.46%        1.43%
769 ps                 78.45        1.58%        1.55%
=====================  ===========  ===========  ===========

The worst point of both rails is the clock driver of a trace macro near
the middle of the west arm (``clk_macro_T``, 54.3, 99.6 um). The drop
scales with the power, as the plan estimated (about 1.6%). The 2% limit
of the specification is the block's; its remainder for the package and
bumps is given per release in the integration notes.

3 Power Bar at Placement
========================

A placed netlist has no clock tree, macro gate drivers or hold cells.
``scripts/layout_cell_power.py`` sums them from sign-off's per-instance
power, for release 3.0 at 833 ps with its dynamic part scaled by 833/769,
and read directly from the run at 769 ps above.

=====================  ======  ==============  ==============  ==============
Cells                  Count   833 ps (mW)     scaled (mW)     769 ps (mW)
=====================  ======  ==============  ==============  ==============
Clock tree             877     3.384           3.663           3.653
Macro gate drivers     11      0.143           0.155           0.155
Hold cells             4,997   0.540           0.585           0.585
All                            4.067           4.403           4.392
=====================  ======  ==============  ==============  ==============

The power of a placed layout is therefore judged against 80.8 less
4.4 mW, a bar of 76.4 mW, and measured again after the tree and after
hold repair. Release 3.0's own layout at 769 ps draws 78.45 mW, 2.35 mW
inside the goal, so upsizing is spent where a path needs it.

4 Not Run
=========

The routed release 3.0 layout was not repaired at 769 ps, so the table
shows release 3.0's sizing, not what the grade can reach. Hold was not
measured, since the period does not change a hold check.
