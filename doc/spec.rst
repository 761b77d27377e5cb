..
   ===========================================================================
   spec.rst  Specification of the packet-trace replay injector
   ===========================================================================

==============================================
Packet-Trace Replay Injector: Specification
==============================================

1 Design
========

The packet-trace replay injector (PTI) is the debug partition of one
1.6 Tb/s switch pipe, and each of the eight pipes of the 12.8 Tb/s switch
carries one copy. It replays stored 1,024-bit header vectors into empty
slots of the pipe, takes back what each of the twelve stages makes of them,
and compares every capture with an expected vector under a container mask.
Mismatches are counted per stage and entered in a log. Tagged vectors look
up a 2-way shadow exact-match table instead of the live table, so the live
counters are never touched. An AHB-Lite slave on the fabric clock loads the
memories and reads the counters and the log.

The block is one hardened level, ``pti``, with the top module ``pti_top``.
It is built flat in ASAP7 at a capture buffer depth of 4. Its synthesis
at RTL freeze gave 23,924 instances, the eleven SRAM macros included
(Run 08: Outline at Depth 4), and this count replaces the planned size of
about 50,000 instances (section 14). Its
ports, registers and ordering rules are given in Packet-Trace Replay
Injector: Interface, which governs wherever it is more precise than this
specification. Release 1.1 differs from release 1.0 in one status bit
only (section 6.3), and release 1.2 is the release 1.1 RTL and layout
under a sign-off configuration of its own (section 17). Release 2.0 is the
1.2 GHz grade (section 16), and release 2.1 is the grade with the clock of
each SRAM macro gated (section 18). Every release is laid out from its own
RTL, and section 21 lists the changes that every release carries. The
figures of each release's delivered layout are given once, in
Packet-Trace Replay Injector: Integration and in the README's Targets and
Results, and this specification refers to those tables. A figure that it
keeps as the reason for a design choice or as the basis of a target names
in the same sentence the layout or run that it was read on, and that
layout may be one that a later layout of the release has replaced.

The targets of the block are listed below.

=====================  ======================================================
Target                 Value
=====================  ======================================================
``pipe_clk``           1.1 GHz (909 ps) at the slow corner (SS, 0.63 V, 100 C)
``fab_clk``            400 MHz (2.5 ns), asynchronous to ``pipe_clk``
Scan shift             100 MHz on eight chains, full scan with clock gating
Inject latency         Exactly 6 cycles from announcement to inject sample
Shadow latency         Exactly 6 cycles from key to result sample
Capture rate           One capture per cycle
Stage checks           Twelve per injection at one injection per 16 slots
Static IR drop         At most 2% on each rail
Vt mix                 SLVT on at most 32% of cells, LVT unrestricted
Routing layers         Signals on M1 to M7, power on M8 and M9
Outline                L-shaped, northeast quarter notched out for the
                       deparser, 50% starting utilization, fixed at RTL
                       freeze
=====================  ======================================================

The pipe clock is set by line rate. A 165-byte packet takes 1,480 bits on
the line with its preamble and gap, so 1.6 Tb/s carries 1.081 G packets/s
and 1.7% of the 1.1 G slots per second are empty. The scheduler can
therefore inject at the full pacing of one vector per 16 slots only when
the pipe is lightly loaded. At line rate the empty slots set the rate.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The two clocks are listed below. They are asynchronous in the functional
mode. In shift mode both ports carry the tester's 100 MHz scan clock, and
the two trees are timed as one synchronous clock.

==========  ========  ========  ============  ============  ===============================
Clock       func      shift     Setup         Hold          Logic
                                uncertainty   uncertainty
==========  ========  ========  ============  ============  ===============================
pipe_clk    0.909 ns  10 ns     30 ps         8 ps          Everything but the AHB front
                                                            end
fab_clk     2.5 ns    10 ns     75 ps         8 ps          AHB-Lite slave, staging buffer,
                                                            fabric side of the bridge
==========  ========  ========  ============  ============  ===============================

Every path between the two clocks starts or ends at a synchronizer or at
the bridge payload (section 8). These paths are bounded to 909 ps, one
``pipe_clk`` period, with no hold check. The bound keeps the payload
stable for at least one cycle before the synchronized request lets the
receiving side sample it.

2.2 Resets
----------

Each domain has its own active-low reset, ``pipe_rst_n`` and
``fab_rst_n``. Each passes a two-stage synchronizer of plain flip-flops
(``pti_reset_sync``) in its own domain, for assertion as well as release,
and the logic behind it is reset synchronously. The logic is therefore
reset at every rising edge from the third after the port falls to the
second after it rises, and inputs sampled at those edges are ignored.
Assertion and release are both timed paths. The synchronizers have no
asynchronous reset, because no ASAP7 scan flip-flop has one, and they are
scanned like every other flip-flop (section 12). Every clock gate enable
but one is ORed with its domain's reset, so that gated registers also see
the reset. The gate of the inject output register (``inj_entry`` and
``inj_data``) is the exception. Its enable is ANDed with the pipe reset,
so the reset closes it, because neither output has a reset value and both
may change only with ``inj_valid`` high (section 6.1). Both clocks must
run during a reset.

Each reset must stay low for at least 16 ``fab_clk`` cycles (40 ns). The
length is set by the slowest activity that a reset must see to its end,
which is a bridge handshake in flight. Every phase of the handshake passes
a two-stage synchronizer and one cycle of the receiving side's logic, so it
takes at most three cycles of the slower clock. The table below adds up the
length.

==============================================  =====================
Term                                            ``fab_clk`` cycles
==============================================  =====================
Port edge to the first sampling edge            1
Two synchronizer stages                         2
Four handshake phases of three cycles each      12
Sum                                             15
Minimum reset length, with one cycle of margin  16
==============================================  =====================

In ``pipe_clk`` cycles the same 40 ns is 44 cycles, far more than the pipe
synchronizer needs. Within that length the fabric side is certain to see a
pipe reset, and a handshake that was in flight when either reset started
has returned to idle when it ends. The first access after the reset
therefore finds the bridge idle. The derivation counts cycles of the
slower clock, which is ``fab_clk`` at the specified periods. Where the
clocks run at other periods, the minimum is 16 cycles of whichever clock
is slower.

A reset of one domain alone has the following effects.

* A pipe reset disarms the scheduler. It clears the capture enable, the
  capture buffer, the check and mismatch counters, ``DROPS``,
  ``INJECTED``, the log, the status flags and the shadow valid bits, and
  holds ``inj_valid`` and ``shr_valid`` low. A key or capture sampled
  while the pipe domain is in reset gets no result and is not counted.
  The fabric domain keeps running, and every AHB transfer that needs the
  pipe domain ends with ERROR until the reset has ended.
* A fabric reset returns the AHB slave and the fabric side of the bridge
  to idle and clears the word valid bits of the staging buffer. All pipe
  domain state is untouched, so an armed test goes on and its results
  can be read after the reset.

The SRAM contents survive every reset. Control registers return to their
reset values, given in the Interface (section 4.3). No port accepts a
transfer while the logic behind it is in reset.

2.3 Modes
---------

The block has two modes, ``func`` and ``shift``, selected by
``scan_mode`` and ``scan_en`` as the Interface (section 2) states. In
``shift`` the reset synchronizers are bypassed by the reset ports, every
clock gate is enabled through its test input, and every SRAM chip enable
is held low. No capture mode is provided. After ``scan_mode`` falls, both
resets must be asserted for their minimum length before functional use,
because the synchronizers hold shifted bits that could otherwise pulse a
reset or start a bridge request.

3 Units
=======

The RTL is divided into the units below, one module to a file. SRAMs,
clock gates and synchronizers are used only through their wrappers.

======================  ===========================  ======  ==========================================
Unit                    Module                       Clock   Function
======================  ===========================  ======  ==========================================
Top                     ``pti_top``                  both    Instances and interconnect only
Injection scheduler     ``pti_inject_sched``         pipe    Announce register, pacing counter, stage
                                                             hold-off, test pointer, inject request
Store control           ``pti_store_ctrl``           pipe    Trace store port arbiter, address and
                                                             enables to nine macros
Trace slice (x8)        ``pti_trace_slice``          pipe    One 256x128 macro, local read register,
                                                             capture buffer slice, compare of 128 bits
Inject output           ``pti_inject_out``           pipe    West-edge output register of the inject bus
Capture front end       ``pti_capture_in``           pipe    Debug input register, buffer allocation,
                                                             expected-read request
Check and log           ``pti_check``                pipe    Mask macro, masked reduction, per-stage
                                                             counters, mismatch log
Shadow table            ``pti_shadow``               pipe    Key pipeline, CRC-8 set index, valid bits,
                                                             two way macros, compare, result pipeline
Bridge                  ``pti_bridge_fab``,          fab,    Four-phase request and acknowledge between
                        ``pti_bridge_pipe``          pipe    the domains
AHB-Lite slave          ``pti_ahb_slave``            fab     Decode, wait states, responses, 128-bit
                                                             staging buffer
Register file           ``pti_regs``                 pipe    Control, status, test list, counter and
                                                             log read-out
Wrappers                ``pti_sram_256x128``,                Macros, clock gates and synchronizers
                        ``pti_sram_256x64``,
                        ``pti_clock_gate``,
                        ``pti_sync``,
                        ``pti_reset_sync``
======================  ===========================  ======  ==========================================

4 Ports and Budgets
===================

The port table is given in the Interface (section 1). Ports are grouped by
interface, each with its own prefix and edge, and the prefixes are fixed
because the port budgets match on them. The functional budgets are listed
below, with the time that each leaves inside the block after the clock
uncertainty.

==========  ======  ====  ===================  =======================
Prefix      Edge    Dir   Budget (func)        Left inside the block
==========  ======  ====  ===================  =======================
``ann_``    west    in    400 ps input         479 ps
``dbg_``    west    in    400 ps input         479 ps
``inj_``    west    out   360 ps output        519 ps
``shk_``    south   in    450 ps input         429 ps
``shr_``    south   out   450 ps output        429 ps
``ahb_``    north   both  1.1 ns each way      1,325 ps
``scan_``   north   both  none                 not timed in func
==========  ======  ====  ===================  =======================

In shift mode every port has a budget of 2.5 ns each way. The minimum
input and output delays are 0 for every port. Every input is driven by
``BUFx4_ASAP7_75t_L``. Every output drives 5 fF, except the ``ahb_`` and
``scan_`` outputs, which drive 10 fF.

No port has a combinational path to an output. Each interface's input and
output budgets together leave too little of the period for one (119 ps on
the west edge, none on the south edge and 225 ps on the AHB side), so every
output, ``ahb_hreadyout`` and ``ahb_hresp`` included, comes from a
register. ``scan_out`` is gated with ``scan_mode`` and the scan inputs
reach only pins that case analysis holds constant in ``func``, so no scan
port needs a functional budget.

5 Memories and Entry Layouts
============================

5.1 Macros
----------

The eleven macros are listed below. The withdrawn 256x256 shape is removed
from the run-time macro list by the kit set-up script, so an instance of it
fails synthesis.

===========  ====================  ==========================================
Name         Macro                 Contents
===========  ====================  ==========================================
T0 to T7     ``fakeram_256x128``   Trace store, bits ``[128k+127:128k]`` of
                                   each 1,024-bit entry in Tk
M            ``fakeram_256x64``    Container masks
S0, S1       ``fakeram_256x128``   Shadow ways 0 and 1
===========  ====================  ==========================================

Each macro is single-port, with one address, a chip enable and a write
enable, and measures 16.72 by 84 um (the 256x64 is 42 um tall). All its
signal pins lie on M4 along one long edge, and M1 to M4 are blocked over
it. The kit's behavioural model returns X after a cycle with the chip
enable low and ORs a write into the old word, so the project simulates its
own model of each macro. No logic uses read data except in the cycle after
the read.

5.2 Macro Timing
----------------

The macros have a typical Liberty view only. Their figures, as they are
used throughout this specification, are listed below. They rest on that
typical-only model and are estimates.

==========================  ===========  ======================================
Figure                      Value        Source
==========================  ===========  ======================================
Clock to read data          240 ps       218 ps typical, derated by 10%
Setup, every input          50 ps        Liberty, flat table
Hold, every input           50 ps        Liberty, flat table
Clock pin energy            1.345 pJ     Liberty, each rising and falling edge
Leakage                     129 uW       Liberty
==========================  ===========  ======================================

5.3 Entry Layouts
-----------------

The entry layout of each memory is given below. Container ``j`` (0 to 63)
is bits ``[16j+15:16j]`` of a 1,024-bit vector, so slice ``k`` holds
containers ``8k`` to ``8k+7``.

===============  ===========  ==============================================
Memory           Entry width  Layout
===============  ===========  ==============================================
Trace store      1,024 bits   Bits ``[128k+127:128k]`` in macro Tk
Container masks  64 bits      Bit ``j`` of mask entry ``n`` enables
                              container ``j`` of trace entry ``n``
Shadow way       128 bits     Key in ``[127:32]``, action in ``[31:0]``.
                              The valid bit is a flip-flop, 2 x 256 in all
===============  ===========  ==============================================

Because the shadow valid bits are flip-flops, a pipe reset or one write of
``CLEAR`` empties the table in one cycle.

5.4 Test Cases
--------------

A test case occupies 13 consecutive trace entries from its base entry
``e``, counted modulo 256, as the table below shows.

==================  =====================================================
Entry               Contents
==================  =====================================================
``e``               Vector to inject, sent with ``inj_entry`` = ``e``
``e + 1 + s``       Expected output of stage ``s`` (0 to 11), with its
                    mask at mask entry ``e + 1 + s``
==================  =====================================================

The test list is a base entry ``BASE`` and a count ``COUNT``, and test
``i`` starts at entry ``BASE + 13 i``. Nineteen tests take 247 entries, so
``COUNT`` is saturated at 19 and the tests never overlap. At 20, test 19
would check stages 8 to 11 against the first entries of test 0.

6 Pipelines
===========

Edges are counted from the rising edge of ``pipe_clk`` at which the block
samples the request. The pipe samples the block's outputs at edge 6. Every
tag (entry, stage, key) travels with its request through each stage, so
back-to-back requests never mix.

6.1 Inject Path
---------------

The inject path uses all six cycles that the pipe allows. The trace store
is read at edge 3, and its read data crosses the block in the cycle after
the read. The table below gives each edge.

======  ==================================================  ===============
Edge    Inject path                                         Where
======  ==================================================  ===============
0       ``ann_valid`` sampled into the announce register    West strip
1       Scheduler decision registered (request, entry)      West strip
2       Inject address registered in the store control      West strip
3       T0 to T7 sample the address                         Slices
4       Local read register captures 128 bits per slice     Slices
5       Inject output register, after the crossing cycle    West strip
6       The pipe samples ``inj_*``
======  ==================================================  ===============

While armed, the scheduler accepts an announcement when at least 16 cycles
have passed since the last accepted one and the stage hold-off has ended.
An accepted announcement is always injected, including one accepted just
before a disarm, and announcements that are not accepted produce nothing.
Live vectors are therefore never held, reordered or replaced.

The entry of an injection is formed at its acceptance, at edge 1, from
the ``BASE``, ``COUNT`` and test pointer that the scheduler holds at that
edge. An offset register holds 13 times the pointer, so the entry is
``BASE`` plus the offset, modulo 256, with no multiplier in the path. A
pointer at or beyond ``COUNT`` restarts the list: the entry is ``BASE``,
and the pointer moves to 1. After the last test of the list the pointer
returns to 0, and arming sets it to 0. A ``TESTS`` write while armed
therefore acts at the next accepted announcement, and an injection that
was accepted before the write keeps its entry (Interface, section 3.1).
The entry register holds the accepted test's entry through cycle 1 as the
request's entry, and the entry then travels with the request.

The inject output register takes ``inj_valid`` at edge 5 from the done
flag that travels beside the local read registers, and ``inj_entry`` and
``inj_data`` through a clock gate whose enable is that flag ANDed with the
pipe reset. A pipe reset that acts at edge 5 lowers ``inj_valid`` and
leaves ``inj_entry`` and ``inj_data`` as they were, so both change only in
a cycle with ``inj_valid`` high (Interface, section 1).

The chosen stage is ``CTRL.STAGE``, driven on ``inj_stage``. An
announcement is made six cycles ahead of one stage, so a stage change with
an injection in flight, or while armed, could put a vector into a slot that
is empty only at the old stage and so replace a live vector. The stage is
therefore written only while the scheduler is disarmed and
``STATUS.INFLIGHT`` is 0, and a ``CTRL`` write at any other time takes only
its ``ARM`` bit. The pipe follows a change of ``inj_stage`` within 8
cycles, so every announcement sampled at the edge that changes
``inj_stage`` and at the 8 edges after it is ignored. A write may change the stage and arm in
one access.

6.2 Shadow Path
---------------

The shadow path also takes exactly six cycles. Both ways are compared in
the read cycle, across the wire between the two macros, as the table below
shows.

======  ==================================================  ===============
Edge    Shadow path                                         Where
======  ==================================================  ===============
0       ``shk_valid`` and ``shk_key`` sampled               South edge
1       CRC-8 set index and key registered                  Shadow
2       S0 and S1 sample the index, key and valid bits      Shadow
        registered again
3       Both ways compared, hit and action registered       Between S0, S1
4       Result pipeline register                            Shadow
5       Result output register                              South edge
6       The pipe samples ``shr_*``
======  ==================================================  ===============

A shadow load is written in a cycle with no lookup at the macros, and waits
while lookups come in every cycle. The CRC-8 and the hit rules are given in
the Interface (section 3.3).

6.3 Capture Path
----------------

The capture path has no fixed latency, because an expected read can be
refused. The table below gives the edges of a capture sampled at edge
``c`` whose read is granted at once.

=========  ================================================  ===============
Edge       Capture path                                      Where
=========  ================================================  ===============
``c``      Capture sampled into the debug input register.    West strip
           Expected address ``dbg_entry + 1 + dbg_stage``
           requested in the same cycle
``c+1``    Capture written into a free buffer entry. The     Slices, M
           trace macros and M sample the expected address
``c+2``    Each slice registers eight container mismatch     Slices
           bits, compared with the read data in cycle
           ``c+1``
``c+3``    The check unit registers the 64 bits with the     Check unit
           mask
``c+4``    Log and counters updated                          Check unit
=========  ================================================  ===============

A capture whose read is refused waits in its entry and is retried from it
in the next cycle. A retry wins over a new request. An entry whose compare
runs in cycle ``t`` can be written again at edge ``t+1``. Captures are
taken only while the capture enable is set. Arming sets it, and a pipe
reset or ``CLEAR`` bit 0 clears it, so the captures of vectors still in the
pipe after a disarm are checked, and those from before a pipe reset are
not until the next arming. The entry tags carry no mark of the test that
injected them, so a capture of a vector injected before a pipe reset that
arrives after the next ``ARM`` is checked against the new test's expected
vector. Software must therefore wait, after a pipe reset ends, for the
longest time that the pipe takes from an injection to the last stage's
capture before it arms again.

A capture with ``dbg_stage`` from 12 to 15 is never taken. It requests no
expected read and is not buffered, checked, counted, dropped or logged. In
release 1.1 it sets the sticky ``STAGE_ERROR`` flag at edge ``c`` under
the same condition that takes a capture of stage 0 to 11: ``dbg_valid``
high, the capture enable set and no ``CLEAR`` bit 0 written in that cycle.
The capture front end forms the set request from the ``dbg_`` inputs in
cycle ``c``, and the flag is a flip-flop of the register file in the pipe
domain, read as bit 5 of ``STATUS``. ``CLEAR`` bit 2 clears it together
with the counters, ``DROPS`` and ``CAPTURE_OVERFLOW``, and a pipe reset
clears it. A clear wins over a set in the same cycle, and a fabric reset
leaves the flag. Release 1.0 has no flag, and its ``STATUS`` read data
holds 0 in bit 5. The flag lets software tell a pipe that sends bad stage
numbers from one that sends no captures.

The log keeps the first 16 mismatching checks after a clear or a pipe
reset, in order, and then stays unchanged until it is cleared. A mismatch
that finds the log full is still counted and sets the sticky
``LOG_OVERFLOW`` bit. The log and the counters have their own clear bits,
so neither needs a pipe reset, which would also empty the shadow table.

6.4 Store Port Arbitration
--------------------------

Every trace macro and M share one address from the store control, and the
port is granted in a fixed order: the inject read, then an expected read
(a retry before a new one), then a bridge access. The inject address is
registered at edge 2, so in the cycle after edge 2 the store control
refuses any expected read, which would also reach the macros at edge 3.
Each injection therefore refuses at most one expected read. A bridge access
is served in the first cycle with neither, and within the debug bus
contract of section 7 it waits at most 16 cycles. A loaded row is written
in one cycle, so an injection or expected read of that entry sees the whole
old or the whole new row, in the order of the grants.

7 Debug Bus Contract
====================

The capture buffer depth is the parameter ``CAPTURE_DEPTH`` (``D``), read
in ``STATUS``, and is 2 to 4. The pipe's debug bus must keep to the
contract below, within which no capture is dropped.

=====  ==========================  ============================================
D      Captures in any 16          Use
       consecutive cycles
=====  ==========================  ============================================
2      12                          One capture per stage of each injection
3      13                          One capture delayed from the previous
                                   interval by the pipe's debug arbiter
4      14                          Two such captures
=====  ==========================  ============================================

At every depth there is at most one capture in a cycle. The contract
follows from how the buffer fills. A refused read leaves one capture
waiting, which holds its entry for one cycle more than usual. While
captures arrive in every cycle, each retry displaces the next new request,
so the number of waiting captures stays the same. Each refused read adds
one waiting capture, and every cycle without a new capture or an inject
read serves one. A capture is dropped only when it arrives with ``D``
captures already waiting. Refused reads are at least 16 cycles apart,
because injections are, so while any 16 consecutive cycles hold an idle
cycle (at most 15 captures), no more than one capture waits and two
entries suffice. Each entry beyond two lets one more capture wait, so the
debug bus can run at one capture per cycle across one more refused read.
With announcements at edges 0, 16, 32 and 48 and a capture at every edge
from edge 2, the reads refused in cycles 2, 18, 34 and 50 raise the
waiting captures to 1, 2, 3 and 4, and the capture sampled at edge 51 is
the first that is dropped at depth 4. At depth 2 the first drop is the
capture of edge 19. After the first drop, every further injection drops
one capture at every depth.

The contract's limit does not come from the buffer alone. The store port
serves a bridge access only in a cycle with neither an inject read nor an
expected read (section 6.4), and with 14 captures in any 16 cycles an
access waits at most 15 cycles. With 15 captures in 16 cycles, each idle
cycle can fall in the cycle after a refused read, where the retry takes
it, so a bridge access can wait without bound. The limit of 14 at depth 4
therefore stands at the bridge bound, without margin. The capture model
(section 15.3) confirms both: no drop and a bridge wait of at most 15
cycles at 14 captures in 16, and an unbounded wait at 15. In the RTL the
write pointer moves on at every allocation, so all entries are written in
turn at any rate. Within the contract at most one capture waits, and at
most two entries hold a capture that is waiting or under compare.

A depth of 1 fails at any pacing. Take an injection announced at edge
``A``. A capture X sampled at ``A+2`` is refused and waits in the only
entry until its compare in cycle ``A+4``. A capture Y sampled at ``A+3``
needs an entry at edge ``A+4`` and finds none, so Y is dropped. Pacing
cannot prevent this, because the captures of earlier vectors arrive at any
time relative to the next injection. Slowing the pacing to 24 slots would
also miss the throughput of one injection per 16 slots. The depth is
therefore 2 to 4. The block is built at 4, the depth whose size comes
nearest the planned size (section 14), so the debug bus can run at one
capture per cycle across two more refused reads than at depth 2.

A capture that finds no free entry is dropped. It increments ``DROPS`` and
sets the sticky ``CAPTURE_OVERFLOW`` bit, and it is neither checked nor
counted as a check. Exceeding the contract drops nothing by itself, so a
test of the dropping rule must send a capture in every cycle across ``D``
refused reads.

8 Bridge and Reset Behaviour
============================

8.1 Handshake
-------------

Every pipe-domain target is reached through one bridge with a four-phase
handshake. Its phases are listed below.

=====  ==============================================  =========================================
Phase  Fabric side                                     Pipe side
=====  ==============================================  =========================================
1      Raises the request, with the target, address,
       write flag and 128 bits of data held stable
2                                                      Sees the request through its
                                                       synchronizer, performs the access in a
                                                       free cycle of the target, raises the
                                                       acknowledge with 32 bits of read data
                                                       held stable
3      Sees the acknowledge, ends the AHB transfer,
       drops the request
4                                                      Sees the request low, drops the
                                                       acknowledge
=====  ==============================================  =========================================

The AHB transfer is held with wait states from phase 1 to phase 3. The
payload registers have no reset, so a fabric reset cannot change the
payload while the pipe side may still sample it.

8.2 Resets and the Bridge
-------------------------

The fabric side keeps a synchronized copy of the pipe reset status, which
resets to asserted. The pipe side's request synchronizer resets to high.
After any reset, only a fresh rising request can therefore start an access,
and the fabric side starts one only when it sees the acknowledge low and
the pipe domain out of reset. When the fabric side sees the pipe domain in
reset during a transfer, it ends the transfer with ERROR and drops the
request at once, so the pipe side cannot perform it again after its reset.

The pipe side reports itself out of reset only after its request
synchronizer has seen the request low after the reset. Without this, a
fabric side on a faster clock could raise a request that the pipe side
never sees rise, and the bridge would depend on the ratio of the clocks.

When the pipe side sees the request fall before it has performed the
access, it drops the access. A fabric reset during an access abandons the
transfer, and the access is then performed before that reset ends or not
at all, so it is never acknowledged to the next access. Both rules come
from the bridge model (section 15.3).

An ERROR caused by a pipe reset means that the access may have taken
effect before the ERROR, never after it. A transfer while the fabric
domain is in reset, the synchronizer's tail included, gets the two-cycle
ERROR from a small responder whose flip-flops are not held by the reset.
Outside its own data phases the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low. From power-up and after shift the transfer state is
unknown until the reset acts at the third ``fab_clk`` edge after
``fab_rst_n`` falls, and the responder follows it. On an idle bus the two
outputs may show wait states and an ERROR response until the fifth edge.
The bus must therefore be idle for at least one cycle while ``fab_rst_n``
is low, and a transfer that the master starts after that cycle ends with
the two-cycle ERROR.

The bridge works at any ratio of the two clocks and at any phase between
them, with ``fab_clk`` at 400 MHz or slower and ``pipe_clk`` at the period
of any grade (909, 833 or 769 ps). The AHB master, which ``fab_rst_n``
resets too, abandons its data phase as soon as the port falls, while the
slave and the bridge see the reset through their synchronizer two edges
later. The fabric side therefore holds each new access one fabric cycle
in the state ``SETTLE`` before the request can rise. Let E0 be the
``fab_clk`` edge that takes the address phase of a last-word write or a
register write. The edges that follow are listed below.

=====  ===================================================================
Edge   Fabric side of the bridge
=====  ===================================================================
E1     Takes the access with the write data on ``ahb_hwdata`` and enters
       ``SETTLE``
E2     Enters ``PENDING``
E3     Raises the request, when the pipe domain is out of reset and the
       acknowledge is low. A fabric reset that fell after E0 reaches the
       bridge at this edge at the latest and returns it to ``IDLE``
       instead
=====  ===================================================================

A fabric reset that falls before the master drives the last word or the
register's data therefore stops the access before its request rises, and
the row or register keeps its old value. The pipe side starts an access on
the first ``pipe_clk`` edge at which its synchronizer shows the request,
so a request that rose for one fabric cycle would be performed at every
ratio of the clocks. The rule depends on fabric edges alone and holds at
every ratio and phase within the range above. It costs one AHB wait state
on each bridge access (Interface, section 4.6).

8.3 Row Writes
--------------

Writes to a memory window are collected row by row in the 128-bit staging
buffer, which keeps the row address and one valid bit per word. A write to
another row first empties the buffer. The write to the last word of a row
sends the row across the bridge only when every word of that row was
written since the buffer last emptied. Otherwise the last-word write ends
with ERROR and writes nothing, because the macros have no byte or word
enables and a partial row would store stale words. The buffer is empty
after a last-word write in either case. The row sizes and word order are
given in the Interface (section 4.2).

9 Floorplan
===========

9.1 Outline and Regions
-----------------------

The outline is an L with the northeast quarter of its bounding box
notched out for the deparser. The floorplan script sizes it from the
synthesized netlist for 50% utilization of cells and macros over the
L-shaped core, with a 2.16 um core margin and an aspect of 210 to 260, and
rounds the width to 0.864 um and the height to 1.080 um. The outline was
derived again from the synthesis at capture buffer depth 4 by the same
rule, and it is frozen at RTL freeze with the figures below. Each quarter
is about 130 by 105 um, and an 84 um macro fits upright in it.

==============================  ===============================
Figure                          Frozen value
==============================  ===============================
Die bounding box                259.200 by 209.520 um
Notch                           129.600 by 104.760 um
Die area of the L               40,731 um²
Core bounding box               254.880 by 205.200 um
Core area of the L              38,724 um²
Cell area, synthesized          4,547 um²
Macro area                      14,747 um²
Utilization at the floorplan    49.8%
==============================  ===============================

RTL freeze is declared on this outline at capture buffer depth 4. The
block was first frozen at depth 2 on a bounding box of 254.016 by
205.200 um, and the RTL was opened again only to set the buffer depth by
the sizing rule of section 14.2. From now on the RTL changes only for a
reason from a report, a review or a failing test, and the floorplan script
takes the outline above instead of sizing it from the netlist.

Release 1.1 opens the RTL again for one change only, the ``STAGE_ERROR``
flag of section 6.3, and keeps that change apart from the release 1.0
RTL. The three changed files (``pti_capture_in.sv``, ``pti_regs.sv`` and
``pti_top.sv``) stand in ``rtl/release_1_1/``, and ``rtl/files_1_1.f``
lists the release 1.1 RTL. ``rtl/files.f`` lists the release 1.0 RTL.
The changes that every release carries (section 21) stand in the shared
files, so both lists take them, and each release is laid out from its own
list.

The floorplan follows the data flow. Its regions are listed below.

==================  ========================  =========================================
Region              Place                     Contents
==================  ========================  =========================================
West strip          x 0 to 12 um, full        Registers of the 2,077 west pins,
                    height                    scheduler, capture front end, store
                                              control, ``pipe_clk`` pin at mid-height
Trace pairs         West arm, x 14 to 127 um  Two back-to-back macro pairs in each
                                              row (T0 and T1, T2 and T3 in the
                                              northwest, T4 to T7 below them) and the
                                              three slice channels of 10.1, 20.1 and
                                              16.2 um between and beside them
Bands               Above and below each      No logic, for the nets of section 9.2
                    macro row
AHB corner          West arm, north edge,     AHB slave, fabric side of the bridge,
                    beside the notch          ``fab_clk`` pin
Inner corner        Around the inner corner   M, check unit, register file, pipe
                    of the L                  side of the bridge
Shadow              Southeast quarter, south  S0 and S1 mirrored to face each other,
                    edge                      key compare between them, ``shk_`` and
                                              ``shr_`` pins below it
==================  ========================  =========================================

Every macro stands upright (R0 or MY), because its M4 pins need horizontal
access. The trace macros of a row stand in two back-to-back pairs, T0 at
R0 and T1 at MY, then T2 at R0 and T3 at MY, so the pins of T0 face the
channel beside the port strip, those of T1 and T2 face the middle channel,
and those of T3 face the channel beside the notch. The pairs replaced the
plan's four single columns (Run 03: Macro Pair Spacing). The free height
of the west arm goes to bands of 9.3 um along the north and south edges
and 18.6 um between the two rows.

9.2 Crossing Nets
-----------------

Each slice exchanges 256 nets with the west strip (128 bits of capture data
in, 128 bits of read data out). Over a macro only M6 runs east to west,
because M1 to M4 are blocked, M5 and M7 are vertical, and M8 carries power.
An 84 um macro spans 1,312 M6 tracks at the 64 nm pitch, and about 980 of
them are left after the router's layer adjustment and the power grid's
vias. The target is at most about 700 nets over any macro, which leaves
about 30% of those tracks free. Nets beyond that take the bands, which
offer M4 and M6 at about 27 usable tracks per um (the same share of the
36.5 tracks per um). At the built band heights the north and south bands
hold about 251 tracks each and the middle band about 502.

The plan placed each slice channel west of its own macro, so that the
slice nets that cross each macro are those of the slices east of it. The
table below gives the count that the plan estimated for each column. The
built pairs change it, because slice 1 faces the middle channel and
slice 3 the channel beside the notch: counted the same way, T1 carries
768 nets and T3 carries 256. The placed counts follow at the end of this
section.

========  ==========  ===========  ===========  =========  ====================
Column    Macros      Slice nets   Over the     To a band  Share of the 980
                      that cross   macro                   M6 tracks
========  ==========  ===========  ===========  =========  ====================
0         T0, T4      768          700          68         71%
1         T1, T5      512          512          0          52%
2         T2, T6      256          256          0          26%
3         T3, T7      0            0            0          0%
========  ==========  ===========  ===========  =========  ====================

About 200 shared nets also cross every column (store address, enables and
write data, capture buffer controls, mismatch bits, register fields to the
strip). They run in the middle band and drop into the channels on the
vertical layers. At column 0 the middle band then carries about 336 nets,
the shared ones and both rows' overflow, against about 575 tracks (58%).
With each slice east of its macro instead, T0 would carry all four slices
and about 30 control nets, 1,054 nets against about 980 tracks.

If the trial route overflows over the west arm, T6 and T7 move into the
southeast quarter beside the inner corner, west of the shadow pair, and the
southwest row keeps T4 and T5 in columns 0 and 1 against the south edge.
T4 then carries 256 nets and T5 none. The 512 nets of slices 6 and 7 run
west in the middle band, which widens to about 31 um (about 860 tracks), so
with the shared nets it carries about 712 (83%), and the 68 overflow nets of
the northwest row take the north band. The fallback relieves the
southwest row but loads the middle band, so it serves only where the trial
route overflows over T4 rather than in the bands. The read data of T6 and
T7 then travels about 230 um and still crosses in one cycle (section 13).

Global routing of the trial placement ended without overflow, so the
fallback was not needed and the outline was kept. No macro had more than
590 crossing nets after placement, or 550 nets on M6 over it after global
routing (Run 01: Trial Placement, section 3). The placer pulled most slice
logic into the west strip rather than into the channels, so the westmost
columns carried the most nets there. After the clock trees, one M6 edge
over T5 overflowed by one track, and the route stage's M6 adjustment was
lowered from 0.2 to 0.1 (Run 02: Clock Trees and Routing).

At a capture buffer depth of 4 each slice holds 648 flip-flops instead of
392, and the placer spreads more of them between the port strip and the
channels. Run 08: Outline at Depth 4 records the placed counts below, at
depth 2 and on its depth-4 layout, with the M6 segments that global
routing laid across the middle of each macro. On that layout the westmost
pair of each row carried more than the planned 700 nets, at up to 78% of
the usable M6 tracks.

=====  ==============  =============  ==============
Macro  Crossing nets   Crossing nets  M6 segments,
       at depth 2      at depth 4     depth 4
=====  ==============  =============  ==============
T0     505             660            765
T1     609             823            766
T2     404             408            306
T3     277             280            315
T4     561             678            610
T5     577             732            620
T6     389             371            347
T7     262             243            350
=====  ==============  =============  ==============

The room for these nets comes from two changes. The depth-4 outline is
4.3 um taller, and all of that height goes to the bands, which grow to
9.3, 18.6 and 9.3 um from 8.2, 16.4 and 8.2 um. Hold delay is no longer
added on global routes beyond the margins of Run 06, where 1,600 extra
buffers on estimated paths overflowed an M6 edge over T5 (Run 07: Hold
Margin). It is added after detailed routing instead, on extracted paths,
where a buffer lands beside the register it delays and only its own nets
are routed again (section 11). The scan order by clock gate (section 12)
then took about 8,100 hold cells out of the block (Run 11: Scan Order by
Clock Gate). On the layout of Run 12: Spare Cells, with the spare cells of
section 9.4 in place, T1 and T5 carried 805 and 728 placed crossing nets,
which left 175 and 252 of their usable M6 tracks. The crossing nets were
not counted on the delivered layouts.

9.3 Pins
--------

The pins of each interface stand on the edge that the Interface (section
1) gives it, and the east edge and the notch carry none. West pins are
placed slice by slice, so that bits ``[128k+127:128k]`` of ``dbg_data`` and
``inj_data`` face slice ``k``. The 2,077 west pins average 0.10 um apart
over 210 um. On every second track of M4 and M6 (0.096 and 0.128 um) the
edge offers about 3,800 places, so the pins use both layers. North and
south pins use M5 and M7.

9.4 Spare Cells
---------------

Spare cells are placed before the clock tree and routing, so that a later
functional change can be made in the metal layers alone. Each of the five
groups below holds the same 80 cells and 10 tie cells, 450 instances in
all, or about 1% of the routed block. A group is placed at the mean
location of its unit's registers after the first global placement and
legalized with the other cells, so the groups stand elsewhere in each
release. Packet-Trace Replay Injector: Integration, section 11, gives the
box that each group takes in each release's delivered layout.

==========  ========================
Group       Unit
==========  ========================
sched       Injection scheduler
capture     Capture front end
check       Check unit and log
shadow      Shadow compare
bridge      Bridge, both domains
==========  ========================

Every group holds the cells listed below, all LVT. The library has no 2:1
multiplexer, so an AO22 with an inverter serves as one.

===========  =====  ==================================================
Cell         Count  Use
===========  =====  ==================================================
NAND2x1      16     Logic
NOR2x1       16     Logic
INVx1        12     Logic, multiplexer select
BUFx2        8      Drive and delay
AO22x1       8      2:1 multiplexer
AND2x2       4      Logic
OR2x2        4      Logic
XOR2x1       4      Compare and parity
OAI22x1      4      Logic
SDFHx1       4      Register
TIELOx1      10     Tie of eight cells' inputs each
===========  =====  ==================================================

Spare cells are named ``spare_GROUP_NNN_CELL`` and their tie cells
``spare_GROUP_tie_NN``. Every input is tied low and every output is open.
The gates and tie cells are marked dont_touch, so that no repair resizes,
moves or removes them. The spare flip-flops take their clock from the
``pipe_clk`` tree (in the bridge group, two from each tree), so that a
change can use one without a new clock connection, and they are not on the
scan chains. A flip-flop under dont_touch would stop the tree builder, so
the flip-flops are left free. The floorplan check counts the groups and
fails when a spare flip-flop is on a chain.

No release uses the spare cells. Every release is laid out from its own
RTL with all 450 spares unused. Releases 1.1 and 1.2 were once made as
changes in metal on these cells, on the release 1.0 and 1.1 layouts (Run
14: Stage-Error Change, Run 19: Release 1.2 Change in Metal), and section
21.2 says where their scripts stand.

10 Power Grid and IR Drop
=========================

The grid has M1 and M2 rails, M5 and M6 straps over the cells, M5 straps
over each macro onto its M4 supply pins, and M7, M8 and M9 straps up to the
block's supply pins, ``VDD`` and ``VSS``, on M9. Signals never use M8 or
M9.

The block is assumed to be fed from a bump array over it at a 50 um pitch,
with VDD and VSS bumps in a checkerboard centred on the die. Each bump is
taken to have a 16 um pad, and a bump counts only when its pad lies wholly
inside the L. That gives 14 bumps, 7 for each net, on the outline of
releases 1.0 to 2.1, and 12 on the smaller L of releases 3.0 and 4.0
(section 19.2). For the IR analysis each bump is modelled as three points
on each M9 strap of its net under the pad. ``scripts/bump_sources.py``
derives the points from the routed layout and writes them to
``signoff/pti_power.toml``. The pad size is an assumption of this block.
If the chip's bump map differs, the points must be generated again from
its sites and the analysis repeated.

The macros' power in the analysis is made up as shown below. The Liberty
views state clock pin energy and leakage, and the specification's figures
at full read rate (2.5 mW for each 256x128 and 1.2 mW for the 256x64) are
added on top. The analysed drop is therefore conservative. These figures
rest on the typical-only SRAM model and are estimates.

======================  ==========  =========  =====  ===========
Macro                   Liberty     Added      Count  Analysed
======================  ==========  =========  =====  ===========
``fakeram_256x128``     3.1 mW      2.5 mW     10     56.0 mW
``fakeram_256x64``      3.1 mW      1.2 mW     1      4.3 mW
All macros                                            60.3 mW
======================  ==========  =========  =====  ===========

The Liberty figure is 2 x 1.345 pJ x 1.1 GHz + 129 uW. The logic's power is
taken from the workload run on the final netlist. The static drop must stay
within 2% of the supply on each rail (14 mV at the typical 0.7 V), and the
grid is sized for about 1.5% (10.5 mV). The estimate in the Design Review
(finding R11), with bumps as single points 50 um apart, was about 2.5%,
which is why the bumps are modelled over their pads and the grid is sized
with margin. The drop of the block is measured by the sign-off power and
IR analysis with the points of ``signoff/pti_power.toml``.

The first grid, with M8 and M9 straps of 1.6 um at a 10.8 um pitch, read
2.18% on VDD and 2.40% on VSS in the sign-off of Run 04: First Full
Sign-Off, almost all of it spreading sideways through M8 and M9 from the
feed points. Their width is capped at 2.0 um, so the straps now stand
2.0 um wide at a 6.0 um pitch, and each pad lies over two or three straps of
its net: ``signoff/pti_power.toml`` holds 60 VDD and 54 VSS feed points,
and ``signoff/pti_3_0_power.toml`` and ``signoff/pti_4_0_power.toml`` of
releases 3.0 and 4.0 hold 48 and 45 each. The drop of each release on its
delivered layout, from its release run, and what it leaves of the 2% are
given in Packet-Trace Replay Injector: Integration, section 9.

11 Clocks and the Tree
======================

The ``pipe_clk`` pin is at the middle of the west edge. Its tree is built
from a root at about (59, 94) um, near the centre of the west arm, which is
nearest on average to the strip, the eight slices and the inner corner. The
tree uses SLVT clock cells and is built with the wire values of M5.

The macros' clock pins are taken off the clock net before the tree is
built. Each macro then gets its own buffer, hung on the register tree and
tuned so that the macro's clock leads the registers that drive its inputs.
Read paths gain the lead, and the request paths into the macros lose it
(section 13). Setup and hold at the macro pins are left to sign-off
timing.

The ``fab_clk`` tree is local to the AHB corner, which holds every fabric
register. It carries seven delay stages at its root, so that its insertion
delay matches that of ``pipe_clk``. Shift mode times both trees as one
tester clock, and without the stages hold missed by 74 ps on the bridge
paths from ``fab_clk`` to ``pipe_clk`` registers (Run 02: Clock Trees and
Routing). The lockup latch of
chain 7 (section 12) is on the scan path alone, so it does not cover that
difference.

The clock report of the routed design (``make clock-report``, extracted)
gives the insertion and skew of both trees at each corner, the lead of
each macro's clock over the registers that drive its inputs, and the
largest slew at the register and at the macro clock pins. Packet-Trace
Replay Injector: Integration, section 3, gives those figures for each
release's delivered layout. Sign-off's clocks check holds the clock
arrival at the registers of each interface within 5% of the clock's period
of their mean, and limits the slew at the register clock pins to 60 ps at
the typical corner. At the slow corner and at the macro clock pins the
clock slew is held only by the transition limit of sign-off's electrical
check, and the constraints set no clock slew limit of their own.

Hold is repaired in two places. The tree stage repairs to a margin of
5 ps, and a repair stage on the routed layout (``hold_eco``) then repairs to
13 ps at ff, with the slow and fast corners loaded and the constraints
read after extraction. The port budgets count from the register nearest
the mean clock arrival, and that register is chosen when the constraints
are read. Read before extraction it is chosen on unrouted arrivals, and
the flow then read about 6 ps more hold at the ports than sign-off did on
the layout of Run 09: Hold Repair. The stage places only its new and
resized cells and routes their nets again. The block keeps at least 10 ps
of hold at ff in both modes for the chip top, which reads a block's inner
hold a few ps worse than the block alone (Run 09: Hold Repair). Releases
2.0 and 3.0 time this repair on OpenRCX's parasitics of the routed layout,
which sign-off times too (section 21.2). The global route stage repairs
setup alone.

12 Scan
=======

Every flip-flop of the function is on one of eight chains, and the chains
are equal in length within one flip-flop. The 11,075 flip-flops of release
1.0 form three chains of 1,385 and five of 1,384, and the 11,076 of release
1.1 four chains of each length. The 20 spare flip-flops (section 9.4)
are not on the chains. Chains 0 to 6 are in the pipe domain. Chain 7
starts with the 358 fabric-domain flip-flops and continues in the pipe
domain after a lockup latch. The macros are not on the chains, and
their chip enables are held low in shift.

The reset synchronizers are plain flip-flops and are on the chains like
every other flip-flop. In shift the logic takes its reset from the port,
so the shifted bits never reach it. No chain ends on the first stage of a
synchronizer, because that stage samples an asynchronous input and may
still be unresolved when shifting starts. One more stage on the chain gives
it a full shift cycle to settle before the value reaches ``scan_out``.

Clock gates are the kit's integrated clock gate behind ``pti_clock_gate``,
with the test input tied to ``scan_en``. ``scan_out`` is gated with
``scan_mode``, so it is 0 in ``func``. Flip-flops are swapped for scan
flip-flops after the floorplan, and the chains are stitched by location
after the first global placement.

The stitch order follows the clock gates. A shift step from a flip-flop to
its chain neighbour holds only as long as the neighbour's clock does not
arrive much later, and two flip-flops behind different clock gates sit in
different subtrees of the tree. Stitched in plain snake order, almost
every step crossed subtrees, and the hold margin of 13 ps at ff (section
11) took a delay cell at most scan inputs, about 13,700 hold cells in all
on the layout of Run 10: Sign-Off at Depth 4. The flip-flops are therefore
grouped by the clock gate that drives them, and each group is split at the
trace macro pairs, so that no step within a group crosses a macro. The
part of the core east of the pairs comes first, beside the fabric
flip-flops of chain 7, then the middle channel and the west channel, with
the groups of each in snake order of their centres and each group in snake
order within. The block then needed about 5,600 hold cells (Run 11: Scan
Order by Clock Gate).

13 Budgets
==========

The budgets are first estimates at the slow corner. Of the 909 ps period,
30 ps of setup uncertainty and 30 ps of skew leave 849 ps, and 5% OCV on
the data path leaves about 800 ps for its delay. Wire is taken at 0.8 ps
per um when buffered. The paths are listed below. The macro figures rest on
the typical-only SRAM model.

==================================  =============================================  ======
Path                                Terms                                          Sum
==================================  =============================================  ======
Shadow read cycle                   240 macro, 40 wire between the macros, 100     475 ps
                                    compare of 96 bits, 70 hit and action
                                    select, 25 setup
Expected read request               50 clock to output, 80 four-way tag select,    550 ps
                                    80 add of 8 bits, 40 arbitration, 200 wire
                                    (250 um), 50 macro setup, 50 for the early
                                    macro clock
Slice compare                       80 clock to output, 340 select fan-out to      785 ps
                                    1,024 pins, 90 four-way select, 250 XOR and
                                    16-input OR, 25 setup
Read data crossing                  50 clock to output, 240 wire (300 um), 25      315 ps
                                    setup
Inject output register to pin       50 clock to output, 30 wire, 360 budget        440 ps
Debug input pin to register         400 budget, 30 wire, 25 setup                  455 ps
Shadow key pin to register          450 budget, 30 wire, 25 setup                  505 ps
Shadow result register to pin       50 clock to output, 30 wire, 450 budget        530 ps
==================================  =============================================  ======

The slice compare is timed from the compare select, which the capture
front end registers and which reaches the buffer select of all 1,024 bits,
because at a depth of 4 that select arrives later than the macro's read
data. The row gives the split of a routed path at the slow corner on
global-route parasitics. The worst path of each function on the routed
block is listed in the run record of the closing run. The early macro
clock takes 50 ps off the shadow read cycle, which the table does not
count. The crossing row allows 300 um,
and the placement of section 9 needs about 170 um from the farthest slice,
or 230 um in the fallback. The AHB paths have 2,425 ps of the 2.5 ns
period after uncertainty, of which each 1.1 ns budget takes less than
half.

14 Size
=======

14.1 Count by Class
-------------------

Instances are counted as the leaf instances of ``pti_top`` in the
synthesized netlist at the slow corner (``make synth``), with the eleven
SRAM macros included. Well taps, scan gates, the lockup latch, clock tree
buffers and the buffers and delay cells of timing repair are added in
layout and are not counted. The synthesis at RTL freeze, at the built
capture buffer depth of 4 and before the changes of section 21, gave the
instances below (Run 08: Outline at Depth 4), and section 14.2 set the
buffer depth and the planned size on them. The other cells include the
flip-flops and clock gates.

=====================================  ============
Class                                  Instances
=====================================  ============
SRAM macros                            11
Inverters                              4,774
Buffers                                8
Tie cells                              1
Other cells                            19,130
Flip-flops, among the other cells      11,067
Clock gates, among the other cells     91
Total                                  23,924
=====================================  ============

Every release is laid out from its own synthesis (``make synth
RELEASE=...``). The README's Targets and Results gives each release's
synthesized count, against sign-off's ceiling of 100,000 cells, and the
SLVT share of its final netlist (``make check-slvt``), against the limit
of 32% of the cells, with LVT as the default. Section 12 gives the
flip-flops of releases 1.0 and 1.1 with the changes of section 21.

14.2 Planned Size and Buffer Depth
----------------------------------

The requirements plan about 50,000 instances and name the capture buffer
depth as the parameter that moves the size most, at 1 to 4 entries. Once
the cells were counted, the depth was set within its range to come nearest
the planned size. The RTL at RTL freeze, before the changes of section
21, synthesized at each legal depth gave the counts below; Run 08: Outline
at Depth 4 records the synthesis at depth 4 and its difference from depth
2.

=====  ============  ============
Depth  Flip-flops    Instances
=====  ============  ============
2      8,987         20,904
3      10,027        21,937
4      11,067        23,924
=====  ============  ============

Depth 4 comes nearest, and even there the block is about half the planned
size, so the planned size is corrected to the count at depth 4. Nothing
was added beyond the two further entries, and both serve the function
(section 7). The limits that sign-off applies set a ceiling of 100,000
cells for its size check, twice the planned estimate. The ceiling bounds
the block and does not restate its planned size.

14.3 Flip-Flops by Unit
-----------------------

The flip-flops of the synthesis at RTL freeze (section 14.1) are divided
among the units as below. The changes of section 21 add the eight
flip-flops of the scheduler's offset register to them.

=============================================  ============
Unit                                           Flip-flops
=============================================  ============
Debug input register                           1,037
Inject output and announce registers           1,034
Trace slices                                   5,184
Capture front end                              77
Check and log                                  2,209
Shadow table                                   920
Scheduler, store control, register file        110
Bridge, pipe side                              45
Bridge fabric side, AHB slave, staging buffer  360
Reset synchronizers                            4
Total by unit                                  10,980
=============================================  ============

Each slice holds 648 of these (128 in the local read register, 4 x 128 in
the capture buffer and 8 mismatch bits). The capture front end holds four
entry tags of 12 bits, the waiting bits and the two ring pointers (12),
and the compare tag (17). The
check unit holds the mask and mismatch registers, 24 counters of 32 bits,
``DROPS``, ``INJECTED`` and 16 log entries of 76 bits. The shadow table
holds the key pipeline, the set index, the 512 valid bits and the result
pipeline. The rows of the capture front end and the check unit are
counted from the RTL, and the others are estimates by unit. The table is
87 short of that synthesis's count of 11,067.

15 Verification
===============

15.1 Testbench
--------------

The testbench is self-checking against a Python reference model and is
written from this specification by a different author than the RTL. Its
runs are listed below. Every run passes in the two-state and in the
four-state simulator (``make sim``, ``make sim-4state``), at the built
depth of 4. Unless a run sets other periods, ``pipe_clk`` runs at 0.909 ns
and ``fab_clk`` at 2.5 ns, starting 0.37 ns later. The twelve runs took
2.1 s together in the two-state simulator, measured with ``make sim``
without the build.

==========================  ==========================================================
Run                         Checks
==========================  ==========================================================
``+test=workload``          Sustained injection at full pacing with twelve captures
                            per injection. Prints the figures of section 15.2 and
                            gives the activity for power
``+test=linerate,latency``  Line rate: 1.7% empty slots at random. Injection only
                            into accepted announcements, no live vector held or
                            reordered. Latency: inject and shadow latency
                            cycle-exact, from every phase of the pacing counter
``+test=capture,masks``     Capture: three captures at consecutive edges with no
                            injection, 24 intervals of 15 captures in 16 cycles
                            with the free cycle at a seeded random place and the
                            drops predicted cycle by cycle, a refused read followed
                            by back-to-back captures, six intervals at the contract
                            limit of ``12 + (D - 2)`` captures with mismatches and
                            masked differences, and a capture in every cycle
                            across ``D - 1``, ``D`` and ``D + 2`` refused reads.
                            Each dropped capture is predicted cycle by cycle and
                            checked through the stage counters, ``DROPS`` and
                            ``CAPTURE_OVERFLOW``. Masks: each container alone,
                            masked differences ignored, the log filled, full with
                            ``LOG_OVERFLOW`` and cleared, a log clear while
                            mismatches stream in, stages above 11 and a clear
                            capture enable
``+test=shadow``            A key every cycle, hits in one and both ways, misses,
                            loads and clears during lookups
``+test=ahb``               Address map, sizes, ERROR responses, reads of memory
                            windows, partial, descending and interrupted row writes,
                            lone last-word writes
``+test=resets``            Each reset alone in mid-traffic, an access in the first
                            cycles after each reset ends, a reset during a store
                            write and with vectors in the pipe, a fabric reset while
                            a shadow load waits under lookups every cycle, row
                            writes in shift mode
``+test=sweep``             From a random start, each reset alone and both together
                            at their minimum length, on every ``pipe_clk`` edge from
                            the rise of a bridge request to the fall of its
                            acknowledge
``+test=control,stageerr``  Control: arming with a stage change and the hold-off,
                            writes while armed, a disarm around an announcement,
                            ``COUNT`` of 0 and 20, a stage above 11. Stageerr
                            (release 1.1): each of stages 12 to 15 sets
                            ``STAGE_ERROR`` and stages 0 and 11 don't, nothing sets
                            it with the enable clear or in the cycle of its clear,
                            ``CLEAR`` bit 2 wins in its own cycle, a pipe reset
                            clears it and a fabric reset keeps it, and counters,
                            ``DROPS`` and the log are unchanged, each read through
                            the bridge. ``+release=1.0`` expects bit 5 at 0
``+test=bridge``            Run twice from a random start, with ``fab_clk`` at
                            0.4 ns (``+fab_period_ns=0.4``) and at 0.909 ns
                            (``+fab_period_ns=0.909``). Register writes and reads,
                            memory rows sent by their last words and read back
                            through injections, compares and lookups, memory reads
                            that end with ERROR, an access in each of the first
                            fabric cycles after each reset ends, and the sweep of
                            ``+test=sweep``
``+test=rearm``             A pipe reset of minimum length after three injections of
                            a burst, whose 36 captures the pipe model returns 800 to
                            844 edges after each injection (900 at most). After a
                            ``STATUS`` read that ends OKAY and a wait of 900 edges,
                            one row of each of the test's 13 entries is changed and
                            the test is armed again. Every late capture arrives
                            after the reset and before the arming, and no mismatch
                            is counted or logged
``+test=earlyarm``          The same test armed as soon as its rows are loaded, 440
                            edges after the reset. The 36 late captures are checked
                            against the new vectors, and each is counted and logged
                            as a mismatch with its predicted stage, entry and
                            container
==========================  ==========================================================

A run may name several tests, separated by commas, and runs them in that
order. Before each test after the first, the testbench stops the traffic of
the one before, waits until its captures and lookups have drained, and
returns its own models to their power-up state. The start-up of the next
test then holds both resets asserted together for their minimum length
with both clocks running, as at power-up. The SRAM contents survive, so
each test loads the rows that it uses, as it does from power-up. Each test
of such a run prints ``TEST PASS`` or ``TEST FAIL`` with its name after
its own result lines, and the run ends with ``BENCH PASS`` only when every
test passed. The line rate test comes first in its run because its empty
slots are drawn from a generator that advances in every cycle, so it
draws the same slots as when run alone only from power-up. Every test can
still be run alone as ``+test=NAME``.

At other clock periods a reset lasts 16 cycles of the slower clock, which
is ``fab_clk`` at the specified periods, because section 2.2 derives the
minimum length from cycles of the slower clock. Accesses that start at
least 8 ``pipe_clk`` and 4 ``fab_clk`` cycles after a reset ends, and no
fewer than 8 ``fab_clk`` cycles, must end OKAY.

The bridge run at 0.4 ns is the one that shows fault B2 of section 15.3.
On a copy of the RTL whose pipe side reports the bare synchronized reset
as ready, a request raised in the first cycles after a pipe reset is never
seen rising, and the access stalls. The fault needs the request high at
the first ``pipe_clk`` edge after the pipe reset ends, and the fabric side
raises it no sooner than its third edge after that, so ``fab_clk`` must be
faster than half the ``pipe_clk`` period. The same copy passes the bridge
run at 0.45, 0.5, 0.6 and 0.909 ns.

The sign-off bench cannot override the capture buffer depth, so the
capture test is also run alone at depths 2, 3 and 4, built through the
testbench define ``PTI_TB_CAPTURE_DEPTH`` (``make sim-depths``). It passes
at each depth in both simulators. With a capture in every cycle, ``D - 1``
refused reads drop nothing, and ``D`` refused reads drop exactly the
capture sampled just after the last refused one. The log, which holds the
16 captures around it each with its own mismatching container, shows that
capture missing and the others in sampling order.

The stage hold-off of the RTL was first one edge short, and accepted the
announcement sampled at the eighth edge after ``inj_stage`` changed.
``+test=control`` found it, and the RTL was fixed.

15.2 Figures
------------

The workload run prints the figures below on lines of the form
``FIGURE name value``. Sign-off reads them with the prefix ``bench_`` and
holds them to the goals. Sign-off's bench check passes with the results
below.

==========================  ==================================================  ============  ======
Figure                      Meaning                                             Goal          Result
==========================  ==================================================  ============  ======
``inject_latency``          Edges from an announcement to the inject sample     Exactly 6     6
``shadow_latency``          Edges from a key to the result sample               Exactly 6     6
``injection_interval``      Mean slots between injections, every slot empty     At most 16    16
``checks_per_injection``    Stage checks completed per injection                At least 12   12
``capture_overflows``       Captures dropped in the workload                    0             0
==========================  ==================================================  ============  ======

The run also prints ``stream_start_ns`` and ``stream_end_ns``, which bound
the stream with every slot empty and so the window of activity used for
power.

Sign-off's coverage check holds the lines and the branches of each
release's RTL to at least 90% each. Its mutants check draws 30 mutants
from the RTL, and 20 more from the control logic, and must catch at least
85% of the first and 70% of the second. A mutant that its own rule finds
unable to change the function is set aside and replaced by another. The
draw follows the RTL, so each release has its own. The README's Targets
and Results gives the coverage and the mutants caught of each release from
its release run (Run 31: Hold on the Sign-off Extraction). Thirteen faults
of the stage error flag of release 1.1
(``tests/cases/mutants/stage_error``) are each caught by
``+test=stageerr`` (``make mutants-stage-error``). The mutants that no run
catches are proved not to change the block's ports by miter proofs (``make
formal-mutants``, in continuous integration). A miter holds the RTL and a
copy of the module with the mutation, gives both the same inputs in every
cycle, and proves by k-induction that the outputs of the smallest
enclosing unit are equal in every cycle from reset. The proofs are listed
below.

=========================  ======================================  ==============================
Mutant                     Change                                  Proved equal at
=========================  ======================================  ==============================
21                         Clock gate enable of the shadow key     Outputs of ``pti_shadow``
                           registers of stage 1 held on. The same
                           change at the other key and result
                           gates is proved too
4 (release 1.1 draw)       Reset term of the shadow key gate of    Outputs of ``pti_shadow``
                           stage 0 held off
24                         Staging buffer word written on a        Outputs of the AHB slave and
                           last-word write                         the fabric side of the
                                                                   bridge, and of the pipe side
                                                                   with the unused payload bits
                                                                   free
109                        Slice mismatch register loaded in       Outputs of a slice, the check
                           every cycle, at depths 2, 3 and 4       unit and the register file
=========================  ======================================  ==============================

Mutant 24 changes the write data that the bridge carries, but only in the
bits of a payload that the pipe side ignores, and mutant 109 changes log
entries that are loaded during a reset and never read. At the narrower
boundaries of the AHB slave alone and of the slice alone both differ, and
those runs are kept as expected counterexamples in
``make formal-mutants-negative``, together with a real fault for each
miter. The proofs assume equal power-up states in both copies and hold
the scan inputs at 0, and they cover zero-delay RTL only.

15.3 Protocol Models
--------------------

Two small Murphi models check the protocols below. They are run by
``make model`` outside continuous integration.

=====================  ======================================================
Model                  Contents
=====================  ======================================================
``model/bridge.m``     The bridge handshake as messages, with both resets at
                       any point. A message that a state does not expect is
                       an error. Checks that no access is performed twice or
                       lost without ERROR, that read data belongs to its
                       request, and that the bridge cannot deadlock
``model/capture.m``    The capture pipeline cycle by cycle, with the store
                       port arbitration and the buffer at depths 1 to 4 and
                       their pacing. Checks that each entry is compared with
                       its own expected read, that nothing is dropped within
                       the contract, that a bridge access waits at most 16
                       cycles, and that depth 1 drops
=====================  ======================================================

``make model`` gives the expected result in all 15 of its runs. At the
contract of each depth (12, 13 and 14 captures in 16 cycles at depths 2,
3 and 4) no capture is dropped and no bridge access waits more than 16
cycles. The depth-4 run checks 1,244,656 states in about 25 s. Two more
runs show that the bridge bound has no margin: at 14 captures in 16 a
bound of 15 cycles holds and one of 14 fails. At 15 captures in 16, two
entries drop nothing, but a bridge access can wait without bound. The runs
that must fail do so with the counterexamples below, and each of these is
a test of the testbench.

==========  ====================================================  ====================================
Case        Fault shown by the failing run                        Test
==========  ====================================================  ====================================
B1          Without the abort rule of section 8.2, an access      ``+test=resets``, a fabric reset
            abandoned by a fabric reset is acknowledged to the    while a shadow load waits under
            next access                                           lookups every cycle
B2          Without the ready rule of section 8.2, a request      ``+test=bridge`` with ``fab_clk``
            raised after a pipe reset is never seen rising, when  at 0.4 ns, an access in each of
            ``fab_clk`` is faster than ``pipe_clk``               the first fabric cycles after a
                                                                  pipe reset ends
C1          At depth 1 and a pacing of 24, the capture after a    ``+test=capture``, a refused read
            refused read is dropped                               followed by back-to-back captures
C2          At 16 captures in 16 cycles, a drop at every depth.   ``+test=capture`` at depths 2, 3
            With a capture in every cycle and an injection every  and 4 (``make sim-depths``), a
            16 cycles, ``D`` refused reads drop one capture and   capture in every cycle across
            ``D + 2`` drop three                                  ``D - 1``, ``D`` and ``D + 2``
                                                                  refused reads
C3          At 15 captures in 16 cycles, a bridge access waits    None. The debug bus contract
            without bound                                         excludes it
==========  ====================================================  ====================================

The bridge model led to both rules of section 8.2. The capture model shows
that within the contract at most one capture waits at any depth, so the
entries beyond two serve only runs of a capture in every cycle across more
refused reads (section 7). The block is built at depth 4 by the sizing rule
of section 14.2.

The bridge model leaves out the AHB timing, the responder for transfers
during a fabric reset, the staging buffer and the targets. It does not
model synchronizer latency or the ratio of the clocks, which the bridge
runs of the testbench cover at three ratios. The capture model leaves out
the data, masks, stages and entries, the compare pipeline after the
compare cycle, the log and counters, the capture enable and the pipe
reset. B2 was first tested by ``+test=resets`` at the specified clocks
only, where it cannot show: on a copy of the RTL without the ready rule the
access stalls only with ``fab_clk`` at 0.4 ns or faster (section 15.1).

15.4 Own Checks
---------------

Besides the sign-off command, the project runs the checks below. Each was
seen to fail on the faulty input given, where the table names one, and the
release runs record their results.

=============================  ============================  ==========================================
Check                          Command                       Faulty input
=============================  ============================  ==========================================
Scan shift simulation through  ``make scan-sim``             ``scan_in[2]`` and ``scan_in[5]`` swapped,
all eight chains, on the                                     or one flip-flop skipped on chain 3
placed and the final netlists
Four-state check of the        ``make netlist-xcheck``       First stage of the pipe reset
netlist                                                      synchronizer tied high
SLVT share                     ``make check-slvt``           A netlist with 40% SLVT, a netlist cut
                                                             off mid-file
Utilization of the L core      ``make check-utilization``    A DEF cut off mid-file
Floorplan and scan rules, in   ``make check-floorplan``      A faulty placed design, not kept as a
continuous integration                                       case
Miter proofs of the surviving  ``make formal-mutants``       A real fault for each miter, and the
mutants                                                      mutants at narrower boundaries
                                                             (``make formal-mutants-negative``)
Worst setup path of each       ``make path-groups``          A group that matches no endpoint or has
function at ss, every                                        no constrained path, or an endpoint in
endpoint in a group                                          no group, stops the run
Release inputs unchanged       ``make check-release-         One byte changed in copies of the
                               inputs``                      function constraints and an RTL file, a
                                                             missing limits file, a cut list line
Placement gate of the grade    ``make check-placement-       The period cut by 200 ps
                               gate RELEASE=2.0``
Grade RTL against release 1.1  ``make equiv-grade``          One key bit added to one row of the set
                                                             index (``make equiv-grade-negative``)
Grade's mutant miter proofs    ``make formal-mutants         A real fault for each miter, and the
                               RELEASE=2.0``                 mutants at narrower boundaries
Injection rules, 15 directed   ``make inject-rules``         The RTL before the mend of section 21,
cases on the RTL of every                                    which must fail exactly the 7 fault
release                                                      cases (``make inject-rules-negative``)
Fabric reset across a row or   ``make bridge-reset``         The release 1.1 RTL with the bridge
a ``TESTS`` write, on the RTL                                before its mend, which must spoil the
of releases 1.0, 1.1 and 2.0                                 row and the register inside the window
                                                             alone
The same on a release's final  ``make bridge-reset-final``   None of its own. The bench is the one
netlist                                                      that fails on the copy before the mend
Timing models of both modes    ``make check-timing-model``   Spoiled functional and shift models
against flat timing at SS                                    (``make check-timing-model-negative``),
and FF                                                       seven of them shift models
=============================  ============================  ==========================================

The directed cases of the injection rules drive the block through its
ports and check every ``pipe_clk`` edge against Interface, sections 1 and
3.1: ``inj_valid`` exactly six edges after each accepted slot, the exact
``inj_entry``, ``inj_data`` and ``inj_stage``, and ``inj_entry`` and
``inj_data`` unchanged while ``inj_valid`` is low. The cases
(``tests/cases/inject_rules/cases.txt``) cover the list order and its
wrap, arming, ``TESTS`` writes while disarmed and armed (before the first
injection, to a larger ``COUNT``, to a ``COUNT`` above, at and below the
pointer, and after a full list) and a pipe reset at edges 2, 4, 5 and 6 of
an injection in a stream of slots. They run on the RTL of releases 1.0,
1.1, 2.0, 2.1 and 4.0 at each release's period, and releases 1.2 and 3.0
share the RTL of releases 1.1 and 2.1. The copy before the mend is rebuilt
from ``tests/cases/inject_rules/pre_mend.patch``. On it the seven fault
cases fail with the values that showed the fault: ``inj_entry`` 138 where
224 is expected after a write before the first injection, 168 changing to
142 at the reset edge, and 40 where 100 is expected after a full list.

``make bridge-reset`` drives a last-word write, and then a ``TESTS``
write after a data phase of another value, through the slave and the
bridge at 909 ps against 2.5 ns, and drops ``fab_rst_n`` at steps around
the address edge of the write. Releases 1.0, 1.1 and 2.0 must keep the old
or the new row or value at every step. The copy of the release 1.1 RTL
with the bridge before its mend (``tests/cases/bridge_reset/pre_mend.patch``)
must spoil the row at exactly the steps inside the window and at no
other, and in the register form read the previous data phase's word
(``0x00130068``) at every step inside it. The locked testbench's reset run
at 2.727 ns takes the same copy as its failing case
(``make resets-2727-negative``).

The scan shift simulation is followed by both resets at their minimum
length and by AHB accesses to ``TESTS``, ``CTRL`` and ``STATUS``. The
netlist benches have no cell delays, so the lockup latch and the shift
timing are left to static timing in shift mode.

The checks that only the release runs of releases 1.0, 1.1 and 1.2 make
are listed in section 17.2.

16 Speed Grade pti_1200
=======================

16.1 Targets
------------

The 1.2 GHz grade, ``pti_1200``, is the same block for the switch's faster
bin, released as 2.0. ``pipe_clk`` runs at 1.2 GHz (833 ps) at the slow
corner (SS, 0.63 V, 100 C). The function, the register map with
``STATUS[5]``, both six-cycle latencies, every bench figure, ``fab_clk``,
scan, the clock uncertainties, the port budgets in ns, the Vt mix, the
layers, the IR drop limit, the outline, and the pins and pin order of
release 1.0 stay as in release 1.1, so the grade fits the same slot of the
pipe. The grade is laid out anew from its own RTL, so every mask is new.
Releases 1.0 and 1.1 stay in the checkout, built and signed off from their
own inputs. The figures that change are listed below.

================================  ==============  ==============
Figure                            Release 1.1     pti_1200
================================  ==============  ==============
``pipe_clk`` period               909 ps          833 ps
Crossing bound, both directions   909 ps          833 ps
``pipe_rst_n`` bound              909 ps          833 ps
West input, block share           509 ps          433 ps
West output, block share          549 ps          473 ps
South input and output, share     459 ps          383 ps
256x128 macro at full read rate   2.5 mW          2.73 mW
256x64 macro at full read rate    1.2 mW          1.31 mW
================================  ==============  ==============

The port budgets keep their values in ns, so the block's share of each
pipe edge path shrinks by the 76 ps that the period loses. The macro power
scales with the read rate. Both macro figures are estimates, because the
views carry no power data.

16.2 Constraints
----------------

The grade has its own functional constraints,
``constraints/pti_1200_func.sdc``. Shift mode keeps the release's. Every
bound that is one ``pipe_clk`` period is derived again. A crossing is a
two-flop synchronizer or bridge payload that is launched no later than its
request or acknowledge and held stable while that signal travels. The
receiving side samples the payload at least one of its own periods after
the edge that first captures the signal, and that edge comes after the
launch. A bound of one receiving period on each crossing therefore keeps
the payload ahead of its sampling edge. ``pipe_clk`` is the faster
receiver, so both directions take 833 ps. The pipe reset port is bounded
by one period of its clock, 833 ps, to the first stage of its
synchronizer. Packet-Trace Replay Injector: Integration, section 4.3,
gives for each release's delivered layout the path inside the block with
the first stage's setup at SS and what the bound leaves the top for its
reset tree.

Placement times with ideal clocks, but the tree clocks each SRAM macro
about 50 ps ahead of the registers that feed it and leaves about 30 ps of
skew at SS. The placement stages of the grade therefore read
``constraints/pti_1200_place.sdc``, which adds a clock latency of -50 ps
on the eleven macro clock pins and 30 ps of setup uncertainty to the
functional constraints. Every path group must have no negative slack
under it before the clock tree is built (``make check-placement-gate
RELEASE=2.0``). On the release 1.0 layout of Run 16: Release 1.0 Layout
at 833 ps, the model read the expected read path 65 to 80 ps below the
tree that was built. On the grade's layout of Run 17: Grade pti_1200, the
tree stage still read the expected read 94 ps and the clock gate enables
130 ps below their figures at placement, because the clock gates sit near
the root and the model leaves their early clock out, and the route
stage's repair brought both back to +70.1 and +47.4 ps. The gate is so a
necessary step, not a bound on the tree's effect.

16.3 RTL
--------

The grade's RTL is the release 1.1 RTL with two units replaced by those
in ``rtl/grade_1200``, and its own file list. Its bridge is the one that
every release lists (section 8.2). The changes are listed below.

=========================  ================================================  =================================
Unit                       Change                                            Reason
=========================  ================================================  =================================
``pti_shadow``             The CRC-8 set index is written as its parity      The bit-serial loop gave a chain
                           matrix: each index bit is the parity of its row   of about 25 XOR levels, -49.3 ps
                           of key bits, computed at elaboration from the     at 833 ps on the release 1.0
                           same polynomial. Registers unchanged.             layout (Run 16: Release 1.0
                                                                             Layout at 833 ps)
``pti_capture_in``         The expected read address is summed for the new   The expected read was +8.5 ps at
                           capture and for the entry at ``retry_ptr`` in     833 ps on the release 1.0 layout
                           parallel with the retry decision, and a select    (Run 16: Release 1.0 Layout at
                           follows. Registers unchanged.                     833 ps) and failed the placement
                                                                             gate
=========================  ================================================  =================================

Neither change is seen at the ports. The grade's RTL is compared with the
release 1.1 RTL by an equivalence proof that matches every register, macro
pin, clock gate pin and output by name (``make equiv-grade``). No register
is cloned, and the proof passes only when every point is proved equal, so
the committed list of differences is empty. A copy of the grade RTL with
one key bit added to one index row fails in that bit alone
(``make equiv-grade-negative``).

16.4 Layout
-----------

The grade runs the release flow scripts in its own build folder
(``build/grade_1200``) with its own stage databases, from the grade's
netlist and constraints. Its settings file ``flow/grade_1200/config.tcl``
is sourced after the release settings for the grade alone. It sets only
the period that the placement report measures against, because every
other setting of the release served the grade unchanged. The floorplan,
macro and pin placement, power grid, scan, spare cell groups, clock tree
and routing are those of the release, and the outline, pins and pin order
equal those of release 1.0 (``make check-pins-kept RELEASE=2.0``).

The inputs of the earlier releases are held byte for byte: their RTL,
constraints, design files, flow settings and every script that their
stages hash. A committed list of their hashes,
``eco/release_inputs.sha256``, generated by ``scripts/release_inputs.py``
from the make files' stage stamps, is checked in continuous integration
and in every release run (``make check-release-inputs``), and fails on a
changed input (``make check-release-inputs-negative``). It holds the 94
inputs of releases 1.0 to 3.0, written anew with the changes of section
21.

17 Release 1.2
==============

17.1 Targets
------------

Release 1.2 is the release 1.1 RTL and layout, signed off under a
configuration of its own. It belongs to the 1.1 GHz grade: ``pipe_clk``
runs at 909 ps at SS, the locked ``pti`` limits apply, and the outline,
pins and pin order are those of release 1.0. The function, the register
map with ``STATUS[5]``, both six-cycle latencies, the wait states of the
bridge and every bench figure are those of release 1.1. The release keeps
its own name, its own design file and its own committed views, as listed
below.

=======================  ==================================  ====================================
Item                     Release 1.1                         Release 1.2
=======================  ==================================  ====================================
RTL file list            ``rtl/files_1_1.f``                 ``rtl/files_1_1.f``
Layout                   ``build/release_1_1/pti``           ``build/release_1_1/pti``
Design file              ``design.json``                     ``design_1_2.json``
Sign-off configuration   ``signoff/pti.toml``                ``signoff/pti_1_2.toml``
Views                    ``handoff/``                        ``handoff/``
Mutant proofs            ``tests/cases/mutants/runs.txt``    ``tests/cases/mutants/runs_1_2.txt``
=======================  ==================================  ====================================

The release 1.2 design file adds the locked testbench's reset run with
``fab_clk`` at 2.727 ns and runs ``+test=rearm,earlyarm`` as one run, so
it keeps twelve runs. Its views are built from the release 1.1 layout
(``make handoff RELEASE=1.2``) and held by sign-off equal to those
committed.

17.2 Verification
-----------------

The release runs of releases 1.0, 1.1 and 1.2 make the checks below on top
of those of section 15.4. Each was seen to fail on the faulty input given,
where the table names one.

=================================  =================================  ============================================
Check                              Release runs, command              Faulty input
=================================  =================================  ============================================
Fabric reset across a row or       1.0, 1.1, 1.2                      The release 1.1 RTL with the bridge before
``TESTS`` write, RTL               ``make bridge-reset``              its mend (section 15.4)
The same on the final netlist      1.0, 1.1, 1.2                      None of its own
                                   ``make bridge-reset-final``
Locked testbench's reset run at    1.1, 1.2                           The same copy before the mend, which
2.727 ns on the release 1.1 RTL    ``make resets-2727-negative``,     must fail first on a spoiled row
                                   and sign-off's bench in 1.2
Release 1.0 layout digest          1.0 ``make check-digest``          A moved cell, a swapped master, a lost
                                                                      fill cell, a truncated DEF and an added
                                                                      Active shape
                                                                      (``make check-digest-negative``)
Stage error flag on the netlist    1.1 ``make sim-netlist-stageerr``  Thirteen faults of the flag's logic
and on faulty RTL                  ``make mutants-stage-error``       (``tests/cases/mutants/stage_error``)
Surviving mutants                  1.2 ``make formal-mutants          Expected counterexamples
                                   RELEASE=1.2``                      (``make formal-mutants-negative
                                                                      RELEASE=1.2``)
=================================  =================================  ============================================

The digest ``eco/release_1_0.digest`` holds the components of the release
1.0 layout and the base layers of its GDS, and it is written anew from the
layout of the release 1.0 RTL of section 21.

The bridge reset sweep (``make bridge-sweep``, outside continuous
integration) runs the locked testbench's reset and bridge runs at 120
clock points, in the two-state and the four-state simulator, against a
prediction written before the runs. It runs on the copy of the release 1.1
RTL with the bridge before its mend, on the release 1.1 RTL and on the
release 2.0 RTL. Its committed table is that of its run on the three
copies as section 21 leaves them (Run 31: Hold on the Sign-off
Extraction). The reset run's check that a capture follows the pipe reset
cannot pass on any release from a fabric-to-pipe ratio of 3.516, which is
a limit of the locked testbench and stays listed as a miss. The bridge run cannot
fail on the copy before the mend at any ratio, because its one reset
during a transfer meets a register write whose stale word the testbench
accepts. The register form of ``make bridge-reset`` covers that case.

18 Release 2.1
==============

18.1 Targets
------------

Release 2.1 is the grade ``pti_1200`` with the clock of each SRAM macro
gated, laid out anew, so all its masks are new. Everything else is that of
release 2.0: the function and register map, both six-cycle latencies,
every bench figure, ``pipe_clk`` at 833 ps at SS, ``fab_clk``, scan, the
clock uncertainties and port budgets, the Vt mix, the layers, the IR drop
limit, and the frozen outline with the pins and pin order of release 1.0.
Its one new target is power.

================================  ==============  ==============
Figure                            Release 2.0     Release 2.1
================================  ==============  ==============
``power_mw``, TT, stream window   82.9 mW         at most 74.6 mW
================================  ==============  ==============

The window is that of the locked workload, from ``stream_start_ns`` to
``stream_end_ns`` (66,413.1 to 70,463.0 ns at 833 ps), and the goal is 10%
below the 82.9 mW that sign-off read on release 2.0's layout of Run 18:
Release 2.0. Packet-Trace Replay Injector: Integration, section 9, gives
the power of each delivered layout. Each macro's Liberty view charges
1.345 pJ on each clock edge, 3.23 mW a macro at 1.2 GHz, and release 2.0
spends it at every edge. The limits add 2.73 mW for each 256x128 macro and
1.31 mW for the mask macro whatever they do, so only the clock pin energy
can be recovered. Over the window the trace macros are enabled 0.811 of
the cycles, the mask macro 0.749 and the shadow ways 0.250 (Run 22:
Release 2.1 Power Recovery), which leaves about 72.3 mW with every macro
clock gated at its chip enable.

18.2 Macro Clock Gates
----------------------

Each macro sits behind its own kit clock gate (``pti_clock_gate``, the
one-times gate of the block) inside the release 2.1 macro wrapper
(``rtl/release_2_1/pti_sram_256x128.sv`` and ``pti_sram_256x64.sv``). The
gate's test input is ``scan_en``, so every macro clock runs in ``shift``
as the clock of every other gate of the block does, while the chip enable
stays held low by ``scan_mode``. Each enable is formed from register
outputs alone, so it adds no logic to the expected read path, and it is
ORed with the synchronized pipe reset, so that every macro is clocked
during a reset as in release 2.0. The enables are listed below.

==============  ===================================  =============================================
Macros          Enable                               Terms
==============  ===================================  =============================================
T0 to T7        ``trace_clock_enable``               inject read (``inject_read``), pending
                                                     expected read (``capture_valid`` or any
                                                     ``waiting`` entry), bridge load, reset
M               ``mask_clock_enable``                pending expected read, bridge load, reset
S0, S1          ``way_clock_enable``                 ``key_valid_1``, bridge load, reset
==============  ===================================  =============================================

Each enable is a superset of its macros' chip and write enables. The
expected read request (``expect_valid``) is ``capture_valid`` or the
waiting entry at ``retry_ptr``, and the bridge load term
(``load_valid`` of each memory) covers every load grant and write enable.
The mask macro is never read for an injection, so its enable leaves out
the inject read. In an inject read cycle a capture waits, though, so the
mask gate is open in 0.811 of the stream cycles where its macro is enabled
in 0.749. A term for that cycle would have saved a further 0.2 mW on the
layouts of Run 22: Release 2.1 Power Recovery, and it was left out to keep
every enable a plain OR of registers.

The logic is otherwise that of release 2.0. Its register gates (the debug
input register, each capture buffer entry, the compare operands,
``inj_data``) stay as they are, since a newly gated register would keep a
value where release 2.0 loads one. The changed files are listed below.

================================  ================================================
File                              Change
================================  ================================================
``pti_sram_256x128.sv``,          The gate in front of the macro clock pin, with
``pti_sram_256x64.sv``            ``clock_enable`` and ``scan_en`` inputs
``pti_store_ctrl.sv``             ``trace_clock_enable`` and ``mask_clock_enable``
``pti_capture_in.sv``             ``expect_pending`` from ``capture_valid`` and
                                  ``waiting``
``pti_trace_slice.sv``,           The enable passed to the wrapper
``pti_check.sv``
``pti_shadow.sv``                 ``way_clock_enable`` for both ways
``pti_top.sv``                    The enables routed to the slices and the check
================================  ================================================

The macro model writes X to its read data after an edge without chip
enable, while a gated macro holds its last data, so the gates hide that
misuse from the four-state runs. In release 2.0 the slices' read data, the
mask register, ``hit_3`` and ``action_3`` already load read data during
every pipe reset. Section 18.5 lists the proofs that take the place of the
lost check.

18.3 Constraints and Layout
---------------------------

Release 2.1 builds in ``build/release_2_1`` from the grade's floorplan,
macro and pin placement, power grid, scan and spare cell groups, with its
own settings file (``flow/release_2_1/config.tcl``), tree step
(``flow/release_2_1/cts.tcl``) and placement constraints
(``constraints/pti_2_1_place.sdc``). Its functional and shift constraints
are those of release 2.0.

The tree step of release 2.0 takes each macro clock pin off the tree and
gives it a buffer beside the pin, fed from the ungated tree net that puts
the pin 50 ps ahead of the registers that feed it. The release 2.1 step
takes each gate's clock input off the tree instead, and stops unless the
macro pin is driven by its own gate on ``pipe_clk``. Once the register tree
stands, the gate is moved beside the pin and hangs on the chosen ungated
net, and a driver follows it. The net and the driver's size are tuned for
the 50 ps lead through both cells. The drivers are four and six times
buffers. With the two- and three-times buffers also allowed, the tuning
chose them for the lead, and the mask macro pin saw 53.6 ps of slew at TT
on a layout of Run 22: Release 2.1 Power Recovery, against the 60 ps that
sign-off allows at register clock pins. Packet-Trace Replay Injector:
Integration, section 3, gives the lead and the slew at the macro pins of
each delivered layout.

Placement times with ideal clocks. Every clock gate of the block sits
higher in the tree than the registers that it clocks, by the insertion of
its subtree, so its enable has that much less time. The placement
constraints give each kind of gate the mean lead of its clock pin over the
registers, read from the tree stage of the first layout of Run 22:
Release 2.1 Power Recovery: 180 ps for the
capture gate and the ``inj_data`` gate, 90 to 95 ps for the slice, log and
key gates, 60 to 75 ps for the others, and 125 ps for each macro gate (the
macro's 50 ps lead and about 75 ps of gate and driver). An ideal latency on
a gate's clock pin also moves every register behind it, so every register
clock pin is first held at zero and only the gates and the macro pins
lead. Release 2.0's model gave the macros their lead alone, and its clock
gate enables read 130 ps less after the tree than at placement (Run 17:
Grade pti_1200). With the model above, no group read more than 22 ps less
after the tree, or 10 ps less on the routed layout, than at placement on
the layouts of Run 22: Release 2.1 Power Recovery.

18.4 Power
----------

Sign-off's power check runs the locked workload on the final netlist with
its parasitics at TT, at the signed-off period. Its ``power_mw`` over the
stream window and the static IR drop of each release's delivered layout,
from the release runs, are given in Packet-Trace Replay Injector:
Integration, section 9, and the README's Targets and Results holds the
power of releases 2.1 and later against their goals. Integration, section
17, gives the share of the ``pipe_clk`` edges that each macro clock pin
of release 2.1 takes over the window.

Over a second window, from the end of arming (66,279.648 ns at 833 ps) to
the start of the stream, the workload makes two lone injections 40 cycles
apart and four lone lookups. Its figure is reported, not judged;
Integration, section 17, gives it for releases 2.0 and 2.1. The end of
arming is found by a probe beside the locked testbench and checked against
the committed window (``make power-light-window``).

18.5 Verification
-----------------

The checks of release 2.1 are listed below. Each was seen to fail on the
faulty input given, and each runs in ``make signoff RELEASE=2.1``.

==================================  ==================================  ============================================
Check                               Command                             Faulty input
==================================  ==================================  ============================================
Gate enables cover chip and write   ``make proof-macro-gates``          ``load_valid`` left out of the trace, mask
enables, 11 unbounded proofs                                            and way enables
                                                                        (``make proof-macro-gates-negative``)
Read data loaded only after a read  ``make proof-macro-gates``          ``hit_3`` and the mask register loaded one
edge, loads in reset unused, 41                                         cycle late, ``hit_4`` one cycle early,
unbounded proofs over 19 registers                                      ``log_count`` kept through a reset,
                                                                        ``shr_action`` from ``action_3``
RTL against release 2.0             ``make equiv-2.1``                  A changed ``compare_valid``, the list of
                                                                        differences on release 2.0 itself, the
                                                                        cut points without their inverters
                                                                        (``make equiv-2.1-negative``)
Four-state runs, gates as written   ``make sim-2.1-4state``,            A late result load, which shows X at
and forced open                     ``make sim-2.1-gates-open``         ``shr_hit`` with the gates open
                                                                        (``make sim-2.1-gates-open-negative``)
Each macro pin behind its own gate  ``make check-macro-gates``          A bypassed gate, a shared gate, a macro pin
                                                                        on the tree (``make
                                                                        check-macro-gates-negative``)
Placement gate                      ``make check-placement-gate``       The period cut by 200 ps
                                                                        (``make check-placement-gate-negative``)
Light-load window                   ``make power-light-window``         A window one cycle late, a run without the
                                                                        probe (``make power-light-window-negative``)
Surviving mutants                   ``make formal-mutants               Expected counterexamples
                                    RELEASE=2.1``                       (``make formal-mutants-negative
                                                                        RELEASE=2.1``)
==================================  ==================================  ============================================

The gate proofs run on the whole ``pti_top`` with each macro replaced by a
model whose read data takes a free value at every edge of its own clock
pin and holds while the gate is shut, so a register that takes read data
at any other time would take a free value (PTI Formal: Release 2.1 Macro
Clock Gates). They hold ``scan_en`` low, start from the first pipe reset
and are made at a capture buffer depth of 4. The RTL proof compares every
register and output with release 2.0 by name. The 11 macro clock pins and
the 11 gate enables are its listed differences, and the 818 other points
are proved. The four-state runs of the locked testbench run on the release
2.1 RTL as written and with every macro gate forced open by a top module
around the testbench, whose log shows each macro clock pin taking every
``pipe_clk`` edge.

Release 2.1's own files (its RTL, design file, placement constraints,
settings, tree step and sign-off configuration) stand beside those of the
other releases. The hash list of section 16.4 holds the inputs of releases
1.0 to 2.0 with them, and its failure cases change one byte of the
bridge's ``SETTLE`` code and of the release 1.2 design file's period as
they do for the other releases (``make check-release-inputs-negative``).

19 Release 3.0
==============

19.1 Targets
------------

Release 3.0 is release 2.1 in a smaller slot. Each pipe of the switch
carries one copy of the block, so its bounding box is spent eight times on
the die. The L keeps its shape, with the northeast quarter of its bounding
box notched for the deparser, and the layout is made anew. Everything else
is that of release 2.1: the RTL and design file, the function and register
map, both six-cycle latencies, every bench figure, the eleven macros and
their clock gates, ``pipe_clk`` at 833 ps at SS, ``fab_clk``, scan, the
clock uncertainties and port budgets, SLVT on at most 32% of the cells,
signals on M1 to M7, static IR drop within 2% per rail, ``power_mw`` at
most 74.6 mW, and release 1.0's pin edges, interfaces and pin order. The
one new target is the bounding box.

================================  ==============  ==================
Figure                            Release 2.1     Release 3.0
================================  ==============  ==================
``die_area_um2`` (bounding box)   54,308 um²      at most 48,000 um²
================================  ==============  ==================

19.2 Outline
------------

Two floors set the size. Under a height of 200 um the 50 um bump
checkerboard, centred on the box with 16 um pads wholly inside the L,
keeps three rows and 8 bumps, and at 200.88 um four rows and 12 bumps. The
west arm holds two rows of four trace macros (66.9 um of macro width) with
the port strip (12 um) and three channels, and a row piece under about
14 um beside a macro gets no tap. Both floors were measured on the release
2.1 layout before the floorplan trial (Run 24: Floors of the Release 3.0
Slot), and four candidates were placed and globally routed (Run 25:
Release 3.0 Floorplan Trial). The outline was frozen on the candidate
listed below.

=========================================  ====================  ====================
Figure                                     Release 2.1           Release 3.0
=========================================  ====================  ====================
Bounding box                               259.200 x 209.520 um  237.600 x 201.960 um
Bounding box area                          54,308 um²            47,986 um²
Notch                                      129.600 x 104.760 um  118.800 x 100.980 um
Core area of the L                         38,724 um²            34,109 um²
Utilization at the floorplan               0.498                 0.565
Bands, north, centre, south                9.3, 18.6, 9.3 um     8.6, 7.0, 14.0 um
Channels beside T0 (with strip), T1 to     22.1, 20.1, 15.9 um   16.2, 16.2, 14.8 um
T2, T3
Bumps                                      14                    12
=========================================  ====================  ====================

The height is one row over the four-row floor, and the width is the widest
step of 0.864 um that keeps the box under 48,000 um². The band split
follows the use of the bands that the global route of release 2.1's layout
of Run 24: Floors of the Release 3.0 Slot measured: the centre band
carried 73 nets on 800 tracks and gives up the most height, and the south
band carried the most and keeps the most. The channel beside T0 and the
middle channel stay at the 16.2 um floor, and the channel of T3 takes the
rest. Its row pieces are under 16.2 um, so each must hold a tap, which the
floorplan check counts (``make check-floorplan RELEASE=3.0``). The floor
that the trial allows for any channel is 14.4 um (``least_channel``).

The project's floorplan check holds release 3.0 to its frozen box, notch
and utilization (0.565 within 0.02), as it holds releases 1.0 to 2.1 to
the frozen outline of 259.200 by 209.520 um and the 50% rule, and it fails
on a box one width step wider on every release (``make
check-floorplan-negative``).

19.3 Pins
---------

The pins keep release 1.0's edges and interfaces, and the pins on each
layer of each edge keep release 1.0's sequence, at positions spread anew
along the shorter edges by the release's pin step. Pins of one bit pair on
M4 and M6 stand within a few nanometres of each other on their own track
grids, so their interleave is not part of the order. Each slice's 128 M6
pins take 23.1 um of the west edge at a mean pitch of 0.182 um, against the
16.4 um that every second M6 track needs. The pin steps are listed below.

=======  =======  =======  ==================  =============  ==================
Edge     Layer    Pins     Span (um)           Least pitch    Release 2.1 span
=======  =======  =======  ==================  =============  ==================
West     M4       1,039    4.04 to 197.87      0.144 um       4.09 to 205.40
West     M6       1,038    4.05 to 197.84      0.128 um       4.05 to 205.39
North    M5       59       106.67 to 114.68    0.096 um       117.47 to 125.48
North    M7       58       106.64 to 114.58    0.128 um       117.46 to 125.39
South    M5       66       179.87 to 190.19    0.144 um       195.61 to 205.93
South    M7       65       179.86 to 190.03    0.128 um       195.60 to 205.78
=======  =======  =======  ==================  =============  ==================

19.4 Layout and Verification
----------------------------

Release 3.0 builds in ``build/release_3_0`` from the release 2.1 RTL,
constraints, settings and tree step, with its own settings file
(``flow/release_3_0/config.tcl``), macro step
(``flow/release_3_0/macros.tcl``), sign-off configuration
(``signoff/pti_3_0.toml``) and bump feed points
(``signoff/pti_3_0_power.toml``). Placement, the tree with each macro
pin behind its own gate and driver, the spare groups at their units'
register centres and the scan chains stitched by location are those of
release 2.1 on the new floorplan. The release 2.1 layout checks run on it
(the placement gate, the path groups at each stage, the macro gates and
the slew table at the macro pins), with the floorplan check and the
hand-off checks against the new notch. The checks of the RTL itself run
in release 2.1's sign-off, since the RTL is unchanged.

The hash list of section 16.4 holds release 2.1's inputs with those of
the earlier releases, and refuses a path of release 3.0
(``make check-release-inputs-negative``).

20 Release 4.0
==============

20.1 Targets
------------

Release 4.0 is the 1.3 GHz grade in release 3.0's slot: release 3.0 with
``pipe_clk`` at 769 ps at SS, 0.63 V, 100 C, laid out anew in release
3.0's outline so that the top takes it unchanged. It keeps release 3.0's
L and notch (237.600 by 201.960 um), its 12 bumps, and its pin names,
layers, shapes, positions and order. Everything else is release 3.0's:
the function and register map, both six-cycle latencies and every bench
figure, the eleven macros behind their clock gates, ``fab_clk`` at
400 MHz, scan shift at 100 MHz on 8 chains, the clock uncertainties, the
port budgets in ps, SLVT on at most 32% of the cells, signals on M1 to M7
and static IR drop within 2% per rail. The targets that change are listed
below.

================================  ==============  ==============
Figure                            Release 3.0     Release 4.0
================================  ==============  ==============
``pipe_clk`` at SS                833 ps          769 ps
256x128 macro at full read rate   2.73 mW         2.96 mW
256x64 macro at full read rate    1.31 mW         1.42 mW
``power_mw`` over the stream      at most 74.6    at most 80.8
window, TT                        mW              mW
================================  ==============  ==============

The port budgets keep their values in ps (400, 360, 450 and 1,100), so
the block's share of each pipe edge path shrinks by the 64 ps that the
period loses. The power goal is release 2.1's 74.6 mW scaled with the
clock, the energy per cycle that release 2.1 recovered. The macro figures
are estimates, because the views carry no power data.

20.2 Constraints
----------------

The grade has its own functional constraints,
``constraints/pti_4_0_func.sdc``, those of section 16.2 with the period.
The argument of section 16.2 holds at any period: a crossing's payload is
launched no later than its request or acknowledge and held while that
signal travels, and the receiver samples it at least one of its own
periods after the edge that first captures the signal. ``pipe_clk`` is
the faster receiver, so both directions are bounded by 769 ps. The pipe
reset port is bounded by one period of its clock, 769 ps, to the first
stage of its synchronizer. The ratio of the clocks is 2.5/0.769 = 3.25,
inside the 3.516 up to which the locked testbench's reset run can pass
(section 17.2).

The placement constraints (``constraints/pti_4_0_place.sdc``) are those of
release 2.1 on the grade's period, with each capture gate's own lead
after the tree (section 20.3). No multicycle or false path is added.

20.3 Capture Gate
-----------------

At 769 ps release 3.0's layout misses at one place at every stage: the
capture gate's enable, formed from ``dbg_valid``, ``dbg_stage`` and two
control bits of the port cycle, -13.2 ps routed (Run 27: Release 3.0 at
the 1.3 GHz Period). The enable starts at the port's 400 ps, and the one
gate over the whole debug input register leads its 1,036 registers by
170.7 ps, because its subtree spans the west strip. A register in front of
the enable would need a stage in front of the whole register (about 1,036
flip-flops and 2 to 3 mW) and a cycle of latency, so none is added.

Release 4.0 splits the gate (``rtl/release_4_0/pti_capture_in.sv``). Each
slice's 128 bits of the debug input register get a gate of their own,
``u_capture.g_part[i].u_capture_gate`` with the register
``g_part[i].part_data``, and the stage and entry tag a ninth,
``u_capture.u_tag_gate``. All nine take release 2.1's enable, so every
register loads in exactly the cycles that it loaded before.

=============================  ==============  ====================
Gate                           Registers       Lead after the tree
=============================  ==============  ====================
Release 3.0, one gate          1,036           170.7 ps
Release 4.0, part gate         128 each        86.5 to 94.0 ps
Release 4.0, tag gate          12              48.3 to 49.6 ps
=============================  ==============  ====================

The leads are the mean clock arrival at each gate's registers less its own
at SS in the tree stage (``make gate-leads``), read on release 3.0's
layout of Run 27: Release 3.0 at the 1.3 GHz Period and on release 4.0's
layouts of Run 28: Release 4.0 Layout at 769 ps and Run 29: Release 4.0.
The split adds eight clock gates and no register. Eight more gate clock
pins toggle at the clock, a few tens of uW, while the subtrees behind the
gates hold the same registers as before.

20.4 Layout
-----------

Release 4.0 builds in ``build/release_4_0`` from its own RTL, constraints,
settings (``flow/release_4_0/config.tcl``), global placement
(``flow/release_4_0/global_place.tcl``) and tree step
(``flow/release_4_0/cts.tcl``), with release 3.0's macro step and bump
feed points. The layout differs from release 3.0's in three places, each
called for by a path or by the route (Run 28: Release 4.0 Layout at
769 ps).

* Each part of the debug input register stands in two columns of the west
  strip beside its ``dbg_data`` pins, with its gate at the middle of the
  part, and the tag beside the ``dbg_stage`` and ``dbg_entry`` pins. They
  are placed before the rest and held during global placement, so that
  the placer's buffers on the ``dbg_*`` nets stay between the pins and the
  strip. Each gate's enable then runs along the strip alone.
* M6, the only horizontal layer across the macro rows, was full at T0's
  west edge from y = 128 to 191 um, and the route stage left one or two
  tracks of overflow. The north row moves down 1.3 um, out of the centre
  band into the north band: 9.9, 5.7 and 14.0 um for the north, centre
  and south bands, against 8.6, 7.0 and 14.0 um.
* The tree step is release 2.1's with the delay cells freed for hold
  repair alone. Freed for setup repair too, one came to drive the
  ``scan_mode`` net, which case analysis holds constant in both modes and
  which no repair of the flow therefore times, at 356 ps of slew against
  the library's 320 ps.

The channels, macro orientations, bumps and pins are release 3.0's. The
floorplan check holds release 4.0 to release 3.0's frozen box and
utilization and to a tap in every row piece, and a pin-by-pin comparison
holds its abstract to release 3.0's (``make check-pins-same
RELEASE=4.0``).

20.5 Power
----------

A placed netlist has no clock tree, macro gate drivers or hold cells. On
release 3.0's layout of Run 27: Release 3.0 at the 1.3 GHz Period, timed
at 769 ps, these drew 4.4 mW, so the power at placement is held to 80.8
less 4.4 mW, 76.4 mW, and the tree and hold repair stages to the goal
(``make power-stages RELEASE=4.0``, at TT with the activity of the
release's sign-off run). The stage check is the project's own analysis,
not sign-off's, and it runs in the release run. Sign-off's ``power_mw``
and static IR drop of the delivered layout are given in Packet-Trace
Replay Injector: Integration, section 9.

20.6 Verification
-----------------

The RTL is proved against release 2.1 at every register and output
(``make equiv-4.0``). Release 2.1's capture register maps to the parts'
registers bit for bit, and each new gate's clock, enable and test input
is matched with those of release 2.1's gate. The eight part clock pins are
the listed differences. A separate proof shows each of the nine gated
clocks equal to release 2.1's (``make proof-capture-gates-4.0``). Release
2.1's gate and read data proofs with their planted faults, the locked
testbench's runs four-state as written and with every macro gate forced
open, coverage and mutants run on the release 4.0 RTL at 769 ps. The
testbench cannot tell a faulty capture gate from a good one, because a
gate that opens late or early in reset changes no captured value the
testbench reads, so the two proofs are the only checks of the nine gates.

The hash list of section 16.4 holds release 3.0's inputs with those of
the earlier releases, and refuses a path of release 4.0
(``make check-release-inputs-negative``).

21 Changes in Every Release
===========================

21.1 RTL
--------

Three units change in every release. Each stands in one shared file that
every release's file list names, and the table below lists them. Both
six-cycle latencies, the register map and every bench figure are
unchanged.

====================  ================================================  ==========================================
Unit                  Change                                            Seen at the ports
====================  ================================================  ==========================================
``pti_inject_sched``  The entry is formed at acceptance from the        A ``TESTS`` write while armed acts at the
                      ``BASE``, ``COUNT`` and pointer of that edge,     next injection (Interface, section 3.1)
                      with an offset register of 13 times the pointer
                      (section 6.1)
``pti_inject_out``    The output gate's enable is ANDed with the pipe   ``inj_entry`` and ``inj_data`` keep their
                      reset (sections 2.2 and 6.1)                      values through a pipe reset at edge 5
``pti_bridge_fab``    A new access waits one fabric cycle in            One more AHB wait state on each bridge
                      ``SETTLE`` before its request (section 8.2)       access than releases 1.0 and 1.1 had.
                                                                        A fabric reset that falls before a
                                                                        write's data is driven writes nothing
====================  ================================================  ==========================================

The offset register adds eight flip-flops to every release, so release
1.0 holds 11,075 and release 1.1 holds 11,076 (section 12). The bridge is
now the same file in every release, so the grade's RTL equals release
1.1's at every point of its proof (section 16.3), and the RTL of release
1.2 is that of release 1.1 (section 17.1).

21.2 Layouts and Views
----------------------

Every release is laid out anew from its own RTL, in its own build folder,
and none is a change in metal. Releases 1.0 and 1.1 keep their outline,
pins and pin order (``make check-pins-kept``). The layouts and views are
listed below.

=======  ========================  ========================  ==============================
Release  RTL file list             Layout                    Committed views
=======  ========================  ========================  ==============================
1.0      ``rtl/files.f``           ``build/pti``             ``handoff/release_1_0/``
1.1      ``rtl/files_1_1.f``       ``build/release_1_1``     ``handoff/``
1.2      ``rtl/files_1_1.f``       ``build/release_1_1``     ``handoff/``
2.0      ``rtl/grade_1200/``       ``build/grade_1200``      ``handoff/grade_1200/``
2.1      ``rtl/release_2_1/``      ``build/release_2_1``     ``handoff/release_2_1/``
3.0      ``rtl/release_2_1/``      ``build/release_3_0``     ``handoff/release_3_0/``
4.0      ``rtl/release_4_0/``      ``build/release_4_0``     ``handoff/release_4_0/``
=======  ========================  ========================  ==============================

Every release's views are built again from its new layout, and every
release also delivers the shift timing models ``pti_shift_ss.lib``,
``pti_shift_tt.lib`` and ``pti_shift_ff.lib`` beside its functional
models, which sign-off holds equal to those built. The netlist, SPEF and
GDS of releases 1.1 and 1.2 are written under ``build/release_1_1/pti``.

Release 4.0's route stage keeps no reserve on M6. With the entry formed
at acceptance, its global route left one M6 edge at slice 4's west side
one track over the reserve of 0.1, with free tracks under it, in the
first route of Run 30: Every Release Mended and Laid Out Anew. The nets
there are the outputs of the debug input register on their way to the
compare channel, which cross the west macros on M6 alone.

Releases 2.0 and 3.0 time their hold repair on the routed layout on
OpenRCX's parasitics of the route stage (``HOLD_ON_RCX``,
``flow/rcx_spef.tcl``), the extraction that sign-off times, in place of
the router's own. On release 3.0's layout of Run 30, the router's
extraction read 13.96 ps of hold on the path into shadow way 1 where
sign-off read 9.71 ps, so a repair to 13 ps at ff on it left 9.7 ps for
sign-off (Run 31: Hold on the Sign-off Extraction). Timed on OpenRCX's
parasitics, release 3.0's repair also keeps 10% of each slew limit in hand
(``eco_slew_margin``), since after its first repair on those parasitics
(Run 31) its hold cells beside the debug input ports reached their
flip-flops over about 50 um of routed wire at up to 323.1 ps. Release
2.0's repair first gives the scan enable buffer ``scan_enable_0_183`` the
size BUFx12f (``eco_cell_sizes``): it drives 24 enables spread over
228 um, and on release 2.0's layout of Run 30 OpenSTA read 330 ps of slew at
the farthest clock gate enable on sign-off's parasitics, against 237 ps
with the larger buffer, where the router's own timer read 203 ps (Run 31).
The other releases keep the repair on the router's extraction, and
Packet-Trace Replay Injector: Integration, section 4.2, gives the hold
that sign-off reads on each.

The scripts of the changes in metal that once made releases 1.1 and 1.2
(``mk/eco.mk``, ``mk/eco_1_2.mk``, ``mk/release_1_2_equiv.mk``,
``flow/eco_*.tcl``, ``scripts/eco_splice.py``, ``scripts/splice_cones.py``
and ``eco/release_1_1.digest``) stay in the tree. The build and
continuous integration no longer read them, and they run at commit
``4850c92``. The release 1.0 digest (``eco/release_1_0.digest``) is
written anew from the new release 1.0 layout, and the hash list of the
release inputs holds the 94 inputs of releases 1.0 to 3.0 (section 16.4).

21.3 Verification
-----------------

The directed cases of the injection rules and the fabric reset test in
its row and register forms are listed in section 15.4, and the checks of
the release runs of releases 1.0 to 1.2 in section 17.2. The grade's RTL
proof (``make equiv-grade``) lists no difference, and the proof of the
release 1.2 RTL against release 1.1 is retired, since the two are one
RTL. Run 31: Hold on the Sign-off Extraction records the release runs of
the delivered layouts of all seven releases from one clean checkout, each
of which ended with SIGNOFF PASS.
