..
   ===========================================================================
   14_stage_error_change.rst  STATUS.STAGE_ERROR in metal on the spares
   ===========================================================================

================================
Run 14: Stage-Error Change
================================

1 Change
========

Release 1.1 adds the sticky ``STATUS.STAGE_ERROR`` flag (Specification,
section 6.3) to the release 1.0 layout in metal and vias alone. The
release 1.1 RTL changes three units and stands apart from the release 1.0
RTL, which still builds the release 1.0 layout. Four stages follow the
release 1.0 ``final`` stage (``mk/eco.mk``):

* ``check-digest`` compares the start with ``eco/release_1_0.digest``,
  written once from the layout of commit 401e55d: every component's name,
  master, place and orientation, and each GDS layer below M1.
* ``eco_patch`` makes the connections listed in ``flow/eco_config.tcl`` on
  ten spare cells, frees their inputs from the tie cells, and inserts the
  flag into scan chain 7. It stops when a spare input is not on its tie
  net, an output would drive a net that has a driver, the cell count
  changes, or the flag's clock pin does not trace to ``pipe_clk``.
* ``eco_route`` turns every net outside the patch into special wiring with
  its shapes, routes the 29 patch nets on M2 to M6, and splices their
  routes into the patched DEF. The splice fails if any other net differs
  from the release 1.0 DEF.
* ``eco`` writes the database, netlist and timing again from the spliced
  DEF and repeats the comparison of the nets outside the patch.

The patch is a small addition to the release 1.0 netlist, not cones from
the resynthesis. The set term is formed beside the debug bus ports from
nets that the capture logic already has, one net carries it east to the
flag flip-flop in the scheduler group (on the ``pipe_clk`` leaf of the test
count registers), and the flag, gated by the existing STATUS select net,
is ORed into the read data's bit 5 ahead of the bridge's hold multiplexer.

2 First Tries
=============

The first patch took ``~X`` (capture enable and reset) from a net routed
on M7, so rerouting it would have changed M7. Its complement, routed on
M1 to M5, serves with a second NOR2 in place of an AO22.

Sign-off of the first patched layout failed two checks::

   FAIL  rebuilt      fail signoff/pti_power.toml: differs from build/pti/eco/power_sources.toml
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: dbg_stage[3]

The bump feed points named the DEF's path in their header, which differs
between the two releases on the same grid, so the header no longer names
it. A spare NAND2 had taken ``dbg_stage[3]`` straight from the port net,
and now takes it after the port's first hold buffer.

The equivalence checker of the flow's tools, run on the first patched
netlist and again on the final one against the release 1.1 RTL, ended
without an answer (exit 2) both times: it found no partner for the spare
flip-flop and asked for the reset to be named. Sign-off's ``equiv`` check, which judges, proved the patched
netlist equal to the resynthesized release 1.1 netlist.

3 Results
=========

The figures below come from the flow's reports and the sign-off command's
checks on the work tree, which the release run repeated (Run 15: Release
1.1).

================================  ==============  ==============
Figure                            Release 1.0     Release 1.1
================================  ==============  ==============
Cells, instances without fill     40,849          40,849
Spare cells used                  0               10
Nets rerouted                     0               29
Wire routed, removed, added       n/a             900.3, 497.7, +402.6 um
Setup at ss, sign-off             +31.9 ps        +31.9 ps
Hold at ff, sign-off              +12.4 ps        +12.4 ps
Read data bit 5 setup, flow       +86.6 ps        +22.7 ps
Router DRC markers                0               0
================================  ==============  ==============

The slack of each new net's worst path, from the ``eco`` stage's extracted
timing (``build/pti/eco/new_paths.rpt``), is listed below. Sign-off reads
no path of the block below +31.9 ps of setup or +12.4 ps of hold, so none
of these is the worst.

==========================  ==============  ==============  ==================
Net                         Setup at ss     Hold at ff      Hold at ff, shift
==========================  ==============  ==============  ==================
eco_capture_clear           +170.1 ps       +195.4 ps       +195.4 ps
eco_capture_ready           +170.1 ps       +195.4 ps       +195.4 ps
eco_valid_n                 +170.1 ps       +72.9 ps        +72.9 ps
eco_stage_low_n             +168.5 ps       +81.1 ps        +81.1 ps
eco_stage_error_set_n       +168.5 ps       +72.9 ps        +72.9 ps
eco_stage_error_keep_n      +168.5 ps       +66.6 ps        +66.6 ps
eco_stage_error_d           +168.5 ps       +66.6 ps        +66.6 ps
eco_stage_error_n           +574.8 ps       +44.7 ps        +44.7 ps
eco_status_stage_error      +280.9 ps       +89.8 ps        +89.8 ps
eco_read_data_5             +22.7 ps        +86.4 ps        +86.4 ps
==========================  ==============  ==============  ==================

The set path runs from ``dbg_stage[2]`` (400 ps of the 909 ps spent outside
the block) through the capture group and one net of 130 um to the flag.
The read path lost 64 ps to the OR2 in the check group, 15 um from the
bridge's multiplexer, since no spare OR2 stands nearer. The two new scan
steps hold +43.8 ps (``test_count[3]`` to the flag) and +44.7 ps (the flag
to ``test_count[2]``) at ff in shift, against +41.7 ps of the link that
they replace.

The GDS of both releases, compared layer by layer (``make eco-layers``),
differ on M2 to M6 and V1 to V5 only, so release 1.1 remakes those ten
masks. The base layers, V0, M1 and every layer from V6 up are unchanged,
and sign-off's ``frozen`` check held V6 to Pad, the base layers, ports,
pins, pin order, outline and clock tree (14 of 14 items).

.. image:: eco_region.png

The picture shows the patched region, from the capture group at the west
edge to the check group: the used spares in red and the patch nets' wires
by layer, over the cell outlines and the macros.

4 Not Done
==========

* The flow's own equivalence checker gave no answer on the patched
  netlist, as above. Sign-off's ``equiv`` and ``rtl`` checks prove it.
* The read path keeps +22.7 ps in the flow's reading and is the new
  path with least setup margin. A spare OR2 nearer the bridge's read data
  register would have saved most of the 64 ps lost.
