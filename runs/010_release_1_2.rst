.. ===========================================================================
.. 010_release_1_2.rst : release 1.2, the ECO reply_window
.. ===========================================================================

Runs 087 to 099: release 1.2, the ECO reply_window
==================================================

Release 1.1 signs off both levels with one known fault in the frozen RTL
(design review T5): a core reset that starts after the ring side has
synchronized ``acknowledge`` and ends before the ``ring_clk`` edge that
takes the reply lets the core side answer the still-high request again and
reload status 0x02, so the taken status can tear. ``register_port`` serves
the top node and every quarter node, so the fault is in all five. Release
1.2 fixes it by a functional ECO on the routed databases of release 1.1
(quarter DEF ``02de4d9cb4096ac1`` of run 057, top DEF
``374205d93d253066`` of run 082). The RTL, testbench, cases, model,
constraints and layout scripts of release 1.1 are unchanged, and ``make``
still builds its databases byte for byte. The RTL patch and the test patch
are ``eco/reply_window/rtl.patch`` and ``eco/reply_window/test.patch``, and
make applies them to a copy of the frozen tree under
``build/reply_window/tree`` (``reply_window.mk``).

1 The test first (run 087)
--------------------------

The case ``reply_window`` places core resets against the edges of the
reply window at hop 0 (the top), hop 4 (``u_quarter_0``) and hop 2, for
reads and writes, with lengths of one and two ``clk`` cycles, pulses shorter
than a cycle (``P`` lines) and resets of 30 cycles across the taking edge.
Every reset is followed by a read-back of a reset value. Where the interface
leaves two outcomes, the expected status is written ``01/02``
(``tests/cases/README.rst``). A check bound into every ring node fails the
run if ``status`` or ``read_data`` change between the synchronized
``acknowledge`` and the edge that takes the reply, so the tear is seen in RTL
simulation without gate delays. The check compiles only where
``REPLY_WINDOW_CHECK`` is defined, which the project's own runs do and the
sign-off's bench, which refuses ``bind``, does not; there the case's pinned
statuses and read-backs check the outcome. Three groups added after the
review below cover E1, E7 and E8.

``make reply-window-case-1.1`` builds release 1.1's tree with the test patch
alone and passes only if the case fails there with the window message. Run
087 at commit ``45c6514``:

::

    MISMATCH crossing 1534: correlator_tb.dut.u_ring_node.u_reply_window_check: reply registers moved inside the reply window, taken as status 0x02, read data 0x00
    MISMATCH crossing 1570: ring read hop 0 address 0x0a (stimulus line 75) status expected 0x01, seen 0x02
    REPLY WINDOW 96 windows checked in the ring nodes
    RESULT reply_window: 0 stub crossings, 0 frames (0 correct), 104 ring packets, 38 mismatches
    BENCH FAIL
    REPLY WINDOW CASE 1.1 PASS: release 1.1 fails the case as expected

Of the 38 mismatches, 15 are the window check, at all three hops. On the
patched tree the same run checks 96 windows with 0 mismatches
(``make reply-window-case``). The existing cases stay as they are, an access
in the first cycle after each reset among them.

2 The review and the three forms of the patch (runs 088 to 090)
---------------------------------------------------------------

The first form of the patch added the flag ``replied`` to ``register_port``:
set with ``acknowledge``, cleared while the core is out of reset and the
synchronized request is low, and the post-reset answer reloads status 0x02
only while the flag is clear. A review of the requirements, the
specification and the planned change, made by simulating one node of each
level against a swept core reset, found rows E1 to E8 of the design review.
E1 (a train of short resets between two packets kept the flag set, so the
second read returned the first one's data) and E7 (release 1.1's short
``acknowledge`` after a reset without a request can be taken as an answer)
called for a change.

The second form removed the reset of the ``request`` synchronizer instead.
Run 089, the quarter ECO on it, failed ``equiv`` (22 registers of
``register_port``): synthesis stores a register that resets to 1 inverted,
so the synchronizer changed polarity and every register reading it changed
with it; the layout ECO since copies the cones of all of ``register_port``'s
registers. The second form then failed the existing case ``test_reset`` at
the top (run 090): a write whose request rises in the last cycle of a reset
was made (read back 0x06 for 0x03), where the interface gives status 0x02 and
nothing written. The third form, the one released, keeps the synchronizer
and its record as in release 1.1 and adds a second synchronizer without
reset: the flag is cleared while it shows the request low, during a reset
too, and a request still high after a reset is answered only once it shows
the request high.

========  =======================================  ===================================
Run       Form                                     Outcome
========  =======================================  ===================================
088       first: flag cleared out of reset only    quarter sign-off setup -0.217 ns
                                                   on the new read path (flow +0.125)
089       second: synchronizer without reset       quarter ``equiv`` fails, 22
                                                   registers (inverted storage)
090       second                                   top case ``test_reset`` fails
091, 092  third: second synchronizer, no reset     both ECO layouts pass every
                                                   layout and logic check run
========  =======================================  ===================================

On the third form the bench, coverage and mutants pass at both levels with
the ECO configurations: lines 99.24% and 98.47% of branches in the quarter,
99.57% and 99.60% at the top, mutants 29 of 30 and 20 of 20 in the quarter
and 29 of 30 and 18 of 20 at the top. The survivors are those of release
1.1 (quarter 8; top 3, 91 and 95). Three mutants on the flag survived an
earlier draft of the case and are killed by reads whose reset falls after
the core side takes the request and before the reply loads.

3 The layout ECO (runs 088 to 092)
----------------------------------

``flow/eco/cones.py`` reads the resynthesized netlist of the patched copy
and writes the edit: the fan-in cones of the named registers (all of
``register_port``'s), cut at registers, clock gates, macros, ports and ties,
each cut joined to the net on the same pin of the register of the same name
in the database (the RTL name counts, since synthesis appends the cell type),
an input port after its buffer. ``flow/eco/functional.tcl`` makes the edit on
the routed database: it creates the gates and nets, moves each register's
data pin to its new cone, ties a reset that the patch ties, and sweeps the
gates that the old cones leave without a load. New flip-flops hang on a clock
leaf of the changed registers with room under the fanout limit of 8, and go
into a scan chain behind a register of that leaf; a synchronizer's first
stage stays off the chains, as the flow keeps it. The new cells start at the
mean place of their pins and are legalized with every cell of the start
database locked; fillers are taken out for that and put back wherever no new
cell stands. Only the new cells and nets may be sized or buffered, on
placement estimates and again on the global route, which is where each ECO
is judged. ``flow/eco/route.tcl`` routes incrementally and repairs antennas,
and ``flow/eco/setup_repair.tcl`` times the new logic as the sign-off times
the slow corner and repairs it only where it misses 0.1 ns.

The goals of each ECO configuration (cells added, removed, moved and
resized, nets rerouted) are computed from the cone counts that
``flow/eco/cones.py`` gives for the patched netlist and for release 1.1's,
as each configuration's comment derives them, not from a layout's figures.
They were first set on the first form's cones and set again on the third
form's when its edit was written, a few minutes after runs 091 and 092 had
built its layouts and before any check measured them; the trial runs 088
and 089 came before.

The first quarter ECO (run 088) met timing in the flow but missed by 0.217
ns at the sign-off, whose extraction reads the long new wires heavier; the
setup repair on the routed database was added for it, and on the final
quarter it took the new logic from -0.354 to +0.252 ns by sizing alone.

The edit of each level, from the resynthesized patched copy (quarter 22,454
cells, top 11,421), and the ECO runs on the third form of the patch (runs
091 and 092, ``make reply-window-quarter`` and ``reply-window-correlator``
at 8 threads, about 2 minutes each):

==============================================  ==============  ==============
Figure                                          Quarter (091)   Top (092)
==============================================  ==============  ==============
Registers whose cones are copied                37              37
Gates in the new cones                          322             234
Gates in the old cones (release 1.1 synthesis)  316             228
Cuts (register pins and ports)                  217             142
New flip-flops (flag, second synchronizer)      3               3
Dead cells swept                                288             175
Cells added in all (sign-off ``frozen``)        362             258
Fillers taken out for new cells                 442             251
Start cells moved or resized                    0               0
Largest legalization move of a new cell         182 um          20 um
Global route, edges over adjusted capacity      1 (1 track)     5 (6 tracks)
Detailed route and antennas                     0 markers       0 markers
New logic, sign-off slow corner, before repair  -0.354 ns       +2.255 ns
New logic after the routed repair               +0.252 ns       (none needed)
==============================================  ==============  ==============

The new flip-flops hang on ``clknet_leaf_45_clk`` in the quarter (7 sinks
after it) and on three leaves of the top's east region (7 sinks each). The
flag and the second synchronizer's output stage went into scan chain 2 of
the quarter (421 flip-flops, one more than the other chains) and into the
top's chain behind ``core_address``; each synchronizer's first stage stays
off the chains. ``make reply-window-scan-shift`` passes on both ECO
netlists, and the four-state reset check passes on the patched RTL and on
both ECO netlists (``reply-window-reset-x``, ``reply-window-reset-x-layout``;
its fault run, the top's ``ring_out`` registers without their reset, fails
on ``ring_out`` as it must). The ECO quarter's LEF equals release 1.1's but
for its obstructions and antenna figures.

The incremental global route of both ECOs left a few edges over the adjusted
capacity, all with free tracks; no gate holds the ECO's route to zero, and
the detailed route ended with no marker. The routed pictures are
``doc/quarter_reply_window_routed.png`` and
``doc/correlator_reply_window_routed.png``; ``doc/quarter_reply_window_cells.png``
and ``doc/correlator_reply_window_cells.png`` show the ECO's cells alone,
in the quarter's band under the north edge over its SRAMs and beside the
top's SRAM at the east end.

4 Sign-off and release (runs 093 to 099)
----------------------------------------

Run 094 signed off the ECO quarter whole, every rule deck included (52
minutes at 12 workers, 51 of them in the kit's extra deck 0), and run 095 the
ECO top with ``levels`` on run 094 (38 minutes, with the clean checkout of
run 099 sharing the machine). Both end in SIGNOFF PASS:

::

    PASS  equiv        6 of 6 items passed, 161 s
    PASS  frozen       7 of 7 items passed, 297 s
    PASS  drc          3 of 3 items passed, 3082 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS quarter_reply_window: 31 passed; not applicable: levels, faults, record

    PASS  equiv        6 of 6 items passed, 52 s
    PASS  frozen       7 of 7 items passed, 442 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS correlator_reply_window: 31 passed; not applicable: rebuilt, faults, record

The following table gives the main figures against release 1.1's.

==========================  ===============  ===============  ===============  ===============
Figure                      Quarter 1.1      Quarter 1.2      Top 1.1          Top 1.2
                            (058)            (094)            (083)            (095)
==========================  ===============  ===============  ===============  ===============
Setup slack                 +0.042 ns        +0.038 ns        0.000 (latches)  0.000 (latches)
Hold slack                  +0.020 ns        +0.021 ns        +0.072 ns        +0.072 ns
Static drop                 0.217%           0.217%           0.316%           0.316%
Power (workload)            16.8 mW          16.9 mW          84.2 mW          84.3 mW
Cells synthesized           22,375           22,454           11,386           11,350
Cells placed (fill aside)   29,350           29,424           23,289           23,372
Wire length                 2.472 m          2.499 m          5.510 m          5.519 m
Cells added / removed       -                362 / 288        -                258 / 175
Cells moved / resized       -                0 / 0            -                0 / 0
Nets rerouted               -                1,218            -                663
Coverage, lines / branches  99.2% / 98.5%    99.2% / 98.5%    -                99.6% / 99.6%
==========================  ===============  ===============  ===============  ===============

Run 096 is the quarter's ``signoff run --release`` (14 minutes, into a folder
of its own while run 095 ran): SIGNOFF PASS with 32 checks passed and
nothing open, ``record`` among them. Run 097, ``make reply-window-flat-timing``
on the two ECO layouts with run 095's sign-off (2 minutes), passes in every
placement and both modes, and the budget gate passes; the budget record
(``runs/budget_record.rst``) gives every share with its margin:

::

    BUDGET SMALLEST MARGIN +0.053 ns: func hold hit neighbour at u_quarter_0
    FLAT PASS in every placement, both modes, setup at slow and hold at fast and slow
    BUDGET PASS: the top's share lies within the quarter's budget in every group and placement, both modes

Flat setup at the slow corner has no failing endpoint but the exit lockup
latches (-0.000 ns, borrowing); the top's worst flip-flop has +0.129 ns and
the quarters' +0.024 ns at maximum RC. Flat hold is +0.042 ns at the fast
corner and +0.221 ns at the slow one. The clock report passes with a spread
of 0.065 ns on ``clk`` and 0.024 ns on ``ring_clk`` over the four
placements, as in release 1.1.

Run 098 is the top's ``signoff run --release`` after run 097 (40 minutes,
in a folder of its own, with ``levels`` on run 094): SIGNOFF PASS with 32
checks passed and nothing open.

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS correlator_reply_window: 32 passed; not applicable: rebuilt, faults

Run 099: from a clean checkout of commit ``718aa87`` with an empty
``build/``, ``make signoff`` rebuilt every result in 6,575 s (110 minutes;
layout steps at 8 threads, sign-off runs at 12 workers, on 15 cores, with
runs 095 to 098 and two CI runs sharing the machine) and ended with every
step passing:

::

    signoff-quarter-reply-window PASS
    signoff-correlator-reply-window PASS
    floorplan-check-quarter      PASS
    floorplan-check-correlator   PASS
    floorplan-check-fault        PASS
    reply-window-case            PASS
    reply-window-case-1.1        PASS
    reply-window-scan-shift      PASS
    reply-window-scan-shift-fault PASS
    reply-window-flat-timing     PASS
    reply-window-clock-report    PASS
    reply-window-clock-report-fault PASS
    reply-window-reset-x         PASS
    reply-window-reset-x-layout  PASS
    reply-window-reset-x-layout-fault PASS
    reset-x-fault                PASS
    reply-window-min-area        PASS
    reply-window-min-area-fault  PASS
    reply-window-pictures        PASS

Release 1.1's layouts came out byte for byte as runs 057 and 082 (DEF
SHA-256 ``02de4d9cb4096ac1`` and ``374205d93d253066``), and the ECO layouts
byte for byte as runs 091 and 092 (``c6f7b383bd1b9a4d`` and
``ecff6d0ff2be241e``); the GDS files differ only in their stream's time
stamps. Both whole sign-offs gave the figures of runs 094 and 095, with 30
checks each, since the sign-off's ``lock`` check has nothing to compare
outside the project's folder and is not applicable there. ``make handoff``
then built the package from the ECO layouts in 3 s, 18 files with their
manifest.

5 Not run, and what stays open
------------------------------

- Gate-level simulation with delays was not run, so finding E2 (a core reset
  asserted at the edge that loads a reply) rests on the review's argument.
- The stricter antenna check (``make antenna-strict``) was not run on the
  ECO top's GDS; the kit's antenna check of the sign-off passes at both
  levels.
- The window check does not compile in the sign-off's bench and gatesim,
  which refuse ``bind``; there the case's pinned statuses and read-backs are
  the check, and the window check runs in ``make reply-window-case``, on the
  RTL only.

