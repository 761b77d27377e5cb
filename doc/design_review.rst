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
same documents.

The findings are listed below. "Planned" marks a test or run that has not
been built yet, so none of the findings is covered so far.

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
     - ``+test=capture``, a refused read followed by back-to-back captures
       at each depth (planned). ``model/capture.m`` (planned).
   * - R2
     - serious
     - A write in the cycle after ``fab_rst_n`` rises meets a slave still
       held by its synchronizer, ends with OKAY and writes nothing. A
       stalled pipe-domain access ends the same way when ``fab_rst_n``
       falls.
     - A reset ends at its synchronizer's release. Transfers during a
       reset, or to a pipe domain in reset, get the two-cycle ERROR from a
       responder that the reset does not hold.
     - ``+test=resets``, an AHB access in each cycle around the release of
       each reset (planned).
   * - R3
     - serious
     - A pipe reset clears the acknowledge of a finished write before the
       fabric side sees it. The fabric answers ERROR but keeps the request
       high, and the pipe side performs the write again after its reset.
     - The fabric side drops the request when it sees the pipe reset. The
       pipe side's request synchronizer resets high, and the fabric side's
       copy of the pipe reset status resets to asserted.
     - ``+test=sweep`` (planned). ``model/bridge.m`` (planned).
   * - R4
     - serious
     - A synchronizer output that falls asynchronously into synchronous
       reset logic can land a store write in the wrong entry. Gated
       registers get no clock edge during an idle reset and keep their
       values.
     - Assertion and release both pass the synchronizer and are timed.
       Every clock gate enable is ORed with its domain's reset.
     - ``+test=resets``, a reset during a store write that checks the other
       entries (planned). The same run on the netlists in sign-off
       (planned). Sign-off crossings and timing (planned).
   * - R5
     - serious
     - The testbench had no reset test from a random start, at the minimum
       length, in each cycle of a transfer between the clocks.
     - A run asserts each reset alone and both together at 16 ``fab_clk``
       cycles, on every ``pipe_clk`` edge from the rise of a bridge request
       to the fall of its acknowledge, from a random state.
     - ``+test=sweep`` (planned).
   * - R6
     - minor
     - Vectors injected before a pipe reset return after it and are counted
       in the cleared counters.
     - A capture enable, set by arming and cleared by a pipe reset or by
       software.
     - ``+test=resets``, a reset with vectors in the pipe (planned).
   * - R7
     - minor
     - On leaving shift, the synchronizers hold shifted bits that can pulse
       a reset or start a random bridge request.
     - Both resets must be asserted for their minimum length after
       ``scan_mode`` falls.
     - Scan shift simulation followed by both resets and a functional check
       (planned).
   * - R8
     - minor
     - A test count of 20 makes test 19 check stages 8 to 11 against the
       entries of test 0.
     - ``COUNT`` is saturated at 19.
     - ``+test=control``, a count of 20 (planned).
   * - R9
     - minor
     - Keys on consecutive cycles overwrite the key register before the
       compare, so the first lookup gets the second one's result.
     - The key and every other tag travel with their request through each
       stage.
     - ``+test=shadow``, a key in every cycle (planned).
   * - R10
     - minor
     - The 16-entry log could be emptied only by a pipe reset, which also
       empties the shadow table.
     - Separate clear bits for the log and for the counters.
     - ``+test=control``, a log clear in mid-run (planned).
   * - R11
     - serious
     - The fakeram Liberty views carry 1.345 pJ per clock edge, so with the
       added 2.5 mW the analysis counts 5.6 mW for each 256x128 macro. Fed
       at single bump points 50 um apart, the drop estimates to 2.5%.
     - The analysed power is stated as conservative. Each bump is modelled
       as source points on the M9 straps under its pad, and the grid is
       sized for about 1.5%.
     - Sign-off power and ir at the first full pass (planned).
   * - R12
     - serious
     - Choosing the depth by size could pick depth 1, which misses the
       pacing goal, or add entries that the debug bus contract does not
       need.
     - Depth 2 to 4. The Specification (section 7) states the contract for
       each depth and what each entry beyond two adds. The planned size is
       corrected from the first synthesis, and nothing is added to reach
       it.
     - Cell count at the first synthesis (planned). ``+test=capture`` at
       the contract limit of the chosen depth (planned).
   * - R13
     - serious
     - Only M6 runs east to west over a macro. The four northwest slices
       need about 1,054 nets over T0, against about 980 usable tracks.
     - Each slice channel stands west of its macro, so no macro carries
       more than about 700 crossing nets, and the bands above and below
       each macro row are kept free of logic for the rest. The AHB slave
       stands beside the notch (Specification, section 9).
     - Global route congestion at the trial placement, before the outline
       is frozen (planned).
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
     - Settled. The stage changes only while disarmed with
       ``STATUS.INFLIGHT`` 0, and announcements sampled in the 8 cycles
       after ``inj_stage`` changes are ignored (Interface, section 5.1).
     - ``+test=control``, stage writes while armed and in flight, and
       announcements in the hold-off (planned).
   * - S2
     - minor
     - The architecture gave the reset synchronizers asynchronous resets,
       against its own reset scheme. No ASAP7 scan flip-flop has one, so
       those stages could not be scanned as planned.
     - Settled. The synchronizers are plain flip-flops without reset, on
       the chains like every other, and no chain ends on a first stage
       (Specification, sections 2.2 and 12).
     - Scan shift simulation through every chain (planned). Sign-off
       timing of the reset paths (planned).
   * - S3
     - serious
     - A row written without all its words, or with words of two rows,
       would store stale words from the staging buffer.
     - Settled. The staging buffer keeps the row address and a valid bit
       per word, and a last-word write without all the row's words ends
       with ERROR and writes nothing (Interface, section 4.2).
     - ``+test=ahb``, partial and out-of-order row writes (planned).
   * - S4
     - minor
     - The architecture did not say whether a full log keeps the first or
       the latest mismatches, so the testbench and the RTL could disagree
       from the seventeenth on.
     - Settled. The log keeps the first 16 mismatches until it is cleared,
       and a mismatch that finds it full sets the sticky ``LOG_OVERFLOW``
       and is still counted (Interface, section 4.5).
     - ``+test=control``, more than 16 mismatches, then a clear (planned).
