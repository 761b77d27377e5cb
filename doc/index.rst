..
   ===========================================================================
   index.rst  Documents of the packet-trace replay injector
   ===========================================================================

==============================================
Packet-Trace Replay Injector: Documents
==============================================

The packet-trace replay injector (PTI) is the debug partition of one
1.6 Tb/s switch pipe. It replays stored header vectors into empty slots of
the pipe and checks what each stage makes of them. Its documents are listed
below.

=====================================================  ==========================================
Title                                                  Contents
=====================================================  ==========================================
Packet-Trace Replay Injector: Specification            Design, clocks, pipelines, floorplan,
                                                       power, scan, budgets and verification
Packet-Trace Replay Injector: Interface                Ports, registers and ordering rules
Packet-Trace Replay Injector: Integration              Clocks, resets, timing models, scan,
                                                       pins, power, spare cells and views for
                                                       the chip
Packet-Trace Replay Injector: Design Review            Findings against the architecture and
                                                       their fixes
Packet-Trace Replay Injector: Release Notes            Delivered views, figures, limitations
                                                       and open items of each release
=====================================================  ==========================================
