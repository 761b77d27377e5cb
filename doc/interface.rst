..
   ===========================================================================
   interface.rst  Ports, registers and ordering rules of the PTI
   ===========================================================================

==============================================
Packet-Trace Replay Injector: Interface
==============================================

1 Ports
=======

The block ``pti_top`` has two clocks, two active-low resets and seven
interfaces. Each interface has its own prefix and edge. The table below
lists every port. Budgets are given in the specification (section 4).

=================  =====  =====  =====  =========================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  =========================================
pipe_clk           in     1      west   Pipe clock, 1.1 GHz
pipe_rst_n         in     1      west   Pipe domain reset, active low
fab_clk            in     1      north  Fabric clock, 400 MHz
fab_rst_n          in     1      north  Fabric domain reset, active low
ann_valid          in     1      west   Empty slot announced for ``inj_stage``
dbg_valid          in     1      west   Capture of a tagged vector on the debug bus
dbg_stage          in     4      west   Stage that produced the capture (0 to 11)
dbg_entry          in     8      west   Debug tag of the vector (the ``inj_entry``)
dbg_data           in     1024   west   Stage output
inj_valid          out    1      west   Injection into the announced slot
inj_entry          out    8      west   Debug tag (trace entry of the vector)
inj_stage          out    4      west   Chosen stage (0 to 11)
inj_data           out    1024   west   Injected header vector
shk_valid          in     1      south  Shadow lookup request
shk_key            in     96     south  Lookup key
shr_valid          out    1      south  Shadow result
shr_hit            out    1      south  Key found in one of the two ways
shr_action         out    32     south  Action of the hit entry, 0 on a miss
ahb_hsel           in     1      north  AHB-Lite slave select
ahb_haddr          in     16     north  Byte address
ahb_htrans         in     2      north  Transfer type
ahb_hwrite         in     1      north  Write
ahb_hsize          in     3      north  Size, only 3'b010 (32 bits) is legal
ahb_hburst         in     3      north  Burst type, not used
ahb_hprot          in     4      north  Protection, not used
ahb_hwdata         in     32     north  Write data
ahb_hready         in     1      north  Bus ready
ahb_hreadyout      out    1      north  Slave ready
ahb_hresp          out    1      north  0 OKAY, 1 ERROR
ahb_hrdata         out    32     north  Read data
scan_en            in     1      north  Scan shift enable
scan_mode          in     1      north  Scan mode
scan_in            in     8      north  Scan chain inputs
scan_out           out    8      north  Scan chain outputs, 0 while ``scan_mode`` is 0
=================  =====  =====  =====  =========================================

Outputs hold their values between transfers. ``inj_entry`` and ``inj_data``
change only in a cycle with ``inj_valid`` high. ``shr_action`` changes only
with ``shr_valid`` high, and ``shr_hit`` is 0 after reset and otherwise
holds the value of the last result. ``inj_data``, ``inj_entry`` and
``shr_action`` are undefined from power-up until the first transfer that
loads them. ``inj_valid``, ``shr_valid`` and ``shr_hit`` are never unknown once the
pipe reset has taken effect. Outside its own data phases the slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` low. From power-up and after shift
they may show wait states and an ERROR response on an idle bus until the
fifth ``fab_clk`` edge after ``fab_rst_n`` falls, so the bus must be idle
for at least one cycle while ``fab_rst_n`` is low.

2 Clocks, Resets and Modes
==========================

``pipe_clk`` and ``fab_clk`` are asynchronous in the functional mode. Each
reset port passes a two-stage synchronizer of plain flip-flops in its own
domain, for assertion and for release, and the logic behind it is reset
synchronously. The logic is therefore reset at every rising edge from the
third after the port falls to the second after it rises, and inputs
sampled at those edges are ignored. Both clocks must run during a reset.

Each reset must be held low for at least 16 ``fab_clk`` cycles (40 ns).
That covers the two synchronizer stages of either domain and one full
bridge handshake of four synchronized phases, each of at most three cycles
of the slower clock. After ``scan_mode`` falls, both resets must be
asserted for that length before functional use, because the synchronizers
hold shifted bits.

A pipe reset disarms the scheduler, clears the capture enable, the capture
buffer, the check and mismatch counters, ``DROPS``, ``INJECTED``, the log,
the status flags and the shadow valid bits, and holds ``inj_valid`` and
``shr_valid`` low. A key or capture sampled while the pipe domain is in
reset gets no result and is not counted. The SRAM contents survive every
reset. Control registers return to their reset values (all zero, with
``COUNT`` at 1).

A fabric reset returns the AHB slave and the bridge's fabric side to idle
and clears the staging buffer's word valid bits. It leaves all pipe domain
state untouched, so an armed test goes on. Transfers after it are served
as usual, the first one included.

The two modes are listed below.

======  ===========  =========  =================================================
Mode    scan_mode    scan_en    Behaviour
======  ===========  =========  =================================================
func    0            0          Normal operation
shift   1            1          Chains shift, every clock gate is enabled, the
                                reset synchronizers are bypassed by the reset
                                ports and every SRAM chip enable is held low
======  ===========  =========  =================================================

3 Normal Operation
==================

3.1 Injection
-------------

The pipe raises ``ann_valid`` for one cycle for each empty slot, six cycles
before that slot reaches the stage given by ``inj_stage``. While the
scheduler is armed, it accepts an announcement when at least 16 cycles have
passed since the last accepted one, and when the stage hold-off (section
5.1) has ended. For an announcement sampled at edge 0, ``inj_valid`` is high
in the cycle that the pipe samples at edge 6. Announcements that are not
accepted produce nothing, so live vectors are never held, reordered or
replaced.

Arming is a ``CTRL`` write that changes ``ARM`` from 0 to 1. A write of
``ARM`` 1 while armed neither restarts the test list nor sets the capture
enable again. Each injection sends the next test of the test list. Test ``i`` (0 to
``COUNT`` - 1) uses trace entry ``e = (BASE + 13 i) mod 256``. A ``TESTS``
write while armed takes effect at the next injection, and a test pointer at
or beyond a smaller ``COUNT`` restarts at test 0. Its vector
is entry ``e``, and ``inj_entry`` is ``e``. Arming restarts the list at
test 0, and after test ``COUNT`` - 1 the list starts again at test 0.
Arming also sets the capture enable. An arming write acts at one pipe
edge. An announcement sampled at that edge can be accepted, and captures
are taken from the next edge.

3.2 Capture and Compare
-----------------------

For a tagged vector, the pipe returns one capture for each of the twelve
stages on the debug bus, with ``dbg_entry`` equal to the vector's
``inj_entry`` and ``dbg_stage`` equal to the stage. While the capture
enable is set, each capture with ``dbg_stage`` from 0 to 11 is checked
against the expected vector in trace entry ``x = (dbg_entry + 1 +
dbg_stage) mod 256``, under the container mask of mask entry ``x``.
Captures while the enable is clear are ignored.

A capture with ``dbg_stage`` from 12 to 15 is ignored as well. It is not
buffered, checked, counted, dropped or logged. In release 1.1 such a
capture sets the sticky ``STATUS.STAGE_ERROR`` bit when it is sampled
while the capture enable is set, except in the cycle of a capture enable
clear (section 5.2). A pipe that sends bad stage numbers can therefore be
told from one that sends no captures.

Container ``j`` (0 to 63) is bits ``[16j+15:16j]``. It mismatches when
mask bit ``j`` is 1 and the sixteen bits differ from the expected vector.
Every check increments the stage's check counter. A check with at least
one mismatching container also increments the stage's mismatch counter
and is entered in the mismatch log.

The debug bus must keep to the following contract, where ``D`` is the
capture buffer depth (``CAPTURE_DEPTH``, 2 to 4, read in ``STATUS``): at
most one capture in a cycle, and at most ``12 + (D - 2)`` captures in any
16 consecutive cycles. Within the contract no capture is dropped, and captures are checked and
logged in the order in which they were sampled. An expected read that an
injection refuses leaves its capture waiting. In every cycle without an
inject read the oldest waiting capture is served before a new one, and a
new capture that is not served waits. A capture that arrives while ``D``
captures wait is dropped, and in that cycle, too, the oldest waiting one
is served when there is no inject read. The contract therefore holds with
margin, and a drop needs a capture in nearly every cycle across ``D``
refused reads. A capture
that finds no free buffer entry is dropped, counted in ``DROPS`` and flags
``CAPTURE_OVERFLOW``.

3.3 Shadow Lookup
-----------------

A key sampled with ``shk_valid`` at edge 0 gives its result at edge 6:
``shr_valid`` is high for one cycle, with ``shr_hit`` and ``shr_action``.
Lookups may come in every cycle, and each result belongs to its own key.

The set index is the CRC-8 of the key with polynomial
x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07), initial value 0, no reflection
and no final XOR, with the key's bits taken from bit 95 down to bit 0. An
entry of way ``w`` hits when its valid bit is set and its key equals
``shk_key``. When both ways hit, way 0 gives the action. A miss gives
``shr_hit`` 0 and ``shr_action`` 0.

4 Address Map and Registers
===========================

4.1 Address Map
---------------

Only 32-bit transfers (``ahb_hsize`` 3'b010) to word-aligned addresses are
supported. The map is given below. Any transfer that the table does not
allow ends with the two-cycle ERROR response, and has no other effect.

=================  ================================================  ===========
Range              Target                                            Access
=================  ================================================  ===========
0x0000 to 0x7FFF   Trace store, entry ``n`` at 0x0000 + 128 n        write only
0x8000 to 0x87FF   Container masks, entry ``n`` at 0x8000 + 8 n      write only
0x9000 to 0x9FFF   Shadow way 0, entry ``i`` at 0x9000 + 16 i        write only
0xA000 to 0xAFFF   Shadow way 1, entry ``i`` at 0xA000 + 16 i        write only
0xC000 to 0xC017   Control and status registers (section 4.3)        per register
0xC100 to 0xC15F   Check and mismatch counters (section 4.4)         read only
0xC200 to 0xC3FF   Mismatch log (section 4.5)                        read only
=================  ================================================  ===========

4.2 Memory Windows
------------------

Each memory is written in rows of the macro that holds it. A row is
collected word by word in the 128-bit staging buffer, which keeps the row's
address and one valid bit per word. A write to a word of another row first
empties the buffer. The write to the last word of a row sends the row
across the bridge only when every other word of that row was written since
the buffer last emptied. Otherwise the last-word write ends with ERROR and
writes nothing. Either way the buffer is empty afterwards. Writes to the
other words end with OKAY and no wait state. Register accesses, and
transfers that the address map does not allow, leave the buffer unchanged.

=============  =========  ==========  ==============================================
Window         Row bytes  Last word   Word ``w`` of the row holds
=============  =========  ==========  ==============================================
Trace          16         w = 3       Bits ``[128k+32w+31:128k+32w]`` of the
                                      entry's vector, for the row at byte
                                      offset 16 k (slice ``k``, macro Tk)
Mask           8          w = 1       Mask bits ``[32w+31:32w]``
Shadow         16         w = 3       w = 0 action, w = 1 to 3 key bits
                                      ``[32w-1:32w-32]``
=============  =========  ==========  ==============================================

Writing a shadow entry sets its valid bit. A read of any memory window ends
with ERROR.

4.3 Control and Status Registers
--------------------------------

The registers are listed below. Reset values are 0 unless given.

=======  ========  ======  ==========  ==========================================
Offset   Name      Access  Bits        Function
=======  ========  ======  ==========  ==========================================
0xC000   CTRL      RW      [0]         ARM, 1 arms the scheduler
                           [11:8]      STAGE, the chosen stage (``inj_stage``)
0xC004   TESTS     RW      [7:0]       BASE, trace entry of test 0
                           [20:16]     COUNT, 1 to 19 (reset value 1)
0xC008   CLEAR     W       [0]         Clear the capture enable
                           [1]         Clear the log and ``LOG_OVERFLOW``
                           [2]         Clear the check and mismatch
                                       counters, ``DROPS``, ``INJECTED``,
                                       ``CAPTURE_OVERFLOW`` and
                                       ``STAGE_ERROR``
                           [3]         Clear the shadow valid bits
0xC00C   STATUS    RO      [0]         ARMED
                           [1]         CAPTURE_ENABLE
                           [2]         CAPTURE_OVERFLOW, sticky
                           [3]         LOG_OVERFLOW, sticky
                           [4]         INFLIGHT, set at edge 1 of an
                                       accepted announcement and cleared
                                       at edge 6
                           [5]         STAGE_ERROR, sticky, a capture of
                                       stage 12 to 15 (release 1.1)
                           [12:8]      LOG_COUNT, 0 to 16
                           [18:16]     CAPTURE_DEPTH, constant
0xC010   DROPS     RO      [31:0]      Captures dropped
0xC014   INJECTED  RO      [31:0]      Injections since the last counter clear
=======  ========  ======  ==========  ==========================================

Every bit of a ``STATUS`` read comes from one pipe cycle. ``CLEAR`` reads
as 0. A ``STAGE`` value above 11 is stored as 11. A ``COUNT`` of 0 is
stored as 1, and a value above 19 as 19, so that the tests never overlap.
Counters wrap at 2\ :sup:`32`.

``STAGE_ERROR`` is present from release 1.1 on. Release 1.0 has no such
flag, and its ``STATUS`` bit 5 reads as 0. The bit is in the pipe domain,
so a pipe reset clears it and a fabric reset leaves it (section 2).

4.4 Counters
------------

Stage ``s`` (0 to 11) has its check counter at 0xC100 + 8 s and its
mismatch counter at 0xC104 + 8 s, both 32 bits wide.

4.5 Mismatch Log
----------------

The log keeps the first 16 mismatching checks after a clear or reset, in
order, and then stays unchanged until it is cleared. A mismatch that finds
the log full sets ``LOG_OVERFLOW``, and the counters still count it. Entry
``i`` (0 to 15) is 32 bytes at 0xC200 + 32 i.

======  ==========  ============================================================
Word    Bits        Contents
======  ==========  ============================================================
0       [31]        VALID, entry ``i`` is filled (``i`` below ``LOG_COUNT``)
        [11:8]      Stage
        [7:0]       ``dbg_entry`` of the capture
1       [31:0]      Mismatching containers 31 to 0
2       [31:0]      Mismatching containers 63 to 32
3 to 7  [31:0]      Read as 0
======  ==========  ============================================================

An entry that is not filled reads as 0 in every word.

4.6 Transfer Timing
-------------------

Writes to words of a memory row other than the last end with OKAY and no
wait state. Register accesses and last-word writes cross the bridge, and
the transfer is held with wait states until the pipe side acknowledges. The
number of wait states is not fixed. A transfer that crosses the bridge is
held for at most 16 ``fab_clk`` cycles. A row load is also held while it
waits for the store port (at most 16 ``pipe_clk`` cycles within the debug
bus contract) or, for a shadow row, while lookups come in every cycle.
Each such transfer includes one ``fab_clk`` cycle in which the bridge
waits before it raises its request, so that a fabric reset that falls
before the master drives the write data always stops the access
(Specification, section 8.2). ERROR is the standard
two-cycle response. ``IDLE`` and ``BUSY`` transfers get a zero wait OKAY.
``ahb_hburst`` and ``ahb_hprot`` are ignored.

5 Ordering and Collisions
=========================

5.1 Stage Changes
-----------------

``STAGE`` is written only while the scheduler is disarmed and no
injection is in flight (``STATUS.INFLIGHT`` 0). A ``CTRL`` write at any
other time leaves the stage unchanged and takes only its ``ARM`` bit. A
write may change the stage and arm in one access. The pipe follows a change
of ``inj_stage`` within 8 cycles, so the scheduler ignores every
announcement sampled at the edge that changes ``inj_stage`` and at the 8
edges after it. The first announcement that can be accepted is sampled at
the ninth edge after the change. Disarming
stops new acceptances, and accepted announcements are still injected.

5.2 Requests on One Resource
----------------------------

The table gives the outcome wherever two requests can meet.

=======================================================  =====================================
Case                                                     Outcome
=======================================================  =====================================
Load of a trace row of a test that is armed              The row is written in one cycle of
                                                         the store port. An injection or
                                                         expected read of that entry sees
                                                         the whole old or the whole new row,
                                                         in the order of the port grants
Load of a shadow entry while lookups run                 Written in a cycle with no lookup
                                                         at the macros. A lookup sees the
                                                         old or new entry. The load waits
                                                         while lookups come every cycle
Shadow clear during lookups                              Lookups that read the valid bits
                                                         after the clear's edge miss. One
                                                         that reads them at that edge (its
                                                         edge 2) and earlier ones see the
                                                         old bits
Store port requests in one cycle                         Inject read, then expected read,
                                                         then a bridge access
Capture with the buffer full                             Dropped, counted in ``DROPS``,
                                                         ``CAPTURE_OVERFLOW`` set
Log full                                                 Entry not logged, ``LOG_OVERFLOW``
                                                         set, counters count
Counter clear and an increment in one cycle              The clear wins
Counter clear and a stage 12 to 15 capture in one cycle  The clear wins, ``STAGE_ERROR`` is
                                                         0 after that cycle (release 1.1)
Log clear and a new mismatch in one cycle                The clear wins, the mismatch is not
                                                         logged
Capture enable clear and a capture in one cycle          The capture is ignored, and at
                                                         stage 12 to 15 it does not set
                                                         ``STAGE_ERROR``. Captures already
                                                         buffered are checked
AHB transfer while the fabric domain is in reset         ERROR, no effect
Transfer to the pipe domain while it is in reset         ERROR, no effect, also for a
                                                         last-word write. A transfer whose
                                                         address phase comes in the last
                                                         two ``fab_clk`` cycles before
                                                         ``pipe_rst_n`` rises may instead
                                                         wait for the end of the reset and
                                                         be performed
Pipe reset during a bridge access                        ERROR. The access may have taken
                                                         effect before the ERROR, never
                                                         after it
Fabric reset during a bridge access                      The transfer is abandoned. The
                                                         access is performed before the
                                                         reset ends, or not at all. A
                                                         reset that falls before the
                                                         master drives the write data of
                                                         a last-word or register write
                                                         leaves the row or register
                                                         unchanged
``TESTS`` write while armed                              Acts at the next accepted
                                                         announcement. An injection
                                                         accepted before the write keeps
                                                         its entry
Pipe reset and an inject output load in one cycle        ``inj_valid`` falls, and
                                                         ``inj_entry`` and ``inj_data``
                                                         keep their values
Partial or out-of-order row write                        ERROR on the last word, nothing
                                                         written
=======================================================  =====================================

Every bit of one ``CLEAR`` write acts at the same pipe edge.
