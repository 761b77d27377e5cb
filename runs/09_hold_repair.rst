..
   ===========================================================================
   09_hold_repair.rst  Hold margin of 10 ps at ff, three attempts
   ===========================================================================

==================================
Run 09: Hold Repair
==================================

1 Aim
=====

The block is to give the chip top at least 10 ps of hold at the fast
corner in both modes, where run 06 kept 3.8 ps. Each attempt below was
taken to the final database and read by ``signoff run --only
slack,clocks,electrical`` on its GDS.

2 Attempts
==========

The table gives each attempt's settings and results. Hold and setup are
sign-off's readings, the same in ``func`` and ``shift`` at ff.

==================================  ==========  ==========  ==========  ==========
Figure                              Run 08      A           B           C
==================================  ==========  ==========  ==========  ==========
Hold margin after the tree (ps)     5           14          14          14
Hold margin on global routes (ps)   3           13          13          13
Repair on the routed layout         none        none        ff alone    ss and ff
Global route overflow               0           0           0           0
Hold buffers after routing          0           0           2,233       2,214
Flow's hold at ff (ps)              +5.0        +10.3       +13.2       +13.2
Sign-off hold at ff (ps)            not run     +4.6        +13.0       +13.1
Sign-off setup at ss (ps)           not run     +35.3       +35.2       +35.1
Sign-off electrical                 not run     pass        fail        pass
Instances without fill              43,063      46,761      48,994      48,975
==================================  ==========  ==========  ==========  ==========

Attempt A widened the margins of the flow's two hold repairs. Unlike run
07 on the smaller outline, global routing ended without overflow, because
the bands above and below the macro rows are 13% taller (run 08). Sign-off
still read only +4.6 ps, on the paths from ``dbg_data`` into the debug
input register::

   Startpoint: dbg_data[901] (input port clocked by pipe_clk)
   Endpoint: u_capture.capture_data[901]$_DFF_P_
   0.1290 v input external delay    (reference u_slice_0.read_data[67]/CLK)
   0.1484 ^ u_capture.capture_data[901]$_DFF_P_/CLK
   0.0046   slack (MET)

The port budgets count from a reference register at the mean clock
arrival, which the constraints choose when they are read. The flow read
them before any parasitics were loaded and with three corners at once, so
its reference differed from sign-off's, which is chosen at each corner on
extracted parasitics. The debug input registers sit behind the capture
clock gate, whose subtree arrives 19 ps after the mean at ff. Read after
extraction, the flow gave +6.3 ps for the same path, against sign-off's
+4.6 ps and the flow's own +10.3 ps before.

Attempt B added a stage, ``hold_eco``, that repairs hold on the routed
database: it extracts first, then reads the constraints, repairs hold at a
13 ps margin, places only the new cells and routes their nets again. It
loaded ff alone. Sign-off then read +13.0 ps, but the electrical check
failed at the slow corner, which the stage had not loaded::

   fail slew/func/SS: 8 pins over; worst u_capture.capture_data[308]$_DFF_P_/D
        0.4018 ns (at most 0.32), hold19943/Y 0.3988 ns (at most 0.32)

The weak delay cells of the repair drove long nets into the debug input
register. A first run of this stage also defined the shift scene after
extraction, so that scene had no parasitics, read -18.7 ps and took 4,616
buffers. Scenes are now defined before extraction.

Attempt C loads ss and ff in the repair stage and runs the design repair
after the hold repair. With the constraints read after extraction, the ff
reading with both corners loaded equals that of ff alone (+13.2 ps). Every
checked figure passed.

3 Decision
==========

With the repair on the routed layout reading hold as sign-off does, the
earlier margins no longer need to be wide. The closing configuration keeps
the margins of run 06 (5 ps after the tree, 3 ps on global routes) and
leaves the rest to ``hold_eco`` at 13 ps. On the same database that took
4,762 buffers after routing and 9,504 nets routed again, with no DRC
marker, the flow read +12.7 ps, and the block had 1,150 fewer instances
than attempt C. Run 10 signs it off.

The final stage of the flow now also reads the constraints after
extraction, so its summary agrees with sign-off's slack.
