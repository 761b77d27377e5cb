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
* The debug bus keeps to the contract of section 5.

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
  least one ``fab_clk`` cycle before it starts a transfer, so that the
  block's reset-time responder settles. Any transfer during a fabric reset
  ends with ERROR.
* A transfer that needs the pipe domain ends with ERROR while the pipe
  domain is in reset. Software should wait for the end of a pipe reset,
  which a read of ``STATUS`` that ends with OKAY shows, before it loads
  memories or arms a test.
* After a pipe reset, software must also wait for the pipe's longest time
  from an injection to the last stage's capture before it arms a test.
  Captures of vectors injected before the reset that arrive after the new
  arming would otherwise be checked against the new test's vectors
  (Specification, section 6.3).

The SRAM contents survive every reset. A pipe reset empties the shadow
table, so the table must be loaded again afterwards.

The block's clock trees and its timing margins at sign-off (Run 11) are
given below. Hold at the fast corner keeps at least 10 ps in both modes
(+12.8 ps at sign-off), so that the chip's timing of the block, which
reads a block's inner hold a few ps worse than the block alone, keeps a
positive margin. A top-level tree that arrives later at the block's clock
ports than the block's own insertion eats into that margin first, so the
chip's timing must be read with the block's hand-off views. The flow
repairs hold on the routed layout to 13 ps at ff (Specification, section
11).

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup slack, ``func`` at SS     +49.0 ps
Hold slack, ``func`` at FF      +12.8 ps
Hold slack, ``shift`` at FF     +12.8 ps
``pipe_clk`` insertion (SS)     207 to 241 ps, mean 226 ps
``fab_clk`` insertion (SS)      236 to 240 ps, mean 237 ps
Clock skew, ``pipe_clk`` (SS)   35 ps
Port skew at the port           14 ps (``pipe_clk``, SS)
registers
==============================  ====================================

4 Scan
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

The chains are equal within one flip-flop: three chains of 1,384 and five
of 1,383 flip-flops in the signed-off netlist. Chain 7 starts in the
fabric domain and continues in the pipe domain after a lockup latch, so
both clock ports must carry the same tester clock in shift. The macros are not on the chains, and their chip enables are held
low in shift.

5 Debug Bus Contract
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

6 Register Map
==============

The AHB-Lite slave is 32-bit, on ``fab_clk``, with a 16-bit byte address.
The address map, the registers and the transfer timing are given in the
Interface (section 4), and the outcome of colliding requests in its
section 5.

7 Pins
======

The pins of each interface stand on one edge, as listed below. The east
edge and the edges of the notch carry no pins. The pin order that the pipe
needs is part of the hand-off.

===========  ====================================================  ===========
Edge         Ports                                                 Layers
===========  ====================================================  ===========
West         ``pipe_clk``, ``pipe_rst_n``, ``ann_``, ``dbg_``,     M4, M6
             ``inj_`` (2,077 pins, bits of slice k together)
South        ``shk_``, ``shr_``, below the shadow pair             M5, M7
North        ``fab_clk``, ``fab_rst_n``, ``ahb_``, ``scan_``       M5, M7
===========  ====================================================  ===========

Signals stay on M1 to M7. The port budgets, drivers and loads that the
block was closed against are given in the Specification (section 4).

8 Power
=======

The supply pins ``VDD`` and ``VSS`` are straps on M9, and M8 and M9 carry
nothing but power. The block's IR analysis assumes a bump array over the
block at a 50 um pitch with VDD and VSS alternating, each bump modelled as
source points on the M9 straps under its pad. The block's static drop is
held within 2% on each rail, from those points to its cells. That limit is
the block's share only, because the drops of the levels add, so the drop of
the package and of the chip's grid above the bumps must be budgeted
separately. If the chip's bump map differs from the assumption, the block's
analysis must be repeated with the real sites.

9 Macros
========

The block instantiates ten ``fakeram_256x128`` and one
``fakeram_256x64`` from the ASAP7 platform. The withdrawn 256x256 shape is
removed from the run-time macro list by the kit set-up script, which is
part of the hand-off. The views of the macros are listed below.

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

10 Hand-off Views
=================

The views handed to chip integration are listed below. ``make gds`` and
``make handoff`` build them from the routed database under
``build/pti/final`` and ``build/pti/handoff``. The views of the signed-off
layout were built by Run 11. Each Liberty view is written in a session of
its own corner, from the functional constraints without the driving cell,
so that a view never carries another corner's clock-to-output. ASAP7 has
one set of extraction rules, so the three SPEF files come from the same
extraction.

===========================  ==================================================  ==================================
View                         Contents                                            File
===========================  ==================================================  ==================================
GDS                          Routed block, macros as empty cells                 ``final/pti.gds``
LEF                          Abstract with pins, obstructions and supply pins    ``handoff/pti.lef``
Liberty                      Timing model at the slow (SS, 0.63 V, 100 C),       ``handoff/pti_{ss,tt,ff}.lib``
                             typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V,
                             0 C) corners
Netlist                      Final netlist with scan chains stitched             ``handoff/pti.v``
SPEF                         Extracted parasitics of the routed block            ``handoff/pti_{ss,tt,ff}.spef``
SDC                          Constraints of the ``func`` and ``shift`` modes     ``handoff/pti_{func,shift}.sdc``
Pin order                    Every signal pin by edge, in order along it         ``handoff/pti_pins.txt``
Kit set-up script            Run-time macro list without the withdrawn shape     ``scripts/kit_setup.py``
===========================  ==================================================  ==================================
