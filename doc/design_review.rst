..
   ===========================================================================
   design_review.rst  Findings against the architecture and their fixes
   ===========================================================================

==============================================
Packet-Trace Replay Injector: Design Review
==============================================

1 Findings
==========

The architecture was reviewed before any design work by working concrete
cases through it and recomputing its budgets. Only faults shown with a
failing case were kept. Each was fixed in the architecture, and the fix
now stands in the Specification and the Interface. A second review of the
fixed architecture gave four more cases, S1 to S4, which are settled in the
same documents. The protocol models then found two faults in the bridge
(B1, B2), and the testbench found one in the RTL (T1). Each was fixed.

The findings are listed below. Each named run passes, and "planned" marks a
run that has not been made yet. A run is named by its test
(``+test=NAME``). Some tests share a bench run with another test, which
the Specification (section 15.1) lists, and each can also be run alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - At a capture buffer depth of 1, a capture sampled two cycles after an
       accepted announcement is refused by the inject read and waits in the
       only entry. A capture in the next cycle finds no entry and is
       dropped, at any pacing. The pacing of 24 slots that depth 1 would
       need also misses one injection per 16 slots.
     - Depth 2 to 4. An entry compared in cycle t can be written at edge
       t+1, and a retry wins over a new request (Specification, sections
       6.3 and 7).
     - ``+test=capture``, an announcement followed by captures at its second,
       third and fourth edges, the first refused by the inject read, with no
       drop and one check each (depth 2). ``model/capture.m``, in which depth
       1 at a pacing of 24 drops and depths 2 to 4 do not.
   * - R2
     - serious
     - A write in the cycle after ``fab_rst_n`` rises meets a slave still
       held by its synchronizer, ends with OKAY and writes nothing. A
       stalled pipe-domain access ends the same way when ``fab_rst_n``
       falls.
     - A reset ends at its synchronizer's release. Transfers during a
       reset, or to a pipe domain in reset, get the two-cycle ERROR from a
       responder that the reset does not hold.
     - ``+test=resets``, transfers during each reset, and a shadow row and a
       ``TESTS`` write in each of the first ``fab_clk`` cycles around the
       release of each reset, which end OKAY and take effect or end with
       ERROR and have none.
   * - R3
     - serious
     - A pipe reset clears the acknowledge of a finished write before the
       fabric side sees it. The fabric answers ERROR but keeps the request
       high, and the pipe side performs the write again after its reset.
     - The fabric side drops the request when it sees the pipe reset. The
       pipe side's request synchronizer resets high, and the fabric side's
       copy of the pipe reset status resets to asserted.
     - ``+test=sweep``, in which neither the interrupted write nor an earlier
       shadow row store is performed again after a reset. ``+test=resets``,
       transfers during a pipe reset. ``model/bridge.m``, no access performed
       twice or after its transfer ended.
   * - R4
     - serious
     - A synchronizer output that falls asynchronously into synchronous
       reset logic can land a store write in the wrong entry. Gated
       registers get no clock edge during an idle reset and keep their
       values.
     - Assertion and release both pass the synchronizer and are timed.
       Every clock gate enable is ORed with its domain's reset.
     - ``+test=resets``, a pipe reset at each pipe cycle of the last word
       of a trace row write and a fabric reset at four points of it, after
       which the entry is the whole old or the whole new row and the twelve
       expected entries still compare clean. Sign-off timing of the routed
       design, reset paths included. The same run on the synthesized and
       final netlists from three random starts and all ones (sign-off
       gatesim), and the reset and bridge crossings (sign-off crossings),
       both passed in Run 06.
   * - R5
     - serious
     - The testbench had no reset test from a random start, at the minimum
       length, in each cycle of a transfer between the clocks.
     - A run asserts each reset alone and both together at 16 ``fab_clk``
       cycles, on every ``pipe_clk`` edge from the rise of a bridge request
       to the fall of its acknowledge, from a random state.
     - ``+test=sweep``, from random register values, 132 resets over the
       cycles of a bridged write.
   * - R6
     - minor
     - Vectors injected before a pipe reset return after it and are counted
       in the cleared counters.
     - A capture enable, set by arming and cleared by a pipe reset or by
       software.
     - ``+test=resets``, a pipe reset in traffic whose earlier vectors
       return after it and are not counted, then eight injections after
       re-arming that give 96 checks.
   * - R7
     - minor
     - On leaving shift, the synchronizers hold shifted bits that can pulse
       a reset or start a random bridge request.
     - Both resets must be asserted for their minimum length after
       ``scan_mode`` falls.
     - Netlist scan shift simulation (``make scan-sim``) through all eight
       chains, followed by both resets at their minimum length and AHB
       accesses to ``TESTS``, ``CTRL`` and ``STATUS``, on the placed and the
       final netlists.
   * - R8
     - minor
     - A test count of 20 makes test 19 check stages 8 to 11 against the
       entries of test 0.
     - ``COUNT`` is saturated at 19.
     - ``+test=control``, ``COUNT`` written as 0 and 20 and read back, then
       injections through a list of 19 tests.
   * - R9
     - minor
     - Keys on consecutive cycles overwrite the key register before the
       compare, so the first lookup gets the second one's result.
     - The key and every other tag travel with their request through each
       stage.
     - ``+test=shadow``, keys in every cycle in both orders, each result
       checked against its own key.
   * - R10
     - minor
     - The 16-entry log could be emptied only by a pipe reset, which also
       empties the shadow table.
     - Separate clear bits for the log and for the counters.
     - ``+test=masks``, a counter clear that keeps the log, and a log clear
       while mismatches stream in, after which the log holds them in order
       from the clear.
   * - R11
     - serious
     - The fakeram Liberty views carry 1.345 pJ per clock edge, so with the
       added 2.5 mW the analysis counts 5.6 mW for each 256x128 macro. Fed
       at single bump points 50 um apart, the drop estimates to 2.5%.
     - The analysed power is stated as conservative. Each bump is modelled
       as source points on the M9 straps under its pad, and the grid is
       sized for about 1.5%.
     - Sign-off power and ir. The first full pass read 2.18% on VDD and
       2.40% on VSS with the first grid, and 1.39% and 1.29% after the M8
       and M9 straps were closed to a 6.0 um pitch (Run 05, Run 06). The
       bump feed points are generated by ``scripts/bump_sources.py`` into
       ``signoff/pti_power.toml``.
   * - R12
     - serious
     - Choosing the depth by size could pick depth 1, which misses the
       pacing goal, or add entries that the debug bus contract does not
       need.
     - Depth 2 to 4, kept at 2. Entries beyond two are never occupied below
       16 captures in 16 cycles, so they do not absorb one more capture
       each, and serve only runs of a capture in every cycle. The contract
       of ``12 + (D - 2)`` stays safe (Specification, section 7). The
       planned size is corrected to the first synthesis, and nothing is
       added to reach it. The depth was later set to 4 by the sizing rule
       (finding D1).
     - ``model/capture.m``, two entries drop nothing at up to 15 captures in
       any 16 cycles. First synthesis at depth 2 (``make synth``), 21,035
       instances. ``+test=capture`` at the contract limit of 12.
   * - R13
     - serious
     - Only M6 runs east to west over a macro. The four northwest slices
       need about 1,054 nets over T0, against about 980 usable tracks.
     - Each slice channel stands west of its macro, so no macro carries
       more than about 700 crossing nets, and the bands above and below
       each macro row are kept free of logic for the rest. The AHB slave
       stands beside the notch (Specification, section 9).
     - Global route congestion at the trial placement, recorded with counts
       for each macro in Run 01: Trial Placement. No overflow, at most 590
       crossing nets over any macro. One M6 edge over T5 later overflowed
       by one track and was cleared in the route stage (Run 02: Clock Trees
       and Routing).
   * - P1
     - proposal
     - Prefetching the next inject vector into the local read registers
       would remove the refused read of R1.
     - Not adopted. The depth-2 buffer already absorbs the one refused read
       in each pacing interval, and a prefetched vector could go stale
       across a load of its entry.
     - No test.
   * - S1
     - serious
     - A new ``STAGE`` written while armed, or with an injection in flight,
       takes effect after an announcement for the old stage. The vector
       goes into a slot that is empty only at the old stage and replaces a
       live vector.
     - Fixed. The stage changes only while disarmed with
       ``STATUS.INFLIGHT`` 0, and announcements sampled at the edge that
       changes ``inj_stage`` and the 8 edges after it are ignored
       (Interface, section 5.1). The RTL's hold-off was one edge short (T1).
     - ``+test=control``, arming with a stage change while every slot is
       announced, a write while armed that takes only ``ARM``, and disarms
       around an announcement.
   * - S2
     - minor
     - The architecture gave the reset synchronizers asynchronous resets,
       against its own reset scheme. No ASAP7 scan flip-flop has one, so
       those stages could not be scanned as planned.
     - Already handled. The synchronizers are plain flip-flops without
       reset, on the chains like every other, and no chain ends on a first
       stage (Specification, sections 2.2 and 12). The reset ports are timed
       to the first stage by ``set_max_delay``.
     - Netlist scan shift simulation through all eight chains. Netlist
       four-state check (``make netlist-xcheck``), which fails when the
       first pipe reset stage is tied high. Sign-off timing of the routed
       design.
   * - S3
     - serious
     - A row written without all its words, or with words of two rows,
       would store stale words from the staging buffer.
     - Already handled. The staging buffer keeps the row address and a
       valid bit per word, and a last-word write without all the row's
       words ends with ERROR and writes nothing (Interface, section 4.2).
     - ``+test=ahb``, partial rows, a row in descending word order, a row
       broken by another row, and lone last-word writes after a stored row
       and after a refused one.
   * - S4
     - minor
     - The architecture did not say whether a full log keeps the first or
       the latest mismatches, so the testbench and the RTL could disagree
       from the seventeenth on.
     - Already handled. The log keeps the first 16 mismatches until it is
       cleared, and a mismatch that finds it full sets the sticky
       ``LOG_OVERFLOW`` and is still counted (Interface, section 4.5).
     - ``+test=masks``, the log filled, full with ``LOG_OVERFLOW`` set, and
       cleared, and a log clear while mismatches stream in.
   * - B1
     - serious
     - A fabric reset drops the request of a shadow load that waits for a
       cycle without lookups. The pipe side still holds the load when the
       reset ends, and the next access is acknowledged as if it were the
       old one.
     - The pipe side drops an access whose request falls before it is
       performed (Specification, section 8.2).
     - ``model/bridge.m``. ``+test=resets``, a fabric reset while a shadow
       load waits under lookups every cycle, after which the load is never
       performed and a ``TESTS`` write and read end OKAY.
   * - B2
     - serious
     - After a pipe reset the fabric side can raise a request before the
       pipe side's request synchronizer, reset high, has seen it low. No
       rising request is seen and the transfer never ends. The bridge
       relied on ``pipe_clk`` being faster than ``fab_clk``.
     - The pipe side reports itself ready only after it has seen the
       request low after a reset (Specification, section 8.2).
     - ``model/bridge.m``. ``+test=bridge`` with ``fab_clk`` at 0.4 ns,
       faster than ``pipe_clk``, and at 0.909 ns, accesses in each of the
       first fabric cycles after a pipe reset ends and the reset sweep. A
       copy of the RTL without the rule stalls at 0.4 ns only, so
       ``+test=resets`` at the specified clocks had not covered it.
   * - T1
     - serious
     - The scheduler accepted the announcement sampled at the eighth edge
       after ``inj_stage`` changed, one edge inside the hold-off. Found by
       ``+test=control``.
     - The RTL's hold-off was lengthened by one cycle, so that it covers the
       changing edge and the 8 edges after it.
     - ``+test=control``, arming with a stage change while every slot is
       announced.

2 Review of Capture Buffer Depth 4
==================================

The change of the capture buffer depth from 2 to 4, with the outline
derived again and frozen, was reviewed in the same way. The review worked
through a fill with a capture in every cycle at depth 4, the contract of
14 captures in 16 cycles with the worst placement of refused reads and
bridge accesses, a pipe reset in mid-burst, and the size, outline, crossing
and path budgets. It found no case within the contract that drops a
capture, compares against the wrong entry or holds a bridge access for
more than 16 cycles. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - D1
     - high
     - Within the contract at most one capture waits, at depth 2 as at
       depth 4, so entries 3 and 4 hold no waiting capture. They serve only
       runs of a capture in every cycle across three or more refused
       reads, where the first drop moves from edge 19 to edge 51. The 3,020
       added instances were chosen by nearness to the planned size.
     - None in the RTL. The sizing rule of the project sets the depth
       within the accepted range of 1 to 4 to come nearest the planned
       size, and only then corrects the planned size (Specification,
       section 14.2). The entries serve the function of section 7, runs at
       one capture per cycle across two more refused reads than at depth 2,
       and nothing else was added.
     - ``+test=capture`` at depths 2, 3 and 4 (``make sim-depths``), with
       the drops predicted cycle by cycle across D refused reads.
   * - D2
     - medium
     - At 15 captures in 16 cycles, with the idle cycle right after each
       refused read, the retry takes every idle cycle and a bridge access
       waits without bound (model and RTL). At 14 in 16 the wait reaches 15
       cycles, so the contract had no margin for the bridge, against the
       statement that it held with margin.
     - Section 7 gives the bridge bound as the source of the limit of 14
       and drops the claim of margin. The capture model checks the wait
       bound.
     - ``model/capture.m``: no wait over 15 cycles at 14 in 16, a wait
       over 16 at 15 in 16 and over 14 at 14 in 16 (``make model``).
   * - D3
     - medium
     - The slice compare row of the budgets gave 325 ps, but the late input
       at depth 4 is the compare select, registered in the capture front
       end and fanned out to 1,024 select pins: 786 ps on global routes at
       the slow corner, +35.9 ps of slack, the second worst pipe path
       there. The expected read row left out the four-way tag select.
     - Both rows now give the select (section 13). On the routed block the
       path keeps +115.8 ps at the slow corner, so the select stays as it
       is.
     - ``make path-groups`` in ``make signoff`` (capture compare group),
       and sign-off's slack check.
   * - D4
     - medium
     - Section 9.2 cited crossing counts of a depth-2 run and an older
       outline, 9.1 described single macro columns at R0 while the scripts
       build back-to-back pairs, and the band heights of 9.3 and 18.6 um
       give 251 and 502 tracks, not 287 and 575. Placed at depth 4, T1 and
       T5 carry 823 and 732 nets, over the plan's 700.
     - Sections 9.1 and 9.2 describe the built pairs and give the placed
       counts and M6 use at depth 4 (Run 08).
     - Global routing without overflow and detailed routing without a DRC
       marker in the closing run. Sign-off's routing and drc checks.
   * - D5
     - medium
     - The outline frozen at depth 2 was moved after RTL freeze, with no
       layout run on the new outline at the time of the review.
     - The RTL was opened again for the review of the sizing rule, and the
       outline was derived again by the floorplan's own rule and frozen
       (section 9.1). The new outline now has its runs.
     - Runs 08 to 10 and the closing ``make signoff``.
   * - D6
     - medium
     - Section 15.3 still said that the depth stays at 2 and that the
       capture run covers depth 2 alone.
     - Section 15.3 updated with the change.
     - Section 15.3.
   * - D7
     - low
     - "Entries 3 and 4 are never occupied" is false for the RTL, whose
       write pointer moves on at every allocation, so all entries are
       written in turn.
     - Section 7 states the occupancy in terms of waiting captures.
     - Section 7.
   * - D8
     - low
     - The dropping test C2 gave no expected ``DROPS`` value per depth. At
       depth 4, six injections with a capture in every cycle give three
       drops.
     - Section 15.3 gives the expected drops per depth.
     - ``+test=capture`` at each depth (``make sim-depths``).
   * - D9
     - low
     - A capture of a vector injected just before a pipe reset can arrive
       after the next arming and is then checked against the new test's
       vector, because the entry tags carry no mark of the test.
     - No RTL change. Software waits for the pipe's injection-to-capture
       time after a pipe reset before it arms (section 6.3 and the
       integration notes).
     - ``+test=rearm``, a pipe reset in the middle of a burst with 36
       captures still in the pipe, then the wait of the rule and a test with
       other expected vectors on the same entries. The captures arrive after
       the reset ends and before the arming, and nothing mismatches.
       ``+test=earlyarm``, the same test armed 440 edges after the reset.
       Each late capture is counted and logged as a mismatch with its
       predicted stage, entry and container.
   * - D10
     - low
     - The flip-flop table by unit estimated rows that the RTL counts
       exactly (capture front end 77, check unit 2,209).
     - Section 14.3 gives the RTL counts.
     - Section 14.3.

3 Review of the Release 1.1 Metal Change
========================================

Release 1.1 adds ``STATUS.STAGE_ERROR`` to the release 1.0 layout in metal
and vias alone, on the spare cells of the Specification, section 9.4. The
change was reviewed for the ways in which such a change can go wrong
without any functional test noticing. Each risk is listed below with the
check or run that covers it. They ran in ``make signoff`` of release 1.1
up to commit ``4850c92``. Release 1.1 is now laid out from its own RTL
(section 9), and its release run no longer makes these checks.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - M1
     - high
     - The change starts from a layout that resembles release 1.0 but is
       not it, for example one rebuilt from changed inputs or with a
       different thread count, so that the remade masks do not fit the
       base layers already made.
     - The patch stage runs only after ``make check-digest`` has compared
       the start with ``eco/release_1_0.digest``: every component's name,
       master, place and orientation, and each base layer of the GDS below
       M1. Release 1.0 keeps its own RTL list (``rtl/files.f``), so the
       same checkout rebuilds it.
     - ``make check-digest`` and ``make check-digest-negative`` (a moved
       cell, a swapped master, a lost fill cell, a truncated DEF and an
       added Active shape each fail). Sign-off's ``frozen`` check, which
       keeps ports, base layers, pins, pin order, outline and clock tree
       against the release 1.0 DEF.
   * - M2
     - high
     - The patch needs more than the spares hold, or takes a cell or pin
       that is not free: a logic input, a spare input already used, or an
       output onto a net that has a driver.
     - The patch is a list of connections (``flow/eco_config.tcl``). The
       stage stops if a spare input is not on its tie net, if an output
       would give a net a second driver, or if the cell count changes.
     - ``make check-eco-negative`` (three faulty lists stop). Sign-off's
       ``frozen`` (base layers) and ``equiv`` against the resynthesized
       release 1.1 netlist, and ``rtl`` against the release 1.1 RTL.
   * - M3
     - high
     - The router rips up and moves nets beside the patch, or wires on M7
       and above, so that more masks change than planned.
     - Every net outside the patch is held as special wiring while the
       patch nets are routed on M2 to M6, and only the patch nets' routes
       are spliced into the DEF. The splice fails if any other net
       differs from the release 1.0 DEF, once after routing and once on
       the final database.
     - ``scripts/eco_splice.py`` in the ``eco_route`` and ``eco`` stages.
       Sign-off's ``frozen`` check with V6, M7, V7, M8, V8, M9, V9 and Pad
       held, and its ``nets_rerouted`` figure.
   * - M4
     - medium
     - The flag flip-flop joins a chain that is already 1,384 long, lands
       on a fabric-domain stretch, or another spare ends up on a chain, so
       that the shift length or the lockup latches change.
     - The flag joins chain 7, one of the five chains of 1,383, between two
       registers on its own clock leaf, with no lockup latch. The
       floorplan check allows that one named spare and fails on any other.
     - ``make check-floorplan`` (8 chains of 1,383 to 1,384),
       ``make check-floorplan-negative`` (another spare on the chain fails),
       and ``make scan-sim`` on the patched netlist, which flushes chain 7
       with 1,384 flip-flops.
   * - M5
     - medium
     - The flag flip-flop is one of the two spare flip-flops of the bridge
       group clocked by ``fab_clk``, so a pipe-domain set term crosses into
       the fabric domain with no synchronizer.
     - The patch stage traces the flag's clock pin through the tree to a
       port and stops unless it is ``pipe_clk``.
     - ``make check-eco-negative`` (the fab_clk spare stops). Sign-off's
       ``crossings`` and ``clocks`` checks on the patched netlist.

4 Review of the 1.2 GHz Grade
=============================

The grade ``pti_1200`` runs ``pipe_clk`` at 833 ps with the function of
release 1.1 (Specification, section 16). Its plan was reviewed before the
work by working the released layout's paths, the placement gate, the
release inputs, the locked testbench and the equivalence proof through it.
The findings G1 to G7 are listed below with their fixes and the checks or
runs that cover them. T2 is a fault that the locked testbench found in the
release RTL at the grade's period.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - serious
     - The paths to fix were first read from a layout without spare
       cells. The released layout reads the shadow index at -49.3 ps and
       the expected read at +8.5 ps at 833 ps, the latter at the mask
       macro's address. The path-group report had no group for the slice
       read data, the capture buffer, the shadow macros' pins, the clock
       gate enables or the reset synchronizers, so an endpoint outside the
       six groups could fail unseen.
     - The released routed layout was timed with the grade's constraints,
       and every endpoint below zero is listed by group. The report gained
       those five groups and a group that takes every other endpoint, with
       endpoint counts per group, and stops if an endpoint is in no group.
     - Run 16: Release 1.0 Layout at 833 ps (8 endpoints below zero,
       all shadow index bits).
       ``make path-groups`` in every release run, and
       ``make path-groups-tree RELEASE=2.0``.
   * - G2
     - serious
     - Placement times with ideal clocks, while the tree puts each macro
       clock pin about 50 ps ahead of its feeding registers with about
       34 ps of skew, so a placement that passes may fail after the tree.
     - The grade's placement reads ``constraints/pti_1200_place.sdc``: a
       -50 ps latency on the eleven macro clock pins and 30 ps more setup
       uncertainty. Every group must have no negative slack at placement.
     - ``make check-placement-gate RELEASE=2.0`` and its negative case (a
       period 200 ps short fails), in continuous integration and the
       release run. Groups at placement, after the tree and routed in
       Run 17: Grade pti_1200 and Run 18: Release 2.0. There the tree stage
       read the expected read 94 ps and the clock gate enables 130 ps below
       their placement figures, and routing repair restored them, so the
       model does not bound the clock gates' early clock.
   * - G3
     - serious
     - The period is a literal in the release constraints, flow settings,
       design file and bench make file. A shared period setting would edit
       release inputs and let the release 1.0 rebuild drift from its
       digest unseen.
     - The release inputs stay byte-identical. The grade has its own
       constraints, design file (0.833 ns, its file list, the bridge run
       at 0.833 ns) and settings file, sourced after the release settings.
     - ``make check-release-inputs`` against ``eco/release_inputs.sha256``
       (59 files) and its negative case, in continuous integration and
       every release run. ``make check-digest`` in the release runs of 1.0
       and 1.1.
   * - G4
     - serious
     - With the testbench locked, a surviving mutant of a changed unit
       cannot get a better test, and one draw can move by a mutant.
     - Coverage and mutants are held to the locked bars. A survivor that a
       miter shows to be unobservable is proved so, and any other is an
       open item.
     - Sign-off's coverage and mutants on the grade (Run 18: Release 2.0), and
       ``make formal-mutants RELEASE=2.0`` for survivors 21, 24 and 109,
       and 4, which survived the draw of Run 23: Release 2.1.
   * - G5
     - serious
     - A cloned register has no partner in the release 1.1 RTL, so a
       register-by-register proof cannot match it.
     - No register is cloned. The expected read change duplicates only
       logic after the registers, and the shadow index keeps its
       registers.
     - ``make equiv-grade`` (grade RTL against release 1.1 RTL, every
       point proved with no listed difference since L3) and
       ``make equiv-grade-negative`` (a changed index bit fails).
   * - G6
     - minor
     - At 833 ps the top keeps less of the reset ports' bound for its reset
       tree, and the timing models cannot carry the bound.
     - The integration notes give each release's bound, the path inside
       the block and what the bound leaves the top's tree to
       ``pipe_rst_n``.
     - Integration notes, section 4.3, from each release's flat port table
       (``make check-timing-model``).
   * - G7
     - minor
     - The grade adds a function run with coverage and mutants, a
       synthesis, a placement and two equivalence runs to continuous
       integration, with no estimate of its time.
     - The time of ``make ci`` from a fresh clone is measured and stated.
     - The continuous integration run beside Run 18: Release 2.0.
   * - T2
     - serious
     - The locked testbench's ``+test=resets`` fails on the release 1.1
       RTL at 833 ps: a fabric reset that falls with a last-word address
       phase lets the slave send a row whose last word the master never
       drove, and the pipe side performs the one-cycle request.
     - The grade's bridge waits one more fabric cycle before a request, so
       the reset reaches it first, and each bridge access takes one more
       wait state. The releases passed the run at 909 ps only because its
       reset trials miss the fault's window there (H1). The bridge is now
       that of every release (L3).
     - Sign-off's bench on the grade (``+test=resets``), Run 17: Grade pti_1200.
       ``make equiv-grade``, which listed ``u_bridge_fab.state`` as the one
       difference from release 1.1 until L3 and now lists none.

5 Review of Release 1.2
=======================

Release 1.2 makes the bridge fix of release 2.0 in metal on the release
1.1 layout (Specification, section 17). Its plan was reviewed before the
work against the released project: the fault at the clocks that the
release ships at, the testbench's time limits, the digest of the start
layout, the scan chains and the time of continuous integration. The
findings H1 to H5 are listed below with their fixes and the checks or
runs that cover them. The checks of the change in metal (H3, H4) ran up
to commit ``4850c92``. Release 1.2 is now the release 1.1 layout
(section 9), and the fault of H1 is closed in every release.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - H1
     - serious
     - The pipe side starts an access on the first edge that shows the
       request and tests the store's done before the request's fall, and
       the store grants a load in its first cycle. So releases 1.0 and 1.1
       spoil a row whenever ``fab_rst_n`` falls in the half fabric cycle
       after a last-word address edge, at 909 ps against 2.5 ns too. The
       bench's reset trials at 6, 12, 18 and 24 pipe cycles just miss that
       window there, hit it at 2.727 ns, and miss it again at a whole ratio
       of four. A plan that expects release 1.1 to fail at every ratio of
       three or more, and the release notes' margin of one pipe cycle, are
       wrong.
     - The specification states the window as the cause and gives the
       bridge's clock range (Specification, section 8.2). A
       directed test drops the reset across the window at 909 ps against
       2.5 ns. The outcome of each sweep point on release 1.1 was
       predicted before the runs.
       The release 1.2 design file adds the reset run at 2.727 ns. The
       release notes and Run 17: Grade pti_1200 are corrected.
     - ``make bridge-reset``: release 1.1 spoils the row at exactly the 27
       steps in the window, releases 1.2 and 2.0 at none of 154.
       ``make bridge-reset-netlist-1.2`` and ``-1.1`` on the netlists.
       ``make bridge-sweep`` against its prediction: 168 of 168 definite
       outcomes of release 1.1 as predicted, no row spoiled on release 1.2
       or 2.0. Sign-off's bench run at 2.727 ns and
       ``make resets-2727-negative``. Run 19: Release 1.2 Change in Metal.
   * - H2
     - serious
     - The bench's time limit is fixed in simulated time (120 us for the
       reset run, 200 us for the sweep and bridge runs). At a 10 ns fabric
       clock the sweep needs about 430 us, so it would stop on every
       release, and a fault that does not exist would be listed.
     - The sweep goes to about five pipe cycles a fabric cycle. A stop on
       the time limit is recorded as a limit of the bench with its figure.
     - ``make bridge-sweep`` (``runs/bridge_sweep.txt``): no run stopped
       on the limit, and the longest took 92 of 120 us (reset run) and 175
       of 200 us (bridge run). Run 19: Release 1.2 Change in Metal.
   * - H3
     - serious
     - A release 1.1 digest of components and base layers alone cannot see
       the 29 patch nets on M2 to M6. A rebuild that lays one of them on
       another track passes it and ``frozen``, and the release 1.2 masks
       would then be combined with shipped release 1.1 metal that differs.
     - ``eco/release_1_1.digest`` holds the components and all 109 mask
       layers of the release 1.1 GDS. It is checked before the patch stage
       and in the release runs of releases 1.1 and 1.2, and the masks that
       release 1.2 remakes are stated against it.
     - ``make check-digest-1.1``. ``make check-digest-1.1-negative``: eight
       spoiled copies, among them a patch wire moved one M4 track and a
       removed VIA34, each fail with their own line. ``make eco-1.2-masks``
       (M2, V1, V2 and M3) and ``make check-eco-1.2-masks``. Sign-off's
       ``frozen`` check of release 1.2, with V3 and every layer above it
       held.
   * - H4
     - minor
     - If the fix takes a ``fab_clk`` spare flip-flop, chain 7, the one
       chain with a fabric part and already 1,384 long, reaches 1,385
       against 1,383. Mid-chain on a pipe chain the shift step would cross
       trees without a lockup latch.
     - The encoding of the release 1.1 netlist was read first. Code 3 is
       free and fully decoded, so ``SETTLE`` takes it and the patch adds
       no flip-flop. The patch stage refuses a spare flip-flop.
     - ``make check-state-table``, in which the release 1.1 netlist fails
       against the release 1.2 table. ``make check-eco-1.2-negative`` (a
       spare flip-flop stops the stage). The floorplan and scan check and
       ``make scan-sim`` in the release 1.2 run, with the chains unchanged
       at 1,383 and 1,384.
   * - H5
     - minor
     - A fifth function run with coverage and mutants and one more RTL
       proof bring continuous integration from 18.3 to about 21 minutes.
     - They run beside the grade's runs and proofs, and the time is
       measured from a fresh clone and stated.
     - The continuous integration run, measured from a fresh clone (run
       record 20).

The review also doubted the placement of the bridge group, which stands at
the mean location of the registers of both bridge halves, about 16 um
above the inner corner, and asked for its distance to the fabric side's
state register to be measured. The state register stands about 28 um
north of the group, and the three spares lie 28.2 to 35.7 um from the
pins that they read and drive. The new paths keep at least +1,989.8 ps of
setup at SS within the 2.5 ns fabric clock (Run 19: Release 1.2 Change in
Metal).

The sweep of H1 and H2 also found a limit of the locked testbench. Its
reset run's check that a capture follows the pipe reset fails on every
release at each sweep point with a fabric-to-pipe ratio of 3.516 or more,
because the bench's pipe reset outlasts the last capture of its pipe
model there. The bench stays locked, and the item is listed as open
(Packet-Trace Replay Injector: Release Notes, Known Limitations).

6 Review of Release 2.1
=======================

Release 2.1 gates the clock of each SRAM macro of the 1.2 GHz grade to
recover power (Specification, section 18). Its plan was reviewed against
the released project, the locked limits and the macro views before the
work. The review found the plan's duty figures and its estimate of about
72.4 mW sound, and the findings I1 to I5 are listed below with their fixes
and the checks or runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - I1
     - serious
     - The release 2.0 tree step takes each macro clock pin off its net
       and stops when the pin is not on ``pipe_clk``. With a gate in front
       it stops, and a loosened test would hang the pin on an ungated net
       through its tuned buffer and bypass the gate unseen. The 50 ps lead
       comes from that buffer, not from the tree.
     - Release 2.1 has its own tree step, which stops unless each macro
       pin is driven by its own gate on ``pipe_clk``, hangs the gate's
       clock input on the chosen ungated net, puts a driver behind it and
       tunes the lead through both. Its placement constraints give every
       clock gate its early clock. The tree step, settings and constraints
       are files of release 2.1, and the release inputs of 2.0 stay
       unchanged.
     - ``make check-macro-gates`` on the routed netlist, which fails on a
       bypassed gate, a shared gate and a macro pin on the tree. The clock
       gate enable group at placement, after the tree and routed
       (``make path-groups-tree RELEASE=2.1``). ``make
       check-release-inputs``.
   * - I2
     - serious
     - The one-times gate cannot drive the 25 fF macro clock pin: about
       170 ps of slew at TT and 270 ps at SS against the 60 ps that
       sign-off's ``clocks`` check allows, and about 140 ps of delay at SS.
     - The gate drives only a short stub to a driver of four or six times
       beside the pin. No new cell type was needed, so no new simulation
       model either: the gate and the buffers are cells that the block
       already uses.
     - Sign-off ``clocks`` and ``electrical``. The slew table of every macro
       pin at SS, TT and FF in both modes (``make macro-clock-slew``),
       at most 36.5 ps at TT and 53.3 ps at SS.
   * - I3
     - serious
     - In release 2.0 the slices' read data, the mask register, ``hit_3``
       and ``action_3`` load during every pipe reset with all chip enables
       low. A proof that no register takes read data without a read would
       fail on them, and a gated macro holds its data where the model gives
       X, so the four-state runs lose that check.
     - Two properties are proved instead: each gate's enable covers its
       macro's chip and write enables, and every load of read data outside
       a reset follows a read edge while loads during a reset are never
       used before a read overwrites them. The four-state runs are also
       made with every macro gate forced open.
     - ``make proof-macro-gates`` (11 and 41 unbounded proofs) and its
       eight planted faults. ``make sim-2.1-gates-open`` and its failure
       case, in which a late result load shows X at ``shr_hit``.
   * - I4
     - serious
     - A macro gate closed in shift leaves the macro clock pins unclocked
       in the shift constraints, which sign-off's ``constrained`` check
       fails, and breaks the rule that every clock gate is open through its
       test input in shift.
     - Each macro gate takes ``scan_en`` on its test input, and the chip
       enables stay held low by ``scan_mode``.
     - Sign-off ``constrained``, ``clocks`` and ``slack`` in ``shift``. The
       slew table in ``shift``. ``make check-macro-gates`` traces each
       gate's test input to ``scan_en``.
   * - I5
     - serious
     - The plan's logic half named registers that release 2.0 already
       gates, and a newly gated register keeps a value where release 2.0
       loads one, so the register-matched proof would fail.
     - The logic stays as it is. Its power is read by unit and class and
       reported beside release 2.1's, and the goal rests on the macro
       gates.
     - The power breakdown in Run 22: Release 2.1 Power Recovery. ``make
       equiv-2.1``, which matches every register and output of release 2.0
       with the gate enables and macro clock pins as the only differences.

The review also corrected two figures of the plan. The expected read was
+112.1, +17.8 and +70.1 ps at placement, after the tree and routed in the
grade's layout, and the clock gate enables were the tightest group after
the tree at -3.7 ps. About 1.8 mW of the macros' 67.3 mW in release 2.0
is neither clock pin energy, the added estimate nor leakage. It is the
switching power of the macros' read data outputs, which sign-off counts
with the macro instances (1.80 mW over the window in the release 2.0
power run).

7 Review of Release 3.0
=======================

Release 3.0 puts release 2.1 into a slot of at most 48,000 um² of
bounding box (Specification, section 19). Its plan was reviewed against
the released layout, the bump assumption and the macro and tap rules
before the work. The findings J1 to J5 are listed below with their fixes
and the checks or runs that cover them. The plan's estimates behind J1 and
J3 were then measured (Run 24: Floors of the Release 3.0 Slot), and both
came out milder than estimated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - J1
     - serious
     - Every L of 45,000 um² under 200 um tall keeps a three-row bump
       array, 8 bumps against release 2.1's 14. Each carries 1.75 times
       the current, and the drop was estimated at 2.2 to 2.3% against 2%,
       with the M8 and M9 straps already at their 2.0 um width and 6.0 um
       pitch.
     - The height is held at 200.88 um or more for a four-row array of 12
       bumps, and the goal is 48,000 um². Sign-off's IR check ran on the
       release 2.1 layout fed from the 12 bumps of a four-row L (1.31% and
       1.47%) and from the 8 bumps of a three-row L (1.46% and 1.62%), so
       the estimate was pessimistic and no grid change was needed. The
       bump assumption is unchanged.
     - ``make bump-trial RELEASE=2.1`` (Run 24). The IR drop of the
       release 3.0 sign-off with its own 12 bumps.
   * - J2
     - serious
     - Two rows of four trace macros with every channel at the 16.2 um
       tap floor need a bounding box about 236 um wide, and 243 um with the
       released split of one third beside T0 and two thirds in the middle.
       At 45,000 um² and 200 um the box is 225 um wide, and the macro step
       stops.
     - The goal of 48,000 um² allows a box of 237.6 um at 201.96 um. The
       channel beside T0 and the middle channel stay at 16.2 um and the
       channel of T3 takes the rest (14.8 um), so its row pieces are
       checked for a tap. The released split stops the macro step at this
       width (candidate C).
     - Run 25: Release 3.0 Floorplan Trial. ``make check-floorplan
       RELEASE=3.0`` (``row taps``), with a row piece stripped of its taps
       (``make check-floorplan-negative RELEASE=3.0``).
   * - J3
     - serious
     - The bands fall from 37.2 to about 28.6 um, and the middle band's
       tracks were estimated at 87% of the specification's load at column
       0, with more slice logic pushed into the strip by the narrower
       channels.
     - Band and channel splits come from release 2.1's measured global
       route use: the centre band carried 73 nets on 800 tracks (9%), the
       south band 193 on 401 (48%), because the slice nets cross the macros
       on M6. Each candidate was placed and globally routed and judged
       against its own tracks before any detailed route. The south arm
       reserve is dropped.
     - The trial's table of crossing nets, M6 nets, band and channel use
       and global route overflow for every candidate (Run 25).
   * - J4
     - minor
     - The floorplan check holds utilization to 50% and the outline frozen
       at RTL freeze, and release 3.0 runs at about 57% by the same rule.
     - Release 3.0's outline and utilization (0.565) are its own, frozen
       when its trial ended (``flow/release_3_0/config.tcl``). Releases
       1.0 to 2.1 keep their outline and the 50% rule.
     - ``make check-floorplan`` on every release.
   * - J5
     - minor
     - The locked goal for release 3.0 is a maximum only, so a rectangle,
       another aspect or a later drift would pass it.
     - The floorplan check holds release 3.0 to its frozen box, its notch
       and its utilization, and every release to its own frozen box. It
       fails on a box one width step wider.
     - ``make check-floorplan RELEASE=3.0`` and ``make
       check-floorplan-negative`` (``widened_box``) on every release.

The trial global route, with release 2.1's reserve of 0.2 on M6, left a
one-track overflow on 9 to 12 gcell edges at T0's west edge in every
candidate that passed the macro step. The route stage's global route, with
the release reserve of 0.1 on M6, had none, and detailed routing ended
with no violation (Run 25).

8 Review of Release 4.0
=======================

Release 4.0 is release 3.0 with ``pipe_clk`` at 769 ps (Specification,
section 20). Its plan was reviewed against release 2.1's routed path
groups, release 3.0's worst path and placement gate, the power and IR
figures of the released layouts, and the integration notes, before the
work. The findings K1 to K3 are listed below with their fixes and the
checks or runs that cover them. Release 3.0's layout was then timed and
powered at 769 ps before any change (Run 27: Release 3.0 at the 1.3 GHz
Period).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - K1
     - serious
     - The integration notes leave the chip about 0.9% a rail for its
       package and bumps, written at release 1.0's drop of about 1.0%.
       Releases 2.0 to 3.0 drop 1.19% to 1.46% while their notes say that
       the block keeps within that share, and the grade was estimated at
       about 1.6%. Sign-off's 2% limit passes all of them.
     - The specification's 2% per rail stays the block's limit. The drop
       was measured on release 3.0's layout at the grade's power before
       any layout (1.58% and 1.55% at 78.45 mW), and the integration notes
       now give every release's drop beside the remainder of the 2% for
       the package and bumps, in place of the claim of a share.
     - Sign-off's IR check on release 3.0's layout at 769 ps (``make
       measure-3.0-power RELEASE=3.0``, Run 27), the release's own IR
       figure (Run 29), the integration notes' drop table.
   * - K2
     - serious
     - The power was to be judged at placement against 78.4 of 80.8 mW,
       but a placed netlist has no clock tree, macro gate drivers or hold
       cells, which draw 4 to 5 mW, so a placement figure of 79 mW would
       end near 83 mW at sign-off.
     - Those cells draw 4.4 mW at 769 ps in release 3.0's layout (4.07 mW
       at 833 ps scaled, and read directly at 769 ps), so placement is
       held to 76.4 mW. The power is measured again after the tree and
       after hold repair with the release's own activity. The split gate,
       the one RTL change, adds eight clock gates and no register.
     - ``scripts/layout_cell_power.py`` (Run 27). ``make power-stages
       RELEASE=4.0`` and its failure case at each release run (Runs 28
       and 29), sign-off's ``power_mw``.
   * - K3
     - serious
     - The worst path, ``dbg_stage[2]`` to the capture gate's enable, goes
       to -12.5 ps at 769 ps. The enable is formed from port bits of the
       cycle, and the gate leads its 1,036 registers by about 178 ps. A
       register in front of the enable needs a stage in front of the whole
       debug input register, about 1,036 flip-flops more and a cycle of
       latency that the register-matched proof cannot map.
     - The capture gate is split into one gate for each slice's 128 bits
       of the debug input register and one for the 12 tag bits, each held
       by its part of the west strip beside its pins during placement. The
       part gates lead their registers by 86.5 to 89.4 ps after the tree
       (release 3.0's gate: 170.7 ps), which the placement constraints
       give them. No register stage is added.
     - The clock gate enable group at placement, after the tree and
       routed (``make path-groups-tree RELEASE=4.0``: +47.1, +27.2 and
       +40.4 ps, Run 28), ``make equiv-4.0`` with the split gates as
       listed differences and its failure cases, ``make
       proof-capture-gates-4.0``.

The route, not the review, called for the one change of the floorplan.
M6 at T0's west edge, the only horizontal layer across the macro rows,
was full from y = 128 to 191 um in the first routed layouts, and the north
row moved 1.3 um into the centre band, which the trial route used to 36%
(Run 28).

9 Review of the Changes in Every Release
========================================

Four faults of the released design were shown with a failing case after
release 4.0. Each is fixed in every release, and each release is laid out
anew (Specification, section 21). The findings L1 to L4 are listed below
with their fixes and the checks that cover them. The sign-off of the new
layouts brought L5 to L7. Run 30 records the release runs of the new
layouts, and Run 31 the repair of releases 2.0 and 3.0 and the release
runs of every release from one clean checkout, in which every one of
those checks passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - L1
     - serious
     - The entry of the next injection was computed when the previous one
       passed, so a ``TESTS`` write while armed acted one injection late.
       With the list at ``BASE`` 138 and ``COUNT`` 12, a write of
       ``BASE`` 224 and ``COUNT`` 17 before the first injection sent
       ``inj_entry`` 138 where 224 is expected, and after a full list of
       three tests at 40 a write of ``BASE`` 100 sent 40 where 100 is
       expected.
     - The entry is formed at acceptance from the ``BASE``, ``COUNT`` and
       pointer of that edge, with an offset register of 13 times the
       pointer. A pointer at or beyond ``COUNT`` restarts at test 0, and
       the pointer returns to 0 after the last test. Both latencies are
       unchanged (Specification, section 6.1).
     - ``make inject-rules``, 15 cases on the RTL of every release.
       ``make inject-rules-negative``: the RTL before the mend
       (``tests/cases/inject_rules/pre_mend.patch``) fails exactly the 7
       fault cases.
   * - L2
     - serious
     - The gate of ``inj_entry`` and ``inj_data`` was enabled by the
       injection's done flag alone. A pipe reset that acted at edge 5 of
       an injection lowered ``inj_valid`` and still loaded both outputs
       (``inj_entry`` 168 changed to 142), against the rule that they
       change only with ``inj_valid`` high.
     - The gate's enable is the done flag ANDed with the pipe reset, so
       the reset closes it. This gate alone is not opened by its reset
       (Specification, sections 2.2 and 6.1).
     - ``make inject-rules``, a pipe reset at edges 2, 4, 5 and 6 of an
       injection in a stream of slots. ``make inject-rules-negative``, in
       which the reset at edge 5 fails on the RTL before the mend.
   * - L3
     - serious
     - Releases 1.0 and 1.1 raised a bridge request one fabric cycle
       before a fabric reset reached the bridge. A reset that fell after a
       last-word address edge and before the master drove the word wrote
       the row with a last word that was never driven, and a register
       write in the same window took the previous data phase's word
       (``TESTS`` read back as ``0x00130068``). The fault showed at 909 ps
       against 2.5 ns, at every ratio of the clocks.
     - The bridge with the ``SETTLE`` state of releases 1.2 to 4.0 is the
       one file that every release lists, so the reset reaches the bridge
       before the request can rise. Each bridge access of releases 1.0 and
       1.1 takes one more AHB wait state (Specification, section 8.2).
     - ``make bridge-reset`` on releases 1.0, 1.1 and 2.0, in row and
       register form, with release 1.1's RTL before the mend
       (``tests/cases/bridge_reset/pre_mend.patch``) spoiling the row and
       the register inside the window. ``make bridge-reset-final`` on a
       release's final netlist. ``make resets-2727-negative`` with the
       copy before the mend as its failing case.
   * - L4
     - medium
     - The timing models timed the functional mode alone. A top that
       times its scan shift through the block had no arcs for
       ``scan_in`` and ``scan_out`` at the 10 ns shift clock.
     - The hand-off step writes a shift timing model at each corner
       (``pti_shift_{ss,tt,ff}.lib``) with the chain ports' arcs alone,
       and every release delivers them (Integration notes, section 5).
     - ``make check-timing-model``, the SS and FF shift models against
       flat shift timing of the chain ports.
       ``make check-timing-model-negative``: seven spoiled shift models
       fail, a quiet port with arcs among them.
   * - L5
     - medium
     - Release 3.0's new layout held 9.7 ps at FF in sign-off, under the
       10 ps that the block keeps for the chip top, although its hold
       repair on the routed layout aimed at 13 ps. On that layout the
       router's extraction read 13.96 ps on the path into shadow way 1
       where sign-off's OpenRCX parasitics read 9.71 ps.
     - Releases 2.0 and 3.0 time the routed hold repair on OpenRCX's
       parasitics of the route (``HOLD_ON_RCX``, ``flow/rcx_spef.tcl``).
       Release 3.0's repair keeps 10% of each slew limit in hand, since
       its first run on them left hold cells whose routed wires read up
       to 323 ps at sign-off. The other releases read at least 12.1 ps
       and keep the router's extraction (Specification, section 21.2).
     - Sign-off's slack and electrical in the release runs of Run 31:
       release 3.0 holds +13.1 ps at FF, its worst slew is 247 ps.
   * - L6
     - medium
     - Release 2.0's new layout failed sign-off's slew limit at two clock
       gate enables, 329 and 326 ps against 320 ps, at the far ends of a
       scan enable net that one BUFx4 drives over 228 um. The router's
       timer read 203 ps there, and the repair leaves the constant scan
       enable tree as built.
     - The routed hold repair of release 2.0 first gives that buffer the
       size BUFx12f (``eco_cell_sizes``); OpenSTA read 237 ps at the same
       pin on the same wires. The scan enable trees of the other releases
       keep their leaf grouping, and their slews are within the limit.
     - Sign-off's electrical in the release runs of Run 31: release 2.0's
       worst slew is 262 ps, at the same pin.
   * - L7
     - low
     - Release 2.0's first new views failed the project's model check at
       FF: the arc of ``ahb_hresp`` has load points at 11.52 and
       46.08 fF, and at the check's 13.88 fF the model's line ran 2.83 ps
       above flat timing, 0.21 ps over its limit of 1% of the arc.
     - No fix of the model writer: its load points are its own. The views
       of the repaired layout pass (worst 1.82 ps at FF), and the check
       stays as it is, so a layout that brings the miss again fails it.
     - ``make check-timing-model`` in every release run; it failed once
       on those views (Run 31).
