..
   ===========================================================================
   28_grade_1300_layout.rst  Release 4.0 layout at 769 ps
   ===========================================================================

==========================================
Run 28: Release 4.0 Layout at 769 ps
==========================================

Release 4.0 lays out its RTL (the capture gate split by slice part,
Specification, section 20) in release 3.0's outline at 769 ps. Each
attempt below ran the whole flow to the route stage or to the final
layout in ``build/release_4_0`` with ``make final RELEASE=4.0``, at the
pinned thread count, and was judged at placement, after the tree and at
global route before any detailed routing. Slack is in ps at SS, hold at FF.

1 Attempts
==========

=====  ==============================================  =======  =======  ========  ==========================
Try    Change                                          Place    Tree     Overflow  Outcome
=====  ==============================================  =======  =======  ========  ==========================
1      RTL split, gates placed freely                  +54.3    -9.5     2         gate enables -12.2 (tree)
2      Register parts and gates moved to their pins    +39.8    +36.5    2         11 dbg nets cross T0 twice
       after global placement
3      2, with routability-driven placement            +38.9    n/a      3         not kept
4      2, with the route stage's M6 reserve halved     +39.8    +36.5    2         no change, not kept
5      Parts and gates held at their pins during       +41.3    n/a      0         routed, +39.7, hold +13.1
       global placement
6      5, with the measured gate leads in the          +39.3    n/a      1         M6 full at T0's west edge
       placement constraints
7      6, with 1.3 um moved from the centre band       +47.1    +32.4    0         routed, +38.0; sign-off
       to the north band                                                           slew miss on scan_mode
8      7, with delay cells kept out of setup repair    +47.1    +27.3    0         routed, +39.4, hold +13.1
=====  ==============================================  =======  =======  ========  ==========================

Try 1 placed each capture gate where the placer put its registers, and
the registers of parts 3 and 7 ended by their slices near x = 100 um. The
enable from ``dbg_stage[3]`` then crossed 185 um to the gate of part 7,
through two repair buffers, and arrived 179 ps after the port's 400 ps.
The tree gave that gate a lead of 118 ps, and the enable missed by
12.2 ps (part 3: 8.5 ps).

Try 2 moves each part's 128 registers to two columns in the west strip,
each beside its ``dbg_data`` pin, and each gate to the middle of its part,
once global placement has run. Every group then stood above zero after
the tree, the clock gate enables at +36.1 ps. The route stage stopped on
two gcell edges at T0's west edge, one track over on M6. Eleven
``dbg_data`` nets of part 2 read: the placer's buffers on them stood in
the middle channel near x = 55 um, where the registers had been before
the move, so each net crossed T0 twice. Tries 3 and 4 were judged at
global route and dropped. Routability-driven placement left 3 edges over.
Halving the M6 reserve changed the derated M6 resources by 0.03% (730,547
to 730,755 tracks), since the power straps already take more of each M6
gcell than the reserve, and the same 2 edges stayed over.

Try 5 places the parts and gates first and holds them while the rest is
placed, so the buffers land between the pins and the strip, and it
routed. Its tree gave the part gates leads of 86.5 to 89.4 ps and the tag
gate 48.3 ps (``make gate-leads RELEASE=4.0``), against 170.7 ps for
release 3.0's single gate, and try 6 put those figures into the
placement constraints. Try 6 again left one M6 track over at T0's west
edge, at y = 182 um. The guides of tries 5 and 6 show why. At the macro
edge, where the horizontal layers below M6 end, 8 M6 tracks cross each
0.57 um gcell, and from y = 128 to 191 um nearly every gcell there held 8
nets, while below y = 128 um, opposite part 0, whose slice lies west of
T0, they held 6 or 7. In the trial route of try 5 (``make route-use``)
the north band carried 187 nets at 50% of its tracks and the centre band
108 at 36%.

Try 7 moves the north row 1.3 um down, taking the height from the centre
band (``band_heights`` north 9.9 um, centre 5.7 um), which brings both
bands to about 45% of the trial's use. It routed with no overflow after 4
of the router's extra rounds, as release 3.0 did. A trial sign-off of its
final layout failed ``electrical`` alone. Twelve reset logic pins saw
356 ps of slew at SS against the library's 320 ps, behind an ``HB1xp67``
delay cell on the ``scan_mode`` net. Placement had put a ``BUFx3`` there,
and the tree stage's setup repair, which downsized 561 cells, had taken
the delay cell, which release 2.1's tree step frees for hold repair from
its start. Case analysis holds ``scan_mode`` constant in both modes, so
no repair of the flow sees that net's slew, while sign-off judges it.
Try 8 uses a copy of release 2.1's tree step that frees the delay cells
for the hold repair alone (``flow/release_4_0/cts.tcl``). Sign-off's
``electrical`` check then passed on its final layout, worst slew 269 ps
at SS.

2 Try 8 by Stage
================

``make path-groups-tree RELEASE=4.0`` gives each group's worst slack at
placement under the tree model, after the tree and routed.

=========================  ========  ========  ========
Group                      Place     Tree      Routed
=========================  ========  ========  ========
inject gather              +79.5     +80.3     +98.4
capture compare            +67.5     +58.5     +76.9
shadow compare             +73.6     +67.9     +81.4
AHB and bridge             +56.9     +51.6     +63.7
expected read and store    +52.2     +57.4     +71.9
scheduler                  +103.0    +89.8     +99.9
capture buffer             +345.2    +293.9    +261.1
slice read data            +441.7    +449.2    +448.8
shadow macros              +138.4    +158.5    +159.8
clock gate enables         +47.1     +27.2     +40.4
reset synchronizers        +595.7    +623.3    +622.4
other                      +274.1    +264.7    +278.5
=========================  ========  ========  ========

The clock gate enables moved from -13.2 ps (release 3.0's layout at
769 ps, run record 27) to +40.4 ps routed. The SLVT share and hold were
read together at each stage (``make slvt-hold-stages RELEASE=4.0``).

==========  =======  ===============  ===============
Stage       SLVT     Hold             Setup
==========  =======  ===============  ===============
Place       4.23%    +0.8 (SS, ideal) +47.1
Tree        6.75%    +5.8             +27.3
Hold repair 6.05%    +13.1            +41.1
Final       6.05%    +13.1            +39.4
==========  =======  ===============  ===============

The SLVT share is twice release 3.0's 2.77% and far inside the 32% limit.
Hold holds its margin at FF after the repair on the routed layout.

3 Trial Sign-off
================

Sign-off ran on try 7's final layout in its build folder
(``signoff run signoff/pti_4_0.toml``, not recorded) before try 8. It
passed 27 checks, among them ``slack`` (setup +50.7 ps at SS, hold
+12.7 ps at FF), ``power`` (78.83 mW), ``ir``, ``drc``, ``lvs``, ``bench``,
``coverage``, ``mutants`` and all 9 goals, and failed ``electrical`` (the
``scan_mode`` slew above, mended in try 8) and one item of ``gatesim``.

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2420 s
           fail final/test=resets: fails from seed1, seed2, seed3, ones:
           BENCH FAIL monitor at 40217.870 ns: scan_out 11101101 outside scan mode

The simulator runs the grade's ``pipe_clk`` at 0.770 ns (half periods
rounded to 1 ps), and 40,217.870 ns is both a falling edge of ``pipe_clk``
(52,231 periods) and the falling edge of ``fab_clk`` (0.37 ns phase,
16,087 periods) at which the resets run drops ``scan_mode`` after its
shift window. The testbench's monitor reads ``scan_out`` at that
``pipe_clk`` edge, and the netlist's ``scan_out`` is each chain's tail AND
``scan_mode``, so with no cell delay the read and the AND fall in one time
step and the two-state run orders the read first. The bench binary of that
run, with the fabric phase 1 ps later (``+fab_phase_ns=0.371``), passes,
and the team's four-state simulator passes the run on try 8's final
netlist as locked and with that phase (``make gatesim-resets
RELEASE=4.0``). The RTL ties ``scan_out`` low, so the RTL runs cannot show
it, and at 833 ps no edge of the run coincides there. The item is listed
in ``signoff/pending`` as a race of the locked testbench. The design is
not changed for it.

eqcheck proved try 8's placed netlist equal to the release 4.0 RTL
(``make equivalence RELEASE=4.0``, exit 0).

4 Not Kept or Not Run
=====================

Tries 3 and 4 changed settings that the route's reports did not point to
and were dropped at global route. Try 7's first band split was not swept
further. The floorplan check passed on tries 5 to 8 with the new band
heights (``make check-floorplan RELEASE=4.0``).
