.. ===========================================================================
.. 013_release_1_5.rst : release 1.5, hit samples and held reads
.. ===========================================================================

Runs 139 to 158: release 1.5, both levels laid out again
========================================================

Simulation of release 1.4's RTL at the top's ports showed two faults. After
a core reset the quarters sampled hits at an edge that starts no crossing of
the top's, and the stubs of those hits reached the lanes of the crossing
before the first after the reset, which specification section 2.3 requires
empty. A run of out-of-step ``crossing_sync`` pulses in phase 2 cycles held
the L1 read back for want of an edge that starts phase 0, while the
derandomizer went on counting boundaries, so a frame loaded its strip word
before the word was stored. Release 1.5 mends both in the RTL
(specification sections 2.2, 5.4 and 5.5, design review section 8) and
lays both levels out again from the tree.

1 The mend and its cases
------------------------

With each hit sample the quarter keeps whether ``crossing_phase`` showed
the top in phase 2 in the cycle that the sampling edge ends, and the merged
flags load only such a sample. Each derandomizer entry carries a flag that
its strip word is stored, set at the entry's header when it needs no read,
and a frame starts only with the flag of its entry set. In step neither
changes a cycle: the stub latency stays 18 cycles and the strip word is
stored at edge 3t+7, before the frame's start at 3t+12.

The reference model follows the amended sections: the lanes of the crossing
before the first after a reset are empty at every quarter reset offset, a
frame's start is counted on the model's own boundaries, and around a pulse
only the data of free crossings is free (interface section 5), so more
words of ``sync_l1``, ``sync_reads`` and ``sync_random`` are compared than
in release 1.4. The cases that show each fault fail on release 1.4's RTL
(``make l1-cases-1.4``, which takes ``tests/cases/release_1_5_rtl.patch``
out of a copy of the tree) and pass on the tree:

========================  =============================================  ==============================================
Case                      What it plays                                  On release 1.4's RTL
========================  =============================================  ==============================================
``reset_hits``            three core resets released in step, dense      stubs of crossing 57 on the lanes (and of 655
                          hits and matching strips in the crossing       and 1253)
                          before the first after each
``reset_quarter_early``   the same with the quarters' reset a cycle      stubs of crossing 67 on the lanes
                          before the top's
``core_reset``            four core resets, one released in step         stubs of crossings 1916, 2232 and 2413
``sync_train``            an accepted trigger followed by four pulses    frames in crossings 182 and 443 not found,
                          in phase 2 cycles two cycles apart, and 260    ``l1_lane`` outside a frame there; the same in
                          crossings later by five                        443 with the broadcast register
``sync_l1``               its three scenarios of release 1.4, then the   ``l1_lane`` outside a frame in crossing 1163
                          trains of ``sync_train``
``sync_reads``            the same without the first scenario            with the broadcast register, ``l1_lane``
                                                                         outside a frame in crossing 683
========================  =============================================  ==============================================

Behind four pulses the read leaves at edge 3t+12 and the strip word is
stored at 3t+16, so word 0 goes out at 3t+18 (crossing t+6); behind five,
at 3t+15, 3t+19 and 3t+21 (crossing t+7), with and without the broadcast
register. The frames queued behind follow back to back. The sign-off's
bench runs at most twelve cases; the quarter's sign-off of run 145 failed
``design`` with thirteen, so ``reset_hits`` and ``sync_train`` run in the
simulator (``make release-1.5-cases``) and the bench plays both faults
through ``core_reset`` and the trains in ``sync_l1``. ``tests/reserve_run.sh``
passes all 18 runs, ``sync_train`` and ``reset_hits`` among them.

An independent review of the mend (design review rows M3 to M6) found no
functional fault in cycle tables and in 48 runs of a stress testbench of
its own, which checked each frame word against the data of its own read
over every reserve setting, quarter reset offsets of -1, 0 and +1, pulse
trains, storms and resets. It found that ``crossing_phase`` now reaches a
register beside the hit capture, against the wording of interface section
3. A form that judged each sample a cycle later from the pin register
(run 147) shared one mask register between two hit registers, which stopped
the quarter's placement until ``flow/quarter/place.tcl`` paired each mask
register once; it then moved the quarter's tree to 143 ps of skew and 1.37
to 1.51 ns of latency, and the route gate stopped it at -0.118 ns on
``stub[67]`` with a track of overflow. The first form stays, interface
section 3 names its register, and the quarter's sign-off times its path.

2 Layouts
---------

=====  ==========================================  ==========================================
Run    What was tried                              Outcome
=====  ==========================================  ==========================================
139    release 1.4's flow on the new netlists      quarter routed, hold -0.001 ns after
                                                   extraction at
                                                   ``strip_captured[45]``; the top's global
                                                   route five tracks over, at five gcells
                                                   where ``hit[1776]`` and ``hit[1788]`` of
                                                   ``u_quarter_3`` cross the strip SRAM on
                                                   TopMetal1, the only vertical layer over it
140    TopMetal1 reserve 0.05 in place of 0.15     the same five gcells, one track for two
                                                   wires
141    no TopMetal1 reserve; a hold pass in the    the pass lifted the broadcast capture to
       quarter's tree stage to +0.1 ns, keeping    +0.085 ns behind the tree with 127
       0.15 ns of setup                            buffers, and the quarter's route was two
                                                   tracks over at its pin cluster
142    the hold pass to +0.06 ns                   not counted: a testbench script, run from
                                                   a folder whose ``rtl/`` linked to the
                                                   tree's, held a reserve register in
                                                   ``correlator_pkg.sv`` while synthesis read
                                                   it
143    run 141 with the pass to +0.06 ns and the   quarter routed, ECO -0.294 to +0.066 ns
       quarter's tree bounded to 0.10 ns of skew   (two cells), hold +0.055 ns; the top
                                                   without overflow, ECO -0.027 to -0.000 ns
                                                   (latches, six cells), hold +0.030 ns
144    run 143 without the tree bound              quarter tree 175 ps of skew; the top's ECO
                                                   resized 513 cells and ended at -0.069 ns
145    the quarter's sign-off on run 143           FAIL: ``design`` (13 bench runs, at most
                                                   12), ``rebuilt`` (the hand-off views of
                                                   release 1.4); the other checks that ran
                                                   passed, ``slack`` among them; stopped in
                                                   the extra rule decks
146    the same with the cases moved and the       stopped for the review's finding M3
       views written out                           before its decks
147    each sample judged from the pin register    see section 1; not kept
148    run 143 again with the placement guard      both DEFs byte for byte those of run 143
149    ``make signoff``                            the quarter's sign-off failed ``goals``
                                                   alone: 400 spare cells added against the
                                                   384 of release 1.4's plan; the goals
                                                   follow the new plan (25 groups in the
                                                   quarter, 31 at the top), and the run was
                                                   stopped
150    ``make signoff``: the quarter's whole       SIGNOFF PASS, 31 checks
       sign-off
151    the top's whole sign-off, same call         SIGNOFF PASS, 31 checks, ``levels`` on
                                                   the quarter of run 150
152    the project's steps, same call              every step passes but the clock report
                                                   (section 3)
153    ``clk`` balanced like ``ring_clk``, cells   u_quarter_1 from 0.102 to 0.028 ns of the
       in front of the early quarter pins          latest pin, and a cell before u_quarter_0
                                                   for the fast corner; the global route
                                                   -0.346 ns at
                                                   ``u_l1_readout.strip_read_data[53]``
154    the same, pins left within 0.10 ns          one cell, at u_quarter_1; -0.306 ns at
                                                   ``strip_read_data[55]``; not kept
155    run 143's flow again                        both DEFs byte for byte those of run 143
=====  ==========================================  ==========================================

The quarter's tree of the new netlist, unbounded, had 175 ps of skew
against release 1.4's 99 ps; bounded to 0.10 ns it has 104 ps (1.277 to
1.381 ns), and its mean insertion delay at the slow corner is 1.321 ns
against release 1.4's 1.260 ns. The broadcast capture registers take
``strip`` at a minimum budget of 0 ns on a gated clock that comes 0.09 ns
after the mean at the fast corner; the repair of the tree stage left them at
+0.02 ns, since a hold buffer there took setup below its margin of 0.6 ns.
The hold pass brings them to +0.055 ns after the quarter's ECO, and to
+0.022 ns at the quarter's sign-off (run 150), where release 1.4 had +0.013
ns.

The hit wires of ``u_quarter_3`` whose pins lie above the strip SRAM cross
it on TopMetal1 alone. With a reserve of 15% or 5% on that layer the router
gave five gcells over the SRAM's south edge one track for two wires (runs
139 and 140); without a reserve the top's route has no overflow (run 143).
TopMetal1 carries 2% of its tracks.

3 Sign-off and the project's checks (runs 150 to 152)
-----------------------------------------------------

One call of ``make signoff`` at commit ``acc48be`` ran both whole sign-offs
and every step of the project on the layouts of run 143.

================================  ==============================  ==============================
Figure                            Quarter (run 150)               Top (run 151)
================================  ==============================  ==============================
Verdict                           SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks
Setup slack (slow)                +0.065 ns                       0.000 ns (the exit lockup
                                                                  latches borrowing)
Hold slack (fast)                 +0.022 ns                       +0.068 ns
Static IR drop                    0.243%                          0.311%
Power, workload                   17.35 mW                        86.36 mW, quarters included
Utilization                       55.2%                           46.5%
Coverage, lines / branches        99.2% / 98.5%                   99.6% / 99.6%
Mutants caught (control)          29 of 30 (20 of 20)             28 of 30 (18 of 20)
Spare cells added, nets rerouted  400, 266                        496, 288
================================  ==============================  ==============================

The quarter's one surviving mutant is survivor 8, a clock inverted at a
clock gate, which differs only in results that specification section 6.5
leaves free. The top's survivors are 3, 91 and 95, equivalent at the ports
as ``runs/007_first_pass.rst`` argues for release 1.1, and 23,
``visible_hits`` in ``hit_capture`` without its reset. The
merged flags now load no sample taken before the top's first crossing after
a reset, so that register's reset value reaches no output at any quarter
reset offset, and the mutant is equivalent at the ports; ``make
hit-capture-mutant-case``, which showed it failing ``reset_quarter_late`` on
release 1.4, runs at commit ``7ce0f2b`` only.

Flat timing passes in every placement and both modes, and the top's share
lies within the quarter's budget everywhere (``runs/budget_record.rst``,
the record of run 152).

::

    FLAT design setup wns_ns -0.000 tns_ns 0.000   (func, slow; latches)
    FLAT design hold wns_ns 0.065 tns_ns 0.000     (func, fast)
    BUDGET SMALLEST MARGIN +0.032 ns: func hold hit neighbour at u_quarter_2
    BUDGET PASS: the top's share lies within the quarter's budget in every group and placement, both modes

The worst flip-flop setup slack flat is +0.082 ns at the top and +0.053 ns
in the quarters. Scan shift, the four-state reset check on the RTL and on
both spare netlists, spare distances (largest 139.8 um in the quarter and
145.2 um at the top, limit 150 um), minimum area and the floorplan checks
pass, each fault run failing as it must. The clock report fails on one
item:

::

    CLOCK placements clk      slow   mean 3.527 3.363 3.541 3.523, spread 0.177 ns (limit 0.150)  FAIL
    CLOCK placements clk      fast   mean 1.590 1.586 1.666 1.655, spread 0.080 ns (limit 0.150)  pass
    CLOCK placements ring_clk slow   mean 2.589 2.623 2.623 2.662, spread 0.073 ns (limit 0.150)  pass

The top's tree brings ``u_quarter_1``'s ``clk`` pin 0.157 ns before the
latest quarter pin at the slow corner (run 143's ECO report), within the
tree builder's skew bound of 0.15 ns over all its sinks, and 0.09 ns before
at the fast corner. Delay cells in front of that pin (runs 153 and 154),
as ``flow/correlator/clock_balance.tcl`` puts in front of the ``ring_clk``
pins, brought the pin within 0.03 ns but moved the top's placement and
repair enough to leave the strip SRAM's read paths 0.31 to 0.35 ns short at
the global route, where the gate stops at 0.10 ns. The spread stays 0.027
ns over the report's own limit. Flat timing, which times the four
placements with their real arrivals, and the budget gate pass with it.

4 Release runs (runs 156 to 158)
--------------------------------

=====  ==========================================  ==========================================
Run    What was run                                Outcome
=====  ==========================================  ==========================================
156    clean checkout of ``36f84d6``, empty        38 minutes; both whole sign-offs SIGNOFF
       ``build/``, ``make signoff``                PASS with 30 checks (``lock`` not
                                                   applicable outside the workspace), every
                                                   step of the project PASS but the clock
                                                   report, as in run 152; the four DEFs byte
                                                   for byte those of run 143 (quarter
                                                   ``f7206da229339614``, its spare layout
                                                   ``d19ec95ea1d0699b``, top
                                                   ``fecf160652cf5283``, its spare layout
                                                   ``1516fb61878715db``, SHA-256 prefixes)
157    ``.ci/run`` on a clean clone of             passed in 7 minutes 15 s; a first try
       ``36f84d6``, empty ``HOME``                 with the whole environment cleared had
                                                   stopped at synthesis without
                                                   ``FLOW_HOME``
       ``HOME``
158    the stricter antenna deck on both spare     0 markers in each of 31 rules on both GDS
                                                   files, 7 minutes for the quarter and 24
                                                   for the top
       GDS files (``make
       spare-antenna-strict-quarter``,
       ``spare-antenna-strict-correlator``, three
       threads)
=====  ==========================================  ==========================================

Not run: the kit's extra rule decks on the top (``make spare-min-area``
checks their two minimum-area rules), density at both levels, the inside of
the SRAMs, gate-level simulation with delays, and any run that combines a
quarter reset offset with a reserve register (design review M6).
