.. ===========================================================================
.. interface.rst : ports, registers and access rules of both levels
.. ===========================================================================

=============================
Stub correlator: interface
=============================

1 Scope
=======

This document gives what is seen at the ports and at the ring-visible
registers of the top ``correlator`` and of the partition ``quarter``, with
the cycle at which each value is sampled or driven. The functions behind the
ports are in the Stub correlator specification, whose section numbers are
cited below. Cycle k is the ``clk`` period that starts at edge k, and
crossing n takes cycles 3n to 3n+2 (phases 0 to 2).

2 Top ports
===========

2.1 Port list
-------------

The top's ports are listed below. Input and output delays count from the
mean clock arrival at the port registers.

=================  =====  ====  ======  =========  ===================================
Port               Dir    Bits  Edge    Timing     Function
=================  =====  ====  ======  =========  ===================================
``hit``            in     1920  north   4.5 ns     pixel ``hit[16c+r]``, column c,
                                                   row r; sampled at the edge that
                                                   starts phase 0
``strip_lane``     in     64    east    3.3 ns     lane i in bits 8i+7:8i, sampled at
                                                   the edge that starts phase 0
``trigger``        in     1     east    3.3 ns     high in the phase 0 cycle of a
                                                   triggered crossing
``crossing_sync``  in     1     east    3.3 ns     high in every phase 0 cycle
``stub_lane``      out    64    east    3.3 ns     stub k in bits 16k+15:16k, loaded
                                                   at the edge that starts phase 0
``l1_lane``        out    16    east    3.3 ns     one frame word a crossing, loaded
                                                   at the edge that starts phase 0
``ring_in``        in     8     east    30 ns      ring words on ``ring_clk``
``ring_out``       out    8     east    30 ns      ring words on ``ring_clk``
``clk``            in     1     east               core clock, 120 MHz
``ring_clk``       in     1     east               ring clock, 10 MHz
``rst_n``          in     1     east    async      core reset, active low
``ring_rst_n``     in     1     east    async      ring reset, active low
``scan_en``        in     1     east    static     1 in ``shift``
``test_mode``      in     1     east    static     1 in ``shift``
``scan_in``        in     9     east    10 ns      chains 0-7 on ``clk``, 8 on
                                                   ``ring_clk`` (``shift``)
``scan_out``       out    9     east    10 ns      as ``scan_in``
=================  =====  ====  ======  =========  ===================================

2.2 Sampling and output timing
------------------------------

The following table gives, for crossing n, where each input is sampled and
each output appears.

==========================  =================================================
Item                        Edge
==========================  =================================================
hits of crossing n          3n
strip lane words            3(n + 2 - D) for a lane with delay D
``crossing_sync``           high in cycle 3n, sampled at 3n+1
``trigger`` in crossing t   high in cycle 3t, sampled at 3t+1
stub words of crossing n    loaded at 3n+18 (3n+21 with a reserve register)
frame word j of a frame     loaded at 3(s+j), s being the frame's first
                            crossing
==========================  =================================================

2.3 Values at reset
-------------------

While ``rst_n`` is low and until the first crossing sampled after it reaches
the lanes, ``stub_lane`` carries 0xFFFF in every stub and ``l1_lane`` the
idle word 0x0000. While ``ring_rst_n`` is low, ``ring_out`` carries 0x00.

3 Quarter ports
===============

Every quarter port except the hits is registered at the pin.
``crossing_phase`` also feeds one register beside the hit capture, which
keeps with each hit sample whether the top was in phase 2 (specification
section 2.2), and the quarter's sign-off times that path against the same
budget. The quarter's
port budgets are one set for all four placements, counted from the mean
clock arrival at the quarter's registers. The first set gave the top 5.5 ns
of the 8.333 ns period for the broadcast, stub and L1 paths and 5.0 ns on
the hits. The one rebudget against flat timing of the first layouts set each
group from the worst placement's top share, with a guard band of 0.20 ns for
setup and 0.08 ns for hold, as the following table gives (input or output
delay, in ns).

=====================================  =======  =======
Ports                                  Maximum  Minimum
=====================================  =======  =======
``hit``                                5.75     -0.15
``hit_west``, ``hit_east``             5.70     -0.05
``strip``                              7.15     0.00
``crossing_phase``                     6.15     0.05
``l1_write_address``                   6.15     0.00
``l1_read``, ``l1_read_address``       6.85     0.00
``stub``                               6.00     0.05
``l1_data``, ``l1_valid``              6.70     0.00
``ring_in``                            4.95     0.30
``ring_out``                           10.65    0.80
=====================================  =======  =======

The resets are bounded from the pin: 4.70 ns from ``rst_n`` and 4.80 ns from
``ring_rst_n`` to every register they reach, of the 8.333 ns from the top's
port.

===========================  ======  =========  ========================================
Port                         Dir     Bits       Function
===========================  ======  =========  ========================================
``hit``                      in      480        own columns, ``hit[16c+r]``, c = 0-29
``hit_west``                 in      32         columns 30q-2 (15:0), 30q-1 (31:16)
``hit_east``                 in      32         columns 30q+30 (15:0), 30q+31 (31:16)
``strip``                    in      72         lane j in bits 9j+8:9j, 9-bit two's
                                                complement, 0x100 empty
``crossing_phase``           in      2          phase of the cycle after the capture
                                                edge
``l1_write_address``         in      9          address of the crossing being written
``l1_read``                  in      1          read request, captured in a phase 1
                                                cycle
``l1_read_address``          in      9          address of the read
``stub``                     out     16S        list entry k in bits 16k+15:16k
``l1_data``                  out     32         L1 list, four words, bits 31:0 first
``l1_valid``                 out     1          high with each ``l1_data`` word
``ring_in``, ``ring_out``    in/out  8, 8       ring words on ``ring_clk``
``quarter_index``            in      2          strap: 0 west to 3 east
``clk`` ... ``test_mode``    in      1 each     as at the top
``scan_in``, ``scan_out``    in/out  9, 9       as at the top
===========================  ======  =========  ========================================

For crossing n the quarter samples its hits at edge 3n, captures the
broadcast of crossing n at edge 3n+11, writes its L1 list at edge 3n+13 and
loads ``stub`` at edge 3n+14. A read request captured at edge 3t+4 (a phase
1 cycle) reads both SRAMs at edge 3t+5 and returns ``l1_data`` at edges
3t+7 to 3t+10.

4 Ring registers
================

4.1 Access
----------

A packet of four words (header, address, data, status) reaches the node of
hop h: 0 for the top, 1 to 4 for ``u_quarter_3`` to ``u_quarter_0``
(specification section 6.1). Status 0x01 means done, 0x02 that the core was
in reset during the transfer, 0x03 an unmapped or read-only address.

4.2 Top registers (hop 0)
-------------------------

All top registers are in the ``clk`` domain and are cleared by the core
reset.

==========  ================  ====  ======  ======================================
Address     Name              Type  Reset   Content
==========  ================  ====  ======  ======================================
0x00-0x07   LANE0-LANE7       RW    0x00    bits 2:0 rotation k, bits 6:4 delay D
0x08        OFFSET_LOW        RW    0x00    bits 4:0, offset of strips below 120
0x09        OFFSET_HIGH       RW    0x00    bits 4:0, offset of strips from 120
0x0A        LATENCY_LOW       RW    0xF4    latency L bits 7:0
0x0B        LATENCY_HIGH      RW    0x01    bit 0: latency L bit 8
0x10        TRIGGER_DROPPED   RO    0x00    dropped triggers, saturating at 255
0x11        SYNC_ERRORS       RO    0x00    out-of-step pulses, saturating at 255
0x12        STATUS            RO    0x00    bit 0: phase aligned since reset
==========  ================  ====  ======  ======================================

4.3 Quarter registers (hops 1 to 4)
-----------------------------------

All quarter registers are in the ``clk`` domain and are cleared by the core
reset.

==========  ===============  ====  ======  =======================================
Address     Name             Type  Reset   Content
==========  ===============  ====  ======  =======================================
0x00-0x43   MASK0-MASK67     RW    0x00    mask bits 8a+7:8a; bit 16(v+2)+r masks
                                           local column v (-2 to 31), row r
0x44        WIDTH_CUT        RW    0x03    bits 1:0, widest cluster kept
0x45        WINDOW           RW    0x03    bits 2:0, half-width of the window
0x50-0x5F   ROW_OFFSET0-15   RW    0x00    bits 4:0, z correction of row r
0x60        QUARTER_ID       RO    -       bits 7:6 quarter_index, bits 3:0 S
==========  ===============  ====  ======  =======================================

Unused bits read as 0 and are ignored on a write.

5 Shared resources and their outcomes
=====================================

Wherever two requests can meet on one address or resource, the outcome is
given below, or the order is stated to be free.

======================================  =========================================
Case                                    Outcome
======================================  =========================================
SRAM write and read in one crossing     never in one cycle: write at the edge
                                        that starts phase 1, read at the edge
                                        that starts phase 2
Read of the crossing being written      impossible: L of at least 3 puts the read
                                        (3t+5) after the write (3(t-L)+13)
Read of an overwritten crossing         impossible: L of at most 511 puts the
                                        read before crossing t-L+512's write
Trigger for a crossing not sampled      frame flagged empty (header bit 11), data
since the core reset                    words 0, no SRAM read
Latency register below 3                acts as 3; reads back as written
Trigger one crossing after an           dropped, counted in TRIGGER_DROPPED
accepted one
Trigger with six frames stored          dropped, counted in TRIGGER_DROPPED
Trigger during a core reset             ignored, not counted
Trigger in phase 1 or 2                 ignored
``crossing_sync`` out of step           phase follows the pulse, and SYNC_ERRORS
                                        counts it and the next regular pulse
                                        (not the first pulse after a core
                                        reset). With p the crossing of the
                                        pulse, free are the stubs and L1 data
                                        of crossings p-5 to p+2 (p-6 to p+2
                                        with a reserve register) and of each
                                        crossing whose lane words, delayed by
                                        D, were sampled in that span (to
                                        p+D-1), the acceptance of a trigger in
                                        p to p+2, which word 1 of later frames
                                        counts, and the ``l1_lane`` words of
                                        p+1 and p+2. Every other frame, queued
                                        ones included, is exact. Pulses that
                                        hold a read back past its frame's
                                        crossing hold the frame back until its
                                        strip word is stored, and the frames
                                        queued behind it follow it
                                        (specification 5.5)
No ``crossing_sync``                    phase keeps counting
Configuration write while data flows    applied at one ``clk`` edge; results of
                                        crossings sampled within eight crossings
                                        of it are free
Shared mask column written unlike       a masked pixel in one quarter moves or
                                        loses the neighbor's clusters; software
                                        writes both copies alike
Ring access during a core reset         status 0x02 (section 5.1)
Core reset during a ring access         section 5.1
Ring reset during a ring access         packet dropped without a reply; a write
                                        the core side had started completes
                                        whole, others never happen; read back
Ring access in the first cycle after    served normally
either reset
Second packet before the first returns  discarded by a node that holds a packet;
                                        the master must not send it
Packet to hop 5 or more                 returns with done = 0
======================================  =========================================

5.1 Core reset and a ring access
--------------------------------

A core reset can meet a ring access at any node, whatever its length and
wherever it starts and ends against the ``ring_clk`` edges. The ring side
synchronizes the core reset through two ``ring_clk`` stages, and the core
side loads the reply (status and read data) at one ``clk`` edge, raises
``acknowledge`` with it, and holds both until ``request`` falls. The ring
side takes the reply at the ``ring_clk`` edge after the one at which its
synchronized ``acknowledge`` is first high. The outcome in release 1.2 is
given in the following table. In every case the status is 0x02, or the
status that the core side loaded before the reset (0x01 with its read
data, or 0x03), and never another value. A core reset asserted within the
setup and hold window of the ``clk`` edge that loads the reply is left out,
since it can leave each bit of the reply at its old or its new value in
either release (design review E2).

======================================  =========================================
Core reset                              Outcome (release 1.2)
======================================  =========================================
Seen by the ring side at an edge        status 0x02, a read's data 0x00; the access
while it waits for the reply, at or     is not made, except that a write which
before the edge that would take it      the core side took after the reset had
                                        already ended stands
Not seen by the ring side, ended with   status 0x02, a read's data 0x00, and no
``request`` high and before the core    access, since the request was already
side loaded the reply                   high when the reset ended
Not seen by the ring side, started      the reply loaded before the reset: 0x01
after the core side loaded the reply    with its data, or 0x03; a write that the
                                        reply reports is cleared by the reset
Any                                     the reply registers hold still from the
                                        ring side's synchronized ``acknowledge``
                                        to the edge that takes the reply
======================================  =========================================

Release 1.1 differs in two cases. A core reset that starts after the ring
side has synchronized ``acknowledge`` and ends before the edge that takes
the reply lets the core side answer the still-high request again and
reload status 0x02 and read data 0x00, up to a few nanoseconds before that
edge, so the taken status can tear (design review T5). After every core
reset with no request pending, the core side of release 1.1 also raises a
short ``acknowledge``, which the ring side can take as the answer to a
request that it raises at the same time, and the reply then changes after
the synchronized ``acknowledge`` (design review E7). Release 1.2 keeps the
reply of an answered request through a core reset until the request falls,
and answers a request after a reset only once a synchronizer without reset
shows it high, so it raises no ``acknowledge`` without a request
(specification section 6.2).

6 Formats
=========

6.1 Stub word
-------------

The stub word holds bits 15:8 the global pixel centroid P in half-pixel
units (0 to 238), bits 7:4 the row, and bits 3:0 the bend as 4-bit two's
complement (-7 to 7). The empty stub is 0xFFFF.

6.2 L1 frame
------------

A frame has F = 6 + 4W words, W = ceil((10S + 5) / 16), sent one word a
crossing with ``l1_lane[15:8]`` as the upper byte; the lanes carry 0x0000
between frames.

============  ====================================================
Word          Content
============  ====================================================
0             0xA in bits 15:12, empty flag in bit 11, read address
              in bits 8:0
1             accepted triggers since the core reset, modulo 65536
2 to 5        strip word, word 2+j = {lane 2j, lane 2j+1}
6 + Wq + k    quarter q's L1 list bits 16k+15:16k
============  ====================================================

The L1 list holds entry k (row in bits 9:6, local centroid p in bits 5:0)
in bits 10k+9:10k, the count of filled slots in bits 10S+3:10S and the
overflow flag in bit 10S+4.
