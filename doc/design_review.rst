.. ===========================================================================
.. design_review.rst : review findings of the plan and their coverage
.. ===========================================================================

===================================
Stub correlator: design review
===================================

1 Findings
==========

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case, its severity,
the fix now in the specification and the testbench run (``+case=NAME``) or
flow run that covers it. Runs are listed in section 8.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Fix                             Covered by
=====  ========  ==================================  ==============================  =========================
R1     high      The slots of crossing n were        Slot hold register loaded at    ``capacity``,
                 overwritten by crossing n+1 before  edge 10 and read by the         ``workload``
                 the correlation read them, so       correlation and the L1 write
                 stubs paired crossing n's strips
                 with crossing n+1's pixels.
R2     high      Quarters wrote crossing n's L1      All nine SRAMs write crossing   ``capacity``,
                 list one crossing before the top    n at the same edge (13, phase   ``workload``
                 wrote its strip word, so a frame    1) at the address that travels
                 mixed two crossings.                with its strips
R3     high      A noisy pixel at column 29 masked   544 mask bits a quarter, both   ``seams``
                 only in ``u_quarter_0`` still       copies of a shared column
                 joined ``u_quarter_1``'s cluster,   written alike
                 and a real hit at column 30 was
                 lost.
R4     high      Strip 2 with offset -4 became 254   9-bit two's complement strips   ``seams``
                 in 8 bits, and 236 + 8 collided     with the empty code 0x100
                 with the empty code.
R5     high      A core reset released one cycle     ``crossing_sync`` aligns the    ``core_reset``,
                 later moved phase 0, pairing the    phase; pulses out of step are   ``sync_lanes``
                 pixels and strips of different      counted
                 crossings.
R6     medium    A core reset during a ring read     Handshake data registers kept   ``core_reset``,
                 returned 0x00 as good data; a ring  by both resets, error status    ``ring_reset``
                 reset mid-transfer wrote a mixed    0x02, three reset rules of
                 value.                              specification 6.2
R7     medium    After a core reset a trigger read   Latency 3 to 511 with reset     ``core_reset``,
                 an address written under the old    value 500; counter E flags      ``latency``
                 count; L of 0 or 1 read before      triggers for crossings not
                 the write.                          sampled since the reset
R8     high      An east region beyond the quarters  Top exactly 12,000 um long,     floorplan check in CI,
                 made the strip 13 mm, which         shared logic in the band over   placed top
                 cannot tile at the 12 mm matrix     ``u_quarter_3`` and
                 pitch.                              ``u_quarter_2``
R9     medium    A register at every stage gave      Registers only where timing     first synthesis and
                 735,000 um2 a quarter: 8:1 and 52%  needs them; height from 52%,    placement (runs/)
                 could not both hold.                aspect recorded against 8:1
R10    medium    Random triggers at 750 kHz          Replaced by the finding S1      ``workload``,
                 overflowed a four-frame             below: trigger rule of two      ``latency``
                 derandomizer.                       crossings, six frames
=====  ========  ==================================  ==============================  =========================

2 Second review
===============

A second reading of the plan gave five more cases. Each was settled in the
specification before the RTL was written.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Outcome                         Covered by
=====  ========  ==================================  ==============================  =========================
S1     high      Four triggers in any 150 crossings  Fixed: the window rule is       ``workload`` (random
                 dropped 18% of random triggers at   gone. A trigger is accepted     triggers, spacing of at
                 750 kHz, which the workload hid by  when the derandomizer has room  least two),
                 offering only triggers within the   and it is not one crossing      ``latency``
                 rule.                               after another. Frames carry
                                                     only the used list bits (26
                                                     words at S = 6), and six
                                                     frames drop 0.03% at 750 kHz
                                                     (specification 9.2).
S2     high      Row 4 with pixels 29 and 30 and     Fixed: flags merge in z only    ``seams`` (the shape at
                 row 5 with pixel 30 gave one        at equal centroids, so every z  the seam and one column
                 centroid inside a quarter but two   cluster has the one owner of    west), model's
                 across a boundary.                  its centroid (specification     whole-matrix check
                                                     4.4).
S3     high      A reserve register on the           Fixed: all nine SRAMs write at  ``tests/reserve_run.sh``:
                 broadcast made the quarters write   phase 1 and read at phase 2,    ``capacity``, ``latency``
                 crossing n's list at crossing       so list and address meet with   and ``workload`` with each
                 n-1's address.                      or without the register         reserve register, all pass
                                                     (specification 3.2, 3.3).
S4     medium    A balanced trunk of about 4 ns to   Already handled: port budgets   top clock tree and
                 the farthest quarter seemed to use  count from the mean clock       placed timing, run 008
                 up the east outputs' 3.3 ns         arrival at the port registers,  (3.6 ns insertion, WNS
                 budget, and hits changing at 0 ns   so insertion delay moves the
                 seemed to need 4 ns of hold delay.  reference, not the budget       +0.567 ns); the top's
                                                     (specification 8.4).            sign-off not yet run
S5     medium    A ring reset cannot undo a write    Fixed: a ring reset returns no  ``ring_reset``
                 that the core already made, so      status; a started write
                 "error and no write" could not      completes whole, and software
                 hold for ring resets.               reads back (specification
                                                     2.3, 6.2).
=====  ========  ==================================  ==============================  =========================

3 Findings of the runs
======================

The runs, the crossing list and the top's sign-off found four more faults,
the first in a configuration that is not in use.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Fix                             Covered by
=====  ========  ==================================  ==============================  =========================
T1     medium    With the broadcast reserve          ``crossing_phase`` bypasses     ``tests/reserve_run.sh``
                 register, the phase was sent two    the reserve register            (``core_reset`` with the
                 cycles ahead and could not follow   (specification 3.2).            register is not run: its
                 an aligning pulse: the first                                        expected values around
                 crossing after a core reset lost                                    resets are not shifted)
                 its stubs.
T2     low       A core reset starting while the     The reply registers hold still  ``reply_reset``: core
                 ring side sampled a reply rewrote   while the core is in reset.     resets that start 1.25
                 the status under that edge, so a                                    to 193 ns before the
                 packet could return 0x00 or 0x03.                                   ring_clk edge that takes
                                                                                     the reply, at the top
                                                                                     and ``u_quarter_0``. The
                                                                                     torn status itself needs
                                                                                     gate delays and is not
                                                                                     simulated.
T3     medium    The quarter's register read ran     Core-side copies of the         ring reads of ``capacity``,
                 from the ring side's address        request, and a register stage   ``seams``, ``core_reset``,
                 through the 68-byte mask mux        by each group of eight mask     ``ring_reset``, ``latency``,
                 into the reply: 8.4 ns against      bytes (specification 6.2).      ``sync_lanes``; timing in
                 the 8.333 ns crossing bound                                         the quarter's sign-off
                 (run 013, -0.404 ns after the       Each write enable of the
                 ECO). As clk paths, the write       quarter is decoded into a
                 enables then missed the clock       register of its own.
                 gates, whose clock comes 0.5 ns
                 ahead (runs 020 and 022, -1.05
                 ns at global route).
T4     medium    The lockup latches that the         The 27 latches between the      the top's sign-off
                 layout put between the quarters     quarters are in the RTL         (``equiv``, ``rtl``),
                 left 27 quarter scan inputs         (specification 7).              ``make scan-shift-check``
                 connected otherwise than in the
                 RTL and the synthesized netlist
                 (run 032).
=====  ========  ==================================  ==============================  =========================

4 Findings of the closure reading
=================================

A reading of the first closed layouts and of their flat timing found the
following points. Each is fixed at its cause or kept open with its reason.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Fix                             Covered by
=====  ========  ==================================  ==============================  =========================
C1     medium    The top's setup figure of 0.000 ns  The budget record gives the     ``make flat-timing``
                 is the scan exit lockup latches     worst flip-flop, latch, memory  (budget record, sections
                 borrowing, which hides the worst    and port endpoint of each       3 to 5); README targets
                 flip-flop slack, and the flat       level, and the slack of every
                 record counted four latch           path that a latch launches. A
                 endpoints at -0.000 ns as failing   latch endpoint at -0.000 ns is
                 while the README said none.         counted apart and as met.
C2     medium    The four placements' mean           A hook after the tree puts a    ``make clock-report``
                 ``ring_clk`` insertion spread by    buffer ahead of each early
                 0.161 ns against the clock          quarter ``ring_clk`` pin
                 report's 0.150 ns: the trunk        (``flow/correlator/
                 branches to ``u_quarter_2`` and     clock_balance.tcl``).
                 ``u_quarter_3`` had the same depth
                 and 0.9 to 1.7 mm less wire.
C3     medium    The top's global-route gate let     Straps' via stacks two cuts     the gate at zero in both
                 one track of overflow through.      wide and half as many at the    levels' route stages
                 Every such track, at both levels,   top; the quarter's straps
                 stood on a supply strap's           follow the hit columns and
                 via-stack column: above             stand between the hit groups;
                 ``u_quarter_2``'s pin cluster at    the repaired netlist is routed
                 the top, beside ``hit[208]`` in     once more in full.
                 the quarter.
C4     low       The stricter antenna check, which   Run on the final top GDS of     ``make antenna-strict``,
                 counts a diode only where a metal   each release: 0 markers in 31   ``make
                 at or below the checked layer       rules (runs 060 and 082). The   antenna-strict-fault``
                 joins it, was never run on the      boundary diodes stand 41 um or
                 top.                                more from the quarter pins;
                                                     open.
C5     low       Finding T2 had no test.             Case ``reply_reset`` (see T2).  ``reply_reset``
C6     medium    The hit paths had the smallest      The hits' minimum budget is     budget record, sections
                 flat hold slack (+0.039 ns) while   the measured top share at the   8 and 10
                 the quarter repaired hold against   fast and slow corners less the
                 a 0.0 ns minimum.                   hold guard band: -0.15 ns.
C7     high      Flat timing of the shift mode       Both levels count the reset     ``make flat-timing``
                 missed recovery by 3.97 ns at       bound from the port, the        (shift mode, section 11)
                 ``u_quarter_0``: each level took    quarter's bound is 4.70 ns
                 the whole 8.333 ns reset bound      from its pin, the top's flow
                 for itself, and the input delay     bounds its trunks at 3.2 ns.
                 counted it from the mean clock
                 arrival (3.7 ns).
C8     medium    On release 1.0's top the top's      Fixed in release 1.1, in the    ``make flat-timing``: fails
                 share lay outside the quarter's     top's flow                      on release 1.0's layouts
                 budget in six places with flat      (``runs/009_release_1_1.rst``,  (run 069), passes on run
                 slack positive: ``crossing_phase``  run 070 for the causes). The    078's (run 080); budget
                 and ``l1_write_address`` to         flow times the quarters with    record, section 9
                 ``u_quarter_0`` 0.80 and 0.41 ns    views held to the budgets
                 over, ``scan_in[8]`` at             (``flow/budget_view.py``); the
                 ``u_quarter_0`` and                 lockup latches stand beside
                 ``u_quarter_1`` 0.93 and 0.09 ns    the pins they feed; the
                 over, the hold side of              broadcast launch registers'
                 ``ring_out`` at ``u_quarter_1``     clock entries move up the tree
                 and ``ring_in`` at                  to the quarters' mean; the ECO
                 ``u_quarter_3`` 0.087 and 0.005 ns  takes the top's ports to 0.25
                 under. Causes: broadcast repeater   ns and holds the reset trunks'
                 chains 0.7 to 0.9 ns slower and     bound. Smallest margin +0.057
                 their launch clock 0.1 to 0.2 ns    ns.
                 later, which nothing held to the
                 budget; a lockup latch 2.3 mm
                 from its pin without repeaters; a
                 ring hop with 0.28 ns less delay
                 and a quarter clock 0.08 ns later.
T5     low       A core reset that starts inside     Fixed in release 1.2 by the     ``reply_window``: fails on
                 the reply window and ends before    ECO ``reply_window``: a flag    release 1.1's RTL (run
                 the ``ring_clk`` edge that takes    that no reset clears keeps an   087), passes on the patched
                 the reply lets the core side        answered request's reply        RTL and on both ECO
                 answer the still-high request       through the reset until the     netlists (runs 094, 095);
                 again, 5.4 ns before that edge in   request falls (specification    the window check in every
                 one probe, so the status can still  section 6.2, interface          ring node
                 tear as in T2.                      section 5.1).
=====  ========  ==================================  ==============================  =========================

5 Review of the ECO reply_window
================================

The planned change of release 1.2 was reviewed from the requirements, the
specification and the patch alone, by simulating the handshake of one node
(ring side, core side and both reset synchronizers) at both levels with a
core reset swept across an access: four access kinds, five reset lengths
and 87 start times, 1,740 trials per level and tree, and targeted cases. The
following rows give what it showed against the first form of the patch, in
which the flag was cleared only while the core was out of reset, and the
fix now in the patch. Rows E7 and E8 are faults of release 1.1 that the
review found on the way.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Fix                             Covered by
=====  ========  ==================================  ==============================  =========================
E1     medium    A train of core resets whose        A second ``request``            ``reply_window``: a train of
                 releases each last two ``clk``      synchronizer without reset      resets between two reads at
                 edges or less kept the flag set     clears the flag while the       hops 0 and 4; the first form
                 across the gap between two          request is low, during a        of the patch returned the
                 packets, so the second read         reset too                       first read's data there
                 returned 0x01 with the first
                 packet's data.
E2     low       A core reset asserted within the    None. The assertion of the      open; needs gate-level
                 setup and hold window of the        core reset is asynchronous, as  simulation with delays,
                 ``clk`` edge that loads the reply   in release 1.1. A reset         which is not run
                 can leave each reply bit and the    synchronized in its assertion
                 flag at its old or its new value;   too would close it. Release
                 with the flag set, nothing          1.3 maps that fix onto its
                 reloads the torn status. Shown      spares without making it
                 only by forcing that state.         (integration notes, section
                                                     13.4); the mapping is made
                                                     again on the layouts of
                                                     release 1.4 before the fix.
E3     low       With the flag unknown at power-up,  Fixed with E1: the flag is      ``make reply-window-reset-x``
                 status and read data stayed         known within two ``clk``        on the patched RTL and
                 unknown after the first reset in    edges of power-up, the reset    ``reply-window-reset-x-layout``
                 four-state simulation, where        in progress; the reply          on both ECO netlists (runs
                 release 1.1 loaded 0x02.            registers stay unknown only     091, 099)
                                                     until the first reply, which
                                                     nothing takes before
E4     medium    A reset that starts after the       Interface section 5.1 gives     ``reply_window``: writes
                 reply is loaded and before the      this outcome (the reply loaded  with a reset after the
                 ring side samples the               before the reset, a write       reply and a read-back of
                 acknowledge now returns 0x01 for a  cleared by the reset), and      the reset value
                 write that the reset then clears,   the status table of
                 where the documents said 0x02.      specification section 6.1
                                                     refers to it
E5     low       A refused access that meets a       Interface section 5.1 names     ``reply_window``: the
                 reset returns 0x03, which the       0x03 among the outcomes         register reads of the
                 first wording of the outcome                                        case
                 excluded.
E6     medium    The test patch had no case when     Case ``reply_window`` and the   ``reply_window``
                 the patch was reviewed.             window check (section 1 of
                                                     ``runs/010_release_1_2.rst``)
E7     low       After every core reset with no      Fixed in release 1.2: the       ``reply_window``: a reset
                 request pending, release 1.1        core side answers a request     pulse with no request before
                 raises a short ``acknowledge``.     after a reset only once the     reads at hops 0 and 4; the
                 The ring side can take it as the    synchronizer without reset      window check fires on release
                 answer to a request that it         shows it high                   1.1 (run 087)
                 raises at that edge, and the reply
                 then changes after the
                 synchronized acknowledge, 60 ns
                 before the edge that takes it.
E8     low       A short core reset that covers the  None in the RTL: interface      ``reply_window``: writes at
                 ``ring_clk`` edge before the        section 5.1 states that such a  hops 0 and 4 with such a
                 node's access and ends more than    write stands. Software          reset, status 0x02 and the
                 one ``clk`` cycle before it         rewrites the configuration      written value read back
                 returns 0x02 for a write that the   after any core reset.
                 core side made and kept.
=====  ========  ==================================  ==============================  =========================

6 Review of the spare plan
==========================

The spare plan of release 1.3 (integration notes, section 13) was reviewed
from the requirements, the specification, design review row E2 and the
first form of the plan, by measuring on release 1.2's routed layouts which
late fixes the planned groups could not serve. That form tied the spare
flip-flops' clock pins low, held 15 cells a group and covered registers
only. The following rows give each fault that the review showed, the change
to the plan or the reason for keeping it, and the check that covers it.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Fix                             Covered by
=====  ========  ==================================  ==============================  =========================
S1     high      A spare flip-flop whose clock pin   Each spare flip-flop's clock    sign-off ``constrained``
                 is tied low is an unclocked         pin joins the nearest leaf      and ``frozen`` of both
                 register, so the sign-off check     that drives flip-flops alone    spare configurations
                 that every register is              and has room under the fanout
                 constrained fails at both levels.   limit of 8, a free-running
                                                     one of the flip-flop's domain
                                                     first
S2     medium    A hold fix needs more delay than    One ``sg13g2_dlygate4sd3_1``    ``make spare-distance``:
                 the group's buffer gives (79 ps     in every group                  every group holds every
                 at the fast corner against 294 ps                                   member of the group
                 for the delay cell).
S3     medium    An 8-bit select or compare near     None. A fix of 8 bits or more   listed in integration
                 ``register_port`` needs the 8       is a base-layer ECO, as         notes section 13.5
                 nearest groups, the 8th of them     ``reply_window`` was
                 over 300 um away.
S4     medium    A register on a gated clock whose   None beyond S1. The group's     listed in integration
                 leaves are all full needs the       clock buffer splits one leaf    notes section 13.5
                 group's one clock buffer to split   a group
                 a leaf.
S5     medium    A scan fix across a boundary        None. The group has no latch;   listed in integration
                 between clock trees at the top      the top's lockup latches are    notes section 13.5
                 needs a lockup latch, which no      in the RTL and a fix that
                 group holds.                        needs another is a base-layer
                                                     ECO
S6     medium    A fix at a quarter's port group     Every port group of the         ``make spare-distance``
                 from the top: the top's band over   quarter (control, strip, stub,  with the quarter's port
                 the pins is full of its port        L1, hit_west, hit_east) has a   groups
                 buffers and antenna diodes, and     quarter group within 150 um,
                 the nearest top group is 500 to     so such a fix is made on the
                 1,100 um from those pins.           quarter's side
S7     medium    The legalizer moved spares up to    Places need free runs as long   ``make spare-distance``
                 48 um from their group's place,     as a flip-flop nearby, each     and its fault run
                 and no check measured the layout.   cell goes to the free site
                                                     nearest its target, and the
                                                     distance check fails a group
                                                     whose cells stand more than
                                                     60 um from its place (its
                                                     flip-flops are drawn up to
                                                     35 um toward their clock
                                                     leaves). The measure stays
                                                     the group's place, not each
                                                     member.
S8     low       ``test_mode`` is 152 um from a      None; 2 um over the radius,     listed in integration
                 group beside the SRAMs.             and ``test_mode`` runs along    notes section 13.5
                                                     the chains
S9     low       Horizontal tracks are 80% to 93%    None in this release. The E2    listed in integration
                 used round the group that the E2    mapping names the nets; its     notes section 13.4
                 fix would take in the quarter.      route is tried with the fix
S10    low       The spare flip-flops are on no      Specification section 7 lists   ``make
                 chain, which specification          them as off the chains, and     spare-scan-shift``
                 section 7 does not allow.           the scan check names them
S11    low       The planner took no account of      A group stands in a partial     ``make spare-distance``
                 partial placement blockages.        blockage only where the         and the placement check
                                                     fillers round it stay over      of sign-off
                                                     half the area after it
S12    low       Found while mapping the E2 fix:     None in release 1.3, which      open; ``make
                 the top's ``u_core_reset``          changes no chain, nor in        spare-scan-shift`` lists
                 first stage is a scan flip-flop     release 1.4. A later release    it at position 228 of
                 on chain 7 (position 153, ahead     can take it off in metal with   chain 7 on the layout of
                 of the second stage), where         a spare mux2, or the RTL's      release 1.4
                 specification section 7 keeps       chains.
                 a synchronizer's first stage
                 off the chains.
=====  ========  ==================================  ==============================  =========================

7 Review of the L1 sequencing and the reset phases
==================================================

Two faults of the L1 path were seen at the top's ports in simulation of
release 1.3's RTL (rows L1 to L4). Their mend, in specification sections
2.2, 2.3, 3.2, 3.3, 4.8, 5.3 and 5.4, was reviewed from the requirements,
the specification and the interface alone, by working cycle tables through
it: out-of-step pulses in phases 1 and 2, pulses close together and in
every cycle, pulses in and right after a core reset, reset releases one
cycle apart, triggers one crossing apart, a full derandomizer, L = 3 and
L = 511 and both reserve registers. Rows L5 to L11 give what that review
showed, and row L12 a fault that the project's own checks found on the new
layout.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Fix                             Covered by
=====  ========  ==================================  ==============================  =========================
L1     high      An out-of-step pulse in the phase   The trigger sample is judged    ``sync_l1``, which fails
                 1 cycle after a trigger gave two    once, in the cycle after its    on release 1.3
                 phase 1 cycles: the sample was      phase 0 cycle; one accept       (``make l1-cases-1.3``),
                 judged twice, the strip SRAM read   makes one derandomizer entry,   ``sync_random``
                 twice, and the strip word was       taken at the next edge that
                 stored in the previous read's       ends a phase 2 cycle, and at
                 entry, a queued frame.              most one read
L2     high      A pulse in phase 2 right after a    The read request leaves at an   ``sync_l1``,
                 trigger sent ``l1_read`` to the     edge that starts phase 0, so    ``sync_random``, with the
                 quarters outside their phase 1,     the quarters capture it in      quarter's assertion
                 and they ignored the read.          their phase 1 whatever the      ``read_in_phase1``
                                                     pulse did
L3     high      A pulse after a dropped trigger     A read waits for an edge that   ``sync_l1``, with
                 sent two reads three cycles         starts phase 0 of a crossing    ``a_read_spacing`` and
                 apart, and the four-cycle returns   after its judgement, so reads   ``read_after_return``
                 overlapped.                         are six cycles or more apart
L4     medium    The quarter reset its phase to 3,   The top's phase resets to 1,    ``core_reset`` (its fourth
                 so it loaded no hits at the first   the launch register and the     reset), and
                 edge after a core reset, while the  quarter's phase to 2: the       ``reset_quarter_early``
                 top counted that crossing.          first crossing starts at the    and ``reset_quarter_late``
                                                     second edge, where either       with the quarters' reset
                                                     level is out of reset even if   released a cycle before
                                                     its release came a cycle apart  and after the top's
                                                                                     (``make
                                                                                     reset-offset-cases``)
L5     high      The crossing counter lost a step    The counter and E step at       ``sync_random``, whose
                 at every out-of-step pulse, so a    every edge that ends a phase 2  frames request crossings
                 trigger after the pulse read the    cycle, which an out-of-step     across its pulses
                 crossing before the one it asked    pulse never removes
                 for, up to L crossings later.
L6     high      Section 3.3 placed the SRAM slots   Slots are the edges that end a  assertions
                 at the edges that start phases 1    phase 0 cycle (write) and a     ``a_read_in_phase1``
                 and 2; after a pulse in phase 1 a   phase 1 cycle (read), in the    and ``read_in_phase1``
                 strip read fell on an edge that     phase of each level, as the
                 starts phase 1.                     RTL makes them
L7     medium    A pulse in the last cycle of a      Section 2.2: that pulse is the  ``core_reset``
                 reset is seen at the first edge,    first after the reset, aligns
                 which then starts phase 1, not 2.   the phase and is not counted
L8     medium    Section 2.2 said that the quarter   Section 2.2 states the rule     the L1 cases with pulses
                 always holds the top's phase; it    and what differs after a pulse
                 holds the top's phase of the
                 cycle before plus one, so after a
                 pulse the two differ for a cycle.
L9     low       Section 5.4 gave every accept one   At most one read, none for a    ``latency``
                 read, against no SRAM read for a    frame flagged empty
                 frame flagged empty.
L10    low       Section 3.2 did not state how the   Section 3.2 states it. The      ``tests/reserve_run.sh``
                 read request passes the reserve     gate reads ``crossing_sync``
                 register.                           through the phase register's
                                                     next value in the same cycle,
                                                     as ``read_launch`` and
                                                     ``phase_launch`` do without
                                                     the reserve register
L11    low       With the broadcast reserve          None. The derandomizer waits    ``tests/reserve_run.sh``
                 register a frame starts one         one crossing more with that
                 crossing later than the data        register, as section 5.5
                 needs.                              gives
L12    medium    The new top ended scan chain 8 on   The top's ECO ends a chain on   ``make
                 ``u_ring_node.data_word[6]``,       the nearest flip-flop with a    spare-reset-x-layout``
                 which has no reset, so              reset instead                   and
                 ``scan_out[8]`` stayed unknown                                      ``spare-scan-shift``
                 after reset in the functional
                 mode.
=====  ========  ==================================  ==============================  =========================

8 Faults of release 1.4
=======================

Two faults of release 1.4's RTL were seen at the top's ports in simulation,
at S = 6 and at S = 12 with both reserve registers (rows M1 and M2). Their
mend is in specification sections 2.2, 5.4 and 5.5 and interface section 5.
An independent review of the mend, by cycle tables and by a stress
testbench of its own that checked every frame word against the data of its
own read (48 runs of 30,000 cycles over every reserve setting, quarter
reset offsets of -1, 0 and +1 and pulse trains, storms and resets), found
no functional fault and gave rows M3 to M6.

=====  ========  ==================================  ==============================  =========================
Id     Severity  Failing case                        Fix                             Covered by
=====  ========  ==================================  ==============================  =========================
M1     medium    The quarter's phase holds 2 in      Each hit sample keeps whether   ``reset_hits``,
                 reset and while the top's launch    ``crossing_phase`` showed the   ``core_reset`` and
                 register is in reset, so the        top in phase 2 in the cycle     ``reset_quarter_early``,
                 quarters sampled hits at an edge    that the sampling edge ends,    which fail on release
                 that starts no crossing of the      and the merged flags load only  1.4 (``make
                 top's, and the stubs of those hits  such a sample                   l1-cases-1.4``);
                 reached the lanes of the crossing                                   ``reset_quarter_late``
                 before the first after a core
                 reset.
M2     high      Out-of-step pulses in four or more  A frame starts only once the    ``sync_train`` and the
                 phase 2 cycles in a row, two        strip word of its entry is      trains of ``sync_l1``;
                 cycles apart, held the read back    stored, so its data words       with the broadcast
                 for want of an edge that starts     follow the read whatever the    register five pulses
                 phase 0, while the derandomizer's   pulses did; assertions          (``sync_train``,
                 boundaries went on, so a frame      ``a_strip_in_time`` and         ``sync_reads``); each
                 loaded its strip word (and with     ``a_list_in_time``              fails on release 1.4
                 eight pulses its first list words)
                 before they were stored.
M3     medium    The M1 mend takes                   Interface section 3 states the  the quarter's sign-off
                 ``crossing_phase`` from the pin     second register, and the        ``slack``; flat timing
                 into a register beside the hit      quarter's sign-off times its    and the budget gate
                 capture, which interface section 3  path against the port's
                 did not allow for.                  budget. A form that judges
                                                     each sample a cycle later from
                                                     the pin register moved the
                                                     quarter's tree and stub
                                                     outputs by 0.1 ns (run 147),
                                                     and was not kept
M4     low       Specification 2.2 counted the       Section 2.2 gives three with a  reasoning only
                 extra samples after a reset as up   pulse at the first edge, and
                 to two and one after any pulse.     one after each pulse in a
                                                     phase 1 cycle
M5     low       With a reserve register the stubs   Interface section 5 gives p-6   ``sync_l1`` run with a
                 of p-6 are free too (seen in        to p+2 with a reserve register  reserve register,
                 ``sync_l1`` at the pulse of                                         as in release 1.4
                 crossing 216).
M6     low       No run combines a quarter reset     None. Open                      none
                 offset with a reserve register,
                 and the pulse trains of the cases
                 take two fixed shapes.
=====  ========  ==================================  ==============================  =========================

9 Runs
======

The testbench runs named above are the cases in tests/cases, generated by
the reference model. Their results are recorded in runs/.
