.. ===========================================================================
.. 011_release_1_3.rst : release 1.3, spare cells in both levels
.. ===========================================================================

Runs 100 to 119: release 1.3, spare cells
=========================================

Release 1.2 signs off both levels without a spare cell, so every late fix
has to add cells, as the ECO ``reply_window`` did. Release 1.3 adds spare
groups to the base layers of both levels, on release 1.2's routed databases
(quarter DEF ``c6f7b383bd1b9a4d`` of run 091, top DEF ``ecff6d0ff2be241e``
of run 092), and changes no function. The plan, its review and the E2
mapping are in integration notes section 13 and design review section 6;
the scripts are in ``flow/spare/`` and the make rules in ``spare_cells.mk``.
Release 1.2's patches, flows and configurations are as they were, and make
still builds its layouts and release 1.1's byte for byte (runs 110, 113
and 119).

1 The plan and its review (runs 100 and 103)
--------------------------------------------

Run 100 was the first plan: 30 groups at each level of 15 cells, the spare
flip-flops' clock pins tied low, registers alone covered. The review of it
(design review rows S1 to S11) measured on release 1.2's layouts which late
fixes those groups could not serve. The changes that it brought: each spare
flip-flop joins a clock net (S1, since a register without a clock fails the
sign-off's ``constrained`` check), a delay cell in every group (S2), the
quarter's port groups covered from the quarter's side (S6), places with free
runs long enough for a flip-flop, and a distance check on the layout that
also bounds a group's spread (S7), partial blockages respected (S11), and
the spare flip-flops listed off the chains in specification section 7
(S10). Run 103 is the final plan, ``make spare-plan-quarter`` and
``spare-plan-correlator``: 28 groups in the quarter and 30 at the top, 16
cells each (integration notes, section 13.3).

2 The layout script (runs 101, 102 and 104 to 107)
--------------------------------------------------

``flow/spare/insert.tcl`` reads a level's routed database, takes the
fillers out where a spare will stand, packs each group's cells into the free
filler runs nearest its place without moving any cell (every cell of the
start database is locked), ties the inputs, hooks each spare flip-flop's
clock pin, marks the spares not to be touched and routes the tie nets and
the changed clock nets by incremental global route. ``flow/spare/route.tcl``
routes them in detail, repairs antennas and puts the fillers back round the
spares. Each run that decided something:

=====  ==========  =========================================  ==========================================
Run    Level       What was tried                             Outcome
=====  ==========  =========================================  ==========================================
101    quarter     detailed route of the first spare layout   did not converge. Release 1.2's own ECO
                   without the timing libraries loaded        global route, routed the same way, left
                                                              34,463 markers after the first passes,
                                                              against 385 and then 0 with the slow
                                                              Liberty files read first.
                                                              ``route.tcl`` reads them.
102    quarter     spare flip-flops on the nearest clock net  flow setup +0.121 to +0.070 ns, and the
                   with room, buffers' nets among them        SRAMs' clock 0.052 ns later (a sink added
                                                              above a buffer). With the clock pins
                                                              tied the figures equal release 1.2's.
                                                              Only nets that drive flip-flops alone
                                                              are taken.
104    quarter     tie nets named after their tie cell        the netlist written from the layout
                                                              could not be read (a net and an instance
                                                              of one name); tie nets are now
                                                              ``spare_gNN_TIE_out``
105    quarter     flip-flops at their group's place          sign-off clock slew 164 ps at
                                                              ``spare_g10_ff_0``, on a 93 um branch
                                                              to its leaf. Flip-flops now stand up to
                                                              35 um toward their leaf, chosen by the
                                                              branch beyond that, weighted by the
                                                              driver's strength.
106    quarter     as 105                                     sign-off hold -10.7 ps on a leaf whose
                                                              flip-flops had little hold slack.
                                                              Leaves are now left out where a sink has
                                                              under 0.15 ns of hold or 0.30 ns of setup
                                                              slack at the slow corner; then every
                                                              check of a partial sign-off passed
                                                              (setup +0.031 ns, hold +0.022 ns).
107    top         the quarter's rules, leaves alone          sign-off clock slew 199.5 ps at
                                                              ``spare_g07_ff_1``: the band over the
                                                              quarters has few leaves with room. Nets
                                                              from ``sg13g2_buf_8`` and ``buf_16``
                                                              that drive clock buffers alone may now
                                                              take a spare flip-flop, at three times
                                                              a leaf's cost (integration notes 13.2).
=====  ==========  =========================================  ==========================================

Run 108, the quarter's whole sign-off on run 106's layout, was stopped when
a second make rebuilt release 1.2's patched tree under it, and run 109,
started again, was cut off with the machine after 15 checks had passed and
before the rule decks ended. Their layouts and reports were lost with the
machine, and no figure of them is used below.

3 The layouts (runs 110 to 112)
-------------------------------

On a new machine, ``make -j2 spare-correlator`` at 8 threads a job built
release 1.1's layouts, release 1.2's and both spare layouts from the
committed files in about 14 minutes (run 110). Release 1.1's and 1.2's DEF
files came out byte for byte (``02de4d9cb4096ac1``, ``374205d93d253066``,
``c6f7b383bd1b9a4d``, ``ecff6d0ff2be241e``). The spare quarter
(``42e5eb2823bcc018``) differed from run 106's, which was built with an
earlier ``insert.tcl``; that database was lost, so the difference was not
traced. ``make spare-distance`` failed on it: group g17's flip-flops stood
63.4 um from the group's place, over the spread of 60 um, where the free
site nearest their target lay beyond it. Each cell now stands within 50 um
of its group's planned place where a free site allows, else at the free
site nearest to that place.

Run 111 rebuilt both levels so. The quarter passed ``make spare-distance``
and a partial sign-off (``clocks``, ``slack``, ``electrical``,
``constrained``: setup +0.0367 ns, hold +0.0215 ns). The top failed
``clocks``: 378.8 ps of slew at ``spare_g03_ff_1/CLK`` at the typical
corner, over the limit of 150 ps, on ``clknet_3_0_0_clk``, a trunk net of
1.7 mm from an ``sg13g2_buf_16`` to one buffer, whose far end the spare
flip-flops had joined. A net that drives clock buffers now takes a spare
flip-flop only where its sinks' slew at the slow corner is under 0.150 ns;
15 nets were left out. Run 112 rebuilt the top so (the quarter unchanged),
and its ``clocks`` check passed (16 of 16 items). These are the layouts of
release 1.3: quarter DEF ``36825c641c30bd25``, top DEF
``6e013ac82782e835``. The plans are run 103's.

The following table gives each spare layout from its scripts' reports and
the flow's own timing on the extracted routes, against release 1.2's
layout of the same flow (runs 091 and 092).

==============================================  =================  =================
Figure                                          Quarter            Top
==============================================  =================  =================
Groups, spare cells and ties                    28, 448            30, 480
Placed cells (fill aside), release 1.2 / 1.3    29,426 / 29,874    23,377 / 23,857
Fillers taken out for spares                    835                798
Start cells moved or resized                    0                  0
Tie nets, tied inputs                           112, 756           120, 810
Clock nets that gained a spare flip-flop        31                 36
Largest distance of a spare from its planned    48.5 um            51.2 um
place
Utilization, release 1.2 / 1.3 (flow)           0.546 / 0.551      0.464 / 0.465
Flow setup slack, slow corner, 1.2 / 1.3        +0.121 / +0.122    -0.000 / -0.000
                                                                   (latches)
Flow hold slack, fast corner, 1.2 / 1.3         +0.019 / +0.019    +0.029 / +0.019
Antenna repair rounds, router markers at end    0, 0               0, 0
==============================================  =================  =================

The incremental global route of each level stored no congestion marker,
and the detailed route of the tie and clock nets ended with no marker at
both levels (234 markers after the quarter's first pass), with no antenna
repair needed. The picture of each routed layout is
``doc/quarter_spare_cells_routed.png`` and
``doc/correlator_spare_cells_routed.png``; the spares alone are in
``doc/quarter_spare_cells_spares.png`` and, for the top's east end where 19
of its 30 groups stand, ``doc/correlator_spare_cells_spares.png``.

4 Sign-off and release (runs 113 to 119)
----------------------------------------

Run 113: from a clean checkout of commit ``8bca133`` with an empty
``build/``, ``make signoff`` rebuilt every layout, release 1.1's and 1.2's
byte for byte and both spare layouts as runs 111 and 112, and ran both whole
sign-offs, every rule deck included, and every project step, in 5,536 s (92
minutes; layout steps at 8 threads, sign-off runs at 12 workers, with the
stricter antenna runs sharing the machine). Both whole sign-offs end in
SIGNOFF PASS, with 30 checks each, since ``lock`` has nothing to compare
outside the project's folder and ``record`` only writes there:

::

    PASS  equiv        6 of 6 items passed, 133 s
    PASS  frozen       8 of 8 items passed, 303 s
    PASS  drc          3 of 3 items passed, 2637 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS quarter_spare_cells: 30 passed; not applicable: lock, levels, faults, record

    PASS  equiv        6 of 6 items passed, 122 s
    PASS  frozen       8 of 8 items passed, 345 s
            note: netlist: frozen.except allows 480 changes
            note: clock_tree: frozen.except allows 60 changes
    PASS  drc          3 of 3 items passed, 1849 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS correlator_spare_cells: 30 passed; not applicable: lock, rebuilt, faults, record

``frozen`` starts from release 1.2's layout of each level and finds no
change of ports, pins, pin order, outline, placement, netlist or clock tree
outside ``spare_*``. The goals, set from the plan before the layout runs:

==================  ===============  =============  ===============  =============
Figure              Quarter (113)    Goal           Top (113)        Goal
==================  ===============  =============  ===============  =============
Cells added         448              448            480              480
Cells removed       0                0              0                0
Cells moved         0                0              0                0
Cells resized       0                0              0                0
Nets rerouted       378              at most 1,064  313              at most 1,140
==================  ===============  =============  ===============  =============

Of the project's steps, 21 of 22 passed. ``spare-flat-timing`` failed in
its budget record: the 1,704 open outputs of the spares (12 a group, four
quarters and the top) were counted as drivers without parasitics, over the
record's limit of 0. An output on no net has no wire and no load to time;
commit ``1e951b7`` counts such outputs apart and names their number in the
record, and the limit stays 0 for every driven net. Run 114, ``make
spare-flat-timing RUN_NAME=114`` on the same layouts and the top's
sign-off, then passed in every placement and both modes, and so did the
budget gate:

::

    BUDGET SMALLEST MARGIN +0.043 ns: func hold hit neighbour at u_quarter_2
    FLAT PASS in every placement, both modes, setup at slow and hold at fast and slow
    BUDGET PASS: the top's share lies within the quarter's budget in every group and placement, both modes

The following table gives the sign-off figures of release 1.3 against
release 1.2's (runs 094, 095 and 097).

==============================  ===============  ===============  ===============  ===============
Figure                          Quarter 1.2      Quarter 1.3      Top 1.2          Top 1.3
                                (094)            (113)            (095)            (113)
==============================  ===============  ===============  ===============  ===============
Setup slack                     +0.0375 ns       +0.0367 ns       0.000 (latches)  0.000 (latches)
Hold slack                      +0.0208 ns       +0.0215 ns       +0.0716 ns       +0.0711 ns
Static drop (worst rail)        0.217%           0.22%            0.316%           0.317%
Power (workload)                16.880 mW        17.023 mW        84.338 mW        85.059 mW
Cell area                       459,771 um2      467,239 um2      427,480 um2      435,481 um2
Wire length                     2.499 m          2.507 m          5.519 m          5.527 m
Clock slew, worst register      -                -                -                102.8 ps
Flat hold, fast / slow (097,    -                -                +0.042 /         +0.043 /
114)                                                              +0.221 ns        +0.220 ns
Smallest budget margin          -                -                +0.053 ns        +0.043 ns
Clock spread of the 4           -                -                0.065 / 0.024    0.067 / 0.069
placements, clk / ring_clk                                        ns               ns
==============================  ===============  ===============  ===============  ===============

Where a figure moved:

- Power: the quarter's spares take 108.7 uW, nearly all of it in the clock
  pins of its 56 spare flip-flops (the sign-off's per-instance power,
  ``power/instances.tsv``); the remaining 34 uW of the quarter's 143 uW
  lies outside the spares and was not broken down further, the 31 clock
  leaves that gained a sink carrying more wire among it. The top's own
  spares take 122.2 uW, and the four quarters 0.57 mW of the top's 0.72 mW.
  A tied clock pin would save this power but fails the sign-off's
  ``constrained`` check (design review S1).
- Flat hold inside the quarters: the worst flip-flop endpoint moved from
  +0.094 to +0.084 ns at the fast corner and from +0.358 to +0.274 ns at
  the slow one. Both are scan inputs (``SCD``) of
  ``u_hit_capture.visible_hits`` registers whose leaves gained spare
  flip-flops (``clknet_leaf_99__00341_``, group g26, and
  ``clknet_leaf_73__00341_``, group g19), so their capture clock comes
  later. The leaf filter reads each sink's hold slack at ``D`` and not at
  the scan input; the slack stays above the margin, and a later release can
  read both.
- Setup in the quarter moves by -0.8 ps (worst path ``phase[0]`` to
  ``u_slot_encoder.g_candidate[2].position[12][0]``), and hold at both
  levels by less than 1 ps.
- The budget margin and the ``ring_clk`` spread: the top's 34 spare
  flip-flops on nets that drive clock buffers load the trunks ahead of the
  quarters' clock pins. ``u_quarter_2/clk`` arrives 17 ps later at the fast
  corner (1.562 to 1.579 ns in the flow's report) and 19 ps at the slow one,
  and ``ring_clk`` at the quarters 28 to 35 ps later, but for
  ``u_quarter_3``. A later capture clock in ``u_quarter_2`` takes 10 ps from
  the hold share of its neighbour hit inputs (+0.053 to +0.043 ns), and the
  ``ring_clk`` spread of the four placements grows from 0.024 to 0.069 ns,
  under the project's limit of 0.150 ns.

Run 115 is the quarter's ``signoff run --release`` in the project's folder,
on the same layout rebuilt there (DEF ``36825c641c30bd25``), with run 113's
figures in ``runs/signoff.csv``: SIGNOFF PASS with 32 checks passed and
nothing open, ``lock`` and ``record`` among them (13 minutes, while run
113's top sign-off ran). Run 116 is the top's, with ``levels`` on run 115:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 308 s
    PASS  drc          3 of 3 items passed, 1945 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS correlator_spare_cells: 32 passed; not applicable: rebuilt, faults

It took 32 minutes, with run 118 sharing the machine, and its figures equal
run 113's. Run 114's flat timing read this run's timing reports. After
these runs, the reason of the top configuration's ``[frozen]`` table was
reworded to name the clock nets that drive buffers as well as leaves; no
setting changed.

Run 117: the stricter antenna deck (``make spare-antenna-strict-quarter`` and
``spare-antenna-strict-correlator``) found no marker on either spare GDS,
the top's with the quarter merged (17 and 43 minutes at 3 threads). It had
not been run on release 1.2's top.

::

    ANTENNA STRICT 0 markers
    ANTENNA STRICT CHECK PASS

Run 118, a second timed ``make signoff`` from a clean checkout of commit
``1e951b7``, and a CI run beside it, were cut off with the machine, which was
replaced before either ended; neither left a result, and the build folders
were lost with it.

Run 119: from a clean checkout of commit ``62082af`` (the design, flow and
constraints of ``1e951b7``) with an empty ``build/``, ``make signoff`` took
2,712 s (45 minutes; layout steps at 8 threads, sign-off runs at 12
workers), with CI of the same commit sharing the machine for its first 10
minutes. All 22 steps passed, and both whole sign-offs end in SIGNOFF PASS
with 30 checks, as in run 113:

::

    PASS  frozen       8 of 8 items passed, 161 s
    PASS  lvs          10 of 10 items passed, 351 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS quarter_spare_cells: 30 passed; not applicable: lock, levels, faults, record
    PASS  drc          3 of 3 items passed, 875 s
    PASS  lvs          11 of 11 items passed, 878 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS correlator_spare_cells: 30 passed; not applicable: lock, rebuilt, faults, record
    BUDGET SMALLEST MARGIN +0.043 ns: func hold hit neighbour at u_quarter_2
    FLAT PASS in every placement, both modes, setup at slow and hold at fast and slow

Every layout came out byte for byte as before: release 1.1's (quarter DEF
``02de4d9cb4096ac1``, top ``374205d93d253066``), release 1.2's
(``c6f7b383bd1b9a4d``, ``ecff6d0ff2be241e``) and release 1.3's
(``36825c641c30bd25``, ``6e013ac82782e835``), and the sign-off figures
equal run 113's. The run took half of run 113's time because the rule decks
ran in 1,230 s at the quarter and 875 s at the top, against 2,637 and 1,849
s: the machine had been replaced since run 113, which shared it with the
stricter antenna runs. ``make handoff`` then gathered the
package there in 1 s, every input being built: 20 files, 388,372,726 bytes,
``MANIFEST PASS``. The run rewrote two tracked files: ``runs/signoff.csv``
with the same rows in another order, and ``runs/budget_record.rst`` with the
run's name, its commit and the hashes of the top's timing reports, which
hold the folder's absolute path; every figure of the record is unchanged, so
neither file was taken back into the project.

5 Not run, and what stays open
------------------------------

- Design review E2 stays open: its fix is mapped onto the spares of both
  levels (integration notes, section 13.4) and was not made, routed or
  timed. Gate-level simulation with delays was not run.
- The top's spare flip-flops on nets that drive clock buffers shift the
  quarters' clock arrival by up to 35 ps (``ring_clk``) and took 10 ps of
  the budget margin. A later release can keep nets above a quarter's or an
  SRAM's clock pin free of spares, at the cost of longer clock spurs in the
  band over the quarters; it was not tried.
- The leaf filter reads a sink's hold slack at ``D`` and not at its scan
  input (section 4).
- The spares cost 0.14 mW in each quarter and 0.12 mW in the top's own
  logic, in their flip-flops' clock pins.
- Design review S12: the top's ``u_core_reset`` first stage sits on scan
  chain 7 (position 153); release 1.3 changes no chain.
- Run 106's quarter layout, whose partial sign-off passed before the site
  bound, was lost with its machine, and how it differed from run 110's was
  not traced.
- As in release 1.2: the top's configuration leaves out the kit's extra rule
  decks (``make spare-min-area`` checks the two rules concerned), neither
  level's density was run, and the inside of the SRAMs was not checked.
