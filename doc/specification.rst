.. ===========================================================================
.. specification.rst : stub correlator functional specification
.. ===========================================================================

==================================
Stub correlator: specification
==================================

1 Design
========

The stub correlator is the periphery block of a pixel-strip tracker readout
chip. Every 40 MHz bunch crossing it takes the 16 x 120 binary pixels of the
chip's matrix and up to eight strip centroids from serial links, finds stubs
(a pixel centroid, a strip centroid and the bend between them), sends up to
four stubs per crossing, and keeps every crossing's pixel clusters and strip
words for 512 crossings so that a Level-1 (L1) trigger can read them out.
The process is IHP SG13G2 and the core clock runs at 120 MHz, three cycles
per crossing.

The design has two levels. The partition ``quarter`` serves one column
quarter (30 columns x 16 rows). It is hardened once and placed four times
without mirroring, as ``u_quarter_0`` (columns 0 to 29, west) to
``u_quarter_3`` (columns 90 to 119, east). The top ``correlator`` holds the
four instances, the shared logic at its east end and one SRAM.

The sizing parameter is ``CENTROID_SLOTS`` (written S below), a parameter of
``quarter`` with an accepted range of 6 to 12, held once in the package
``correlator_pkg``. The top never overrides it. The stub capacity of a
quarter is S, and the L1 list and frame lengths follow from S as given in
sections 4.8 and 5.5. S is 6, the lowest accepted value, which came nearest
to the 18,500 cells first planned for a quarter (section 9.3).

The following table gives the main figures at S = 6.

================================  ===========================================
Figure                            Value
================================  ===========================================
Core clock                        120 MHz (8.333 ns), three cycles a crossing
Register ring clock               10 MHz, asynchronous to the core clock
Pixels per quarter                480 own, 64 seen from the neighbors
Centroid slots per quarter        S = 6
Stubs per crossing                4 at the east edge, S per quarter inside
Hit sample to stub lane register  18 cycles (limit 24)
L1 storage                        512 crossings in nine 512 x 64 SRAMs
L1 frame                          26 words of 16 bits, one word a crossing
Derandomizer                      6 frames
================================  ===========================================

2 Clocks, phases and resets
===========================

2.1 Clocks
----------

The clocks and static inputs are the same at both levels.

==============  ============================  ===============================
Port            Frequency                     Use
==============  ============================  ===============================
``clk``         120 MHz; 25 MHz in shift      core logic and all SRAMs
``ring_clk``    10 MHz; 25 MHz in shift       register ring nodes
``rst_n``       asynchronous, active low      core reset
``ring_rst_n``  asynchronous, active low      ring reset
``scan_en``     static                        0 in ``func``, 1 in ``shift``
``test_mode``   static                        0 in ``func``, 1 in ``shift``
==============  ============================  ===============================

``clk`` and ``ring_clk`` are asynchronous to each other. The two modes are
``func`` (functional) and ``shift`` (scan shift).

2.2 Crossing phase
------------------

The 40 MHz crossing is not a clock. Cycle k is the ``clk`` period that
starts at edge k. Crossing n takes cycles 3n, 3n+1 and 3n+2, which are its
phases 0, 1 and 2. Edge 3n starts phase 0 of crossing n, and the hits of
crossing n are sampled at that edge.

``crossing_sync`` is driven high during the phase 0 cycle of every crossing
and low otherwise, with the same timing as ``trigger``. The top keeps a
phase register that holds the phase of the current cycle. At every edge it
loads 1 when ``crossing_sync`` was high in the cycle that the edge ends, and
otherwise counts 0, 1, 2, 0. The core reset sets it to 1, so the first edge
after the reset ends starts phase 2 and the second starts phase 0 of the
first crossing after the reset. A pulse in the last cycle of the reset is
seen at the first edge, so that edge starts phase 1 and the first crossing
starts one edge later. A pulse seen while the register does not hold phase
0 is out of step. The register then follows the pulse, and the SYNC_ERRORS
counter counts it, except for the first pulse after a core reset, which only
aligns the register. Without pulses the register keeps counting. The
crossing counter (section 5.3) and the counter E (section 5.4) step at every
edge that ends a phase 2 cycle, which in step is the edge that starts phase
0.

The top sends the phase to every quarter on ``crossing_phase``, one cycle
ahead of the quarter's capture register, whether or not the broadcast has a
reserve register. The quarter's phase in a cycle is the top's phase of the
cycle before plus one, so in step both hold the same phase and every unit of
both levels works on the same crossing boundary. An out-of-step pulse
reaches the quarters one cycle late. For one cycle after it the quarters'
phase differs from the top's, and after a pulse in phase 2 the quarters
take an edge that starts phase 0 that the top does not. In reset the
quarter's capture register and the top's launch register hold phase 2. A
level whose reset ends one cycle before or after the other's therefore
samples the hits of the first crossing after the reset at the same edge,
and a reset release one cycle apart between the levels changes nothing.

Because the quarter's phase holds 2 in reset and while the top's launch
register is still in reset, the quarter also samples the hits at edges that
start no crossing of the top's: up to two before the first crossing after a
core reset (three when a pulse is seen at the first edge), and one after each
out-of-step pulse in a phase 1 cycle. With each sample the quarter keeps
whether ``crossing_phase`` showed the top in phase 2 in the cycle that the
sampling edge ends, which is so only at an edge that ends a phase 2 cycle of
the top's. The merged flags (section 4.4) load only such a sample, and
otherwise keep the sample before, so hits sampled at another edge never
reach the stub lanes or the L1 lists.

2.3 Resets
----------

Each level synchronizes each reset itself. Assertion is asynchronous, and
release takes effect after two edges of the reset's own clock. In
``test_mode`` the synchronizers are bypassed.

A core reset alone (``rst_n``) clears every core register: the pipeline,
the configuration, the crossing counter, the counters and the derandomizer.
The ring keeps running, and an access to a core register during the reset
ends with status 0x02. While the core is in reset no trigger is accepted or
counted, the stub lanes carry empty stubs and the L1 lanes carry idle words.

A ring reset alone (``ring_rst_n``) clears the ring nodes and drops the
packet in flight without returning it. The core keeps running. A core
register write that the core side has already started completes whole, and
a write that it has not started never happens, so software reads the
register back after a ring reset.

The address, data and read-data registers of the handshake between a ring
node and its core registers are cleared by neither reset. Only the request
and the acknowledge are. A transfer that overlaps a core reset ends with
status 0x02, or from release 1.2 with the reply that the core side loaded
before the reset. Interface section 5.1 gives the outcome for every
placement of the reset.

The first access after either reset ends is served normally.

After a core reset ends, the first ``crossing_sync`` pulse aligns the phase.
The stub words and frames of crossings sampled before that pulse are free.
A pulse in the phase 0 cycle of the first crossing after the reset (section
2.2) is in step, and that crossing is not among them: it is processed like
any other.
Every pipeline register resets to its empty value (no hit, no centroid, empty
slot, empty strip 0x100, empty stub 0xFFFF), so the stub lanes carry empty
stubs from the reset until the stubs of the first crossing sampled after it.

3 Data flow and latency
=======================

3.1 Pipeline
------------

Cycle numbers below count edges from the edge that samples the hits of
crossing n (edge 0, phase 0 of crossing n). Every register in the table is
loaded once per crossing, at the edge given, and holds for three cycles.
Every path between these registers is timed in one cycle.

=====  =========  ===============================================================
Edge   Level      Register loaded
=====  =========  ===============================================================
0      quarter    hit capture (480 own bits, 32 from each neighbor)
3      quarter    merged centroid flags (mask, row clustering, width cut,
                  ownership, z merge)
4-6    quarter    row candidates: one centroid a row at each edge, west first
7      quarter    slot register: up to S centroids, lowest row first
10     quarter    slot hold register: slots and L1 list of crossing n
6      top        strip lane sample
7      top        aligned lane words and delay line
8      top        corrected strip centroids and raw strip word
10     top        broadcast launch (strips, L1 write address, strip word)
11     quarter    broadcast capture
12     quarter    correlation: match and bend of every slot and strip
13     all        L1 write of crossing n in all nine SRAMs (phase 1);
                  quarter: two stubs per slot
14     quarter    stub output register (compacted, at the pins)
15     top        stub return register
16     top        stub merge, ranks
17     top        stub merge, four selected stubs
18     top        stub lane register (phase 0 of crossing n+6)
=====  =========  ===============================================================

The stub words of crossing n therefore leave at edge 18, six crossings after
their hits were sampled, against the limit of 24 cycles. The strip lane words
of crossing n are sampled at edge 6 (phase 0 of crossing n+2) at the latest.

3.2 Reserve registers
---------------------

Flat timing can call for one more register on the broadcast path (between
the launch and the quarters' capture) and one more on the stub return path.
Either register moves the stub lane register to edge 21 (the next crossing
boundary), and both together also give edge 21. The constants
``BROADCAST_EXTRA`` and ``RETURN_EXTRA`` of the package ``correlator_pkg``
(0 or 1) select them for all four quarters alike, so that the stub merge
still sees one crossing. ``crossing_phase`` never passes the reserve
register, since a phase sent two cycles ahead could not follow an aligning
pulse in time. The top launches a read request one cycle earlier to match,
in a cycle whose next phase is 2, and the reserve register passes it only at
an edge that starts phase 0. A request that an out-of-step pulse stops there
is launched again, so it still reaches the quarters in their phase 1. Since
the L1 write is at phase 1 and the read at phase 2, list and address still
meet in the same write slot. With the
broadcast register the quarter captures the broadcast at edge 12, loads the
correlation, stub pair and stub output registers one edge later (output at
edge 15) and keeps the L1 write at edge 13, with a second copy of the slots
for the correlation.

3.3 SRAM slots
--------------

All nine SRAMs are written at edge 3m+1 (the edge that ends a phase 0
cycle) and read at edge 3m+2 (the edge that ends a phase 1 cycle), each in
the phase of its own level. They are disabled
(``A_MEN`` low) in every other cycle. A write and a read therefore never
meet on one SRAM in one cycle. Read data is registered at the macros' pins
at edge 3m+3, with no logic in front of the register.

4 Quarter
=========

4.1 Coordinates
---------------

Hit bit ``hit[16*c + r]`` of the top is column c (0 west to 119 east) and row
r (0 nearest the periphery to 15). Quarter q holds the local columns 0 to 29
(global 30q to 30q+29) on its ``hit`` port, in the same bit order, and sees
two more columns on each side on ``hit_west`` (global 30q-2 in bits 15:0,
30q-1 in bits 31:16) and ``hit_east`` (global 30q+30 in bits 15:0, 30q+31 in
bits 31:16). At ``u_quarter_0`` the west bits and at ``u_quarter_3`` the east
bits are tied to 0. The visible columns of a quarter are thus v = -2 to 31
in local numbering.

Pixel and strip positions share the 100 um pitch. A centroid is given in
half-pixel units, h = first + last column of its cluster, so that a single
pixel in column c has h = 2c and a pair c, c+1 has h = 2c+1. Global centroids
run from 0 to 238. A quarter's local centroid is p = h - 60q, from 0 to 59.

4.2 Pixel mask
--------------

Each quarter holds one mask bit for every visible pixel: 34 columns x 16
rows = 544 bits. A pixel whose mask bit is 1 is treated as not hit. Mask bit
index 16*(v+2) + r covers local column v, row r. A shared column is masked
in both quarters that see it. Software must write both copies alike, because
a pixel masked in one quarter only moves or loses its neighbor's clusters.

4.3 Row clustering and ownership
--------------------------------

In each row, a cluster is a maximal run of hit, unmasked pixels among the 34
visible columns; columns beyond the visible ones count as not hit. A
cluster's width is its number of pixels. Clusters wider than WIDTH_CUT
(1 to 3; 0 rejects every cluster) are rejected. Clusters wider than three
pixels are therefore always rejected.

A cluster is reported by the quarter that holds the pixel at or just west of
its centroid, that is by quarter q when its local centroid p = first + last
lies in 0 to 59. A cluster of up to three pixels owned by a quarter lies
within local columns -1 to 30, so the quarter sees it whole with one empty
pixel beyond each end, and every cluster has exactly one owner across the
chip. The result is a flag f(r, p) for each row r and local centroid p: 16 x
60 flags.

4.4 z merge
-----------

Flags at the same centroid p in consecutive rows form one cluster in z. A
run of one row is kept. A run of two rows keeps the row nearer the periphery
(the lower row number) and drops the other. A run of three or more rows is
rejected whole. Flags at different centroids are never merged, even in
touching rows, so a z cluster always has the one owner of its centroid, and
a shape that straddles a quarter boundary gives the same result as the same
shape inside a quarter.

    m(r, p) = f(r, p) and not f(r-1, p) and not (f(r+1, p) and f(r+2, p))

with f outside rows 0 to 15 taken as 0.

4.5 Slot encoder
----------------

Each row gives up to three candidates, its merged flags in ascending p (west
first), one at each of edges 4, 5 and 6. The slot register then takes the
candidates in order of row (0 first), and within a row in order of p, until
its S slots are full. A slot holds the row (4 bits) and local centroid p (6
bits). Centroids beyond the third of a row, or beyond the S-th of the
quarter, are dropped, and the crossing's overflow flag is set.

4.6 Correlation
---------------

Every slot (row r, global centroid P = 60q + p) is compared with each of the
eight corrected strip centroids C(j), j = 0 to 7, that is not empty:

    d(j) = C(j) - P - ROW_OFFSET(r)

The strip matches when -WINDOW <= d(j) <= WINDOW. ROW_OFFSET(r) is a 5-bit
two's complement value per row (-16 to 15 half-pixels), the z correction,
and WINDOW is a 3-bit half-width (0 to 7). The bend of a match is d(j),
which fits 4 bits two's complement (-7 to 7).

4.7 Stub selection and compaction
---------------------------------

A slot gives at most two stubs: its matches ranked by absolute bend, smallest
first, and between equal absolute bends by the lower strip index j. The
stub list of the quarter takes slot 0's stubs (rank 0, then rank 1), then slot
1's, and so on, and keeps the first S. Because slots are ordered by row and
centroid, the list is ordered by row, then by centroid.

The stub word is 16 bits:

==========  ======  =======================================================
Bits        Field   Meaning
==========  ======  =======================================================
15:8        P       global pixel centroid, half-pixel units, 0 to 238
7:4         r       pixel row, 0 to 15
3:0         bend    d(j), 4-bit two's complement, -7 to 7
==========  ======  =======================================================

The empty stub is 0xFFFF (P = 255 never occurs). The quarter's ``stub``
output carries list entry k in bits 16k+15:16k, and empty stubs after the
last entry.

4.8 L1 list and L1 buffer
-------------------------

The L1 list of a crossing is 128 bits, written at edge 13 at the crossing's
L1 write address, bits 63:0 in SRAM 0 and bits 127:64 in SRAM 1.

=================  ==========  ===============================================
Bits               Field       Meaning
=================  ==========  ===============================================
10k+9 : 10k        entry k     slot k (k < S): row (bits 9:6), p (bits 5:0);
                               0 for an empty slot
10S+3 : 10S        count       number of filled slots, 0 to S
10S+4              overflow    a centroid of the crossing was dropped
127 : 10S+5        (zero)
=================  ==========  ===============================================

At S = 12 the list uses 125 of the 128 bits. The list is the slot hold
register's content, taken before correlation, so it does not depend on the
strips.

A read is requested on ``l1_read`` with its address on ``l1_read_address``.
The quarter reads both SRAMs at the next edge that starts phase 2 after
capturing the request in a phase 1 cycle; a request captured in another
phase is ignored (the top never sends one, section 5.4). The read data is
registered at the macro pins at the following edge, and then returned on
``l1_data`` in four cycles, bits 31:0 first, with ``l1_valid`` high in each
of them. Reads are at least six cycles apart, so the four-cycle returns
never overlap.

5 Top
=====

5.1 Strip input
---------------

Each of the eight strip lanes delivers one 8-bit word per crossing on
``strip_lane[8i+7:8i]``, sampled at every edge that starts phase 0. Let
s(m) be lane i's sample at edge 3m. With the lane's rotation k (0 to 7), the
aligned word is

    a(m) = {s(m), s(m-1)}[15-k : 8-k]

so that rotation 0 takes the sample as it is, and rotation k places the
sample's lower 8-k bits in the upper bits of the word, with the previous
sample's upper k bits below them. The
aligned word is then delayed by the lane's delay setting D (0 to 7
crossings). A lane whose word of crossing n arrives D crossings before
phase 0 of crossing n+2 is set to delay D, so that every lane's word of
crossing n reaches the strip pipeline at the same edge.

A lane word is a strip centroid in half-strip units, 0 to 239, and any value
from 240 to 255 means no strip cluster on that lane. The eight delayed words
form the 64-bit strip word of the crossing (lane i in bits 8i+7:8i), which
the top's SRAM keeps for L1.

5.2 Strip offset and broadcast format
-------------------------------------

A strip centroid c below 120 gets OFFSET_LOW, one of 120 or more gets
OFFSET_HIGH. Both are 5-bit two's complement values (-16 to 15 half-strips,
covering the parallax range of +-400 um). The corrected centroid c + offset
runs from -16 to 254 and is broadcast as a 9-bit two's complement value.
An empty lane is broadcast as 0x100 (-256), which no corrected centroid can
take. ``strip[9j+8:9j]`` carries lane j.

5.3 Crossing counter and L1 addresses
-------------------------------------

A 9-bit crossing counter steps at every edge that ends a phase 2 cycle and
is cleared by the core reset. An out-of-step pulse can take away an edge
that starts phase 0, but never one that ends a phase 2 cycle, so the count
keeps pace with the crossings across a single out-of-step pulse. The L1 write address of crossing n is the
counter's value when crossing n's strips are launched on the broadcast (edge
10); it travels with them to the quarters, and the top's SRAM uses the same
address. Writing c(m) for the counter during crossing m, the address of
crossing n is c(n+3).

5.4 Triggers
------------

A trigger is a high level on ``trigger`` during the phase 0 cycle of a
crossing t; it requests crossing t - L, where L is the latency register.
``trigger`` is ignored in the other phases. A trigger is accepted unless

- the core is in reset (it is then not counted),
- a trigger was accepted in crossing t-1 (the quarters' four-cycle read
  return needs two crossings), or
- the derandomizer holds 6 frames.

A trigger that is not accepted is dropped and counted in TRIGGER_DROPPED.
The read address of an accepted trigger is c(t) + 3 - L modulo 512.

The trigger of a phase 0 cycle is judged once, in the phase 1 cycle that
follows it, and crossing t-1 above is the crossing of the phase 0 cycle
before. An accepted trigger makes exactly one derandomizer entry, taken at
the next edge that ends a phase 2 cycle, and at most one read, none for a
frame flagged empty. The read request
leaves for the quarters at the next edge that starts phase 0 (edge 3t+3),
the quarters capture it in the following cycle, which is their phase 1, and
the strip SRAM is read in that cycle. An out-of-step ``crossing_sync`` pulse
can delay the read to a later edge that starts phase 0, but never gives a
trigger a second entry or read, never sends a read outside the quarters'
phase 1, never lets a read fill another frame's entry and never lets a
frame word leave before its data is in the entry (section 5.5).

The latency register holds 9 bits and its reset value is 500 (12.5 us). The
effective latency is the register's value, or 3 where the value is below 3.
L = 3 is the smallest latency at which the read (edge 3t+5) comes after the
write of crossing t-L (edge 3(t-L)+13), and L = 511 is the largest at which
it comes before crossing t-L+512 overwrites the address.

A counter E counts the edges that end a phase 2 cycle since the core reset
ended, up to 512. A trigger sampled in crossing t with L >= E requests a crossing
whose hits were not sampled since the reset; its frame is flagged empty,
carries zeros in words 2 and above, and no SRAM is read for it.

5.5 Derandomizer and L1 frames
------------------------------

Accepted triggers enter the derandomizer in order. It holds up to 6 frames,
counting the one being sent, and an entry is freed at the edge that loads
the frame's last word into the lane register. Frames are sent back to back
in order of acceptance, one 16-bit word per crossing, with ``l1_lane[15:8]``
carrying the upper byte. The lanes carry the idle word 0x0000 between
frames. The frame of a trigger accepted in crossing t starts at the first
crossing boundary that is at least 4 + BROADCAST_EXTRA boundaries after the
one that starts crossing t, at which the previous frame has ended and at
which the strip word read for it is already in its entry (a frame flagged
empty has none to wait for). In step the strip word is stored at edge 3t+7,
so the frame's word 0 is loaded at the edge that starts crossing
max(t + 4 + BROADCAST_EXTRA, s + F), where s is the previous frame's first
crossing, and its entry is freed at the start of its last crossing. A
trigger sampled in crossing t therefore finds the derandomizer full when six
accepted frames have a last crossing later than t.

Out-of-step pulses that take away every edge that starts phase 0 for
several crossings hold the read back (section 5.4) while the boundaries go
on. The frame then waits for its strip word, which is stored four edges
after the read leaves, and the frames queued behind it follow it. Word 2
leaves two boundaries and the first list word six boundaries after word 0,
and boundaries are two cycles or more apart, so every list word is stored
at least six cycles before it is sent.

The frame has F = 6 + 4W words, where W = ceil((10S + 5) / 16) words carry
one quarter's used list bits (W = 5 and F = 26 at S = 6).

==============  ==============================================================
Word            Content
==============  ==============================================================
0               header: bits 15:12 = 0xA, bit 11 empty, bits 10:9 = 0,
                bits 8:0 read address
1               number of accepted triggers since the core reset, this one
                included, modulo 65536
2 to 5          strip word: word 2+j = {lane 2j, lane 2j+1}
6 + Wq + k      quarter q (0 west to 3 east), list bits 16k+15:16k
==============  ==============================================================

The frame rate that the two lanes sustain is 40 MHz / F = 1.54 MHz at
S = 6. Section 9.2 derives the derandomizer depth from the loss with random
triggers at 750 kHz.

5.6 Stub merge and stub lanes
-----------------------------

The stub merge takes the four quarters' stub lists of one crossing. Since
each list is ordered by row, only the first four stubs of each can be among
the four chosen. The merge keeps the four valid stubs with the smallest key
(row, quarter, list position): lowest row first, then west first, then in
the quarter's own order. Stub k of the crossing goes on lanes 2k (bits 15:8)
and 2k+1 (bits 7:0), that is ``stub_lane[16k+15:16k]``. Missing stubs are
sent as 0xFFFF. The stub lane register is loaded at the crossing boundary
and holds for the whole crossing.

6 Register ring
===============

6.1 Protocol
------------

The ring carries 8-bit words, one per ``ring_clk`` cycle, from ``ring_in``
through the top node, ``u_quarter_3``, ``u_quarter_2``, ``u_quarter_1`` and
``u_quarter_0`` back to the top's ``ring_out``. Each node adds one cycle.
The top registers ``ring_out``, so a packet that no node takes leaves
``ring_out`` six ``ring_clk`` cycles after it entered ``ring_in``. The idle
word is 0x00. A packet is four consecutive words: header, address,
data and status.

========  =================================================================
Bits      Header field
========  =================================================================
7         start, always 1 in a header
6         write (1) or read (0)
5         done
4:2       hop count
1:0       0
========  =================================================================

A node is addressed by its position: the top node has hop 0 and quarter
``u_quarter_3`` to ``u_quarter_0`` have hops 1 to 4. A node that receives a
header with done = 0 and hop = 0 takes the packet, sends idle words in its
place, makes the access, and then sends the packet on with done = 1, the
read data (or the write data) in the data word and its status. A node passes
a header with done = 0 and a non-zero hop on with the hop reduced by one,
and passes every other word unchanged. A packet that no node takes returns
with done = 0.

The master sends one packet at a time and idle words until that packet has
returned; a node discards what arrives while it holds a packet.

====  ==========================================================
Code  Status
====  ==========================================================
0x01  done
0x02  the core was in reset during the transfer; a write may have
      been made (interface section 5.1), so software reads back
0x03  unmapped or read-only address; nothing written, reads 0x00
====  ==========================================================

The data word of a write's reply is the write data, whatever the status,
and the data word of a read's reply with status 0x02 is 0x00. The master sets
the status word to 0x00. After a ring reset the node sends
idle words until a new header arrives.

6.2 Handshake
-------------

A node reaches its core registers through a four-phase handshake. The ring
side holds ``address``, ``write`` and ``write data`` in registers that no
reset clears, then raises ``request``. The core side synchronizes
``request`` and, on its rising edge, copies ``address``, ``write`` and
``write data`` into core-side registers that no reset clears. It makes the
access from those copies in the next ``clk`` cycle, loads ``read data`` and
the status into registers that no reset clears, and raises ``acknowledge``,
one ``clk`` edge after the access starts at the top and two in the quarter,
whose mask read passes a register stage next to each group of eight mask
bytes. The quarter also registers each decoded write enable ahead of its
clock gate, so a write takes effect at the edge that loads the reply. No
path of the register bank crosses between the clocks. The ring side synchronizes ``acknowledge``, sends the
packet on and lowers ``request``. The core side lowers ``acknowledge`` when
it sees ``request`` low. The ring side starts a new request only while the
synchronized ``acknowledge`` is low.

Three rules make a reset of either domain safe:

- The core side's ``request`` synchronizer and its record of the last
  ``request`` reset to 1, so a request still high when a core reset ends is
  not taken as new. The core side then answers it with status 0x02 and no
  access, unless it had loaded the reply to that request before the reset.
  From release 1.2 a flag that no reset clears records the loaded reply
  until ``request`` falls, and the core side then raises ``acknowledge``
  again and keeps the reply as it was, because the ring side may already be
  taking it. A second ``request`` synchronizer without reset clears the flag
  while ``request`` is low, during a reset too, and the core side answers a
  request after a reset only once this synchronizer shows it high, so no
  ``acknowledge`` rises after a reset without a request. Release 1.1 has
  neither (interface section 5.1).
- The ring side synchronizes the core's reset. A request that meets it ends
  at once with status 0x02.
- The ring side's ``acknowledge`` synchronizer resets to 1, so after a ring
  reset no request starts until the core side has lowered ``acknowledge``.

6.3 Quarter registers
---------------------

Every register below is in the ``clk`` domain and cleared by the core reset.

==========  ===============  ====  ========  ===================================
Address     Name             Type  Reset     Content
==========  ===============  ====  ========  ===================================
0x00-0x43   MASK0-MASK67     RW    0x00      mask bits 8a+7:8a (section 4.2)
0x44        WIDTH_CUT        RW    0x03      bits 1:0
0x45        WINDOW           RW    0x03      bits 2:0
0x50-0x5F   ROW_OFFSET0-15   RW    0x00      bits 4:0, two's complement
0x60        QUARTER_ID       RO    -         bits 7:6 quarter_index, 3:0 S
==========  ===============  ====  ========  ===================================

Unused bits read as 0.

6.4 Top registers
-----------------

==========  ================  ====  ======  ====================================
Address     Name              Type  Reset   Content
==========  ================  ====  ======  ====================================
0x00-0x07   LANE0-LANE7       RW    0x00    bits 2:0 rotation, bits 6:4 delay
0x08        OFFSET_LOW        RW    0x00    bits 4:0, two's complement
0x09        OFFSET_HIGH       RW    0x00    bits 4:0, two's complement
0x0A        LATENCY_LOW       RW    0xF4    latency bits 7:0
0x0B        LATENCY_HIGH      RW    0x01    bit 0: latency bit 8
0x10        TRIGGER_DROPPED   RO    0x00    dropped triggers, saturating at 255
0x11        SYNC_ERRORS       RO    0x00    out-of-step sync pulses, saturating
0x12        STATUS            RO    0x00    bit 0 phase aligned since reset
==========  ================  ====  ======  ====================================

6.5 Configuration changes
-------------------------

A register write takes effect at one ``clk`` edge. A crossing that is in the
pipeline at that edge can see the old value at one stage and the new value
at a later one, so the result for the crossings sampled within eight
crossings of the write is free. Every later crossing uses the new value.

7 Scan
======

Every flip-flop except the first stage of a synchronizer and the spare
flip-flops (``spare_*``, integration notes section 13) is on a scan chain.
A spare flip-flop holds its reset low and joins a chain only when a metal
fix puts it to use.
Each level has eight chains on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one on ``ring_clk`` (bit 8). At the top, chain i runs through the top's
own logic and the four quarters in series, with a lockup latch at every
boundary between levels, so that the correlator has nine scan inputs and
outputs. The latches between the quarters are in the RTL
(``lockup_latch``), so that the quarters' scan inputs connect as the RTL
says, and the one ahead of the top's own flip-flops is added with the
chains. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, enabled in test by ``test_mode``. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz.

8 Floorplan
===========

8.1 Quarter
-----------

The quarter is 2,970 um wide, so that with a 30 um channel the four
instances repeat at the 3,000 um pitch of 30 columns and every hit group lies
under its column. Its height follows from 52% utilization, counting standard
cells and both SRAMs. The two SRAMs sit side by side at the middle of the
south edge, flipped (MX) so that their pins face north, with a 40 um halo.
All pins are on the north edge: the hit groups under their columns (local
column c centred at x = 100c + 35 um), ``hit_west`` at the west end,
``hit_east`` at the east end, and the other pins between the groups near the
middle of the edge. Signals use Metal1 to Metal5; only Metal5 crosses the
SRAMs.

The north edge carries 808 pins at S = 6: 480 + 64 hit pins, 72 strip pins, 21 other
broadcast pins, 16S stub pins (96 at S = 6), 33 L1 pins, 16 ring pins, two
strap pins, six clock, reset and mode pins and 18 scan pins.

8.2 Top
-------

The top is a strip exactly 12,000 um long, the matrix edge, so that chips
tile at the matrix pitch. The quarters sit in a row along the south edge at
x = 3000q + 15 um. A band between the north edge and the quarters carries the
hits straight down and the broadcast, returns and ring along the strip, with
rows for repeaters. The shared logic and its SRAM sit in that band at its
east end, over ``u_quarter_3`` and ``u_quarter_2``. The north edge carries
the 1,920 hit pins at the column pitch (column c centred at x = 100c +
50 um), the east edge the 186 other pins, and the south edge faces the bias
block and carries no signals. The height follows from 46% utilization,
counting the top's cells, its SRAM and the four quarter outlines.

8.3 Power
---------

The quarter's grid has Metal1 rails, vertical TopMetal1 straps (its supply
pins) and Metal5 straps across the SRAMs' Metal4 supply pins. The top has
TopMetal2 straps for power, joined to the quarters' TopMetal1 pins, and its
own TopMetal1 straps over its rows. The 3% static drop per rail is shared:
2% inside the quarter and 1% in the top's grid.

8.4 Clock
---------

The top's clock enters at the east edge and runs as a balanced trunk along
the band to the four quarter ``clk`` pins and to the east region. Each
quarter builds its own tree from its pin. Port budgets count from the mean
clock arrival at the port registers, so the trunk's insertion delay does not
consume the output time of the stub and L1 lanes; the integrator aligns the
receiving registers to that arrival, which the timing views give.
``ring_clk`` follows the same path with its own small trees.

8.5 Outline
-----------

Each outline follows from its level's synthesized netlist at the frozen RTL
(``flow/outline.tcl``). Flip-flops count at the area of their scan twins,
and the cells grow by the share that placement adds in port buffers and
repairs, as measured on the last placement (7% in the quarter, 18% at the
top). The width is fixed, and the height is the smallest whole number of
3.78 um rows that keeps utilization at or under the target. The SRAM's
outline counts as 150,102 um2 and the quarter's as its outline area.

=========================  ================  ================
Figure                     Quarter           Top
=========================  ================  ================
Cell area, synthesis       391,929 um2       312,449 um2
Cell area, placed          419,364 um2       368,690 um2
Macro area                 300,205 um2       5,718,496 um2
Utilization target         52%               46%
Width                      2,970.00 um       12,000.00 um
Height                     468.72 um         1,103.76 um
Rows                       124               292
Die area                   1,392,098 um2     13,245,120 um2
Utilization at that size   51.7%             46.0%
=========================  ================  ================

The top's macro area holds its SRAM and the four quarter outlines.

9 Derived figures
=================

9.1 Stub latency and SRAM slots
-------------------------------

The stub lane register of crossing n is loaded at edge 18 (21 with a reserve
register), against the limit of 24 cycles. The testbench prints
``FIGURE stub_latency_cycles N``, measured from the hit sampling edge to the
edge that loads the stub lane register.

9.2 Derandomizer depth
----------------------

With triggers at random, at least two crossings apart, at 750 kHz (0.01875
per crossing) and frames of 26 crossings, the lanes are 49% loaded. The
share of triggers dropped for a full derandomizer, from a simulation of the
queue over 4 million crossings (``model/derandomizer_loss.py``), is:

======  ==============
Frames  Dropped
======  ==============
4       0.43%
5       0.10%
6       0.03%
7       0.01%
======  ==============

The depth is 6 frames, for a loss below 0.1% at 750 kHz with margin for S
up to 9 (30-word frames, 0.09%). The workload run
offers 150 triggers in 8,000 crossings at random spacings of at least two
crossings and prints ``FIGURE l1_rate_khz N``, the complete and correct
frames for those triggers divided by the window's 200 us.

9.3 First synthesis
-------------------

The first synthesis of ``quarter`` (slow corner, plain flip-flops, the
quarter's functional constraints) gave the counts below. S = 6 is the value
nearest to the planned 18,500 cells, and it is the value in use.

====  ======  =========  =========================
S     Cells   Registers  Cell area (um2), no SRAM
====  ======  =========  =========================
6     22,307  3,223      333,500
8     26,076  3,443      378,100
12    34,727  3,883      472,800
====  ======  =========  =========================

About 13,500 of the cells do not depend on S: the hit capture, mask and
configuration registers, the row clustering and the z merge.

The first plan gave 18,500 cells a quarter and 13,000 at the top. The
design's own counts replace them: at S = 6 the quarter synthesizes to 22,383
cells and the top to 11,397 (sign-off ``size``, runs 040 and 041). S = 6 is
the lowest accepted slot count, and no function is cut or padded to meet a
planned figure. The table above is kept as it was measured.
