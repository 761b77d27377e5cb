..
   ===========================================================================
   22_release_2_1_power.rst  Power of the 1.2 GHz grade and its macro gates
   ===========================================================================

==========================================
Run 22: Release 2.1 Power Recovery
==========================================

1 Release 2.0 Measured
======================

The power run of release 2.0's sign-off in run record 21 (clean checkout of
commit ``9a2ee56``, ``signoff/pti_1200.toml``) read 82.9 mW at TT over the
workload's stream window, 66,413.1 to 70,463.0 ns at 833 ps. The table
below splits it by unit and by sign-off's classes. It was made by
``scripts/power_breakdown.py`` from that run's per-instance power, its
clock and register groups and its activity file, with the limits'
estimate of 2.73 mW for each 256x128 macro and 1.31 mW for the mask macro
added to the macro column. The synthesized netlist is flat, so its
combinational cells carry no unit name and stand under ``top``, and the
cells that the layout flow adds (hold buffers, repair buffers, the scan
enable tree, the clock tree and the macro clock buffers) stand under
``layout cells``.

=================  ========  ==========  =============  ========  ========
Unit (mW)          Clock     Sequential  Combinational  Macro     Total
=================  ========  ==========  =============  ========  ========
Shadow table       0.008     1.131       0              12.222    13.361
Trace slices (8)   0.048     3.320       0              50.422    53.790
Check and mask     0.029     0.328       0              4.696     5.054
Capture input      0.003     2.169       0              0         2.172
Layout cells       3.288     0.028       2.354          0         5.671
Top (flat logic)   0         0           2.062          0         2.062
Other units        0.001     0.757       0              0         0.758
All                3.378     7.735       4.416          67.339    82.868
=================  ========  ==========  =============  ========  ========

The logic takes 15.5 mW. Each macro's internal power, 3.23 mW, is almost
all the clock pin energy of its Liberty view (1.345 pJ on each edge at
1.2 GHz), spent at every edge because no macro clock is gated. The chip
enable duties over the window, read from the activity that sign-off
simulated, are those that the plan reads from the specification and the
bench's script:

=========================  ===========  ==========  ===============  ===========
Macro                      Chip enable  Write       Internal power   Saved at
                           duty         enable      (mW)             that duty
=========================  ===========  ==========  ===============  ===========
Trace, each of 8           0.8113       0           3.227            0.609
Mask                       0.7487       0           3.229            0.812
Shadow way, each of 2      0.2500       0           3.233            2.425
=========================  ===========  ==========  ===============  ===========

A gate whose enable equals the chip enable would leave 82.87 - 10.53 =
72.33 mW, 2.3 mW inside the goal of 74.6 mW. The plan's 13 in 16, 12 in 16
and 1 in 4 hold to the third figure. The enables that release 2.1 uses are
supersets of the chip enables, so the figure falls only as far as they
match them. The store's enable (a capture in the debug input register, a
waiting retry, the registered inject address, a pending bridge load) is
high in a stream cycle exactly when the trace chip enable is, because the
stream makes no bridge load and a retry waits only while its entry is the
oldest. The mask gate leaves out the inject address, which never reads
the mask macro. The shadow's enable (the registered key valid, a pending
table access) equals its chip enable in the stream. The gates and their
drivers add about 0.2 mW of their own (one clock pin each at every edge,
the driver and the 25 fF pin at the enable's duty). So the goal is within
reach, with about 2 mW to spare, and the logic is not changed.

The macros' 67.3 mW split into 35.5 mW of internal power, 28.6 mW of the
limits' estimate, 1.4 mW of leakage and 1.8 mW of switching power on the
macros' read data outputs, which sign-off counts with the macro
instances.

2 RTL and Testbench
===================

The release 2.1 RTL (commit ``83248df``) adds one gate to each macro
wrapper and the three enables of Specification, section 18.2. Synthesis
kept all 102 clock gates (91 of release 2.0 and the 11 new ones) and gave
23,764 cells. The locked testbench passed all 12 of its two-state runs at
833 ps with the release 2.0 figures (6, 6, 16, 12, 0). The four-state
runs, as written and with every gate forced open, and the proofs are in
section 5.

3 Layout
========

The grade's floorplan, pins, power grid, scan and spare groups were kept.
Each layout run below took three to four minutes from synthesis to the
final database at 6 and 8 threads. Four layouts were made, each judged at
placement and after the tree before it was routed.

================================  ==========  ==========  ==========  ==========
Figure                            A           B           C           D
================================  ==========  ==========  ==========  ==========
Gate clocks in placement model    macro       all         all         all
                                  gates
Register pins held at zero        no          no          yes         yes
Macro drivers                     x2 to x6    x2 to x6    x2 to x6    x4, x6
Clock gate enables, placement     +91.4       +43.3       +61.2       +61.2
Worst group after the tree        -95.1       +28.6       +65.0       +62.2
Setup at SS, routed (flow)        not routed  +30.2       +68.0       +64.6
Hold at FF, routed (flow)         not routed  +12.8       +13.5       +13.4
Macro pin slew, worst TT / SS     not routed  53.6 / 81.4 52.9 / 80.7 36.5 / 53.3
================================  ==========  ==========  ==========  ==========

Layout A modelled only the new gates' early clock, at a first guess of
105 ps. After the tree the capture gate's enable from ``dbg_valid`` read
-95.1 ps: that gate clocks 1,036 registers, so its clock pin sat at 68.6
ps, 178 ps ahead of the registers' mean of 246.5 ps, and the port's budget
counts from the registers. Release 2.0 had the same path at -3.7 ps after
its tree. The tree stage's arrival at every clock gate was read, and each
kind of gate led the registers by 60 to 180 ps, the macro gates by about
125 ps ahead of their feeders::

   u_capture.u_capture_gate.u_icg             n=  1 mean   68.6
   u_inject_out.u_out_gate.u_icg              n=  1 mean   68.0
   u_slice_N.g_entry[N].u_gate.u_icg          n= 32 mean  154.2 min  104.2 max  176.2
   u_slice_N.u_sram.u_clock_gate.u_icg        n=  8 mean  139.4 min  118.7 max  163.9
   MEAN (registers)                           246.5

Layout B gave every gate its lead in the placement constraints. Its tree
met every group, but the capture compare fell from +107.8 ps (release 2.0)
to +50.5 ps at placement on a path between two registers of one counter.
An ideal latency on a gate's clock pin moves every register behind the
gate with it, so the counter behind a -75 ps gate was timed 75 ps early
at both ends, and paths between registers behind different gates were
skewed by the difference. Layout C holds every register clock pin at zero
first, and the groups then track from placement to routing. Layout B was
signed off as a trial and read 72.31 mW. Its drivers were two and three
times buffers at three macros, which the tuning picked for the lead, and
the mask pin saw 53.6 ps of slew at TT against sign-off's 60 ps. Layout D
allows four and six times drivers alone and is the release layout. Its
placement is that of C, and its DEF is equal in a second build folder.

The worst setup slack of each group of layout D at placement (under the
model), after the tree and routed (``make path-groups-tree RELEASE=2.1``)
is listed below.

=========================  =========  ========  ========
Group                      Placement  Tree      Routed
=========================  =========  ========  ========
Inject gather              +111.9     +95.4     +109.6
Capture compare            +83.4      +88.7     +86.9
Shadow compare             +106.6     +108.1    +126.1
AHB and bridge             +80.0      +88.4     +98.7
Expected read and store    +116.5     +107.0    +131.3
Scheduler                  +140.3     +151.7    +140.9
Capture buffer             +514.2     +510.7    +504.5
Slice read data            +442.0     +461.2    +487.4
Shadow macros              +194.0     +172.5    +185.9
Clock gate enables         +61.2      +62.2     +65.8
Reset synchronizers        +664.3     +675.8    +678.8
Other                      +393.1     +396.3    +426.3
=========================  =========  ========  ========

The tree step's report of layout D gives each gate's clock arrival, the
macro pin's and the feeders' mean at SS on placement estimates. The gate
and driver take 62 to 74 ps, and the leads are 45.1 to 51.5 ps::

   macro  gate                                 cell                      gate_ps   macro_ps feeders_ps  lead_ps
   M      u_check.u_mask.u_clock_gate.u_icg    BUFx6f_ASAP7_75t_SL         133.7      195.4      245.8     50.3
   S0     u_shadow.u_way0.u_clock_gate.u_icg   BUFx6f_ASAP7_75t_SL         129.1      198.9      246.2     47.3
   S1     u_shadow.u_way1.u_clock_gate.u_icg   BUFx6f_ASAP7_75t_SL         129.5      196.0      246.2     50.2
   T0     u_slice_0.u_sram.u_clock_gate.u_icg  BUFx4f_ASAP7_75t_SL         120.9      194.7      246.0     51.3
   T1     u_slice_1.u_sram.u_clock_gate.u_icg  BUFx6f_ASAP7_75t_SL         127.4      194.5      246.0     51.5
   T2     u_slice_2.u_sram.u_clock_gate.u_icg  BUFx6f_ASAP7_75t_L          128.1      197.3      246.0     48.7
   T3     u_slice_3.u_sram.u_clock_gate.u_icg  BUFx6f_ASAP7_75t_SL         130.8      196.8      246.0     49.2
   T4     u_slice_4.u_sram.u_clock_gate.u_icg  BUFx6f_ASAP7_75t_SL         133.5      198.2      246.0     47.7
   T5     u_slice_5.u_sram.u_clock_gate.u_icg  BUFx6f_ASAP7_75t_L          123.8      197.0      246.0     48.9
   T6     u_slice_6.u_sram.u_clock_gate.u_icg  BUFx6f_ASAP7_75t_L          130.4      200.9      246.0     45.1
   T7     u_slice_7.u_sram.u_clock_gate.u_icg  BUFx6f_ASAP7_75t_SL         133.7      198.4      246.0     47.5

The slew at each macro clock pin on the routed layout D, one session a
corner and mode (``make macro-clock-slew RELEASE=2.1``), is listed below in
ps, the worse of rise and fall. The two modes read the same, because shift
opens every gate and leaves the tree as it is. Sign-off's ``clocks`` check
judges the slew at TT at the 11,089 register clock pins (25.5 ps at
worst), not at the macro pins, so this table is the record of those.

======  =======  =======  =======
Macro   SS       TT       FF
======  =======  =======  =======
M       37.4     26.0     19.9
S0      37.7     26.3     20.2
S1      37.5     26.1     20.0
T0      53.3     36.5     27.4
T1      38.0     26.5     20.5
T2      43.0     28.8     21.4
T3      37.6     26.2     20.1
T4      37.5     26.0     20.0
T5      43.3     29.1     21.7
T6      44.2     30.1     22.7
T7      37.7     26.3     20.2
======  =======  =======  =======

``make check-macro-gates RELEASE=2.1`` found each of the 11 macro clock
pins driven by its own buffer behind its own gate, each gate on the
ungated ``pipe_clk`` tree with its test input on ``scan_en``, and its
failure cases (a bypassed gate, a shared gate, a macro pin on the tree)
each failed. On the release 2.0 netlist it fails at all 11 macros.

4 Sign-off of the Release Layout
================================

``signoff run signoff/pti_2_1.toml`` on layout D in the work tree passed
29 checks and failed ``record`` alone, which only a run with
``--record`` can pass (the release run is Run 23). Its figures beside
release 2.0's release run (run record 21) are listed below.

================================  ==============  ==============
Figure                            Release 2.0     Release 2.1
================================  ==============  ==============
``power_mw``, stream window       82.87 mW        72.46 mW
Macro power                       67.34 mW        56.82 mW
Clock power                       3.38 mW         3.62 mW
Sequential power                  7.73 mW         7.69 mW
Combinational power               4.42 mW         4.33 mW
Setup at SS                       +41.5 ps        +68.3 ps
Hold at FF                        +12.4 ps        +12.5 ps
IR drop, VDD and VSS              1.19%           1.24%, 1.30%
Synthesized cells                 23,801          23,764
Cell area                         6,134.1 um²     6,172.0 um²
Wire length                       434,092 um      434,734 um
================================  ==============  ==============

The power is 2.1 mW inside the goal of 74.6 mW and 0.13 mW above the
72.33 mW that section 1 expected at the chip enable duties. The gates
and drivers draw 0.17 mW, and the clock tree with them 0.24 mW more than
release 2.0's. Each trace and mask macro's clock pin runs at 0.97 GHz of
edges (0.811 of the window) and each shadow way's at 0.30 GHz (0.250).
The mask gate is open as often as the trace gates, because a capture waits
in every inject read cycle. By unit, the shadow table falls from 13.36 to
8.49 mW, each slice from about 6.7 to 6.1 mW and the check from 5.05 to
4.44 mW, and the logic is within 0.2 mW of release 2.0 in every unit. The
survivors of the mutant draw were 21 and 24, with 9 and 29 set aside by
rule.

5 Proofs and Four-State Runs
============================

The proofs and runs of Specification, section 18.5 were made on the
release 2.1 RTL of commit ``83248df`` with at most three solver processes.
Their results are listed below.

=======================================  ======================================  ========
Target                                   Result                                  Time
=======================================  ======================================  ========
``make proof-macro-gates``               11 of 11 gate properties and 41 of 41   93 s
                                         load properties proved (PDR); 19
                                         registers load read data; 11 of 11
                                         covers reached within 12 cycles
``make proof-macro-gates-negative``      8 of 8 planted faults fail in their     17 s
                                         property, counterexamples of 1 to 12
                                         cycles
``make equiv-2.1``                       818 points proved; the 22 listed        63 s
                                         differences (11 macro clock pins, 11
                                         gate enables) each fail
``make equiv-2.1-negative``              A changed ``compare_valid`` fails in    180 s
                                         bit 0 alone; the list fails 22 of 22
                                         on release 2.0 against itself; the cut
                                         points fail 10 partitions without
                                         their inverters
``make sim-2.1-4state``                  12 of 12 runs pass at 833 ps            9 s
``make sim-2.1-gates-open``              12 of 12 runs pass; every macro pin     9 s
                                         takes every edge (workload: 87,724 of
                                         87,724, 81,475 of them with the
                                         design's enable low)
``make sim-2.1-gates-open-negative``     A late ``hit_3`` load shows X at        1 s
                                         ``shr_hit`` with the gates forced open
                                         and no X with them as written
=======================================  ======================================  ========

Two weaknesses remain. The load conditions of the ungated output
registers ``shr_hit`` and ``shr_action`` are written into the proof's
harness from the RTL, so the case of ``shr_action`` loading from
``action_3`` passes the load proof and is caught by the structure check
alone. The register file returns a log entry only below ``log_count``,
which was read from the RTL and not proved. The gate proofs are made at a
capture buffer depth of 4, with ``scan_en`` low.

6 Light Load
============

Over the second window, from the end of arming (66,279.648 ns) to the
start of the stream, 133.4 ns with two lone injections and four lone
lookups, sign-off's power check (``make power-light``) read the figures
below. Release 2.0's was made on its release layout in the work tree
(the same DEF as run record 21), release 2.1's on layout D.

================================  ==============  ==============
Figure, TT, light window          Release 2.0     Release 2.1
================================  ==============  ==============
``power_mw``                      71.89 mW        41.10 mW
Macros                            65.89 mW        35.19 mW
================================  ==============  ==============

At light load the macros are idle almost every cycle, so release 2.1 saves
30.8 mW there against 10.4 mW in the stream, and what is left of the
macros' figure is mostly the limits' fixed estimate of 28.6 mW.
