..
   ===========================================================================
   31_hold_on_signoff_extraction.rst  Releases 2.0 and 3.0 repaired on the
   sign-off extraction, and the release runs of every release
   ===========================================================================

=======================================
Run 31: Hold on the Sign-off Extraction
=======================================

Release 2.0's mended layout of run 30 was handed off and signed off, and
failed. Release 3.0 held 9.7 ps at FF, under the 10 ps that the block
keeps for the chip top (Specification, section 11). Both came from the
same cause: the router's extraction and timer read the routed layout more
kindly than sign-off. Both releases now time their hold repair on the
routed layout on OpenRCX's parasitics, the extraction that sign-off
times, and every release was signed off again from a clean clone.

1 Release 2.0's First Sign-off
==============================

Release 2.0's views were rebuilt from the layout of run 30 and committed
(``bb7112e``). In a clean clone of that commit with an empty HOME,
``make signoff RELEASE=2.0 RECORD=1`` ended with SIGNOFF FAIL on
``electrical`` alone (28 parts passed), and the project's
``check-timing-model`` failed at FF:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_slice_5.g_entry[2].u_gate.u_icg/SE 0.3292 ns (at most 0.32),
        u_slice_4.g_entry[2].u_gate.u_icg/SE 0.3259 ns (at most 0.32)
   FAIL ahb_hresp max rise: model arrival 275.19 ps, flat 272.36 ps, difference +2.83 ps over 2.62 ps

Its figures were +42.6 ps of setup at SS, +12.9 ps of hold at FF and
83.13 mW. The two pins are clock gate enables at the far ends of the scan
enable net ``scan_enable_0_183_net``, which one BUFx4 drives to 24 loads
spread over 228 um. The model's arc for ``ahb_hresp`` has load points at
11.52 and 46.08 fF, and the check's load of 13.88 fF lies between them,
where the model's line runs above the real delay; the model is late by
2.83 ps there, 0.21 ps over the check's limit of 1% of the arc.

2 The Router's Extraction against Sign-off's
============================================

On release 3.0's final layout of run 30, in the router with the
functional constraints at FF, the path into shadow way 1 that sign-off
read worst reads 13.96 ps of hold on the router's own extraction and
9.71 ps with sign-off's ``parasitics/FF.spef`` read in its place, which
is sign-off's figure to the hundredth of a ps. The data arrives 1.6 ps
earlier and the gated macro clock 2.7 ps later on sign-off's parasitics.
The router's extraction options (reach of the coupling search, depth of
the surroundings, resistance limit, coupling threshold, exact pricing)
each left the figure at 13.96 ps, and so did its full extraction in
place of the one for timing, and via resistances set on the cut layers. Sign-off extracts with OpenRCX from the routed DEF with the
platform's rules and via resistances. ``flow/rcx_spef.tcl`` does the
same in OpenROAD, and its SPEF of that layout equals sign-off's but for
the date line. Its first run stopped on its own guard, since the
platform gives V9 no resistance; only V1 to V6 join signal layers, and
the guard now asks for those.

On release 2.0's layout, with OpenRCX's parasitics, the router's timer
reads 203 ps of slew at ``u_slice_5.g_entry[2].u_gate.u_icg/SE`` at SS,
and OpenSTA reads 330 ps on the same netlist and SPEF, as sign-off does.
The scan enable tree is constant in both modes, and the repair leaves it
as built (Specification, section 12), so no step of the flow would have
mended it. In OpenSTA the farthest enable reads 278 ps with a BUFx6f as
the driver, 237 ps with a BUFx12f and 223 ps with a BUFx24. Release 2.0's
other scan enable nets read at most 216 ps.

``tools/logs/extraction.txt`` holds the excerpts.

3 Changes
=========

``HOLD_ON_RCX = 1`` in a release's make include extracts its route stage
with ``flow/rcx_spef.tcl`` and hands the SPEF to the hold repair, which
reads it over its own extraction. Releases 2.0 and 3.0 set it. The hold
repair also takes two optional settings of a release: ``eco_cell_sizes``,
cells sized ahead of the repair, and ``eco_slew_margin``, a share of each
slew limit that its design repair keeps in hand. The other releases set
none of the three. Release 2.0's hold repair run twice on one route gave
databases equal byte for byte, and release 3.0's, run again after an
edit of the script that its settings do not reach, gave the same
database, so its final stage did not run again. The release runs of the
other releases rebuild their layouts with the new script, and sign-off's
``rebuilt`` holds their views equal to those committed from run 30
(section 4).

The first run of release 3.0 on OpenRCX's parasitics ended at +13.1 ps of
hold and +26.1 ps of setup in a sign-off of slack and electrical
(``signoff run --only slack,electrical``), and failed ``electrical``:
five pins over 320 ps at SS, the worst ``u_capture.capture_data[317]``/D
at 323.1 ps. Those are the flip-flops of the debug input ports, whose
hold cells (HB1xp67) stood beside the ports about 50 um away, and the
repair had read their unrouted wires as under the limit. With
``eco_slew_margin`` 10 its design repair resized 12 cells in place of 6,
and the worst slew fell to 247.2 ps. Release 2.0's ``eco_cell_sizes``
gives ``scan_enable_0_183`` the size BUFx12f. Its first run stopped,
since the tree's buffers are kept from the repair (ODB-0368); the swap
now lifts that for the one cell and restores it.

The sign-offs of slack and electrical then passed on both: release 3.0
with +26.1 ps of setup and +13.1 ps of hold, release 2.0 with +42.6 ps
and +13.9 ps. ``make check-timing-model RELEASE=2.0`` passed on release
2.0's new views, with worst differences of 3.74 ps at SS and 1.82 ps at
FF, each within its arc's limit. The load points of the model's tables
are the writer's own, so a new layout can bring the same kind of miss
again; the check catches it.

4 Release Runs
==============

In a clean clone of ``8e49927``, with the locked limits beside it, an
empty build folder and an empty HOME, ``make signoff RELEASE=... RECORD=1``
rebuilt each release from its RTL to GDS and views, in two lanes side by
side (3.0, 1.1, 1.2, 2.1 in one, 2.0, 4.0, 1.0 in the other). Every run
ended with SIGNOFF PASS, 29 parts passed with ``lock`` compared, and
``every part passed`` of the project's checks.

=======  ==========================  =======  ==========================================
Release  Sign-off                    Minutes  Figures
=======  ==========================  =======  ==========================================
1.0      SIGNOFF PASS pti_1_0        26       +39.3 ps, +12.7 ps, 76.17 mW, as run 30
1.1      SIGNOFF PASS pti            25       +67.0 ps, +12.1 ps, 76.30 mW, as run 30;
                                              worst slew 316.8 ps
1.2      SIGNOFF PASS pti_1_2        23       as release 1.1
2.0      SIGNOFF PASS pti_1200       53       +42.6 ps, +13.9 ps, 83.14 mW,
                                              IR 1.08%/1.21%, mutants 28/30, 20/20,
                                              worst slew 262.2 ps
2.1      SIGNOFF PASS pti_2_1        44       +64.3 ps, +12.3 ps, 72.38 mW, as run 30
3.0      SIGNOFF PASS pti_3_0        34       +26.1 ps, +13.1 ps, 72.38 mW,
                                              IR 1.17%/1.14%, mutants 29/30, 19/20,
                                              worst slew 247.2 ps
4.0      SIGNOFF PASS pti_4_0        35       +44.9 ps, +12.5 ps, 78.92 mW, as run 30
=======  ==========================  =======  ==========================================

The figures are setup at SS, hold at FF and power at TT. Releases 1.0,
1.1, 1.2, 2.1 and 4.0 were rebuilt with the new hold repair script and
recorded every figure as run 30 did, and their ``rebuilt`` check held
their views equal to those committed. ``runs/signoff.csv`` changed in the
rows of ``pti_1200`` and ``pti_3_0`` alone. The pictures ``layout_1200.png``
and ``layout_3_0.png`` are those of these runs.

5 Bridge Sweep
==============

``make bridge-sweep`` ran again on the mended RTL at ``8e49927`` (456 s
on two jobs). Every outcome equals that of the earlier sweep: the mended
release 1.1 RTL and release 2.0 pass every bridge run and every resets
run at clock ratios below 3.516, and fail the locked bench's capture
check from 3.516 on, the limit that ``signoff/pending`` keeps; the copy
of release 1.1 before the mend spoils rows where the prediction says it
does.

6 What Was Not Done
===================

The other releases keep the hold repair on the router's extraction, and
their views were not rebuilt. Sign-off reads at least 12.1 ps of hold at
FF on each of them. The views of every release, the two repaired on
OpenRCX's parasitics too, are written from the router's extraction, and
their port arcs were not compared with OpenRCX's. The scan enable trees
of the other releases have nets of up to 221 um (leaf nets up to 196 um),
and their worst slews at sign-off are within the limit (section 4). Sign-off's bench still never
restarts a list from a pointer beyond a smaller ``COUNT``.
