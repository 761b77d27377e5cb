..
   ===========================================================================
   32_delivered_layout_figures.rst  Figures of every release's delivered
   layout for the integration notes
   ===========================================================================

========================================
Run 32: Figures of the Delivered Layouts
========================================

The Integration notes gave the chip top figures of layouts that every
release's new layout (Specification, section 21) has replaced. This run
read those figures again from the layouts and views that are delivered,
with the project's existing targets and sign-off's own checks. No layout,
view, constraint or check changed.

1 Layouts
=========

In the work tree at ``103bf86``, at the pinned eight threads in two
lanes, ``make handoff RELEASE=...`` brought each release's layout and
views up to date: releases 1.0, 1.1 and 2.1 ran again from their hold
repair and release 4.0 from its floorplan, the stages whose inputs'
content had changed since that tree's last build, and releases 2.0 and
3.0 were up to date. Every view that the step wrote equals the committed one byte for
byte (``cmp`` of each file in ``handoff/``, ``handoff/release_1_0/``,
``handoff/grade_1200/``, ``handoff/release_2_1/``,
``handoff/release_3_0/`` and ``handoff/release_4_0/`` against the build
folder's copy), so each layout read here is the delivered one. Releases
1.1 and 1.2 are one layout.

2 What Was Run
==============

Each line was run for releases 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0 unless
named otherwise, the sign-off runs at four threads (the stream window's
power run at eight), in lanes side by side.

==========================================================  ===========================================
Command                                                     Figures read
==========================================================  ===========================================
``make clock-report RELEASE=...``                           Insertion and skew of both trees at SS, TT
                                                            and FF, macro clock lead, clock slew at
                                                            register and macro pins
``make check-timing-model RELEASE=...``                     Worst model differences, reset paths and
                                                            what their bounds leave, driver shares,
                                                            reconvergence credits, least input hold
``make check-timing-model-negative RELEASE=1.1``            The slow model read as the fast one
``make macro-clock-slew RELEASE=...``, 2.1 to 4.0           Macro clock pin slew in both modes
``signoff run signoff/NAME.toml --only slack,electrical``   Slack of every mode and corner, slew and
                                                            capacitance
``signoff run signoff/NAME.toml --only rtl``, 1.2 too       Compare points left to random cycles
``make power-light RELEASE=...``, 2.0 and 2.1               Power over the light-load window
``signoff run signoff/pti_2_1.toml --only power``           Macro chip enable duties and clock pin
                                                            rates over the stream window, read by
                                                            ``scripts/power_breakdown.py``
==========================================================  ===========================================

Every command passed. Each ``signoff run --only`` had an output folder
of its own under ``build/``. The spare cell boxes were read from the
components named ``spare_*`` in each release's final DEF, with the cell
sizes of the kit's LEF.

3 Figures
=========

The figures stand in the Integration notes: the clock trees in section
3, the slacks and least input hold in section 4.2, the model comparison,
reset paths, driver shares and reconvergence credits in section 4.3, the
spare cell boxes in section 11, the light-load power and the macro clock
pin rates in section 17 and the compare points in section 18. Sign-off's slack figures equal those of the
release runs of Run 31: Hold on the Sign-off Extraction on every release.
Some lines of the reports:

.. code-block:: text

   pipe_clk   ss          10736    213.7    250.7    228.5     37.0      80.8
   fab_clk    ss            360    222.2    226.1    224.1      3.9      32.1
   NOT CARRIED pipe_rst_n rise: set_max_delay 909 ps -ignore_clock_latency, flat path 128.01 ps with setup, flat slack 780.99 ps, model setup slack 984.02 ps; the top applies the bound
   check-timing-model model ss: PASS, 2323 ports, 9180 checks, 2 not carried (fab_rst_n, pipe_rst_n), worst difference 1.09 ps, tolerance 1 ps or 1% of the arc, derates 0.95/1.05, arcs scan_en none, scan_mode none
   slow_view: inj_data       min        1024     +211.96   5.03       19.64       135.73   4.24  inj_data[278] rise
   u_slice_0.u_sram.u_macro       0.8113   0.0000     0.973        2.618     0.494
   light_window: power_mw 41.152 over the window of signoff/pti_2_1_light.toml (macro_power_mw 35.207, workload_ns 133.452), from build/release_2_1/power_light/signoff/report.json
   note: not a full proof: 5 of 35795 compare points rest on 20000 random cycles (u_shadow.index_1[0], u_shadow.index_1[1], u_shadow.index_1[2] and 2 more)

The first four lines are release 1.1's, the next two release 2.1's (a
trace macro's chip enable duty and clock pin rate in GHz over the stream
window, at 72.38 mW in all, and the light-load window), and the last
release 1.0's, whose proof leaves five bits of the
shadow set index to random cycles where the other releases leave eight.

What these readings show that the earlier figures did not:

* On release 3.0, in the smaller slot, the input driver's share reaches
  55 ps of hold and 63 ps of setup at SS on ``ahb_hwdata``, and with the
  driver the model reads that bus up to 4.0 ps from flat timing (3.7 ps
  at FF). The model check itself, without the driver, agrees within
  1.32 ps at SS and 0.81 ps at FF.
* Release 1.1's macro clock pins, on the tree without gates, reach
  80.8 ps of slew at SS and 53.1 ps at TT; the register clock pins of
  every release stay at or under 33 ps at TT and 41.3 ps at SS.
* Release 4.0 keeps 628 ps of its 769 ps ``pipe_rst_n`` bound for the
  top's reset tree, the least of any release.

4 What Was Not Done
===================

The power at the stream window and the IR drop were not run again: the
Integration notes take them from the release runs of Runs 30 and 31 on
the same layouts. The nets that cross each macro on M6 were not counted,
and the Integration notes no longer give that count. The port arcs of
the timing models were not compared with OpenRCX's extraction.

5 Continuous Integration
========================

CI of ``8302548``, from a fresh clone with an empty HOME, failed one of
82 steps: ``proof-capture-gates-4.0``, whose covers task stopped with
``sqlite3.DatabaseError: database disk image is malformed``. Its runner
started the prove and covers tasks of one configuration side by side in
one folder, where they share the configuration's status database. With
every core kept busy, the old runner failed 4 of 24 runs on that database
and the runner of ``4057204``, which gives each task a folder and a copy
of the configuration of its own, none of 24; both negative cases of the
proof still fail as they must. CI of ``4057204``, from a fresh clone with
an empty HOME, passed all 82 steps in about 24 minutes.
