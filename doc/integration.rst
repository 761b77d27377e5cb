..
   ===========================================================================
   integration.rst  Notes for integrating the PTI into the chip
   ===========================================================================

==============================================
Packet-Trace Replay Injector: Integration
==============================================

1 Block
=======

The PTI is delivered as one hardened block, ``pti`` (top module
``pti_top``), with one copy in each of the eight pipes. Its outline is an
L of about 260 by 210 um with the northeast quarter notched out for the
deparser, and it holds eleven SRAM macros. The outline is fixed at RTL
freeze. Its function, budgets and floorplan are given in Packet-Trace
Replay Injector: Specification, and its ports, registers and ordering
rules in Packet-Trace Replay Injector: Interface.

2 Obligations of the Pipe
=========================

The pipe must meet the following rules, which the block relies on.

* Each empty slot is announced on ``ann_valid`` exactly six cycles before
  it reaches the stage given by ``inj_stage``, and the pipe follows a
  change of ``inj_stage`` within 8 cycles.
* An injected vector carries ``inj_entry`` as its debug tag, looks up the
  shadow table through ``shk_`` instead of the live table, and is dropped
  by the deparser.
* Each stage's output for a tagged vector returns on the debug bus, with
  ``dbg_entry`` equal to the tag and ``dbg_stage`` equal to the stage.
* The debug bus keeps to the contract of section 6.

3 Clocks and Resets
===================

The chip must provide the clocks listed below. The two are asynchronous in
the functional mode. In shift mode both ports must carry the same tester
clock.

===============  ============  ========  ===========
Port             func          shift     Edge
===============  ============  ========  ===========
``pipe_clk``     1.1 GHz       100 MHz   west
``fab_clk``      400 MHz       100 MHz   north
===============  ============  ========  ===========

``pipe_rst_n`` and ``fab_rst_n`` are active low and may be driven
asynchronously, because each is synchronized inside the block. Their rules
are listed below.

* Each reset must stay low for at least 16 ``fab_clk`` cycles (40 ns),
  with both clocks running. The Specification (section 2.2) derives this
  length.
* The resets may be asserted and released in any order, alone or together.
  A reset of one domain alone leaves the other domain running.
* At power-up, and every time ``scan_mode`` falls, both resets must be
  asserted for at least the minimum length before functional use.
* While ``fab_rst_n`` is low, the AHB master must leave the bus idle for at
  least one ``fab_clk`` cycle before it starts a transfer. From power-up
  and after shift, ``ahb_hreadyout`` and ``ahb_hresp`` may show wait states
  and an ERROR response on an idle bus until the fifth ``fab_clk`` edge
  after ``fab_rst_n`` falls. A transfer whose address phase is sampled at
  an edge at which the fabric logic is reset (Interface, section 2) ends
  with ERROR.
* A transfer that needs the pipe domain ends with ERROR while the pipe
  domain is in reset. Software should wait for the end of a pipe reset,
  which a read of ``STATUS`` that ends with OKAY shows, before it loads
  memories or arms a test.
* After a pipe reset, software must also wait for the pipe's longest time
  from an injection to the last stage's capture before it arms a test.
  Captures of vectors injected before the reset that arrive after the new
  arming would otherwise be checked against the new test's vectors
  (Specification, section 6.3). The testbench runs ``+test=rearm`` and
  ``+test=earlyarm`` show the rule kept and broken: armed after the wait,
  no capture of the old test is checked, and armed 440 cycles after the
  reset, every late capture is logged as a false mismatch.

Each reset port passes a two-flop synchronizer of its own clock
(``u_pipe_reset`` and ``u_fab_reset``), whose output resets the domain
synchronously. The ports are timed only to the synchronizer's first stage,
by a bound that ignores clock latency: 909 ps for ``pipe_rst_n`` and
2.5 ns for ``fab_rst_n``. The timing model cannot carry such a bound
(section 4.3), so the top must apply it to its own reset tree.

The SRAM contents survive every reset. A pipe reset empties the shadow
table, so the table must be loaded again afterwards.

The insertion delays of the block's trees are listed below, in ps from the
clock port to the register clock pins, midway between early and late
arrival: for each release, the mean over the registers and the skew
between the earliest and the latest (``make clock-report RELEASE=...`` on
the release's delivered layout, Run 32: Figures of the Delivered Layouts).
Releases 1.1 and 1.2 are one layout. The port budgets of section 4 count
from the mean arrival at the block's interface registers, that is from the
clock port plus this insertion. The chip's tree must therefore reach each
of the block's clock ports earlier than the top's own interface registers
by about the mean insertion of the release that it places, so that both
sides of an interface see the same edge.

=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Clock          Corner  1.0         1.1, 1.2    2.0         2.1         3.0         4.0
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========
``pipe_clk``   SS      215, 36     229, 37     225, 37     233, 35     221, 32     227, 32
``pipe_clk``   TT      163, 33     174, 30     171, 30     176, 28     167, 27     171, 26
``pipe_clk``   FF      136, 32     145, 28     142, 30     146, 28     138, 27     141, 24
``fab_clk``    SS      224, 4      224, 4      231, 5      240, 5      214, 3      236, 4
``fab_clk``    TT      166, 5      168, 4      172, 5      178, 6      163, 3      175, 5
``fab_clk``    FF      133, 5      136, 4      140, 6      143, 8      134, 4      140, 6
=============  ======  ==========  ==========  ==========  ==========  ==========  ==========

The ``fab_clk`` tree carries delay stages at its root, so that its
insertion matches that of ``pipe_clk`` within 10 ps at every corner of
every release. Both ports must carry the same tester clock in shift, and
the bridge's shift paths from ``fab_clk`` to ``pipe_clk`` registers rely
on that match.

The macro clock pins lead the registers that feed them (Specification,
section 11). The lead at SS and the largest clock slew at the register and
at the macro clock pins are listed below, from the same reports. In
releases 2.1, 3.0 and 4.0 each macro's clock passes a gate and a driver of
its own, and ``make macro-clock-slew RELEASE=...`` reads the same macro
pin slews in both modes.

===============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (ps)                      1.0         1.1, 1.2    2.0         2.1         3.0         4.0
===============================  ==========  ==========  ==========  ==========  ==========  ==========
Macro clock lead at SS           35 to 49    40 to 52    44 to 56    43 to 53    40 to 50    44 to 53
Register clock pin slew, TT, SS  30.1, 40.9  29.4, 40.4  33.0, 41.0  30.5, 41.3  30.2, 41.1  30.0, 39.5
Macro clock pin slew, TT, SS     37.5, 54.4  53.1, 80.8  37.1, 54.0  40.7, 61.5  29.3, 43.5  40.8, 61.7
===============================  ==========  ==========  ==========  ==========  ==========  ==========

4 Timing at the Ports
=====================

4.1 Budgets
-----------

The block was closed against the port budgets listed below, which are the
Specification's (section 4). Every input is driven by
``BUFx4_ASAP7_75t_L``, and every output drives 5 fF, or 10 fF on the
``ahb_`` and ``scan_`` ports. The budgets count from the mean clock arrival
at the block's registers of the interface, so a chip tree that is balanced
to that arrival (section 3) sees them as stated. No port has a
combinational path to an output.

==========  ======  ====  ====================  ===================
Prefix      Edge    Dir   ``func`` budget       ``shift`` budget
==========  ======  ====  ====================  ===================
``ann_``    west    in    400 ps                2.5 ns
``dbg_``    west    in    400 ps                2.5 ns
``inj_``    west    out   360 ps                2.5 ns
``shk_``    south   in    450 ps                2.5 ns
``shr_``    south   out   450 ps                2.5 ns
``ahb_``    north   both  1.1 ns                2.5 ns
``scan_``   north   both  not timed             2.5 ns
==========  ======  ====  ====================  ===================

The minimum input and output delays are 0 on every port. Clock
uncertainty is 30 ps for setup on ``pipe_clk``, 75 ps on ``fab_clk`` and
8 ps for hold on both, and every delay is derated by 5% early and late.

4.2 Margins
-----------

Sign-off reads the slacks below on each release's delivered layout (Run
32: Figures of the Delivered Layouts, equal to the release runs of Run 31:
Hold on the Sign-off Extraction). Hold at FF keeps at least 10 ps in both
modes, because the chip's flat timing reads a block's inner hold a few ps
worse than the block alone. A chip tree that arrives at the block's clock
ports later than the budgets assume eats into that margin first. The last
two rows are the least hold slack of flat timing at any data input at FF,
with the bus that holds it, under the constraints that the models were
written with, which have no input driver (model), and under the ``func``
constraints with the input driver of section 4.1 (driven), from the flat
port tables of ``make check-timing-model RELEASE=...``.

==============================  ==============  ==============  ==============  ==============  ==============  ==============
Figure (ps)                     1.0             1.1, 1.2        2.0             2.1             3.0             4.0
==============================  ==============  ==============  ==============  ==============  ==============  ==============
Setup slack, ``func`` at SS     +39.3           +67.0           +42.6           +64.3           +26.1           +44.9
Hold slack, ``func`` at FF      +12.7           +12.1           +13.9           +12.3           +13.1           +12.5
Hold slack, ``shift`` at FF     +12.7           +12.1           +13.9           +12.3           +13.1           +12.5
Least input hold at FF, model   2.4             3.1             4.9             5.3             3.9             8.3
                                ``ahb_hwdata``  ``ahb_haddr``   ``ahb_haddr``   ``dbg_data``    ``dbg_data``    ``dbg_data``
Least input hold at FF, driven  17.7            14.5            16.2            14.3            17.0            14.2
                                ``dbg_data``    ``ahb_haddr``   ``ahb_haddr``   ``dbg_data``    ``dbg_data``    ``dbg_data``
==============================  ==============  ==============  ==============  ==============  ==============  ==============

4.3 Using the Timing Models
---------------------------

The Liberty models ``pti_ss.lib``, ``pti_tt.lib`` and ``pti_ff.lib`` were
each written in a session of their own corner from the routed block, its
extracted parasitics and the ``func`` constraints without
``set_driving_cell``. ``make check-timing-model`` compares the SS and FF
models with flat timing of the routed block under the same constraints,
port by port, and every setup, hold and clock-to-output figure of every
release agrees within 1 ps or 1% of the arc. It compares the shift models
of section 5 in the same way. A fast model written with several corners
loaded would carry the slow clock-to-output delays and hide hold misses at
the top. The check fails on the SS model read as the FF one, with the hold
of ``inj_data`` 212 ps off on release 1.1's views
(``make check-timing-model-negative``). The models hold the figures below
only when the top applies them as stated.

* Clocks must be propagated at the top. With ideal clocks a timer takes
  the model's internal tree insertion (``max_clock_tree_path``) out of
  every arc.
* The clock-to-output arcs are written without derate. The top applies
  ``set_timing_derate -cell_delay`` 0.95 early and 1.05 late to the
  block's arcs, as the block's constraints do. The input constraints
  already hold the derate.
* The models leave the input driving cell out, because a driving cell on
  the clock port would enter every arc. The top times the model with its
  real drivers, or, where it checks the block against its budgets alone,
  with ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_L`` on the data
  inputs. The table gives the driver's share of each release: the hold
  slack that it adds and the setup slack that it takes at FF, its largest
  share at SS with the bus of the longest wire, and how far its share
  differs between the bits of one bus, so a fixed credit per port group
  must not be used in its place. With the driver, the model follows flat
  timing within the figure of the row below those. On release 3.0 that is
  4.0 ps, on ``ahb_hwdata``, whose setup the model reads that much better
  and whose hold it reads that much worse than flat timing.
* The reset ports are not carried. Flat timing bounds them by
  ``set_max_delay -ignore_clock_latency``, for which Liberty has no form,
  and the model writes a setup arc that counts the clock insertion. The
  top must bound its reset tree to each pin itself. The table gives, for
  each release, the path inside the block with the first synchronizer
  stage's setup at SS, and the rest of the bound, which the top keeps for
  its tree (the bound's slack in the flat port table).
* Flat output slack holds a clock reconvergence credit between the
  launching register and the budget's reference register, largest on the
  ``ahb_`` outputs, which the model cannot carry. The top reads those
  outputs that much worse than the block did.

The figures below are those of ``make check-timing-model RELEASE=...`` on
each release's delivered views and layout (Run 32: Figures of the
Delivered Layouts), in ps. The model differences are the worst of any
port, each within its arc's limit.

======================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure (ps)                             1.0             1.1, 1.2        2.0             2.1             3.0             4.0
======================================  ==============  ==============  ==============  ==============  ==============  ==============
Model difference, ``func``, SS, FF      1.38, 0.66      1.09, 0.71      3.74, 1.82      1.50, 0.72      1.32, 0.81      1.68, 0.87
Model difference, ``shift``, SS, FF     0.37, 0.30      0.55, 0.23      0.37, 0.31      0.36, 0.29      0.37, 0.31      0.79, 0.34
``pipe_rst_n`` bound                    909             909             833             833             833             769
``pipe_rst_n`` inside, with setup, SS   92              128             149             149             132             141
``pipe_rst_n``, the top keeps           817             781             684             684             701             628
``fab_rst_n`` bound                     2,500           2,500           2,500           2,500           2,500           2,500
``fab_rst_n`` inside, with setup, SS    125             129             130             143             157             142
``fab_rst_n``, the top keeps            2,375           2,371           2,370           2,357           2,343           2,358
Driver's hold share at FF               +5.4 to +17.0   +5.6 to +12.4   +5.3 to +13.5   +6.2 to +17.0   +5.4 to +22.2   +5.6 to +11.5
Driver's setup share at FF              -9.0 to -20.0   -8.8 to -16.2   -9.2 to -18.2   -8.2 to -20.1   -9.0 to -25.6   -8.8 to -13.8
Driver's most at SS, hold, setup        +38.3, -45.0    +27.1, -35.3    +31.7, -43.9    +40.1, -50.1    +54.8, -63.1    +24.8, -30.0
                                        ``ahb_hwdata``  ``dbg_valid``   ``dbg_data``    ``dbg_entry``   ``ahb_hwdata``  ``ahb_hsize``
Driver's spread within a bus, FF        7.0             6.3             9.0             11.9            12.4            1.9
Model with the driver, at most          0.75            1.03            0.97            1.22            3.98            0.65
Reconvergence, ``ahb_`` out, SS, FF     29.5, 16.6      25.1, 14.5      22.1, 12.4      27.5, 15.5      21.0, 12.4      26.8, 13.0
======================================  ==============  ==============  ==============  ==============  ==============  ==============

The least hold at an input of section 4.2 shows the driver's share at
work: the FF model at the budget's context reads the first figure, and
flat timing with the input driver the second. Applied as above, the top
sees that share again.

5 Scan
======

The block has full scan on eight chains, for shift at 100 MHz only. No
capture mode is constrained inside the block. The scan ports are listed
below, all on the north edge.

================  =====  ====================================================
Port              Width  Hook-up
================  =====  ====================================================
``scan_mode``     1      1 in shift, 0 in functional use
``scan_en``       1      1 in shift. Also enables every clock gate
``scan_in``       8      Chain inputs 0 to 7
``scan_out``      8      Chain outputs 0 to 7, held at 0 while ``scan_mode``
                         is 0
================  =====  ====================================================

The chains are equal within one flip-flop. Release 1.0 has three chains
of 1,385 flip-flops and five of 1,384, 11,075 in all, and release 1.1 four
chains of each length, 11,076 in all. Chains 0 to 6 and ``scan_in[0:6]``
are in the pipe domain. Chain 7 starts in the fabric domain at
``scan_in[7]`` and continues in the pipe domain after a lockup latch, so
both clock ports must carry the same tester clock in shift. Each scan
flip-flop shifts out the complement of its input, so the chains of odd
length invert from ``scan_in`` to ``scan_out`` and those of even length do
not. Chains 0 to 2 of release 1.0 and chains 0 to 3 of release 1.1
therefore invert, and chain 7, with 1,384 flip-flops in both, does not.
The macros and the 20 spare flip-flops are not on the chains, and the
macros' chip enables are held low in shift.

In shift, ``scan_in`` and ``scan_out`` are timed with 2.5 ns each way
against the 10 ns tester clock. ``scan_en`` and ``scan_mode`` are held by
case analysis in both modes, so neither they nor the buffer tree of three
levels by which ``scan_en`` reaches the flip-flops is timed. ``scan_en``
must settle at the flip-flops before the first shift edge, and stay low
through any capture cycle that the chip's test adds.

Each corner also has a shift timing model, ``pti_shift_ss.lib``,
``pti_shift_tt.lib`` and ``pti_shift_ff.lib``, written from the routed
block and the ``shift`` constraints without ``set_driving_cell``. Its
library is ``pti_top_shift_ss`` (``_tt``, ``_ff``) and its cell
``pti_top``, so the top reads it for its shift mode in place of
``pti_top_ss`` and applies it as section 4.3 says. It carries the setup and
hold arcs of ``scan_in[0:7]`` and the clock-to-output arcs of
``scan_out[0:7]`` at the 10 ns shift clock, and no arc on any other port,
since only the chains carry data that the test reads in shift. The
functional models time no scan port. ``scan_en`` and ``scan_mode`` carry
no arc in either model, so the top times neither of them through the
block. ``make check-timing-model`` compares the SS and FF shift models
with flat shift timing of the chain ports as it does the functional
models, within the same tolerance, and fails if a chain port lacks its
arcs or if any other port but the clocks has one.

6 Debug Bus Contract
====================

The pipe may send at most one capture in a cycle and at most 12 + (D - 2)
captures in any 16 consecutive cycles, where D is the capture buffer depth
(2 to 4, read in ``STATUS.CAPTURE_DEPTH``). The block is built at D = 4,
so the contract is 14 captures in 16 cycles. Within the contract no capture
is dropped and an AHB access that needs the store port waits at most 16
``pipe_clk`` cycles for it. At 15 captures in 16 cycles that wait has no
bound. The Specification (section 7) gives the derivation and the exact
condition under which a capture is dropped. Dropped captures are counted in
``DROPS`` and flagged in ``CAPTURE_OVERFLOW``.

7 Register Map
==============

The AHB-Lite slave is 32-bit, on ``fab_clk``, with a 16-bit byte address.
The address map, the registers and the transfer timing are given in the
Interface (section 4), and the outcome of colliding requests in its
section 5. The software rules for arming after a reset are those of
section 3. Release 1.1 adds one bit, ``STATUS[5]`` ``STAGE_ERROR``, which a
capture of stage 12 to 15 sets and ``CLEAR`` bit 2 or a pipe reset clears
(Interface, section 4.3). Release 1.0 reads the bit as 0.

8 Pins and Pin Order
====================

The pins of each interface stand on one edge, as listed below. The east
edge and the edges of the notch carry no pins.

===========  ====================================================  ===========
Edge         Ports                                                 Layers
===========  ====================================================  ===========
West         ``pipe_clk``, ``pipe_rst_n``, ``ann_``, ``dbg_``,     M4, M6
             ``inj_`` (2,077 pins, bits of slice k together)
South        ``shk_``, ``shr_``, below the shadow pair             M5, M7
North        ``fab_clk``, ``fab_rst_n``, ``ahb_``, ``scan_``       M5, M7
===========  ====================================================  ===========

Signals stay on M1 to M7. The pin order file ``handoff/pti_pins.txt`` lists
every signal pin, 2,325 in all, in the format below. Lines that begin with
``#`` are comments, and the last of them gives the count on each edge. The
west and east edges run from south to north, the north and south edges from
west to east, and positions count from 0 on each edge. Coordinates are the
pin's placement in um from the block's origin, the southwest corner of the
bounding box.

===========  ===============================================================
Column       Contents
===========  ===============================================================
edge         ``west``, ``north``, ``east`` or ``south``
position     Order along the edge, from 0
pin          Port name with its bit, as in the netlist
direction    ``INPUT`` or ``OUTPUT``
layer        Metal layer of the pin
x, y         Pin location in um
===========  ===============================================================

``make check-handoff`` holds the file to the abstract: every signal port
in both, on the same edge, in the same order.

9 Power
=======

The supply pins ``VDD`` and ``VSS`` are straps on M9, 2.0 um wide at a
6.0 um pitch, and M8 and M9 carry nothing but power. Below them the grid
has M7 straps, M5 and M6 straps over the cells, M5 straps over each macro
onto its M4 supply pins, and M1 and M2 rails (Specification, section 10).
The chip joins the block on M9 from its bumps or from a grid above.

The block's IR analysis assumes a bump array over the block at a 50 um
pitch with VDD and VSS alternating, each bump a 16 um pad modelled as
source points on the M9 straps under it. The specification's limit of 2%
per rail is the block's, from those points to its cells. The drops of the
levels add, so the package, the bumps and any chip grid above M9 must keep
within what each release leaves of the 2%. The table gives each release's
drop from its sign-off run and that remainder.

=========  ============  =========  ==========  ====================  ===========
Release    Power (mW)    VDD drop   VSS drop    Left of 2%, VDD/VSS   Run record
=========  ============  =========  ==========  ====================  ===========
1.0        76.2          1.12%      1.22%       0.88%, 0.78%          30
1.1        76.3          1.02%      1.15%       0.98%, 0.85%          30
1.2        76.3          1.02%      1.15%       0.98%, 0.85%          30
2.0        83.1          1.08%      1.21%       0.92%, 0.79%          31
2.1        72.4          1.08%      1.21%       0.92%, 0.79%          30
3.0        72.4          1.17%      1.14%       0.83%, 0.86%          31
4.0        78.9          1.16%      1.24%       0.84%, 0.76%          30
=========  ============  =========  ==========  ====================  ===========

Releases 3.0 and 4.0 are fed from the 12 bumps whose pads lie wholly
inside their smaller L, the others from 14. If the chip's bump map differs
from the assumption, ``scripts/bump_sources.py`` must be run again on the
real sites and the block's analysis repeated.

10 Macros and the Kit Set-up
============================

The block instantiates ten ``fakeram_256x128`` and one
``fakeram_256x64`` from the ASAP7 platform. The views of the macros are
listed below.

===============  ===========================================================
View             State
===============  ===========================================================
LEF              From the platform. Pins on M4 along one long edge, M1 to
                 M4 blocked
Liberty          Typical only. Timing is derated by 10%, and every figure
                 that rests on it is an estimate
GDS              None in the kit. The block's GDS holds each macro as an
                 empty cell of its name, to be filled from the memory
                 release
Simulation       The kit's model returns X after an idle cycle and ORs
                 writes into the old word, so the project simulates its own
                 model
Power            No data beyond the Liberty clock energy and leakage. The
                 analysis adds 2.5 mW for each 256x128 and 1.2 mW for the
                 256x64
===============  ===========================================================

Every figure that passes through a macro is therefore an estimate: the
macro read and write paths at every corner (the shadow read cycle, the
expected read and the read data crossing), the macro clock lead, the
block's power and its IR drop. The hold and setup figures at SS and FF of
those paths use the typical view with the 10% derate. When the memory
release brings views at every corner, the block's timing and power must be
signed off again.

The kit set-up script, ``scripts/kit_setup.py``, builds the run-time views
that synthesis and the layout read (``make kit``, or by hand
``python3 scripts/kit_setup.py --platform PLATFORM --out build/kit``). It
copies the technology LEF, the LVT and SLVT cell LEFs, Liberty at SS, TT
and FF and GDS, and every SRAM macro that has both a LEF and a Liberty
view, into the output folder, and writes the macro list (``macros.txt``),
the withdrawn list (``withdrawn.txt``) and the set-up files that the flow
reads (``kit.tcl``, ``kit.mk``, ``kit.json``). The withdrawn 256x256 shape
(``fakeram7_256x256``) is left out of every view, and the script stops if
its name is still found in one. ``--withdraw NAME`` replaces that list.
The platform itself is never changed, and nothing outside the output
folder is written. ``make check-withdrawn`` shows both consequences: the
synthesis of an RTL case that instantiates the withdrawn shape stops at
the unknown module, and the layout refuses to link a gate netlist of it
(``tests/cases/withdrawn_macro``).

11 Spare Cells
==============

Five groups of spare cells are placed for changes in the metal layers
alone, 450 instances or about 1% of the block, listed with their contents
in the Specification (section 9.4). Each group stands beside the unit that
later changes are most likely to touch. The flow sets each group at the
mean location of its unit's registers after global placement, so the
groups stand elsewhere in each release. The table gives the box that each
group's cells and tie cells take in each release's final layout, x then y,
in um from the block's origin (read from the final DEF, Run 32: Figures of
the Delivered Layouts).

========  =================  =================  =================  =================  =================
Release   sched              capture            check              shadow             bridge
========  =================  =================  =================  =================  =================
1.0       113-126, 82-87     13-23, 93-118      125-145, 42-45     170-195, 55-61     111-128, 111-116
1.1, 1.2  146-157, 84-91     13-23, 95-118      131-153, 37-41     168-195, 49-55     113-128, 119-124
2.0       113-126, 75-81     13-23, 93-118      127-150, 40-45     167-195, 48-55     113-128, 124-129
2.1       146-159, 75-81     13-23, 92-117      131-151, 39-43     168-195, 49-56     113-128, 126-130
3.0       143-164, 92-97     54-58, 95-100      122-144, 52-58     152-179, 17-23     150-173, 84-90
4.0       163-184, 94-97     2-17, 97-103       115-144, 52-67     154-180, 22-27     103-117, 122-127
========  =================  =================  =================  =================  =================

Unit of each group: sched, the injection scheduler; capture, the capture
front end; check, the check unit and log; shadow, the shadow compare;
bridge, the bridge of both domains.

Each group holds 16 NAND2, 16 NOR2, 12 inverters, 8 buffers, 8 AO22
(a 2:1 multiplexer with an inverter), 4 each of AND2, OR2, XOR2 and OAI22,
4 scan flip-flops and 10 tie cells. Every input is tied low through a tie
cell that serves eight cells, and every output is open. The spare
flip-flops are clocked from the ``pipe_clk`` tree (two of the bridge
group's from the ``fab_clk`` tree) and are not on the scan chains. Their
scan inputs are tied low like the rest, so a change that uses one keeps
it off the chains or must stitch it into one.

No release uses the spare cells, and every group keeps all 80 of its
cells and its tie cells. A change in metal on a release starts from that
release's own layout.

A change through the trace pairs has little room on M6, the only layer
that runs east to west over a macro. The crossing nets over each macro
were not counted on the delivered layouts.

12 Hand-off Views
=================

The views handed to chip integration are listed below. The abstract, the
timing models, the constraints and the pin order are committed in
``handoff/`` as generated files, each with a header that names its
generator. ``make handoff`` builds them again from the routed database,
and sign-off holds the committed views equal to the ones just built
(``[[rebuilt]]`` in ``signoff/pti.toml``, with Liberty figures within 1%
or 0.5 ps). The GDS, DEF, netlist and SPEF are not committed. ``make gds
handoff`` rebuilds them from a clean checkout, and their sizes in the
table are those of release 1.1's delivered layout. Every release is laid
out from its own RTL (Specification, section 21), and its views are built
from its own routed layout. The views of release 1.1 are built from the
release 1.1 layout (``build/release_1_1/pti/final``). The release 1.0
views stay in ``handoff/release_1_0/`` and are rebuilt by ``make handoff
RELEASE=1.0`` from the release 1.0 layout (``build/pti/final``). Release
1.1 keeps release 1.0's abstract pins and pin order exactly (``make
check-pins-kept``). The table lists the views of release 1.1, and the
other releases hold the same views in their own folders.

===========  =============================================  ==================================  ========
View         Contents                                       File                                Size
===========  =============================================  ==================================  ========
LEF          Abstract: pins, M9 supply pins, an OVERLAP     ``handoff/pti.lef``                 0.4 MB
             shape of the L and obstructions of M1 to M9
             over the L only
Liberty      Timing models at SS (0.63 V, 100 C), TT        ``handoff/pti_{ss,tt,ff}.lib``      6 MB each
             (0.7 V, 25 C) and FF (0.77 V, 0 C)
Liberty      Shift timing models at the same corners        ``handoff/pti_shift_*.lib``         1.4 MB each
             (section 5)
SDC          Constraints of ``func`` and ``shift``, as      ``handoff/pti_{func,shift}.sdc``    1.1 MB each
             read on the routed block
Pin order    Every signal pin by edge, in order             ``handoff/pti_pins.txt``            0.2 MB
GDS          Routed block, macros as empty cells            ``build/release_1_1/pti/final/``    53 MB
                                                            ``pti.gds``
DEF          Routed block                                   ``build/release_1_1/pti/final/``    48 MB
                                                            ``pti.def``
Netlist      Final netlist with the scan chains and spare   ``build/release_1_1/pti/handoff/``  4.6 MB
             cells, without fill, taps and decaps           ``pti.v``
SPEF         Extracted parasitics, one file a corner        ``build/release_1_1/pti/handoff/``  54 MB each
                                                            ``pti_*.spef``
Kit set-up   Run-time views without the withdrawn shape     ``scripts/kit_setup.py``
===========  =============================================  ==================================  ========

The SPEF and the timing models of every release come from the router's own
extraction, while sign-off extracts with OpenRCX, and the two read a
path's hold several ps apart (Specification, section 21.2). Releases 2.0
and 3.0 repair hold on OpenRCX's parasitics of the routed layout, but
their views too are written from the router's extraction, and the port
arcs of no release have been compared with OpenRCX's. A top that times the
block flat should extract it with OpenRCX, as sign-off does; one that
reads the models keeps the block's hold margin at FF for that difference.

The abstract's notch must stay free for the deparser. Its OVERLAP shape
covers only the L, but the kit's technology LEF leaves the OVERLAP layer
commented out, and a tool that reads it so drops the shape with a warning
and takes the whole bounding box for the block. The top must read a
technology LEF with that layer enabled. ``make check-handoff`` places the
abstract in a small test top with a deparser of 129.6 by 104.76 um in the
notch, abutting the block on both inner edges, and finds no overlap. It
also holds every pin of the abstract, with its layer and rectangle, to the
routed DEF and GDS. The pins lie under obstructions of their own layers,
and no top-level route has tried pin access yet.

13 Speed Grade pti_1200
=======================

The 1.2 GHz grade, ``pti_1200`` (release 2.0), drops into the same slot
as release 1.1. Its outline, abstract pins and pin order equal those of
release 1.0 (``make check-pins-kept RELEASE=2.0``), and its function,
register map and wait states are those of release 1.1 (Specification,
section 16.3). Its views are in
``handoff/grade_1200/`` and are rebuilt by ``make handoff RELEASE=2.0``
from the grade's routed layout (``build/grade_1200/pti/final``). What
differs at the top is listed below. The figures of its delivered layout
stand with those of the other releases: its clock trees in section 3, its
slacks in section 4.2, its models and reset paths in section 4.3 and its
power and IR drop in section 9.

===========================  ==================================  ==================================
Item                         Release 1.1                         pti_1200
===========================  ==================================  ==================================
``pipe_clk``                 909 ps at SS                        833 ps at SS
Constraints                  ``handoff/pti_func.sdc``            ``handoff/grade_1200/pti_func.sdc``
Timing models                ``handoff/pti_{ss,tt,ff}.lib``      ``handoff/grade_1200/pti_{ss,tt,ff}.lib``
Crossing bound               909 ps                              833 ps
``pipe_rst_n`` bound         909 ps                              833 ps
``fab_rst_n`` bound          2.5 ns                              2.5 ns
===========================  ==================================  ==================================

The top must run the grade's ``pipe_clk`` at 833 ps and use the grade's
timing models, which were written from its own layout and compared with
its flat timing (section 4.3). The models do not carry the reset ports'
bounds, so the top bounds its reset trees by what section 4.3 leaves it
of each bound. The grade's power is higher because the macros' read power
scales with the clock (2.73 and 1.31 mW a macro at full read rate) and
the logic toggles faster. Both the power and the IR drop are estimates,
as for the releases. Software sees no change.

14 Not Covered by Sign-off
==========================

The sign-off command and the project's own checks passed on the release
runs of every release on its delivered layout (Run 31: Hold on the
Sign-off Extraction), with the limits listed below.

* LVS: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* DRC: the deck ran on a sample of the die's windows (110 of 546), and
  markers in the rules that stock ASAP7 blocks also break are not judged.
* Antennas: the kit has no antenna rules, so none were checked.
* SRAM views: typical only, so macro timing, the block's power and its IR
  drop are estimates (section 10). The macros are black boxes in the GDS
  and in LVS.
* Clock slew: sign-off limits it at the typical corner, and its check
  counts the register clock pins, not the macro pins. Section 3 gives the
  largest slew at both kinds of pin at TT and SS for every release, from
  the project's own reports.
* Power: the activity is that of the bench's workload run, and leakage is
  taken at TT.
* The timing models of both modes are compared with flat timing at SS and
  FF only, at the budgets' context, and the clock pins' own arcs (tree paths, pulse
  width, period) are not compared.

15 Release 1.2
==============

Release 1.2 is the release 1.1 RTL and layout under a sign-off
configuration of its own (Specification, section 17). It drops into the
slot of release 1.1 and is used in the same way: the function, register
map, wait states, clocks, reset bounds, scan chains and power grid are
those of release 1.1, and its outline, abstract pins and pin order are
those of releases 1.0 and 1.1 (``make check-pins-kept`` in the release
run). What the top takes from release 1.2 is listed below.

=========================  ==========================================
Item                       Release 1.2
=========================  ==========================================
Abstract                   ``handoff/pti.lef``
Timing models              ``handoff/pti_{ss,tt,ff}.lib``
                           and ``pti_shift_{ss,tt,ff}.lib``
Constraints                ``handoff/pti_{func,shift}.sdc``
Pin order                  ``handoff/pti_pins.txt``
Routed layout              ``build/release_1_1/pti/final/pti.gds``
                           and ``pti.def``
Netlist and parasitics     ``build/release_1_1/pti/handoff/``
=========================  ==========================================

``make handoff RELEASE=1.2`` builds the views from the release 1.1 layout,
and sign-off holds the committed views equal to those that it rebuilds.

The bridge works at any ratio of the clocks and at any phase between
them, with ``fab_clk`` at 400 MHz or slower, against ``pipe_clk`` at the
period of any grade (Specification, section 8.2). This holds for every
release. A fabric clock slower than 400 MHz is therefore allowed, and the
minimum reset length is then 16 cycles of the slower clock, as section 3
states for 2.5 ns.

16 Fabric Reset during a Write
==============================

Every release holds each bridge access one ``fab_clk`` cycle before its
request rises, so a fabric reset that falls before the master drives the
data of a last-word or register write leaves the row or register as it
was (Specification, section 8.2). Software needs no rewrite after a
fabric reset. The number of wait states of a bridge access is not fixed
(Interface, section 4.6), and each access takes one more than releases
1.0 and 1.1 took before this rule.

17 Release 2.1
==============

Release 2.1 is the 1.2 GHz grade with the clock of each SRAM macro gated
(Specification, section 18). It drops into the slot of release 2.0: its
outline, abstract pins and pin order equal those of release 1.0
(``make check-pins-kept RELEASE=2.1``), and its function, register map,
wait states and constraints are those of release 2.0. Its views are in
``handoff/release_2_1/`` and are rebuilt by ``make handoff RELEASE=2.1``
from its routed layout (``build/release_2_1/pti/final``). What differs at
the top is listed below. The figures of its delivered layout stand with
those of the other releases in sections 3, 4.2, 4.3 and 9, and its power
at light load below.

===========================  ====================================  ====================================
Item                         Release 2.0                           Release 2.1
===========================  ====================================  ====================================
Constraints                  ``handoff/grade_1200/pti_func.sdc``   ``handoff/release_2_1/pti_func.sdc``,
                                                                   the same constraints
Timing models                ``handoff/grade_1200/pti_*.lib``      ``handoff/release_2_1/pti_*.lib``
Power at TT, light load      72.0 mW                               41.2 mW
(end of arming to stream)
===========================  ====================================  ====================================

The peak figure, in section 9, is sign-off's ``power_mw`` over the
workload's stream window, where an injection starts every 16 cycles. The
light-load figure is the same analysis from the end of arming to the start
of the stream, where the block holds its tables and waits (Specification,
section 18.4), on each release's delivered layout (``make power-light
RELEASE=...``, Run 32: Figures of the Delivered Layouts). The top budgets
the peak figure; the light-load figure is what an armed but idle block
draws.

At the macros, the gates change only the clock pin. Each macro's clock pin
now toggles only in the cycles that its gate's enable opens: over the
stream window the trace and mask macros' pins take 0.811 of the edges and
each shadow way's 0.250 (sign-off's power check on the delivered layout,
Run 32: Figures of the Delivered Layouts), and over the light-load window,
133 ns with two lone injections and four lone lookups, only the cycles of
those injections, their captures and lookups. Every edge that a macro
needs still arrives, since each enable covers its macro's chip and write
enables. The clock reaches each pin through its gate and a driver of four
or six times, with the lead of about 50 ps ahead of the register clock
that release 2.0 gives the macro pins; section 3 gives the lead and the
slew at the macro pins. The macros' chip enables, write enables, addresses
and data are those of release 2.0, and so are their setup and hold arcs.

The timing models were written from release 2.1's own layout and compared
with its flat timing (section 4.3). The macro clock gates are inside the
block, so the top sees no new port, clock or mode. In ``shift`` every
macro gate is open through ``scan_en``, as every other gate of the block
is, and the macros stay disabled by ``scan_mode``, so the test program is
that of release 2.0. The power falls most at light load, where the macros
are idle almost every cycle, and what is left there of the macros' figure
is mostly the fixed estimate of the limits.

18 Points of the RTL Proof Left to Random Cycles
================================================

Sign-off's ``rtl`` check proves the final netlist against the release's
RTL register by register. A compare point that its proof leaves undecided
rests on random runs of 20,000 cycles instead, and its report names them.
The table lists those points for each release, as the check gives them on
the release's delivered layout (``points.txt`` of the check, Run 32:
Figures of the Delivered Layouts). The one register that only the final
netlist holds, ``scan_lockup_7``, is the lockup latch of scan chain 7,
which the RTL does not have; the check compares the functional mode, with
``scan_en`` and ``scan_mode`` low.

=========  ===================  ====================================  ===========================
Release    Configuration        Left to random cycles                 Only in the final netlist
=========  ===================  ====================================  ===========================
1.0        ``pti_1_0``          ``u_shadow.index_1[0]`` to ``[4]``,   ``scan_lockup_7``
                                5 of 35,795 compare points
1.1        ``pti``              ``u_shadow.index_1[0]`` to ``[7]``,   ``scan_lockup_7``
                                8 of 35,798
1.2        ``pti_1_2``          ``u_shadow.index_1[0]`` to ``[7]``,   ``scan_lockup_7``
                                8 of 35,798
2.0        ``pti_1200``         ``u_shadow.index_1[0]`` to ``[7]``,   ``scan_lockup_7``
                                8 of 35,798
2.1        ``pti_2_1``          ``u_shadow.index_1[0]`` to ``[7]``,   ``scan_lockup_7``
                                8 of 35,809
3.0        ``pti_3_0``          ``u_shadow.index_1[0]`` to ``[7]``,   ``scan_lockup_7``
                                8 of 35,809
4.0        ``pti_4_0``          ``u_shadow.index_1[0]`` to ``[7]``,   ``scan_lockup_7``
                                8 of 35,809
=========  ===================  ====================================  ===========================

The points are bits of the shadow table's set index, the CRC-8 of the 96
key bits, which synthesis draws as a tree of XOR cells that the proof does
not match to the RTL's form within its limits. On every release they
passed the random cycles, and sign-off's ``equiv`` check proves the same
netlist against the synthesized RTL without leaving them undecided. Every
other register, output and macro input is proved. The integration needs no
action for them.

19 Release 3.0
==============

Release 3.0 is release 2.1 in a smaller slot (Specification, section 19).
Its function, register map, wait states, constraints and power are those
of release 2.1, and only the outline, the pin positions and the layout
change. The top must place it again: the abstract is new, and its pins
stand at new positions on the same edges in release 1.0's order on each
layer (``make check-pins-kept RELEASE=3.0``). Its views are in
``handoff/release_3_0/`` and are rebuilt by ``make handoff RELEASE=3.0``
from its routed layout (``build/release_3_0/pti/final``). What differs at
the top is listed below. The figures of its delivered layout stand with
those of the other releases in sections 3, 4.2, 4.3 and 9.

===============================  ====================================  ====================================
Item                             Release 2.1                           Release 3.0
===============================  ====================================  ====================================
Bounding box                     259.200 x 209.520 um, 54,308 um²      237.600 x 201.960 um, 47,986 um²
Notch for the deparser           129.600 x 104.760 um                  118.800 x 100.980 um
West edge, M4 and M6 pins        4.0 to 205.4 um, a slice's 128 M6     4.0 to 197.9 um, a slice's 128 M6
                                 pins over 24.0 um                     pins over 23.1 um
North edge, M5 and M7 pins       117.5 to 125.5 um                     106.6 to 114.7 um
South edge, M5 and M7 pins       195.6 to 205.9 um                     179.9 to 190.2 um
Least pin pitch, M4 to M7        0.144, 0.096, 0.128, 0.128 um         the same
Bumps inside the L               14                                    12
===============================  ====================================  ====================================

To place the block the top moves the deparser into the smaller notch,
which the test top of ``make check-notch RELEASE=3.0`` does with a
deparser of exactly its size, and routes the pipe's 2,077 data, control
and clock pins to the west edge, which is 7.6 um shorter. Each slice's
pins still stand in front of their own macro row, in the same order, so
the pipe's bus keeps its bit order along the edge and only its pitch
tightens, by about 4%. The AHB, scan and fabric clock pins stay next to
the notch on the north edge, and the shadow pins below the compare channel
of the shadow pair on the south edge, each group moved with its landmark.

The IR analysis keeps the bump assumption of section 9, and the 12 bumps
whose pads lie wholly inside the new L are its feed points
(``signoff/pti_3_0_power.toml``). Section 9 gives the drop and what it
leaves the chip. If the chip's bump map puts fewer bumps over the block,
the analysis must be repeated on the real sites.

The timing models were written from release 3.0's own layout and compared
with its flat timing (section 4.3). The slowest clock edges at its macro
pins (section 3) stay within the 60 ps that sign-off allows at clock pins
at TT; no limit judges them at SS.

20 Release 4.0
==============

Release 4.0 is the 1.3 GHz grade in release 3.0's slot (Specification,
section 20). The top takes it in release 3.0's place unchanged: its
abstract's pins equal release 3.0's in name, direction, layer, shape and
position, and so do its size and obstructions (``make check-pins-same
RELEASE=4.0``), and its pin order file equals release 3.0's. Its function,
register map, wait states and bench figures are those of release 2.1. Its
views are in ``handoff/release_4_0/`` and are rebuilt by ``make handoff
RELEASE=4.0`` from its routed layout (``build/release_4_0/pti/final``).
What differs at the top is listed below. The figures of its delivered
layout stand with those of the other releases in sections 3, 4.2, 4.3 and
9.

===============================  ====================================  ====================================
Item                             Release 3.0                           Release 4.0
===============================  ====================================  ====================================
``pipe_clk``                     833 ps at SS                          769 ps at SS
Constraints                      ``handoff/release_3_0/pti_func.sdc``  ``handoff/release_4_0/pti_func.sdc``
Timing models                    ``handoff/release_3_0/pti_*.lib``     ``handoff/release_4_0/pti_*.lib``
Crossing bound                   833 ps                                769 ps
``pipe_rst_n`` bound             833 ps                                769 ps
``fab_rst_n`` bound              2.5 ns                                2.5 ns
===============================  ====================================  ====================================

The top must run ``pipe_clk`` at 769 ps and use the release's timing
models, which were written from its own layout, one corner a session, and
compared with its flat timing (section 4.3). The models do not carry the
reset ports' bounds, and of the shorter ``pipe_rst_n`` bound the top keeps
less for its reset tree than with release 3.0 (section 4.3). The clocks'
ratio of 3.25 lies inside the range over which the locked testbench's
reset run passes (Specification, section 20.2).

The grade's power is higher than release 3.0's because the macros' read
power scales with the clock (2.96 and 1.42 mW a macro at full read rate)
and the logic toggles faster. The power and the drop are estimates, as for
every release, and section 9 gives each release's figures and what each
leaves of the 2% for the package and bumps. The capture gate is split into
nine gates inside the block, so the top sees no new port, clock or mode,
and the test program is that of release 2.1.
