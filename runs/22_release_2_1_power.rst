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
Unit               Clock     Sequential  Combinational  Macro     Total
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
