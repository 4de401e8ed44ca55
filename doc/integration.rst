.. ===========================================================================
.. integration.rst : placing the quarter and building around the top
.. ===========================================================================

===================================
Stub correlator: integration notes
===================================

1 Design
========

The stub correlator is delivered as two levels. The partition ``quarter``
is hardened once, with its own database, abstract, timing views, netlist,
parasitics and one constraint set, and is placed four times in the top
``correlator``. The top is a strip of 12,000 x 1,103.76 um along the matrix
edge, delivered as a GDS with the four quarters merged, its netlist and its
constraints. The hits enter on the north edge, every other signal on the
east edge, and the south edge faces the bias block with no signals. The
process is IHP SG13G2 and the core clock runs at 120 MHz.

Every figure below names the run or report it comes from. In release 1.5
both levels are laid out again from the RTL, as they were in release 1.4,
and the spare groups are added to the new routed layouts by the same
scripts (sections 12 and 13). Releases 1.2 and 1.3 were ECOs on the layouts
of release 1.1. Nothing that this document gives at the ports, pins,
outlines or budgets changes. Both levels of release 1.5 were laid out in
run 143, which also added their spare groups. Release 1.5.1 keeps the
quarter of run 143 and adds one clock delay cell in the top's ECO (run
160, section 5.2). Both levels are built on the rebudgeted constraints.
Run 161 is one ``make signoff`` call on release 1.5.1: the whole sign-off
of each level, flat timing, the budget record and the clock report. The port budgets are those
of the one rebudget, made in run 043 on the earlier layouts of runs 024 and
034, and the top's flow holds them since release 1.1 (section 6.4).

2 Hand-off package
==================

``make handoff`` gathers the package of release 1.5, the routed layouts of
both levels with their spare groups, after ``make signoff``. It builds
nothing, checks that every input is present and not empty, and fails with
the name of each one that is not. The run names go on make's command line::

    make handoff HANDOFF_RUN=<run> QUARTER_RUN=<run> CORRELATOR_RUN=<run>

The package is written to ``build/handoff/`` (``HANDOFF_DIR``). The
following table lists its content.

=====================================  ============================================
File                                   Content
=====================================  ============================================
``quarter/quarter.def``                final quarter layout, with its spare groups
``quarter/quarter.odb``                the same layout as a saved database
``quarter/quarter.lef``                abstract
``quarter/quarter_slow.lib``           timing view, 1.08 V, 125 C
``quarter/quarter_typ.lib``            timing view, 1.20 V, 25 C
``quarter/quarter_fast.lib``           timing view, 1.32 V, -40 C
``quarter/quarter.v``                  final netlist
``quarter/quarter_slow.spef``          parasitics, maximum RC (x 1.12)
``quarter/quarter_typ.spef``           parasitics, nominal RC
``quarter/quarter_fast.spef``          parasitics, minimum RC (x 0.88)
``quarter/quarter_func.sdc``           functional constraints, as committed
``quarter/quarter_shift.sdc``          scan shift constraints, as committed
``quarter/quarter.sdc``                functional constraints, written out
``quarter/quarter_spares.tsv``         spare list of the quarter (section 13.5)
``correlator/correlator.gds``          top GDS with the four quarters merged
``correlator/correlator.v``            final top netlist
``correlator/correlator_func.sdc``     top functional constraints
``correlator/correlator_shift.sdc``    top scan shift constraints
``correlator/correlator_spares.tsv``   spare list of the top (section 13.5)
``budget_record.rst``                  budget record
``manifest.txt``                       list of the above
=====================================  ============================================

Each timing view and SPEF of a corner comes from the same extraction, made
from the final DEF with the resistance and capacitance of that corner. The
saved database opens only in the layout tool that wrote it (named in
``tools/``), and the DEF carries the same layout for any other tool.

The manifest gives each file's size, SHA-256 and source, the commit the
package was made at and whether tracked files had changes, and the runs
given on the command line. ``flow/manifest.py`` writes it and fails if a
listed file is missing or empty, or if the folder holds a file that is not
listed. The budget record names the SHA-256 of the layouts it was made
from, so the two can be compared.

``make handoff-views`` copies the quarter's abstract, its three timing views
and its written-out constraints (``handoff/quarter.sdc``) into the
repository without the generator's banner line. The files there are those
of release 1.5, written from the quarter of run 143 with its spare groups.
The quarter's sign-off configuration lists them for its ``rebuilt`` check,
which holds each one to the view just built, and run 161 found each equal.

3 Placement
===========

3.1 Instances
-------------

The four instances sit in a row along the south edge of the top, each under
its 30 matrix columns, at x = 3000q + 15 um (``flow/correlator/macros.tcl``).
The following table gives the placement of run 143.

===============  ========  ===============  =============  ===========  =================
Instance         Columns   Origin x (um)    Origin y (um)  Orientation  ``quarter_index``
===============  ========  ===============  =============  ===========  =================
``u_quarter_0``  0-29      15.00            0.42           R0           0
``u_quarter_1``  30-59     3,015.00         0.42           R0           1
``u_quarter_2``  60-89     6,015.00         0.42           R0           2
``u_quarter_3``  90-119    9,015.00         0.42           R0           3
===============  ========  ===============  =============  ===========  =================

The quarter outline is 2,970 x 468.72 um (specification, section 8.5), so
each instance spans x = 3000q + 15 to 3000q + 2,985 um and y = 0.42 to
469.14 um. The 0.42 um offset is one Metal3 track and keeps the quarters'
rows on the top's track grid. The x origins are set directly and not
snapped, because 15 um lies 0.12 um off the 0.48 um site grid. The top's
Metal4 tracks are shifted by those 0.12 um so that they run straight into
the quarters' hit pins. A placement at another x must move the tracks with
it.

The top's own SRAM (``u_l1_readout.u_strip_memory.u_macro``, 784.48 x
191.34 um) sits R0 at (10,815.78, 869.40) um in run 143, 400 um in from the
east edge and 43 um below the north edge, over ``u_quarter_3``.

3.2 Keep-outs and channels
--------------------------

The following table gives the keep-outs of the top (``flow/correlator/place.tcl``
and ``macros.tcl``).

=========================================  =============================  ============
Area                                       Extent (um)                    Rule
=========================================  =============================  ============
Strip of the quarters, channels and ends   x 0 to 12,000, y 0 to 469.14   no top cells
Band over the quarters' north edges        y 469.14 to 509.14             50% density
Band over each quarter's non-hit pins      x 3000q + 1,005 to 3000q +     50% density
                                           1,995, y 509.14 to 629.14
Halo of the top's SRAM                     40 on every side               no cells
=========================================  =============================  ============

The channels between neighbouring quarters are 30 um wide and the gaps at
the two ends 15 um, which repeats the instances at the 3,000 um pitch of 30
columns. They carry no cells, and the top routes across them. The half-density
bands leave room for the 808 signal pins of each north edge, and the wider
one covers the 264 pins that are not hits, where a single track of global
route overflow remained in runs 016 to 028. In run 143 no cell at all
stands in the 40 um band (section 10).

The quarter's abstract blocks its own shapes on Metal1 to TopMetal1, merged,
and not whole layers. The supply rails overhang the outline, so a whole
blocked layer would reach past the pins and shut them in. An abstract made
again for the integration must keep that.

3.3 Orientation
---------------

Every quarter must stay R0. The hit groups lie under their matrix columns in
order from west to east, so a mirror about the vertical axis reverses the
column order, puts ``hit_west`` at the east end and the neighbour columns
against the wrong neighbour. A mirror about the horizontal axis puts every
pin on the south edge, which faces the bias block. The shifted Metal4 tracks
of section 3.1 also fit the R0 pin positions only.

4 Pins
======

4.1 Quarter
-----------

Every signal pin of the quarter is on its north edge (y = 468.72 um), as a
0.20 x 0.80 um shape. The following table gives the pin groups in the
quarter's own coordinates, the hits first and then the other groups from
west to east, from the abstract of release 1.5 (run 143), whose pins equal
those of releases 1.4 and 1.3 (``flow/quarter/pins.tcl``).

=======================  ====  ======  ============================  =========
Group                    Pins  Layer   x (um)                        Pitch (um)
=======================  ====  ======  ============================  =========
``hit_west``             32    Metal2  2.40 to 32.16                 0.96
``hit``                  480   Metal4  27.84 to 2,942.40, in 30      0.96
                                       groups of 16
``hit_east``             32    Metal2  2,938.08 to 2,967.84          0.96
``ring_in``              8     Metal4  1,010.88 to 1,047.36          2.88
``ring_out``             8     Metal4  1,050.24 to 1,070.40          2.88
``quarter_index``        2     Metal4  1,073.28 to 1,076.16          2.88
``rst_n``                1     Metal4  1,079.04
``ring_rst_n``           1     Metal4  1,081.92
``scan_en``              1     Metal4  1,084.80
``test_mode``            1     Metal4  1,087.68
``scan_in``              9     Metal4  1,090.56 to 1,113.60          2.88
``scan_out``             9     Metal4  1,116.48 to 1,159.20          2.88
``l1_read_address``      9     Metal4  1,162.08 to 1,185.12          2.88
``l1_read``              1     Metal4  1,188.00
``l1_write_address``     9     Metal4  1,190.88 to 1,213.92          2.88
``crossing_phase``       2     Metal4  1,216.80 to 1,219.68          2.88
``strip``                72    Metal4  1,222.56 to 1,485.12          2.88
``clk``                  1     Metal4  1,488.00
``ring_clk``             1     Metal4  1,490.88
``stub``                 96    Metal4  1,493.76 to 1,844.64          2.88
``l1_valid``             1     Metal4  1,847.52
``l1_data``              32    Metal4  1,850.40 to 1,958.88          2.88
=======================  ====  ======  ============================  =========

Hit ``hit[16c + r]`` (local column c, row r) is centred at x = 100c + 35 +
(r - 7.5) x 0.96 um, rounded to the 0.48 um track, so every group of 16 lies
under its column. The other pins take the 2.88 um slots in the gaps between
hit groups nearest the middle of the edge, so a group can skip over a hit
group and its pitch is 2.88 um only within a gap. In the top's coordinates
a quarter pin lies at its local x plus 3000q + 15 um.

4.2 Top
-------

The top's north edge carries the 1,920 hits on Metal4. Column c is centred
at x = 100c + 50 um with the rows 0.96 um apart, which puts each top pin
directly over the matching quarter pin. The 186 other pins are on the east
edge on Metal3, 1.68 um apart from y = 630.00 to 940.80 um in run 143, in
this order from the south: ``stub_lane``, ``l1_lane``, ``scan_out``,
``ring_out``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk`` (y = 798.00 um),
``ring_clk``, ``ring_rst_n``, ``ring_in``, ``scan_in``, ``trigger``,
``crossing_sync`` and ``strip_lane``. The port list and timing of each are
in Stub correlator: interface, section 2.1.

5 Clocks
========

5.1 Distribution
----------------

``clk`` and ``ring_clk`` enter at the top's east edge. The top runs each as a
balanced trunk west along the band above the quarters to the four quarter
pins (``clk`` at x = 3000q + 1,503.00 um, ``ring_clk`` at 3000q + 1,505.88
um) and to its own registers in the east region. Each quarter builds its own
tree from its pin. The two clocks are asynchronous to each other.

5.2 Insertion delay and skew
----------------------------

The following table gives the mean clock arrival at the registers, in ns,
from the clock report of run 161 (``make spare-clock-report``) on the
layouts of release 1.5.1. The quarter row is the quarter alone, counted
from its own clock pin. The other rows count from the top's clock port.

================  =========  =========  ==============  ==============
Scope             clk slow   clk fast   ring_clk slow   ring_clk fast
================  =========  =========  ==============  ==============
quarter alone     1.358      0.557      0.725           0.279
top registers     3.602      1.673      2.545           1.123
``u_quarter_0``   3.527      1.590      2.589           1.236
``u_quarter_1``   3.486      1.633      2.623           1.220
``u_quarter_2``   3.541      1.666      2.623           1.172
``u_quarter_3``   3.523      1.655      2.662           1.177
================  =========  =========  ==============  ==============

The top's trunk to a quarter pin is therefore about 2.1 to 2.2 ns on
``clk`` and about 1.9 ns on ``ring_clk`` at the slow corner, and about 1.0
to 1.1 ns and 0.9 ns at the fast one. The spread of the four placements'
means is 0.054 ns (slow) and 0.076 ns (fast) on ``clk``, and 0.073 ns
(slow) and 0.064 ns (fast) on ``ring_clk``, against the report's own limit
of 0.150 ns.

The tree builder bounds the skew over all sinks of a clock together, the
top's registers and the quarter pins alike, so two steps of the top's flow
hold the quarter pins to one another. After the tree,
``flow/correlator/clock_balance.tcl`` puts delay cells in front of the early
``ring_clk`` pins: in release 1.5.1 an ``sg13g2_buf_16`` in front of those
of ``u_quarter_1``, ``u_quarter_2`` and ``u_quarter_3``. On the routed top,
``flow/correlator/clock_plan.tcl`` chooses delay cells for the early
``clk`` pins from the extracted arrivals at both corners, and the top's ECO
inserts them and routes their nets: in release 1.5.1 one ``sg13g2_buf_8``
in front of ``u_quarter_1``'s ``clk`` pin, at (4,502.88, 635.04) um,
between the pin and the leaf buffer that drives it alone (run 160). The
broadcast launch registers' clock entries sit higher up the tree since
release 1.1 (section 6.4).

Since release 1.5 the quarter's tree is built to a skew of 0.10 ns. As
built in run 143 it has 104 ps of skew over 1.277 to 1.381 ns of latency
at the slow corner, by the layout tool's report, against 175 ps without
the bound (run 144, ``runs/013_release_1_5.rst``). The figures below are
those of the routed and extracted layout.

The next table gives the skew over the port registers, in ns, from the
clock report of run 161, against 0.5 ns on ``clk`` and 3 ns on
``ring_clk``.

================  =========  =========  ==============  ==============
Scope             clk slow   clk fast   ring_clk slow   ring_clk fast
================  =========  =========  ==============  ==============
quarter           0.176      0.089      0.011           0.004
top               0.105      0.039      0.037           0.010
================  =========  =========  ==============  ==============

The quarter's own sign-off (run 161) reports a clock latency of 1.342 ns,
a skew of 0.199 ns and a port-register skew of 0.121 ns on ``clk`` and
0.006 ns on ``ring_clk`` at the slow corner. The top's sign-off (run 161)
reports a clock latency of 3.430 ns and a port-register skew of 0.060 ns on
``clk`` and 0.026 ns on ``ring_clk`` at the slow corner. Its skew of
1.664 ns is set by the spare flip-flop ``spare_g11_ff_1``, a sink of a
branch of the ``clk`` tree that sees the clock at 1.866 ns, against
3.530 ns at the latest sink. Over the top's own registers and latches the
arrival on ``clk`` spans 0.173 ns (3.356 to 3.529 ns) in the same run's
arrival table. A spare flip-flop is held in reset and drives nothing, so
its early clock times no path (section 13.2).

The quarter's slow timing view gives a minimum period of 8.311 ns at its
``clk`` pin (run 143). The top's sign-off checks it against the 8.333 ns
period with 0.022 ns to spare (run 161).

5.3 Reference of the port budgets
---------------------------------

Every port budget of both levels counts from the mean clock arrival at that
level's registers, not from the clock edge at the port. The trunk's
insertion delay therefore moves the reference and not the budget, and the
integrator aligns the receiving registers of the east lanes with the top's
mean arrival (specification, section 8.4).

The committed constraints express this with ``at_mean_arrival``, a procedure
of the sign-off installation that they source from ``/opt/signoff/sdc.tcl``.
``at_mean_arrival CLOCK`` returns the options ``-clock CLOCK -reference_pin
PIN``, where PIN is the clock pin of the register whose arrival (midway
between early and late) lies nearest the mean over the level's registers at
every corner read. Macros and clock gates do not count. A delay set with
these options counts from that register's clock arrival. With an ideal
clock, before the tree exists, the procedure returns ``-clock CLOCK`` alone. A
reader without the procedure can write the same constraint with
``-reference_pin`` on any register near the mean.

The written-out constraints (``quarter/quarter.sdc``) are written from the
database behind its built tree at the slow corner, so each port delay keeps
the reference pin that the procedure chose there and the file sources
nothing. In those of release 1.5, written from the quarter of run 143, every
``clk`` budget counts from ``u_config.g_mask[55].value[4]$_DFF_PP0_/CLK``
and every ``ring_clk`` budget from
``u_ring_node.u_core_ready_sync.synchronized$_DFF_PP0_/CLK``. The two reset
inputs carry no reference pin, because their bounds run from the port
(section 7).

6 Port budgets
==============

6.1 Budgets
-----------

The quarter has one set of port budgets for all four placements. Each
budget was set once from flat timing of the top with its four quarters
(run 043, ``runs/rebudget.csv``). The maximum is the largest top share over
the four placements plus a setup guard band, rounded up to 0.05 ns, and the
minimum is the smallest hold share less a hold guard band, rounded down. The top share of an input
is the data arrival at the quarter pin, and of an output the time that the
top needs after the pin, both counted from the mean clock arrival at that
quarter's registers. The following table gives the functional budgets, in
ns, with the worst shares of run 043.

========================================  ========  =========  ===========  =============  =============
Ports                                     Clock     First      Budget       Largest setup  Smallest hold
                                                    max / min  max / min    share          share
========================================  ========  =========  ===========  =============  =============
``hit``                                   clk       5.00/0.00  5.75/-0.15   5.550 (q3)     -0.022 (q2)
``hit_west``, ``hit_east``                clk       5.00/0.00  5.70/-0.05   5.460 (q1)     0.040 (q2)
``strip``                                 clk       5.50/0.00  7.15/0.00    6.933 (q0)     0.097 (q3)
``crossing_phase``                        clk       5.50/0.00  6.15/0.05    5.940 (q0)     0.135 (q3)
``l1_write_address``                      clk       5.50/0.00  6.15/0.00    5.931 (q0)     0.125 (q3)
``l1_read``, ``l1_read_address``          clk       5.50/0.00  6.85/0.00    6.638 (q0)     0.106 (q3)
``quarter_index``                         clk       5.50/0.00  5.50/0.00    no path        no path
``stub`` (out)                            clk       5.50/0.00  6.00/0.05    5.768 (q0)     0.145 (q2)
``l1_data``, ``l1_valid`` (out)           clk       5.50/0.00  6.70/0.00    6.465 (q0)     0.127 (q3)
``ring_in``                               ring_clk  30.0/0.00  4.95/0.30    4.732 (q0)     0.386 (q3)
``ring_out`` (out)                        ring_clk  30.0/0.00  10.65/0.80   10.449 (q0)    0.922 (q2)
``scan_in[7:0]``                          clk       5.50/0.00  6.25/0.05    6.005 (q1)     0.148 (q3)
``scan_out[7:0]`` (out)                   clk       5.50/0.00  5.50/0.00    latch          0.123 (q2)
``scan_in[8]``                            ring_clk  30.0/0.00  51.40/0.30   51.163 (q0)    0.386 (q3)
``scan_out[8]`` (out)                     ring_clk  30.0/0.00  30.00/0.00   latch          0.122 (q1)
========================================  ========  =========  ===========  =============  =============

Here q0 to q3 stand for ``u_quarter_0`` to ``u_quarter_3``. ``quarter_index``
is tied to constants and has no path. The scan outputs end at the top's
lockup latches, which borrow, so their setup share is not a fixed time and
their maximum was kept. The shift mode has its own scan budgets (section 8)
and the resets a bound from the pin (section 7).

6.2 Guard bands
---------------

The guard bands are 0.20 ns for setup and 0.08 ns for hold, made of the
parts in the following table (``flow/budget_record.py``).

============  =====  =====  ==================================================
Part          Setup  Hold   Source
============  =====  =====  ==================================================
extraction    0.03   0.01   flat timing against the top's sign-off, worst of
                            its 20 correlation endpoints
pin OCV       0.10   0.05   5% derate on the top's clock insertion to the
                            quarter pins (2.0 ns slow, 1.0 ns fast), which the
                            quarter's own timing does not see
ECO shift     0.07   0.02   arrival moved at a pin by the routed top's ECO
============  =====  =====  ==================================================

The parts were sized on the layouts of run 043. On those of release 1.5 the
largest difference on the 20 setup correlation endpoints is 161 ps, at
``u_broadcast.corrected_strip[35]`` with flat timing giving the smaller
setup slack, and the other endpoints differ by 23 ps at most. The top's
trunk to the quarter pins is 2.0 to 2.2 ns at the slow corner (section 5.2),
whose 5% is about 0.11 ns (run 161). The bands were kept as they are, since
the budgets come from the one rebudget of section 6.1. Flat timing, which
carries the derates and its own extraction, is the check that the top keeps
within them (section 6.3).

6.3 Budget record
-----------------

``make flat-timing`` times the top with its four quarters flat, each level
linked from the netlist of its final database and each level's SPEF read by
instance path, in both modes, setup at the slow corner with maximum RC and
hold at the fast and slow corners. It writes the budget record. The record
names its sources with their SHA-256, gives the slack of each path group,
the mean clock arrival of each level and placement, and for each quarter
port group the budget and the worst flat slack through its pins in each
placement. A positive slack in every placement means that the two levels
together meet timing there. Whether the top keeps within the quarter's
budget is shown by the top share of each group now, which the record gives
against the budget beside the rebudget of section 6.1. ``runs/rebudget.csv``
holds the rebudget itself: the first budgets, the top share of each group
in each placement, the new budgets and their basis. ``make
spare-flat-timing`` runs it on the layouts with their spare groups.

Since release 1.1 ``make flat-timing`` fails where a share lies outside the
budget: setup at slow against the maximum, hold at fast and at slow against
the minimum. It failed so on release 1.0's layouts (run 069).

The record in the repository is that of run 161, made on the layouts of
release 1.5.1 with their spare groups. Flat timing passes in every placement, in both modes, for
setup at the slow corner and for hold at the fast and slow corners, and the
top's share lies within the quarter's budget in every group and placement.
The following table gives the worst slack by kind of endpoint and
level in the functional mode, in ns. The four quarters differ by 2 ps at
most, and the table gives the worst of them. A dash means that the record
finds no endpoint of that kind within 2 ns.

=================  ============  ==========  =========  =========
Level              Endpoint      Setup slow  Hold fast  Hold slow
=================  ============  ==========  =========  =========
top                flip-flop     +0.106      +0.095     +0.309
top                lockup latch  +0.000      +0.629     +1.664
top                memory        -           +0.070     +0.207
top                output port   +0.544      +0.193     +0.591
each quarter       flip-flop     +0.053      +0.080     +0.288
each quarter       memory        -           +0.065     +0.334
=================  ============  ==========  =========  =========

The endpoints at 0.000 ns are exit lockup latches, which borrow what their
input paths from the quarters need and count as met. In shift mode the
worst flat slack is +1.199 ns, on the recovery from ``rst_n``, and the worst
hold +0.065 ns.

The next table gives, for each functional port group, the largest setup
share and the smallest hold share of the top, and the worst flat slack
through the group's pins, in ns, with the placement of each (run 161).

========================================  ===========  =============  =============  ============  ============
Ports                                     Budget       Largest setup  Smallest hold  Flat setup    Flat hold
                                          max / min    share          share          slack, slow   slack, fast
========================================  ===========  =============  =============  ============  ============
``hit``                                   5.75/-0.15   5.209 (q0)     -0.021 (q2)    +1.243 (q1)   +0.205 (q2)
``hit_west``, ``hit_east``                5.70/-0.05   5.309 (q0)     -0.009 (q2)    +1.476 (q0)   +0.138 (q2)
``strip``                                 7.15/0.00    6.704 (q0)     0.105 (q3)     +0.561 (q0)   +0.240 (q3)
``crossing_phase``                        6.15/0.05    4.893 (q0)     0.203 (q3)     +2.362 (q0)   +0.397 (q3)
``l1_write_address``                      6.15/0.00    5.444 (q0)     0.132 (q3)     +1.690 (q0)   +0.375 (q3)
``l1_read``, ``l1_read_address``          6.85/0.00    5.377 (q0)     0.154 (q3)     +1.899 (q0)   +0.320 (q3)
``quarter_index``                         5.50/0.00    no path        no path        no path       no path
``stub`` (out)                            6.00/0.05    4.765 (q0)     0.411 (q2)     +1.297 (q0)   +0.650 (q2)
``l1_data``, ``l1_valid`` (out)           6.70/0.00    5.812 (q0)     0.337 (q2)     +1.276 (q0)   +0.443 (q3)
``ring_in``                               4.95/0.30    4.278 (q1)     0.852 (q1)     +91.651 (q1)  +1.146 (q2)
``ring_out`` (out)                        10.65/0.80   8.329 (q0)     0.991 (q3)     +90.581 (q0)  +1.146 (q3)
``scan_in[7:0]``                          6.25/0.05    5.094 (q1)     0.236 (q3)     +1.422 (q3)   +0.326 (q3)
``scan_out[7:0]`` (out)                   5.50/0.00    latch          0.353 (q2)     +0.000 (q0)   +0.677 (q2)
``scan_in[8]``                            51.40/0.30   50.765 (q1)    0.578 (q3)     +48.122 (q1)  +0.722 (q3)
``scan_out[8]`` (out)                     30.00/0.00   latch          0.435 (q1)     +44.369 (q0)  +0.629 (q1)
========================================  ===========  =============  =============  ============  ============

The ring outputs of ``u_quarter_0`` feed the top's ``ring_out`` registers
in the east region, about 9.7 mm from the quarter's pins, the ring's longest
hop. Their setup share was 10.842 ns on release 1.4's top of run 126,
0.192 ns over the maximum, although the path had 88 ns of flat slack at the
100 ns ``ring_clk`` period. The top's ECO has bounded that data path at
10.40 ns since then (section 6.4). On the layouts of release 1.5 the share
is 8.329 ns, with +90.581 ns of flat slack (run 161). Of the shares, the
smallest margin is +0.041 ns, the hold share of ``hit_west`` and
``hit_east`` at ``u_quarter_2``, and the smallest setup margin +0.391 ns,
``hit_west`` and ``hit_east`` at ``u_quarter_0``. Section 9 of the record
gives every share with its margin, in both modes.

6.4 The top's flow and the budgets
----------------------------------

Since release 1.1 the top's own flow holds the top to the quarter's budgets;
release 1.0's top had let six shares drift outside them while flat timing
passed (design review C8, ``runs/009_release_1_1.rst``). The quarter and its
budgets are unchanged.

- Placement, the repair behind the clock tree, global route and the ECO time
  the quarters with views held to the budgets (``flow/budget_view.py``,
  ``build/quarter/views_budget/``). Each check of such a view is the tighter
  of the real view's and the budget's, counted from the mean clock arrival
  at the quarter's registers, with a 0.15 ns setup margin. The ring outputs,
  which feed the next quarter's ring inputs through the top alone, keep
  their real times, and the ring inputs' hold constraint takes what the
  outputs' hold budget needs across the hop; the scan outputs, which end at
  the top's lockup latches, keep their late times. The top's sign-off and
  flat timing use the real views.
- The 27 lockup latches between the quarters stand beside the quarter scan
  inputs they feed (``flow/correlator/post_global_place.tcl``).
- The broadcast launch registers' clock entries, the clock pins of the two
  clock gates ahead of them and of the three ungated ones, move up their
  branch of the tree to the net that brings their mean arrival nearest the
  quarters' mean without going before it, within 150 ps of clock slew
  (``flow/correlator/launch_balance.tcl``).
- The ECO on the routed top times with the flow's constraints, so that it
  holds the reset trunks' 3.2 ns bound, and takes paths to the top's output
  ports to 0.25 ns of slack, since flat timing counts the port delays from
  the mean over every register, the quarters' included.

An integrator who rebuilds the top keeps these, or holds the shares to the
budget by other means. ``make flat-timing`` shows whether they hold. The
views that hold the top to the budgets keep the ring outputs' real times, so
the ring return from ``u_quarter_0`` to the top's ``ring_out`` registers,
whose 100 ns period hides it from every timing check of the top, is held by
the top's ECO alone. ``constraints/correlator_eco.sdc`` bounds its data path
at 10.40 ns, which is the budget of 10.65 ns less 0.18 ns for the
sign-off's extraction and less the 0.07 ns by which the top's register
clock there led ``u_quarter_0``'s mean arrival at the slow corner on
release 1.4's top (run 126).

7 Resets and modes
==================

The following table gives the static and asynchronous inputs and how each
level uses them.

=================  ==================  =============================================
Input              Enters              Use
=================  ==================  =============================================
``rst_n``          top east edge       core reset, active low, asynchronous
``ring_rst_n``     top east edge       ring reset, active low, asynchronous
``scan_en``        top east edge       0 in ``func``, 1 in ``shift``, static
``test_mode``      top east edge       0 in ``func``, 1 in ``shift``, static
``crossing_sync``  top east edge       high in the phase 0 cycle of every
                                       crossing, 3.3 ns from the top's mean arrival
=================  ==================  =============================================

The top takes both resets to its own synchronizers and, unsynchronized, to
the ``rst_n`` and ``ring_rst_n`` pins of every quarter. Each level
synchronizes each reset itself. Assertion is asynchronous, and release takes
effect after two edges of the reset's own clock (specification, section
2.3). In ``test_mode`` the synchronizers are bypassed and the reset pins
drive every register directly, so the reset nets are timed in both modes.

The reset bounds run from the port and are split between the levels. The
top's sign-off bounds the whole path from its port at 8.333 ns. The quarter
bounds its part from its own pin at 4.70 ns for ``rst_n`` and 4.80 ns for
``ring_rst_n``, which is 8.333 ns less the largest top share measured in
run 043 (3.396 and 3.332 ns, both at ``u_quarter_0``) and the 0.20 ns setup
guard band. The top's flow holds its trunks to the quarter pins within
3.2 ns (``constraints/correlator_flow.sdc``), below the shares of run 043,
so that the rebuilt top leaves margin under the quarter's bound. Since
release 1.1 the top's ECO holds that bound too. On the top of run 143 the
share is at most 2.743 ns for ``rst_n`` and 2.898 ns for ``ring_rst_n``,
both at ``u_quarter_0``, within the 3.633 and 3.533 ns that the quarter's
bounds leave, and flat timing of the shift mode leaves +1.199 ns on the
recovery from ``rst_n`` (run 161).

After a core reset ends, the first crossing starts at the top's second
edge, since the top's phase register resets to 1 and its launch register
and each quarter's phase register to 2 (specification section 2.2). The two
synchronizers of a level see the same ``rst_n``, so the levels can release
a cycle apart; either way each level is out of reset at that second edge and
samples the first crossing's hits there. With the two synchronizer stages,
that edge is the fourth ``clk`` edge after ``rst_n`` rises. While the
top's launch register is still in reset the quarters' phase holds 2, so the
quarters also sample hits at edges that start no crossing of the top's.
Since release 1.5 each sample keeps whether ``crossing_phase`` showed the
top in phase 2 in the cycle that the sampling edge ends, and the merged
flags load only such a sample. The stub lanes therefore stay empty until
the stubs of the first crossing sampled after the reset, whether the
quarters' reset ends with the top's or a cycle before or after it
(specification section 2.2). A ``crossing_sync`` pulse in the cycle that
it starts is in step and the first crossing is processed like any other; a
pulse elsewhere aligns the phase, and the crossings before it are free
(specification section 2.3).

``scan_en`` and ``test_mode`` reach every quarter from the top's pins. Each
mode's constraints hold them by case analysis, and they carry no budget.
``crossing_sync`` ends at the top's phase register. The quarters receive the
phase on ``crossing_phase`` instead, whose budget is in section 6.1.
``quarter_index`` is strapped at the top to the instance number.

8 Scan
======

Each level has eight chains on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one on ``ring_clk`` (bit 8). At the top, chain i runs from ``scan_in[i]``
through the four quarters in series and then through the top's own
flip-flops to ``scan_out[i]``, in the order of the following table.

=====  ============================================  =======================
Step   Element                                       Lockup latch after it
=====  ============================================  =======================
1      ``u_quarter_3``                               in the RTL
2      ``u_quarter_2``                               in the RTL
3      ``u_quarter_1``                               in the RTL
4      ``u_quarter_0``                               added by the stitching
                                                     (``scan_lockup_i_exit``)
5      the top's own flip-flops, east region         none
=====  ============================================  =======================

The 27 latches between quarters are ``lockup_latch`` instances in the top's
RTL (``g_scan_lockup``), so that the quarters' scan inputs connect as the RTL
says. The nine exit latches are placed with the stitching, which orders each
chain by location after placement. Every latch is ``sg13g2_dllrq_1``, open
while its chain's clock is low, so that the next element's first flip-flop
takes at each edge the bit of the edge before wherever the clock trees
differ. On the layout netlists of run 143 a quarter chain holds 420 or
421 flip-flops on ``clk`` and 36 on ``ring_clk``, and a top chain 2,153 to
2,158 on ``clk`` and 188 on ``ring_clk``, quarters included, with four
lockup latches (``make spare-scan-shift``, run 161). The spare flip-flops are on
no chain. Where the stitching ends a chain on a flip-flop without reset,
the top's ECO swaps it with the nearest flip-flop before it that has a reset
(``flow/scan_end.tcl``), so that no scan output is unknown after a reset.
In run 143 it does so on chain 8.

In ``shift`` both clocks run at 25 MHz (40 ns) with ``scan_en`` and
``test_mode`` at 1. The following table gives the quarter's shift budgets,
in ns, from the mean clock arrival (run 043).

=================  =======  ===========  ==================================
Ports              Dir      Max / min    Basis
=================  =======  ===========  ==================================
``scan_in[7:0]``   in       22.05/0.05   top share and guard band
``scan_in[8]``     in       21.40/0.30   top share and guard band
``scan_out[7:0]``  out      10.00/0.00   first budget kept, ends at a latch
``scan_out[8]``    out      10.00/0.00   first budget kept, ends at a latch
=================  =======  ===========  ==================================

The scan inputs of ``u_quarter_0`` to ``u_quarter_2`` come through a lockup
latch that opens in the low half of the period, so their top share is over
half the period (21.838 ns at most in run 043), against 12.183 ns at
``u_quarter_3``, which the top's scan input port feeds directly.

The top's own shift constraints give its scan ports 10 ns. In shift mode
the quarter's sign-off reports +0.499 ns at the slow corner, on a recovery
path from ``rst_n``, and +0.022 ns of hold at the fast one (run 161). The
top's sign-off reports +2.344 ns at slow, also on a recovery path from
``rst_n``, and +0.068 ns of hold at fast (run 161). The scan shift
simulation passes all nine chains of both levels on the layout netlists of
release 1.5.1, and fails on chain 3 alone of a quarter copy with that chain
cut (``make spare-scan-shift-fault``, run 161).

9 Power
=======

9.1 Grids
---------

The following table gives the supply structure of each level
(``flow/quarter/pdn.tcl``, ``flow/correlator/pdn.tcl``).

=========  =================================  =====================================
Level      Supply pins                        Grid
=========  =================================  =====================================
quarter    ``VDD``, ``VSS`` on vertical       Metal1 rails, TopMetal1 straps 2.2 um
           TopMetal1 straps over the full     wide at 200 um per net, Metal5
           height                             straps across the SRAMs' Metal4 pins
top        ``VDD``, ``VSS`` on horizontal     Metal1 rails, TopMetal1 straps 2.2 um
           TopMetal2 straps over the full     wide at 100.8 um per net, TopMetal2
           width                              straps 3.0 um wide at 50 um per net
=========  =================================  =====================================

The quarter's straps follow the 100 um pitch of the hit groups and stand
midway between them, ``VDD`` and ``VSS`` in turn. In the abstract of run
143 they are 15 of ``VSS``, the first at x = 85 um, and 14 of ``VDD``, the
first at x = 185 um, each net repeating every 200 um. A fifteenth ``VDD``
pin is a short TopMetal1 strap at x = 1,476.62 um between the two SRAMs,
201 um high from the south edge. The via stacks from the straps down to the
rails are two cuts wide in the quarter and one cut wide at the top.

The top's TopMetal2 straps run the whole 12,000 um, ``VSS`` at
y = 25 + 50k um and ``VDD`` at y = 50k um (run 143). Over each quarter the
straps at y = 25 to 450 um cross its TopMetal1 straps, and a TopVia2 joins
them wherever both are of the same net, nine times on every full-height
quarter strap and four times on the short one. The top's own TopMetal1
straps also run over the quarters, between the quarters' straps, and join
only the TopMetal2 straps there. Their pitch of 50.4 um between nets and the
quarters' 100 um, with the 15 um offset of each instance, leave at least
3.6 um between the edges of a top strap and a quarter strap in every
placement (run 143).

9.2 Static drop
---------------

The specification's limit of 3% static drop per rail is split between the
levels, because their drops add. The quarter has 2% and the top's grid
1%. The following table gives the sign-off figures.

=========  ======  ==================  ===========  ===========================
Level      Limit   Worst drop          Power        Run
=========  ======  ==================  ===========  ===========================
quarter    2%      0.243% (2.92 mV),   17.35 mW     150, sign-off ``ir``
                   on ``VDD``
top        1%      0.311% (3.73 mV),   86.36 mW,    151, sign-off ``ir``
                   on ``VSS``          quarters
                                       included
=========  ======  ==================  ===========  ===========================

Power is that of the testbench's workload at the typical corner. The top's
figure counts each quarter with the 17.35 mW of the quarter's own run. The
worst place in the quarter is the clock buffer ``clkbuf_leaf_0__00340_`` at
(10.6, 411.7) um, and at the top the clock buffer ``clkbuf_leaf_5_clk`` at
(7,670.6, 634.7) um. The other rail drops 0.229% (2.74 mV) on ``VSS`` in
the quarter and 0.254% (3.05 mV) on ``VDD`` at the top. Both levels stay well inside their shares.

10 Antennas at the boundary
===========================

A net that crosses the quarter boundary is checked in two parts. The
quarter's own check sees only its side, and the top's router sees the
quarter through its abstract. The top therefore places an antenna diode
(``sg13g2_antennanp``) on every net that crosses into a quarter
(``flow/correlator/boundary_diodes.tcl``), before global route:

- Beside every quarter input pin, 2 um outside the quarter's nearest edge in
  the top's rows.
- Beside every top-level gate input that a quarter output drives.

Clock and supply nets get none. The top of run 143 holds 3,165 such diodes
and 135 that the router's antenna repair added, 3,300 ``sg13g2_antennanp``
in all. The quarter's abstract of run 143 carries the antenna gate area of
its 662 input pins and the diffusion area of its 146 outputs. The top's
whole sign-off (run 161) passed its antenna check.

The kit's antenna deck made stricter, so that a diode counts for a layer
only where that layer or one below joins it to the gate (``make
antenna-strict``), found no marker in any of its 31 rules on the merged GDS
of runs 034 and 060, nor on those of release 1.3 (run 117), nor on the
spare GDS files of both levels of release 1.4 (run 136), nor on those of
release 1.5 (run 158), nor on the top's of release 1.5.1 (run 163).

The diodes at the quarter inputs do not stand where this step puts them.
In run 143 no diode lies below y = 510.30 um, the first row above the 40 um
band over the north edges (section 3.2), while the edges are at
y = 469.14 um. Each of these diodes therefore stands at least 41 um from its
pin, and the router may join it to the net on any layer. The band holds no
cell at all in run 143, so the detailed placement at the end of this step
is the likely cause, but that has not been confirmed. The sign-off's
antenna check passes with the diodes where they are.

11 Open items
=============

After the one rebudget the quarter of release 1.5.1 signs off (run 161,
SIGNOFF PASS with 31 checks), and so does the top with the quarter's views
(run 161, SIGNOFF PASS with 31 checks, its ``levels`` check on the quarter
of the same run). Flat timing passes in all four placements in both modes,
the top's share lies within the quarter's budget everywhere, with a
smallest margin of +0.041 ns, and every other step of ``make signoff``
passes (run 161). The following are open, or were not run:

- Design review finding E2, a core reset asserted within the setup and hold
  window of the ``clk`` edge that loads a reply, is open. Its fix was mapped
  onto the spare cells of release 1.3's layouts (section 13.4), and that
  mapping must be made again on the layouts of release 1.5.1 before the fix
  is made. Finding E8, a write that stands under status 0x02, is the outcome
  that interface section 5.1 gives.
- Design review finding S12 still holds on the top of release 1.5.1. The
  first stage of ``u_core_reset`` is a scan flip-flop on chain 6, at
  position 378 of the scan check's member list, ahead of the second stage
  at position 380 (``make spare-scan-shift``, run 161). Specification
  section 7 keeps a synchronizer's first stage off the chains.
- Design review finding M6 is open. No run combines a quarter reset offset
  with a reserve register, and the pulse trains of the cases take two fixed
  shapes.
- The top's sign-off leaves out the kit's extra rule decks (run 161).
  ``make spare-min-area`` checks their rules M3.d and M4.d over the merged
  GDS of release 1.5.1 with the quarter's own GDS in place, and passes (run
  161). The other extra rules have not been run on the top. The quarter's
  own sign-off runs them all (run 161).
- The antenna diodes at the quarter inputs stand 41 um or more from their
  pins (section 10). The strict antenna deck is not one of the steps of
  ``make signoff``. Run by hand on the quarter's spare GDS file (run 158)
  and on the top's of release 1.5.1 (run 163), it marks nothing in any of
  its 31 rules.
- The top's sign-off times each quarter through its timing views, not flat,
  does not see the clock crossings inside the quarters, and checks DRC and
  LVS with the quarters and the SRAMs as black boxes. The flat timing of
  run 161 is therefore the only timing across both levels, and the
  quarter's own sign-off in run 161 the only crossing, DRC and LVS check
  inside it. The SRAMs are checked inside by
  neither run.
- Neither sign-off run checked density. Both note that the router's checker
  skips some LEF58_ENCLOSURE rules of the LEF, that equivalence is proven
  with ``scan_en`` at 0 and without the scan outputs, that the crossings of
  the shift mode were not searched and the reset crossings are listed with
  a reason and not verified, that the static drop assumes ideal supplies at
  the supply pins, and that power leaves out glitches.
- Mutants survive the testbench at both levels. In the quarter's sign-off
  of run 161 one of 30 survives, survivor 8, a clock inverted at a clock
  gate, which differs only in results that specification section 6.5 leaves
  free, and all 20 control mutants are caught. In the top's two of 30 and
  two of the 20 control mutants survive (survivors 3, 23, 91 and 95). Survivors 3, 91 and 95 are
  equivalent at the ports, as ``runs/007_first_pass.rst`` argues. Survivor
  23 is ``visible_hits`` in ``hit_capture`` without its reset. From release
  1.5 the merged flags load no sample taken before the top's first crossing
  after a reset, so the register's reset value reaches no output whatever
  the quarters' reset offset, and the mutant is equivalent at the ports.
  ``make hit-capture-mutant-case``, which shows the mutant failing
  ``reset_quarter_late`` on release 1.4, now runs only at commit
  ``7ce0f2b``.
- Gate-level simulation with delays has not been run, so the timing window
  of finding E2 is not simulated.

12 Releases 1.5 and 1.5.1
==========================

Release 1.5 lays both levels out again from the RTL, which mends two faults
of release 1.4: hits sampled after a core reset at an edge that starts no
crossing of the top's reached the stub lanes, and a frame behind a run of
out-of-step ``crossing_sync`` pulses could load its strip word before the
word was stored. The spare groups are added to the new routed layouts by
the same scripts. Release 1.5.1 adds one delay cell in front of
``u_quarter_1``'s ``clk`` pin in the top's ECO (section 5.2) and changes
nothing else. The following table gives what an integrator of release 1.4
must take over.

==============================  =================================================
Item                            Release 1.5.1
==============================  =================================================
Ports, pins, pin order          unchanged. The quarter LEF's pins, their shapes
                                and order, and its outline equal release 1.4's
                                (obstructions and antenna figures aside)
Outlines, budgets               unchanged. ``crossing_phase`` also feeds one
                                register beside the hit capture, timed against
                                the same budget (interface section 3)
Placement                       new, both levels laid out again (runs 139 to
                                148). The quarters' origins and orientation and
                                the top's SRAM are where they were (section 3.1)
Clock trees and scan chains     new; the quarter's tree is bounded to 0.10 ns
                                of skew, and the top's ECO puts an
                                ``sg13g2_buf_8`` in front of ``u_quarter_1``'s
                                ``clk`` pin (section 5.2)
Quarter timing views            new, from the quarter of run 143
Quarter netlist, SPEF, GDS      new, from the quarter of run 143
Top GDS and netlist             new, from the top of run 143 after the ECO of
                                run 160, with that quarter merged
Spare lists                     new (section 13)
Constraints                     unchanged (``constraints/``)
Budget record                   new, run 161 (section 6.3)
Behaviour                       the stub lanes are empty until the stubs of the
                                first crossing sampled after a core reset,
                                whatever the quarters' reset offset; a frame
                                starts only once its strip word is stored, so
                                out-of-step pulses that hold a read back hold
                                its frame and the frames queued behind it
                                (specification sections 2.2, 5.4 and 5.5,
                                interface section 5)
==============================  =================================================

The quarter's views, the same in releases 1.5 and 1.5.1, are in
``handoff/``, and the package of ``make handoff`` holds them with the
top's files of release 1.5.1.


13 Spare cells
==============

Both levels carry spare cells in their base layers, so that a late fix can
be made in metal and vias alone. Release 1.3 added them to the routed
layouts of release 1.2, and releases 1.4 and 1.5 add them with the same
scripts to their new routed layouts (run 143 in release 1.5, and the top
again after its ECO in release 1.5.1, run 161). They change
no function, port, pin, outline, budget or placement of an existing cell,
and no scan chain. The sign-off of each level finds no cell of the routed
layout removed, moved or resized (run 161). The spares stand in groups,
each group the same mix of cells. Every input of a spare is tied to a tie cell of
its own group, but for the spare flip-flops' clock pins, which are sinks of
existing clock nets. A fix cuts a spare's input from its tie and joins it
to the design in metal.

13.1 Group
----------

The mix follows the fixes that this design is likely to need late. A fix of
a control path, such as that of design review finding E2, needs a register
in the domain of the logic that it mends, a reset that a scan test can still
control, and a few gates. A hold fix needs delay. The following table gives
one group (``flow/spare/group.txt``). Every instance is named
``spare_gNN_MEMBER``, with ``NN`` the group's number, and every tie net
``spare_gNN_TIE_out``, so that ``spare_*`` names every spare, tie and tie
net of a level.

===========  ========================  ===================================================
Member       Cell                      Use in a fix
===========  ========================  ===================================================
ff_0         ``sg13g2_sdfrbpq_1``      a register of ``clk``, with reset and scan
ff_1         ``sg13g2_sdfrbpq_1``      a register of ``ring_clk`` where that domain is
                                       near, else a second one of ``clk``
inv_0        ``sg13g2_inv_1``          polarity of a reset or an enable
buf_0        ``sg13g2_buf_2``          a data buffer
dly_0        ``sg13g2_dlygate4sd3_1``  a hold delay (about 0.3 ns at the fast corner)
clkbuf_0     ``sg13g2_buf_4``          a clock buffer that splits a leaf with no room
                                       for another sink under the fanout limit of 8
nand2_0      ``sg13g2_nand2_1``        gating of an enable or a reset
nor2_0       ``sg13g2_nor2_1``         gating of an enable or a reset
aoi21_0      ``sg13g2_a21oi_1``        a set or clear term on a register's data
oai21_0      ``sg13g2_o21ai_1``        a set or clear term on a register's data
mux2_0       ``sg13g2_mux2_1``         a select, the test-mode bypass of a new reset
xor2_0       ``sg13g2_xor2_1``         a compare, a parity or an inverted bit
tielo_0/1    ``sg13g2_tielo``          ties of the inputs, new constants for a fix
tiehi_0/1    ``sg13g2_tiehi``          ties of the inputs, new constants for a fix
===========  ========================  ===================================================

A group holds 16 cells, 12 spares and 4 ties, on 70.6 um of row and
266.7 um2. The kit has no separate clock buffer cell. The quarter's clock
tree is built from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, most leaves from
``sg13g2_buf_4`` and ``sg13g2_buf_2`` (run 143). The top's is built mostly
from the inverters ``sg13g2_inv_1`` to ``sg13g2_inv_16``, most leaves from
``sg13g2_inv_4`` (run 143).

13.2 Ties, clocks and outputs
-----------------------------

Each tie drives at most eight inputs, the kit's fanout limit. The following
table gives the ties of a group.

=========  =====================================================  ======
Tie        Inputs                                                 Loads
=========  =====================================================  ======
tielo_0    ff_0 (D, SCD, SCE, RESET_B), inv_0, buf_0, clkbuf_0    7
tielo_1    ff_1 (D, SCD, SCE, RESET_B), dly_0, nor2_0 (A, B)      7
tiehi_0    nand2_0 (A, B), xor2_0 (A, B), mux2_0 (A0, A1, S)      7
tiehi_1    aoi21_0 (A1, A2, B1), oai21_0 (A1, A2, B1)             6
=========  =====================================================  ======

A spare flip-flop's reset is held low, so that its output is a known 0 from
power-up, and its scan enable and scan input are tied low, so it is on no
chain (specification section 7). Its clock pin could not be tied as well.
The sign-off's check that every register is constrained fails on a register
without a clock (design review row S1), so each spare flip-flop is a sink of
an existing clock net instead. Leaves that drive flip-flops alone and have
room under the fanout limit of 8 are taken, since a sink added to a net that
drives clock buffers or an SRAM delays all below it (0.05 ns at the SRAM's
clock in run 102). A net is left out where a flip-flop on it has less than
0.15 ns of hold slack at its data input or 0.30 ns of setup slack on the
paths that it launches, at the slow corner. ``ff_0`` takes a ``clk`` leaf
and ``ff_1`` a ``ring_clk`` leaf within 35 um of the group's place, else the
net whose length beyond that distance, weighted by its driver's strength,
is shortest, and the flip-flop stands up to 35 um toward it.

At the top, whose band over the quarters has few leaves with room, a branch
may take a spare flip-flop too. A branch is a net that drives only clock
buffers, clock inverters and flip-flops from a cell of strength 8 or more,
and it costs three times a leaf for its length beyond 35 um, since all below
it moves a little. A net below clock inverters counts as a branch only where
their number is even, so that it carries the clock and not its inverse. The
top's tree is built mostly of inverters in release 1.5 as in release 1.4,
and on release 1.4's top only its branches had room near
``register_port``.

A branch is taken only where every sink's slew at the slow corner is under
0.150 ns, since a long trunk's far end has slews that a buffer takes and a
register's clock pin may not. In run 107 a top with leaves alone failed the
sign-off's clock slew limit of 150 ps (199.5 ps at ``spare_g07_ff_1``), and
in run 111 one with any branch failed it too (378.8 ps at
``spare_g03_ff_1``, on a trunk of 1.7 mm). In run 143 this bound left 12
branches out. The top also holds every net that a spare flip-flop joins to
the same bound (``SPARE_CLOCK_SLEW_NS``), and moves a spare flip-flop whose
net's sinks go over it to the next net. The bound was set after release
1.4's top of run 122 failed the sign-off's clock slew limit with 165 ps at
``spare_g03_ff_1``, which had joined a ``ring_clk`` leaf 580 um away. In run
143 three spare flip-flops moved to the next net, ``spare_g08_ff_0`` and
``spare_g08_ff_1`` from a ``ring_clk`` branch whose sinks' slew reached
0.158 and 0.155 ns, and ``spare_g11_ff_0`` from a ``clk`` branch whose
sinks' slew reached 0.162 ns.

The following table gives where the spare flip-flops stand, from the
insertion log of run 143, with the largest distance of one from its net's
nearest pin.

========  ==========  ============  ====================
Level     On leaves   On branches   Farthest from a pin
========  ==========  ============  ====================
quarter   50          0             324.3 um
top       51          11            144.5 um
========  ==========  ============  ====================

The flip-flop ``spare_g11_ff_1`` of the top's group g11 joins a branch of
the ``clk`` tree and sees the clock at 1.866 ns at the slow corner, 1.5 to
1.7 ns before the top's own registers (3.356 to 3.529 ns), and the two of
group g06, also on a branch, see it at 2.147 ns (run 161). A fix that uses
such a flip-flop as a register of the design moves its clock pin to a leaf
first. No clock cell is added, moved or resized. Every spare output is left
open, and every spare and tie is marked not to be touched in the layout
database.

13.3 Places
-----------

Every flip-flop, latch and clock gate of a level must have a group within
150 um, and every register of ``register_port`` two groups within 100 um,
measured centre to centre from the register to the group's place, the mean
of its cells' centres. In the quarter, the centre of each of its port groups
(control and ring, strip, stub, L1, ``hit_west``, ``hit_east``) must have a
group within 150 um too, so that a fix at a quarter port is made on the
quarter's side. The top's band over the quarter pins is full of its port
buffers and antenna diodes and has no free sites for a group (design review
row S6).

``flow/spare/plan.py`` chooses the places on the routed layout of each
level before its spares. Candidates lie on a 10 um grid over the core, 5 um
or more clear of the SRAMs, the quarters and the hard placement blockages.
Fillers within 25 um must leave room for three groups and for two
flip-flops in free runs of a row. A candidate in a partial blockage must
leave the fillers round it over half the area once the group stands there.
The registers of ``register_port`` get their groups first. Then the register
that fewest candidates reach is covered by the candidate that reaches the
most registers still uncovered. Every group whose registers all keep
another is dropped, and two groups whose registers one other candidate
reaches become that one. The plan works to 135 um and 90 um, so that 15 um
and 10 um are left for the shift of a group's place once its cells are set.
Each cell stands within 50 um of its group's planned place where a free
site allows, else at the free site nearest to that place, and the check
fails a group whose cells stand more than 60 um from the mean of their
centres. The largest distance of a spare from its group's place is 49.2 um
in the quarter and 48.2 um at the top (runs 143 and 161). In the quarter
``spare_g17_ff_1`` found no free site within 50 um and stands at the free
site nearest to its group's place.

The following table gives the plan of each level (``plan_summary.txt``,
the quarter's of run 143 and the top's of run 161), with the register
farthest from its nearest group (``make spare-distance``, run 161).

==================================  ================  ================
Figure                              Quarter           Top
==================================  ================  ================
Registers (flip-flops, latches,     3,503             3,933
clock gates)
Port groups                         6                 -
Groups                              25                31
Spare cells and ties                400               496
Placed cells before the spares      29,498            23,581
(fill aside)
Share                               1.36%             2.10%
Farthest register from a group      139.8 um          145.2 um
==================================  ================  ================

In the quarter, 20 of the 25 groups stand in the north half, at y = 315 um
or more, toward the edge that holds all the pins. The other five stand in
the south half, ``g01`` and ``g04`` west of the SRAMs and ``g20``, ``g21``
and ``g22`` east of them. At the top, the 19 groups ``g12`` to ``g30`` stand
in the east end, east of x = 9,750 um, and all but ``g27`` and ``g30``
reach 211 to 503 registers within 135 um. The other 12 stand in the band
north of the quarters, from x = 875 to 8,895 um, and reach 9 to 126
registers each.

13.4 First use: the fix of design review E2
-------------------------------------------

Design review finding E2 stays open in release 1.5. Its fix gives
``register_port`` a reset of its own that is asserted and released at
``clk`` edges: a register without reset samples the core reset tree at every
edge, and a multiplexer passes that register, or in ``test_mode`` the reset
tree itself, to the port. The port reset goes to the seven ``RESET_B`` pins
of the port (``acknowledge``, ``busy``, ``busy_cycles[1:0]``,
``request_before`` and both stages of ``u_request_sync``), and the sampled
reset to the one multiplexer from which every use of the reset as a load
enable of ``replied``, ``read_data``, ``status_code`` and the copy registers
comes. The fix closes E2 for the status and the flag. The read data can
still tear, since its sources are cleared by the core reset, and a reply
loaded at the first edge of a reset then reports 0x01 with the register's
reset value, which interface section 5.1 would have to add.

The fix was mapped onto release 1.3's final layouts (run 110, at commit
``6847001``), from their DEF files and netlists. The layouts of releases
1.4 and 1.5 are each new, with other groups, nets and cells, and the
register port is synthesized from the RTL since release 1.4, so the ECO
cells that the mapping names are gone. The mapping, its groups and its wire
lengths must therefore be made again on the layouts of release 1.5 before
the fix is made. The fix has not been
made, routed or timed. The following table keeps release 1.3's mapping as
its record, with wire lengths centre to centre and Manhattan.

===============================  ==================================  ==================================
Item                             Quarter, release 1.3                Top, release 1.3
===============================  ==================================  ==================================
Group                            g11 (1065, 415)                     g24 (10935, 715)
Sampling register                ``spare_g11_ff_0``, D to the reset  ``spare_g24_ff_0``, D to the reset
                                 tree (``net7212``), ``RESET_B`` to  tree (``net11290``), ``RESET_B`` to
                                 ``spare_g11_tiehi_0``               ``spare_g24_tiehi_0``
Bypass                           ``spare_g11_mux2_0``, S on          ``spare_g24_mux2_0``, S on
                                 ``net2910`` (``test_mode``)         ``net9111`` (``test_mode``)
Port reset loads                 7 ``RESET_B`` pins, driven by the   ``rebuffer8219`` (its 7 loads are
                                 multiplexer, since the 4 reset      the port's) and ``eco_rw_5``'s 3
                                 buffers there also feed other       loads
                                 registers
Load enables from                ``eco_rw_10``                       ``eco_rw_5``'s three loads
Pins moved, nets new             13 pins, 2 nets                     10 pins, 2 nets
Clock                            none; ``spare_g11_ff_0`` is on      none; ``spare_g24_ff_0`` is on
                                 ``clknet_leaf_44_clk`` (``clk``,    ``clknet_leaf_66_clk`` (``clk``,
                                 free-running)                       free-running)
Scan                             off the chains, as a                off the chains, as a
                                 synchronizer's first stage          synchronizer's first stage
Longest new wire                 118.0 um, multiplexer to            142.5 um, multiplexer to
                                 ``busy_cycles[1]``                  ``eco_rw_232``
===============================  ==================================  ==================================

13.5 Spare lists and metal fixes
--------------------------------

The package holds a spare list for each level (``quarter_spares.tsv``,
``correlator_spares.tsv``), generated from the routed layout by
``flow/spare/spare_list.py``. Each line gives an instance, its cell, its
group, its place (lower left corner, um) and orientation, and each tied or
clocked input with its net. A metal fix of a level uses its spares as
follows.

- Take the group nearest to the cells to be mended; every register, latch
  and clock gate has one within 150 um, every register of ``register_port``
  two within 100 um, and every port group of the quarter one within 150 um
  of its pins' centre (``make spare-distance``).
- Cut each input that the fix uses from its tie net and join it in metal.
  A tie whose loads all go stays in place, driving nothing. An output that
  the fix uses drives its new net.
- A spare flip-flop already clocks from the net named in the list. A fix
  that needs another domain, or a free-running leaf where the list gives a
  gated one, moves the clock pin to a leaf with at most seven sinks, or
  splits a full leaf with the group's ``clkbuf_0``.
- Release its reset (``RESET_B`` from the reset tree or a tie-high) and, for
  a register on a scan chain, stitch ``SCD`` and ``SCE`` between two
  registers of the same leaf. A synchronizer's first stage stays off the
  chains (specification section 7).

Several fixes are beyond the spares, and stay base-layer ECOs as
``reply_window`` was (design review rows S3 to S5 and S8): a fix of eight or
more data bits, whose eighth group lies over 300 um away; a register on a
gated clock whose leaves are all full, beyond the one split that a group's
clock buffer allows; a scan fix across clock trees, which needs a lockup
latch that no group holds; and a fix at the top's own side of a quarter
port, since the top's band over the quarter pins holds no group.
