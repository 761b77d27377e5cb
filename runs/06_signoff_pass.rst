..
   ===========================================================================
   06_signoff_pass.rst  Full sign-off of the routed block, passed
   ===========================================================================

==================================
Run 06: Sign-Off Passed
==================================

1 Run
=====

``make signoff RECORD=1`` rebuilt the layout of commit ``49d18b9`` (the grid
of run 05 and the frozen outline) to GDS and hand-off views, and ran
``signoff run signoff/pti.toml --record`` and the project's own checks in
12 minutes. The command ended with::

   SIGNOFF PASS pti: 29 passed; not applicable: frozen, antenna, levels, faults, record
   xcheck: PASS
   own-checks: PASS
   clock-report: PASS
   make signoff: every part passed

The same target on commit ``f89b18c``, after two more capture tests in the
bench, gave the same verdict and a byte-identical layout, with all 20
control-logic mutants caught. Four checks had nothing to judge: no ECO start is frozen, the kit has no
antenna rules, no macro is a hardened block, and no project fault is
listed. The figures are in ``runs/signoff.csv``.

2 Figures
=========

The main figures of the run are listed below.

=================================  =========================================
Figure                             Value
=================================  =========================================
Setup slack, func at ss            +30.0 ps
Setup slack, shift at ss           +4.67 ns
Hold slack, worst (shift at ff)    +3.8 ps
Clock skew, latency, slew (tt)     42 ps, 225 ps, 30.3 ps
Port skew                          21 ps
IR drop                            1.39% VDD (9.7 mV), 1.29% VSS
Power                              74.8 mW (macros 62.1 mW, clock 2.8 mW)
DRC, router violations             0, 0 (115,134 stock-rule markers not judged)
Synthesized cells, placed cells    20,893, 32,593
Cell area                          5,351 um²
Wire length                        363,489 um on M2 to M7
Coverage                           99.1% lines, 97.8% branches
Mutants                            27 of 30, 19 of 20 in control logic
=================================  =========================================

The macro clock pins lead the registers that feed them by 40.6 to 60.5 ps
at ss, 28.4 to 40.3 ps at tt and 21.2 to 34.4 ps at ff (``make
clock-report``).

3 Limits of the Result
======================

Paths through the SRAM macros and the macros' power rest on typical-only
views and are estimates. ASAP7 has no LVS deck, so LVS traced the GDS's
metal and vias to the cells' pins without extracting devices, and the
macros, which have no layout, were taken as their LEF pins. The DRC deck
ran on a sample of the die's windows. Hold at the fast corner keeps 3.8 ps,
the smallest margin of the block.

4 Clock Report
==============

The project's clock report on the same layout (``make clock-report``,
midway between early and late arrival) reads::

   clock      corner  registers      min      max     mean     skew  max slew
   pipe_clk   ss           8629    197.9    238.2    217.9     40.3      70.5
   pipe_clk   tt           8629    148.3    180.7    166.4     32.4      48.1
   pipe_clk   ff           8629    121.6    154.2    139.3     32.6      36.2
   fab_clk    ss            358    222.2    226.6    224.5      4.4      33.1
   fab_clk    tt            358    163.7    168.4    166.1      4.8      24.0
   fab_clk    ff            358    130.3    135.4    132.9      5.1      19.6
