.. ===========================================================================
.. release_notes.rst : releases of the stub correlator
.. ===========================================================================

###############################
Stub correlator: release notes
###############################

===================================
Stub correlator: release 1.5.1
===================================

1 What changed and why
======================

Release 1.5's layouts failed one of the project's own steps: the clock
report limits the spread of the four quarter placements' mean ``clk``
arrival to 0.150 ns, and the top's tree brought ``u_quarter_1``'s ``clk``
pin 0.16 ns before the other quarters' at the slow corner. The tree builder
bounds the skew over all sinks of ``clk`` together, so nothing held the
four quarter pins to one another.

Release 1.5.1 adds one cell in the top's ECO on release 1.5's routed top:
an ``sg13g2_buf_8`` in front of ``u_quarter_1``'s ``clk`` pin, at (4,502.88,
635.04) um. ``flow/correlator/clock_plan.tcl`` chooses it on the routed
top, with both corners loaded, the arrivals taken from the extracted wires
and each trial cell legalized where the ECO puts it; the ECO inserts it and
routes its two nets with the nets of the cells it resizes. Nothing else
moves: the RTL, the constraints, the quarter's layout and views, and the
top's placement, tree and routing before the ECO are release 1.5's.

2 Figures at release
====================

The following table gives the figures that moved, against release 1.5's,
with the run that gave each. Every other figure of release 1.5's table is
unchanged in run 161.

======================================  ==============================  ================================  ==============
Figure                                  Release 1.5                     Release 1.5.1                     Runs
======================================  ==============================  ================================  ==============
Clock spread of the placements,         0.177 / 0.080 ns                0.054 / 0.076 ns (limit 0.150)    152, 161
``clk``, slow / fast corner
``u_quarter_1`` mean ``clk`` arrival,   3.363 / 1.586 ns                3.486 / 1.633 ns                  152, 161
slow / fast corner
Smallest margin to the budget           +0.032 ns                       +0.041 ns                         152, 161
Hold margin to the budget of hit        +0.106 ns                       +0.068 ns                         152, 161
neighbour at ``u_quarter_1``
Worst flip-flop setup slack flat, top   +0.082 ns                       +0.106 ns                         152, 161
Top power (workload)                    86.357 mW                       86.368 mW                         151, 161
``make signoff``                        every step but the clock        every step passes                 156, 161
                                        report passes
======================================  ==============================  ================================  ==============

Both whole sign-offs end in SIGNOFF PASS with 31 checks (run 161), the top's
with setup 0.000 ns (the exit lockup latches borrowing) and hold +0.068 ns,
the quarter's with setup +0.065 ns and hold +0.022 ns. From a clean checkout
of ``34fa881`` with an empty ``build/``, ``make signoff`` rebuilt all four
DEF files byte for byte and every step passed, in 44 minutes (run 162). The
stricter antenna deck marks nothing in its 31 rules on the top's new spare
GDS file (run 163). The design, flow and constraints of release 1.5.1 are
those of commit ``3811d9f``; the commits after it hold the budget record and
sign-off figures of run 161, and documents.

3 Still open
============

The items of release 1.5's section 3 below, unchanged; the mapping of
design review E2 onto the spare cells is to be made on release 1.5.1's
layouts.

===================================
Stub correlator: release 1.5
===================================

1 What changed and why
======================

Simulation of release 1.4's RTL at the top's ports showed two faults, which
no document listed (``runs/013_release_1_5.rst``, design review section 8):

- After a core reset the quarter's phase holds 2 while the top's launch
  register is still in reset, so the quarters sampled hits at edges that
  start no crossing of the top's. The stubs of those hits reached the lanes
  of the crossing before the first after the reset, which specification
  section 2.3 requires empty.
- Out-of-step ``crossing_sync`` pulses in several phase 2 cycles in a row
  took away every edge that starts phase 0, so the L1 read waited while the
  derandomizer went on counting crossing boundaries, and the frame loaded
  its strip word, and behind eight pulses its first list words, before they
  were stored.

Release 1.5 mends both in the RTL and lays both levels out again from it:

- With each hit sample the quarter keeps whether ``crossing_phase`` showed
  the top in phase 2 in the cycle that the sampling edge ends, and the
  merged flags load only such a sample (specification section 2.2). The
  stub lanes are empty until the stubs of the first crossing sampled after
  a core reset, whether the quarters' reset ends with the top's or a cycle
  before or after it.
- A frame starts only once the strip word of its entry is stored, so pulses
  that hold a read back hold its frame and the frames queued behind it, and
  every data word leaves after it is stored (specification sections 5.4 and
  5.5, interface section 5). In step nothing moves: the stub latency stays
  18 cycles and a frame still starts at crossing t + 4 + BROADCAST_EXTRA.
- ``crossing_phase`` also feeds the register that keeps the judgement
  beside the hit capture, and the quarter's sign-off times that path
  against the port's budget (interface section 3).
- Both levels are laid out from synthesis with release 1.4's flow and three
  changes that the new netlists needed: a hold pass in the quarter that
  keeps 0.15 ns of setup, the quarter's clock tree bounded to 0.10 ns of
  skew, and no TopMetal1 reserve at the top, where the hit wires of
  ``u_quarter_3`` cross the strip SRAM. The spare groups are added to the
  new routed layouts by the same scripts. The quarter's LEF pins and outline
  equal release 1.4's.

The cases of both faults fail on release 1.4's RTL and pass here (``make
l1-cases-1.4``; ``make release-1.5-cases`` runs the two that the sign-off's
bench leaves out). An independent review of the mend gave design review
rows M3 to M6.

Unchanged: ports, pins, pin order, outlines, budgets, constraints, the stub
latency of 18 cycles, the L1 trigger rate and every behaviour of
``doc/interface.rst`` outside the rows named above.

2 Figures at release
====================

The following table gives the main figures of release 1.5 against release
1.4's, with the run that gave each.

======================================  ==============================  ================================  ==============
Figure                                  Release 1.4                     Release 1.5                       Runs
======================================  ==============================  ================================  ==============
Quarter whole sign-off                  SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks           128, 150
Top whole sign-off                      SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks           132, 151
Quarter setup / hold slack              +0.0589 / +0.0135 ns            +0.0653 / +0.0221 ns              128, 150
Top setup / hold slack                  0.000 (latches) / +0.0527 ns    0.000 (latches) / +0.0679 ns      132, 151
Flat timing, 4 placements               passes                          passes                            133, 152
Smallest margin to the budget           +0.051 ns                       +0.032 ns                         133, 152
Quarter / top static IR drop            0.227% / 0.307%                 0.243% / 0.311%                   128, 132; 150,
                                                                                                          151
Quarter / top power (workload)          17.177 / 85.116 mW              17.352 / 86.357 mW                128, 132; 150,
                                                                                                          151
Spare cells and ties, quarter / top     384 / 608 (24 and 38 groups)    400 / 496 (25 and 31 groups)      128, 132; 150,
                                                                                                          151
Farthest register from a group,         141.1 / 140.8 um                139.8 / 145.2 um (limit 150)      133, 152
quarter / top
Utilization (sign-off), quarter / top   55.7% / 46.4%                   55.2% / 46.5%                     128, 132; 150,
                                                                                                          151
Coverage, lines / branches, quarter     99.2% / 98.5%                   99.2% / 98.5%                     128, 150
Coverage, lines / branches, top         99.6% / 99.6%                   99.6% / 99.6%                     132, 151
Mutants caught, quarter / top           28 of 30 / 28 of 30; control    29 of 30 / 28 of 30; control      128, 132; 150,
                                        20 of 20 / 18 of 20             20 of 20 / 18 of 20               151
Clock spread of the placements,         0.127 ns                        0.177 ns (limit 0.150, missed)    133, 152
``clk``, slow corner
Stub latency, L1 trigger rate           18 cycles, 750 kHz              18 cycles, 750 kHz                132, 151
======================================  ==============================  ================================  ==============

Where a figure moved: both levels are new layouts of nearly the same
netlists, so every slack, drop and power figure comes from another
placement and routing. The quarter's hold at sign-off rose by 9 ps with its
hold pass. The spare plan on the new layouts takes 25 groups in the quarter
and 31 at the top. The clock report's spread is made good in release 1.5.1.

The design, flow and constraints of release 1.5 are those of commit
``acc48be``, and the figures come from its layouts (run 143, rebuilt byte
for byte in runs 148 and 155). The commits after it hold the sign-off
figures and the budget record that runs 150 to 152 wrote, and documents.
From a clean checkout of ``36f84d6`` with an empty ``build/``, ``make
signoff`` rebuilt both layouts byte for byte, both whole sign-offs passed
and every other step passed but the clock report, in 38 minutes (run 156).
The stricter antenna deck marks nothing in its 31 rules on either spare GDS
file (run 158). The package of ``make handoff`` holds the files of release
1.4's list, from the new layouts.

3 Still open
============

- Design review E2: the fix was mapped onto release 1.3's spare cells
  (integration notes, section 13.4); the layouts are new, so the mapping is
  made again before the fix. Gate-level simulation with delays was not run.
- Design review E8, as in release 1.2, and S12: the top's ``u_core_reset``
  first stage is still a scan flip-flop, at position 378 of chain 6 in the
  scan check's member list, ahead of the second stage at 380 (run 152).
- Design review M6: no run combines a quarter reset offset with a reserve
  register, and the pulse trains of the cases take two fixed shapes.
- Five mutants survive the sign-off's testbench: survivor 8 of the quarter
  (a clock inverted at a clock gate, which differs only in results that
  specification section 6.5 leaves free), and survivors 3, 91 and 95 of the
  top, equivalent at the ports as in release 1.1, and 23, the hit capture
  without its reset, which release 1.5 makes equivalent at the ports at
  every quarter reset offset.
- With a reserve register the expectations around core resets and
  out-of-step pulses hold in the cases that ``tests/reserve_run.sh`` plays,
  not in the others (``tests/cases/README.rst``).
- Not run: the kit's extra rule decks on the top (``make spare-min-area``
  checks their minimum-area rules), density checks at both levels, and the
  inside of the SRAMs.

===================================
Stub correlator: release 1.4
===================================

1 What changed and why
======================

Simulation of release 1.3's RTL at the top's ports showed two faults of
the L1 path, which no document listed (``runs/012_release_1_4.rst``):

- An out-of-step ``crossing_sync`` pulse one or two cycles after a trigger
  gave two phase 1 cycles without a phase 0 between them. The held trigger
  sample was judged twice and the strip SRAM read twice, the strip word was
  stored into the entry of the previous read, which could be a queued
  frame, and ``l1_read`` reached the quarters outside their phase 1 or
  three cycles after the previous read.
- The quarter reset its phase register to 3, so it loaded no hits at the
  first edge after a core reset, while the top counted that crossing.

Release 1.4 mends both in the RTL, and lays both levels out again from it:

- A trigger is judged once, in the cycle after its phase 0 cycle. An
  accept makes one derandomizer entry, taken at the next edge that ends a
  phase 2 cycle, and at most one read. The read request leaves at an edge
  that starts phase 0, so the quarters capture it in their phase 1 whatever
  the pulse did, and reads stay six cycles or more apart (specification
  sections 3.2, 3.3, 4.8 and 5.4).
- The crossing counter and E step at every edge that ends a phase 2 cycle,
  which an out-of-step pulse never removes, so a frame requested across a
  pulse finds its crossing (section 5.3; design review L5).
- The top's phase resets to 1, and the launch register and each quarter's
  phase register to 2. The first crossing after a core reset starts at the
  top's second edge out of reset, where both levels sample its hits even if
  their releases came a cycle apart (sections 2.2 and 2.3).
- Around an out-of-step pulse in crossing p, the stubs and L1 data of
  crossings p-5 to p+2 are free, and of the later crossings whose lane words
  were sampled in that span; every other frame, queued ones included, is
  exact (interface section 5).
- The tree carries release 1.2's register port (``eco/reply_window/``
  applied), so the RTL that is released is the RTL that CI measures for
  coverage, mutants and the four-state reset check.
- Both levels are laid out from synthesis with the flow of release 1.1 and
  the changes that the new netlists needed (``runs/012_release_1_4.rst``),
  and the spare groups of release 1.3 are added to the new routed layouts
  by the same scripts. The quarter's LEF pins and outline equal release
  1.3's.

The cases that show each fault fail on release 1.3's RTL and pass here
(``make l1-cases-1.3``). An independent review of the mended specification
gave design review rows L5 to L11, which the specification and RTL now
follow.

Unchanged: ports, pins, pin order, outlines, budgets, constraints, the stub
latency of 18 cycles, the L1 trigger rate and every behaviour of
``doc/interface.rst`` outside the rows named above.

2 Figures at release
====================

The following table gives the main figures of release 1.4 against release
1.3's, with the run that gave each.

======================================  ==============================  ================================  ==============
Figure                                  Release 1.3                     Release 1.4                       Runs
======================================  ==============================  ================================  ==============
Quarter whole sign-off                  SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks           113, 128
Top whole sign-off                      SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks           113, 132
Quarter setup / hold slack              +0.0367 / +0.0215 ns            +0.0589 / +0.0135 ns              113, 128
Top setup / hold slack                  0.000 (latches) / +0.0711 ns    0.000 (latches) / +0.0527 ns      113, 132
Flat timing, 4 placements               passes                          passes                            114, 133
Smallest margin to the budget           +0.043 ns                       +0.051 ns                         114, 133
Quarter / top static IR drop            0.22% / 0.317%                  0.227% / 0.307%                   113; 128, 132
Quarter / top power (workload)          17.023 / 85.059 mW              17.177 / 85.116 mW                113; 128, 132
Spare cells and ties, quarter / top     448 / 480 (28 and 30 groups)    384 / 608 (24 and 38 groups)      113; 128, 132
Farthest register from a group,         141.2 / 139.3 um                141.1 / 140.8 um (limit 150)      113, 133
quarter / top
Utilization (sign-off), quarter / top   55.1% / 46.5%                   55.7% / 46.4%                     113; 128, 132
Coverage, lines / branches, quarter     99.2% / 98.5%                   99.2% / 98.5%                     113, 128
Coverage, lines / branches, top         -                               99.6% / 99.6%                     132
Mutants caught, quarter / top           as in release 1.2               28 of 30 / 28 of 30; control 20   128, 132
                                                                        of 20 / 18 of 20
Clock spread of the placements,         0.067 ns                        0.127 ns (limit 0.150)            113, 133
``clk``
Stricter antenna deck, quarter / top    0 / 0 markers                   0 / 0 markers                     117, 136
======================================  ==============================  ================================  ==============

Where a figure moved: both levels are new layouts, so every slack, drop
and power figure comes from another placement and routing of nearly the
same netlists; the quarter's hold at sign-off is 8 ps smaller and its setup
22 ps larger. The top's ECO holds the ring return from ``u_quarter_0`` to the
quarter's budget, which run 130 found 0.192 ns over it on the layout of run
126 (``runs/012_release_1_4.rst``, section 4). The plan of spare groups on
the new layouts takes 24 groups in the quarter and 38 at the top. The top's
clock trees are built of inverters now, and two of its spare flip-flops sit
on a branch near the clock root, which sets the skew that the top's
sign-off reports (3.24 ns); the clock report's spread over the placements
is 0.127 ns.

The design, flow and constraints of release 1.4 are those of commit
``18a21fc``. The commits after it change documents, run records, the
reference model's expectation of one lane in ``reset_quarter_late`` and the
make target that runs that case on the hit capture mutant. From a clean
checkout of ``18a21fc`` with an empty ``build/``, ``make signoff`` rebuilt
both layouts byte for byte and passed in all 24 steps in 43 minutes (run
135); from one of ``d9ede55`` it passed in all 25 steps, the hit capture
mutant's case among them, in 40 minutes, with the same layouts and figures
(run 137). The package of ``make handoff`` holds the files of release 1.3's
list, from the new layouts.

3 Still open
============

- Design review E2: the fix was mapped onto release 1.3's spare cells
  (integration notes, section 13.4); the layouts are new, so the mapping is
  made again before the fix. Gate-level simulation with delays was not run.
- Design review E8, as in release 1.2, and S12: the top's ``u_core_reset``
  first stage is still on scan chain 7.
- Six mutants survive the sign-off's testbench. In the quarter, survivor 8
  (a clock inverted at a clock gate, as in release 1.1; it differs only in
  results that specification section 6.5 leaves free) and survivor 16, the
  hit capture without its reset. At the top, survivor 3 (a strip entry of
  the derandomizer without its reset), 91 (``return_valid`` stuck at 1 in
  one list part's enable) and 95 (``read_pending`` of the L1 buffer without
  its reset), equivalent at the ports as in release 1.1, and 23, the same
  hit capture mutant seen through the top's bench. The hit capture mutant
  is equivalent at the ports where both levels leave reset at the same
  edge, as in the sign-off's bench; with the quarters' reset ending a cycle
  after the top's it puts stubs on lanes that specification section 2.3
  requires empty, and the case ``reset_quarter_late`` fails on it (``make
  hit-capture-mutant-case``, integration notes section 11).
- Around an out-of-step pulse the results of crossings p-5 to p+2 are
  free, and with a reserve register the testbench holds only the two read
  scenarios (``sync_reads``); the queued-frame scenario's free windows move
  with those registers.
- Not run: the kit's extra rule decks on the top (``make spare-min-area``
  checks their minimum-area rules), density checks at both levels, and the
  inside of the SRAMs.

===================================
Stub correlator: release 1.3
===================================

1 What changed and why
======================

Release 1.3 has one job: spare cells in the base layers of both levels, so
that a later fix can be made in metal and vias alone. Release 1.2 had none,
so its ECO ``reply_window`` had to add cells, and in the quarter its new
cells landed up to 182 um from their pins. The spares are added to release
1.2's routed databases; no function changes (``runs/011_release_1_3.rst``).

- Each group holds 16 cells: a scan flip-flop with reset for ``clk`` and one
  for ``ring_clk``, an inverter, a buffer, a delay cell, a clock buffer,
  NAND, NOR, XOR, MUX2, AOI21 and OAI21, and two tie-low and two tie-high
  cells that every spare input is tied to (integration notes, section 13).
  The quarter has 28 groups (448 cells, 1.52% of its placed cells), the top
  30 (480 cells, 2.05%). Every flip-flop, latch and clock gate has a group
  within 150 um, every register of ``register_port`` two within 100 um, and
  every quarter port group one within 150 um (``make spare-distance``).
- A spare flip-flop's reset is held and its scan input and enable tied low,
  so it is on no chain (specification section 7); its clock pin is a sink of
  an existing clock net with room under the fanout limit of 8, since the
  sign-off's ``constrained`` check fails an unclocked register (design review
  S1). No clock cell was added, moved or resized.
- A review of the plan, by hunting late fixes that these spares could not
  serve, gave design review rows S1 to S12; the plan follows them or lists
  the fixes that stay base-layer ECOs (integration notes, section 13.5).
- The fix of design review E2 is mapped onto the spares of both levels,
  without being made (integration notes, section 13.4).
- Each level's spare list (instance, cell, group, place, tied pins) is in
  the package of ``make handoff``.

Unchanged: ports, pins, pin order, outlines, budgets, constraints, placement
of every cell of release 1.2, the clock trees, the scan chains, the stub
latency of 18 cycles and every behaviour of ``doc/interface.rst``. Release
1.2's patches, flows and configurations are as released, and make builds
release 1.2's layouts and release 1.1's byte for byte (quarter DEF SHA-256
``c6f7b383bd1b9a4d`` and ``02de4d9cb4096ac1``, top ``ecff6d0ff2be241e`` and
``374205d93d253066``). Releases 1.0, 1.1 and 1.2 stay buildable from
commits ``c44cc50``, ``c4e2123`` and ``718aa87``, and their notes follow
below as they were.

2 Figures at release
====================

The following table gives the main figures of release 1.3 against release
1.2's, with the run that gave each.

====================================  ======================  ======================  =========
Figure                                Release 1.2             Release 1.3             Runs
====================================  ======================  ======================  =========
Quarter whole sign-off                SIGNOFF PASS, 31        SIGNOFF PASS, 30        094, 113
                                      checks                  checks (``lock`` and
                                                              ``record`` not
                                                              applicable in a clean
                                                              checkout)
Quarter release run                   SIGNOFF PASS, 32        SIGNOFF PASS, 32        096, 115
Top whole sign-off                    SIGNOFF PASS, 31        SIGNOFF PASS, 30        095, 113
                                      checks                  checks (as above)
Top release run                       SIGNOFF PASS, 32        SIGNOFF PASS, 32        098, 116
Quarter setup / hold slack            +0.0375 / +0.0208 ns    +0.0367 / +0.0215 ns    094, 113
Top setup / hold slack                0.000 (latches) /       0.000 (latches) /       095, 113
                                      +0.0716 ns              +0.0711 ns
Flat timing, 4 placements             passes                  passes                  097, 114
Smallest margin to the budget         +0.053 ns               +0.043 ns               097, 114
Quarter / top static IR drop          0.217% / 0.316%         0.22% / 0.317%          094, 095;
                                                                                      113
Quarter / top power (workload)        16.880 / 84.338 mW      17.023 / 85.059 mW      094, 095;
                                                                                      113
Spare cells and ties, quarter / top   none                    448 / 480 (28 and 30    103, 113
                                                              groups)
Share of placed cells, quarter / top  -                       1.52% / 2.05%           103
Utilization (flow), quarter / top     0.546 / 0.464           0.551 / 0.465           091, 092;
                                                                                      111, 112
Farthest register from a group,       -                       141.2 / 139.3 um        113
quarter / top                                                 (limit 150)
Stricter antenna deck, quarter / top  not run / not run       0 / 0 markers           117
====================================  ======================  ======================  =========

Where a figure moved: the 0.14 mW of each quarter and 0.12 mW of the top's
own logic are the clock pins of the spare flip-flops, which are sinks of
live clock nets (design review S1). The top's spare flip-flops on nets
that drive clock buffers delay the quarters' clock pins by 17 to 35 ps,
which takes 10 ps of the hold margin of ``u_quarter_2``'s neighbour hit
inputs to the budget (``runs/011_release_1_3.rst``, section 4). In the
flat run, scan inputs of two quarter leaves that gained spare flip-flops
lost 10 ps of hold at the fast corner (+0.084 ns). Setup and hold at
sign-off move by less than 1 ps.

The job's own figures, from the sign-off's ``frozen`` check against
release 1.2's routed database, each equal to or within the goal set from
the plan before the layout runs:

==================  ===============  =============  ===============  =============
Figure              Quarter (113)    Goal           Top (113)        Goal
==================  ===============  =============  ===============  =============
Cells added         448              448            480              480
Cells removed       0                0              0                0
Cells moved         0                0              0                0
Cells resized       0                0              0                0
Nets rerouted       378              at most 1,064  313              at most 1,140
==================  ===============  =============  ===============  =============

The design, flow and constraints of release 1.3 are those of commit
``1e951b7``; the commits after it change only documents, run records and
the wording of the reason of the top configuration's ``[frozen]`` table.
From a clean checkout of commit ``62082af`` with an empty ``build/``,
``make signoff`` rebuilt every layout byte for byte and passed in all 22
steps in 45 minutes (run 119), and ``make handoff`` then wrote the package.
The package of ``make handoff`` holds the files of release 1.0's list, from
the spare layouts, and both spare lists; the quarter's views of release 1.3
are also kept in ``handoff/spare_cells/``.

3 Still open
============

- Design review E2: a core reset asserted within the setup and hold window
  of the ``clk`` edge that loads a reply can leave a torn reply and a set
  flag. Release 1.3 maps its fix onto the spares of both levels
  (integration notes, section 13.4); the fix itself is the next release's
  job. Gate-level simulation with delays was not run.
- Design review E8, as in release 1.2.
- Design review S12: the top's ``u_core_reset`` first stage is on scan
  chain 7; no chain was changed.
- The top's spare flip-flops on nets that drive clock buffers shift the
  quarters' clock arrival by up to 35 ps; keeping nets above a quarter's or
  an SRAM's clock pin free of spares was not tried.
- The leaf filter of the spare flip-flops reads each sink's hold slack at
  its data input, not at its scan input, where the flat run's worst quarter
  hold now lies (+0.084 ns).
- Not run: the kit's extra rule decks on the top (``make spare-min-area``
  checks their minimum-area rules over the merged GDS), density checks at
  both levels, and the inside of the SRAMs.
- Four mutants survive the testbench, as in releases 1.1 and 1.2 (the same
  counts at both levels).

===================================
Stub correlator: release 1.2
===================================

1 What changed and why
======================

Release 1.2 has one job: close design review T5 in both levels. A core reset
that started after the ring side had synchronized ``acknowledge`` and ended
before the ``ring_clk`` edge that takes the reply let the core side of
``register_port`` answer the still-high request again and reload status
0x02 a few nanoseconds before that edge, so the taken status could tear.
``register_port`` serves the top node and every quarter node. The RTL is
frozen and both layouts of release 1.1 are released, so the fix is the
functional ECO ``reply_window`` on their routed databases
(``runs/010_release_1_2.rst``).

- The patch (``eco/reply_window/rtl.patch``) adds to ``register_port`` a
  flag that no reset clears, set with ``acknowledge`` and cleared while a
  second ``request`` synchronizer without reset shows the request low. A
  request still high after a core reset is answered only once that
  synchronizer shows it high, and the reply is reloaded with 0x02 only where
  the flag is clear. Interface section 5.1 gives the outcome of a core reset
  that meets a ring access, wherever it starts and ends, and which release
  gives which.
- The test patch adds the case ``reply_window`` at hops 0, 2 and 4, with a
  check in every ring node that the reply holds still inside the window.
  Release 1.1's RTL fails it (run 087).
- An independent review of the planned change found eight more points (design
  review E1 to E8). The released form of the patch is the third: the first
  kept a flag set across a train of short resets (E1), and the second, a
  synchronizer without reset alone, broke the existing case ``test_reset``.
- The layout ECO copies the fan-in cones of ``register_port``'s 37 registers
  from the resynthesized patched copy into each routed database, sweeps the
  gates left without a load, places the new cells with every cell of release
  1.1 locked, repairs only the new logic and routes incrementally
  (``flow/eco/``). No cell of release 1.1 moved or changed size, and the
  quarter's pins, outline and clock tree are as released.

Unchanged: ports, pins, outlines, budgets, constraints, the stub latency of
18 cycles and every behaviour of ``doc/interface.rst`` other than section
5.1. Release 1.1's RTL, testbench, cases, model, constraints and layout
scripts are as released, and make builds its databases byte for byte
(quarter DEF SHA-256 ``02de4d9cb4096ac1``, top ``374205d93d253066``).
Releases 1.0 and 1.1 stay buildable from commits ``c44cc50`` and
``c4e2123``, and their notes follow below as they were.

2 Figures at release
====================

The following table gives the main figures of release 1.2 against release
1.1's, with the run that gave each.

====================================  ======================  ======================  =========
Figure                                Release 1.1             Release 1.2             Runs
====================================  ======================  ======================  =========
Quarter whole sign-off                SIGNOFF PASS, 29        SIGNOFF PASS, 31        058, 094
                                      checks                  checks
Quarter release run                   SIGNOFF PASS, 31        SIGNOFF PASS, 32        081, 096
Top whole sign-off                    SIGNOFF PASS, 30        SIGNOFF PASS, 31        083, 095
Top release run                       SIGNOFF PASS, 31        SIGNOFF PASS, 32        085, 098
Quarter setup / hold slack            +0.042 / +0.020 ns      +0.038 / +0.021 ns      058, 094
Top setup / hold slack                0.000 (latches) /       0.000 (latches) /       083, 095
                                      +0.072 ns               +0.072 ns
Flat timing, 4 placements             passes                  passes                  084, 097
Smallest margin to the budget         +0.054 ns               +0.053 ns               084, 097
Quarter / top static IR drop          0.217% / 0.316%         0.217% / 0.316%         058, 083;
                                                                                      094, 095
Quarter / top power (workload)        16.8 / 84.2 mW          16.9 / 84.3 mW          058, 083;
                                                                                      094, 095
Quarter cells placed (fill aside)     29,350                  29,424                  081, 094
Top cells placed (fill aside)         23,289                  23,372                  083, 095
Reply window case (T5)                fails (15 window        passes, 96 windows      087
                                      changes)
====================================  ======================  ======================  =========

The ECO's own figures, from the sign-off's ``frozen`` check against release
1.1's routed database, each within the goal set from the patch's cones
before the layout runs:

==================  ===============  =============  ===============  =============
Figure              Quarter (094)    Goal           Top (095)        Goal
==================  ===============  =============  ===============  =============
Cells added         362              at most 724    258              at most 548
Cells removed       288              at most 480    175              at most 345
Cells moved         0                0              0                0
Cells resized       0                0              0                0
Nets rerouted       1,218            at most 1,710  663              at most 1,208
==================  ===============  =============  ===============  =============

The design, flow and constraints of release 1.2 are those of commit
``718aa87``; the commits after it change only documents and run records.
From a clean checkout of that commit with an empty ``build/``, ``make
signoff`` rebuilt every result in 6,575 s (110 minutes, with other runs
sharing the machine) and ended with every step passing; release 1.1's
layouts and both ECO layouts came out byte for byte (quarter DEF SHA-256
``02de4d9cb4096ac1`` and ``c6f7b383bd1b9a4d``, top ``374205d93d253066``
and ``ecff6d0ff2be241e``), and ``make handoff`` built the package of the ECO
layouts in 3 s (run 099). The package holds the files of release 1.0's list,
from the ECO layouts, and the quarter's views of release 1.2 are also kept in
``handoff/reply_window/``.

3 Still open
============

- Design review E2: a core reset asserted within the setup and hold window
  of the ``clk`` edge that loads a reply can leave a torn reply and a set
  flag. It needs gate-level simulation with delays, which was not run, and
  a core reset synchronized in its assertion too would close it. Release
  1.1 has the same window.
- Design review E8: a short core reset that the ring side sees just before
  a write returns status 0x02 while the write stands; interface section 5.1
  gives this outcome, and the RTL keeps it.
- The stricter antenna check was not run on the ECO top's GDS (release 1.1's
  top passed it, run 082). The top's boundary antenna diodes stand 41 um or
  more from the quarter pins they serve.
- Not run: the kit's extra rule decks on the top (``make min-area`` checks
  their minimum-area rules over the merged GDS), density checks at both
  levels, and the inside of the SRAMs.
- Four mutants survive the testbench, as in release 1.1: three are
  equivalent at the ports, and one differs only in results that
  specification section 6.5 leaves free.

===================================
Stub correlator: release 1.1
===================================

1 What changed and why
======================

Release 1.1 has one job: the top holds the quarter's port budgets in every
placement (design review C8). On release 1.0's top the top's share of six
quarter port paths lay outside the quarter's budget while flat timing
passed: ``crossing_phase`` and ``l1_write_address`` to ``u_quarter_0`` 0.80
and 0.41 ns over the maximum, ``scan_in[8]`` at ``u_quarter_0`` and
``u_quarter_1`` 0.93 and 0.09 ns over, and the hold side of ``ring_out`` at
``u_quarter_1`` and ``ring_in`` at ``u_quarter_3`` 0.087 and 0.005 ns
under. A later quarter ECO that used the margin behind those pins would
have failed in the top while the quarter's own sign-off passed.

The causes, from release 1.0's top against the layouts of the rebudget,
rebuilt byte for byte for the purpose (run 070, ``runs/009_release_1_1.rst``):
the broadcast repeater chains to ``u_quarter_0`` took 0.7 to 0.9 ns longer,
with smaller inverters, and their launch clock came 0.1 to 0.2 ns later,
since the top's flow timed those paths against the quarter's real view,
which asked for less than the budget; the ring chain's lockup latch stood
2.3 mm from ``u_quarter_0``'s pin and drove the wire itself; a ring hop
between quarters lost 0.28 ns of delay, and ``u_quarter_3``'s ring clock
came 0.08 ns later. Release 1.0's attempt at a bound in the flow (run 063)
had replaced the view's check at the pin and counted the clock latency
twice.

What changed, all in the top's flow and checks:

- ``make flat-timing`` fails where the top's share lies outside the budget,
  setup at slow against the maximum and hold at fast and slow against the
  minimum, in both modes, and the budget record gives every share with its
  margin. On release 1.0's layouts it fails at the six places in each mode
  (run 069).
- The top's flow times the quarters with their views held to the budgets
  (``flow/budget_view.py``): each budgeted check is the tighter of the real
  view's and the budget's, with a 0.15 ns setup margin. The top's sign-off
  and flat timing keep the real views.
- The 27 scan lockup latches between the quarters stand beside the pins
  they feed.
- The broadcast launch registers' clock entries move up the tree to the
  quarters' mean arrival, within the sign-off's clock slew, and a tree
  buffer left without sinks goes.
- The top's ECO takes paths to its output ports to 0.25 ns of slack, and
  times with the flow's constraints, so that it holds the reset trunks'
  bound.

Unchanged: the port budgets (``constraints/quarter_func.sdc``,
``constraints/quarter_shift.sdc``, ``runs/rebudget.csv``), the quarter's
layout of run 057 (DEF SHA-256 ``02de4d9cb4096ac1``) with its views,
``handoff/`` and its sign-off, the RTL, the testbench and its cases, and the
stub latency of 18 cycles. Release 1.0 stays buildable from commit
``c44cc50``, and its notes follow below as they were.

The design, flow and constraints of release 1.1 are those of commit
``c4e2123``; the commits after it change only documents and run records.
From a clean checkout of that commit with an empty ``build/``, ``make
signoff`` rebuilt every result in 5,870 s (98 minutes; layout steps at 8
threads, sign-off runs at 12 workers, on 15 cores, with a CI run sharing the
machine for its last 14 minutes) and ended with every step passing, both
layouts byte for byte as runs 057 and 082 (DEF SHA-256 ``02de4d9cb4096ac1``
and ``374205d93d253066``), and ``make handoff`` then built the package of
release 1.0's list, with the new top's GDS and netlist, in 3 s (run 086). In
that checkout, outside the project's folder, the sign-off's ``lock`` check
had nothing to compare and was not applicable; it passed in runs 081, 083
and 085.

2 Figures at release
====================

The following table gives the main figures of the release and the run that
gave each.

==================================  =============================  =========
Figure                              Value                          Run
==================================  =============================  =========
Quarter sign-off (release)          SIGNOFF PASS, 31 checks        081
Top sign-off (release)              SIGNOFF PASS, 31 checks        085
Top whole sign-off                  SIGNOFF PASS, 30 checks        083
Top setup / hold slack              0.000 (latches), +0.150        083
                                    flip-flops / +0.072 ns
Flat timing, 4 placements           passes, both modes             084
Top share of quarter port paths     within the budget everywhere,  084
                                    smallest margin +0.054 ns
Top static IR drop                  0.316%                         083
Top power (workload)                84.2 mW                        083
Clock spread of the placements      0.065 ns ``clk``, 0.024 ns     084
                                    ``ring_clk``
Strict antenna check, top           0 markers in 31 rules          082
Quarter figures                     as in release 1.0              058, 081
==================================  =============================  =========

3 Still open
============

- Design review T5: a core reset that starts inside the ring reply window
  and ends before the ``ring_clk`` edge that takes the reply can still tear
  the reply's status. The frozen RTL does not close it.
- The top's boundary antenna diodes stand 41 um or more from the quarter
  pins they serve.
- The smallest margins to the budget are on the hold side of the hits from
  the top's ports (+0.054 to +0.071 ns for ``hit_west`` and ``hit_east``);
  the smallest setup margin is +0.409 ns (``ring_in`` at ``u_quarter_1``).
- The launch balance moves clock entries on the routed estimate of the
  clock tree; routed and extracted, the launch clock still comes 0.25 ns
  after ``u_quarter_0``'s mean (run 078), which the budget absorbs.
- Four mutants survive the testbench: three are equivalent at the ports, and
  one differs only in results that specification section 6.5 leaves free.
- Not run: the kit's extra rule decks on the top (``make min-area`` checks
  their minimum-area rules over the merged GDS), density checks at both
  levels, and the inside of the SRAMs.

===================================
Stub correlator: release 1.0
===================================

1 Contents
==========

Release 1.0 holds the column-quarter partition ``quarter`` and the top
``correlator`` of the stub correlator in IHP SG13G2, closed at 120 MHz
after the one rebudget of the quarter's port budgets. Its design, flow and
constraints are those of commit ``c44cc50``; the commits after it change
only documents and run records. From a clean checkout of that commit with an
empty ``build/``, ``make signoff`` rebuilt every result in 5,216 s (87
minutes; layout steps at 8 threads, sign-off runs at 12 workers, on 15
cores) and ended with every step passing, and ``make handoff`` then built
the following package into ``build/handoff/`` in 2 s, with a manifest that
gives each file's SHA-256, the commit and the runs (run 067). Its DEF,
databases, views, SPEF and netlists are byte for byte those of runs 057
and 064; the GDS differs only in the time stamps of its stream.

=====================  ======================================================
Level                  Files
=====================  ======================================================
``quarter``            final DEF and database, abstract (LEF), timing view
                       and SPEF of each corner (slow, typical, fast) from that
                       corner's extraction, final netlist, the one constraint
                       set (functional and shift SDC, and the functional set
                       written out whole)
``correlator``         GDS with the four quarters' GDS merged in, final
                       netlist, functional and shift SDC
both                   the budget record (``runs/budget_record.rst``)
=====================  ======================================================

The quarter's abstract, timing views and written-out constraints are also
kept in ``handoff/``, and the quarter's sign-off holds them to the build.
``doc/integration.rst`` describes the placement, pins, clocks, budgets,
power, antennas, scan and resets for integration.

2 Figures at release
====================

The following table gives the main figures of the release and the run that
gave each.

==================================  ====================  ===================
Figure                              Value                 Run
==================================  ====================  ===================
Quarter sign-off (release)          SIGNOFF PASS, 31      065
                                    checks
Top sign-off (release)              SIGNOFF PASS, 31      066
                                    checks
Quarter whole sign-off, all decks   SIGNOFF PASS, 29      058
                                    checks
Quarter setup / hold slack          +0.042 / +0.020 ns    058
Top setup / hold slack              0.000 (latches),      061
                                    +0.129 flip-flops /
                                    +0.089 ns
Flat timing, 4 placements           passes, both modes    062
Quarter / top static IR drop        0.217% / 0.472%       058 / 061
Quarter / top power (workload)      16.8 / 84.0 mW        058 / 061
Quarter outline                     2,970.00 x 468.72 um  058
Top outline                         12,000.00 x           061
                                    1,103.76 um
Coverage, lines / branches          99.2% / 98.4%         058
Strict antenna check, top           0 markers             060
Clock spread of the placements      0.109 ns ``clk``,     062
                                    0.085 ns ``ring_clk``
==================================  ====================  ===================

3 Known misses and listed items
===============================

- On the rebuilt top the top's share lies outside the quarter's budget in
  six places (design review C8): ``crossing_phase`` and
  ``l1_write_address`` to ``u_quarter_0`` by 0.80 and 0.41 ns, ``scan_in[8]``
  of ``u_quarter_0`` and ``u_quarter_1`` by 0.93 and 0.09 ns, and the hold
  side of ``ring_out`` and ``ring_in`` by 0.087 and 0.005 ns. Flat timing
  passes through all of them.
- Design review T5: a core reset that starts inside the ring reply window
  and ends before the ``ring_clk`` edge that takes the reply can still tear
  the reply's status. The frozen RTL does not close it.
- The top's boundary antenna diodes stand 41 um or more from the quarter
  pins they serve.
- Four mutants survive the testbench: three are equivalent at the ports, and
  one differs only in results that specification section 6.5 leaves free.

4 Not run
=========

- The kit's extra rule decks on the top; ``make min-area`` checks their
  minimum-area rules over the merged GDS.
- Density checks, at both levels.
- The inside of the SRAMs, which both levels treat as the kit's black boxes.
