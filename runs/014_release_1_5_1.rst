.. ===========================================================================
.. 014_release_1_5_1.rst : release 1.5.1, clk even at the four quarter pins
.. ===========================================================================

Runs 159 to 164: release 1.5.1, the top's ECO evens out clk
===========================================================

Release 1.5's layouts (run 143) failed one step of ``make signoff``: the
project's clock report limits the spread of the four quarter placements'
mean ``clk`` arrival to 0.150 ns, and read 0.177 ns at the slow corner
(runs 152 and 156), where release 1.4's layouts had 0.127 ns (run 133).

::

    CLOCK placements clk      slow   mean 3.527 3.363 3.541 3.523, spread 0.177 ns (limit 0.150)  FAIL

1 Cause
-------

The top's tree builder bounds the skew over every sink of ``clk``, the
top's own registers and the four quarter pins alike, so nothing holds the
quarter pins together. In run 143 the leaf that drives ``u_quarter_1``'s
``clk`` pin alone, ``clkbuf_leaf_0_clk`` at (4,392.96, 631.26) um, reaches
the pin 0.157 ns before the latest quarter pin at the slow corner (the
top's ECO report), and 0.07 to 0.09 ns before it at the fast corner. The
flow evens out the ``ring_clk`` pins after the tree
(``flow/correlator/clock_balance.tcl``), but not the ``clk`` pins. The same
cells put in front of the early ``clk`` pin after the tree (runs 153 and
154) moved the placement and repair enough to leave the strip SRAM's read
paths 0.31 to 0.35 ns short at the global route.

2 The change
------------

The delay cells go into the routed top, in the top's ECO, where nothing
else moves:

- ``flow/correlator/clock_plan.tcl`` chooses them in a session of its own
  on the routed top of run 143, with both corners loaded. It takes the
  arrival at each quarter pin from the routed wires, extracted and scaled
  as the clock report scales them (1.12 for slow, 0.88 for fast). It puts
  each trial cell at the pin, legalizes it with the fill out and every other
  cell held, as the ECO does, and reads its effect as the difference of two
  placement estimates, with and without it. Each step keeps the cell and pin
  that leave the smallest spread of the four pins at the worse corner. The
  plan stops when no cell gains 5 ps.
- ``flow/correlator/eco.tcl`` reads the plan, inserts each cell at its pin,
  lets it move with the resized cells, and routes its two nets with the
  others.

The quarter is not touched, and neither are the top's placement, tree and
routing up to the ECO: the quarter's DEFs equal run 143's byte for byte.

3 Runs
------

=====  ==========================================  ==========================================
Run    What was run                                Outcome
=====  ==========================================  ==========================================
159    the top's ECO on run 143 with the first     the plan chose an ``sg13g2_buf_4``, put
       plan: trial cells left at the pin, each     in at the pin. The ECO legalized it at
       step judged by the gap to the latest pin    (4,502.88, 635.04) um, 166 um above the
                                                   pin, so that it drove the whole stub:
                                                   ``u_quarter_1``'s pin 0.043 ns after
                                                   the latest, not 0.025 ns as planned
                                                   (the ECO's slow timing). Not kept
\-     plan session alone: trials legalized,       took an ``sg13g2_buf_16`` at
       gap to the latest pin                       ``u_quarter_0`` that shaved 5 ps off
                                                   the fast gap and put 0.065 ns on the
                                                   slow one; the judgement moved to the
                                                   spread of the four pins
160    the top's ECO on run 143 with the plan of   one ``sg13g2_buf_8`` in front of
       commit ``3811d9f``                          ``u_quarter_1/clk`` at (4,502.88, 635.04)
                                                   um; the clock report's spread 0.054 ns
                                                   at slow and 0.076 ns at fast, pass
161    ``make signoff`` at ``3811d9f``             every step PASS; both whole sign-offs
                                                   SIGNOFF PASS with 31 checks
162    clean checkout of ``34fa881``, empty        44 minutes; both whole sign-offs SIGNOFF
       ``build/``, ``make signoff``                PASS with 30 checks (``lock`` not
                                                   applicable outside the workspace), every
                                                   step of the project PASS; the four DEFs
                                                   byte for byte those of runs 143 and 160
                                                   (quarter ``f7206da229339614``, its spare
                                                   layout ``d19ec95ea1d0699b``, top
                                                   ``27aa39616dbe1ae2``, its spare layout
                                                   ``a2cac6894dcccc41``, SHA-256 prefixes)
163    the stricter antenna deck on the new top    0 markers in each of 31 rules, 28
       spare GDS (``make                           minutes
       spare-antenna-strict-correlator``, three
       threads)
164    ``.ci/run`` on a clean clone of             passed in 7 minutes 24 s
       ``ada49d6``, empty ``HOME``
=====  ==========================================  ==========================================

The plan of run 160 reads, at the pins (``build/correlator/reports/clock_plan.log``):

::

    CLOCK PLAN extracted clk slow 2.280 2.128 2.284 2.293, spread 0.165 ns
    CLOCK PLAN extracted clk fast 1.070 1.067 1.137 1.139, spread 0.072 ns
    CLOCK PLAN sg13g2_buf_8 in front of u_quarter_1/clk at (4502.88, 635.04) um, spread 0.165 -> 0.070 ns (slow 2.248, fast 1.116)
    CLOCK PLAN predicted clk slow 2.280 2.248 2.284 2.293, spread 0.045 ns
    CLOCK PLAN predicted clk fast 1.070 1.116 1.137 1.139, spread 0.070 ns

The ECO's own slow timing, after routing, gives the four pins 2.306,
2.259, 2.290 and 2.301 ns. It resized the same six cells as run 143's ECO
and rerouted 17 nets, one more than there. The flow's final report of the
top gives a hold slack of +0.030 ns, as in run 143.

4 Sign-off and the project's checks (run 161)
---------------------------------------------

One call of ``make signoff`` at commit ``3811d9f`` built both levels (the
quarter's stages and the top's up to its ECO kept, by content), ran both
whole sign-offs and every step of the project. Every step passed, in 41
minutes.

================================  ==============================  ==============================
Figure                            Quarter                         Top
================================  ==============================  ==============================
Verdict                           SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks
Setup slack (slow)                +0.065 ns                       0.000 ns (the exit lockup
                                                                  latches borrowing)
Hold slack (fast)                 +0.022 ns                       +0.068 ns
Static IR drop                    0.243%                          0.311%
Power, workload                   17.35 mW                        86.37 mW, quarters included
Utilization                       55.2%                           46.5%
Coverage, lines / branches        99.2% / 98.5%                   99.6% / 99.6%
Mutants caught (control)          29 of 30 (20 of 20)             28 of 30 (18 of 20)
Spare cells added, nets rerouted  400, 266                        496, 288
================================  ==============================  ==============================

::

    CLOCK placements clk      slow   mean 3.527 3.486 3.541 3.523, spread 0.054 ns (limit 0.150)  pass
    CLOCK placements clk      fast   mean 1.590 1.633 1.666 1.655, spread 0.076 ns (limit 0.150)  pass
    CLOCK placements ring_clk slow   mean 2.589 2.623 2.623 2.662, spread 0.073 ns (limit 0.150)  pass
    CLOCK placements ring_clk fast   mean 1.236 1.219 1.172 1.177, spread 0.064 ns (limit 0.150)  pass
    CLOCK REPORT PASS

    FLAT design setup wns_ns -0.000 tns_ns 0.000   (func, slow; latches)
    FLAT design hold wns_ns 0.065 tns_ns 0.000     (func, fast)
    BUDGET SMALLEST MARGIN +0.041 ns: func hold hit neighbour at u_quarter_2
    BUDGET PASS: the top's share lies within the quarter's budget in every group and placement, both modes

``u_quarter_1``'s registers now see ``clk`` 0.123 ns later at the slow
corner and 0.047 ns later at the fast one. Its flat hold slack through the
hit neighbour pins fell from +0.195 to +0.155 ns at the fast corner, and
its hold margin to the budget there from +0.106 to +0.068 ns; the smallest
margin, at ``u_quarter_2``, rose from +0.032 to +0.041 ns
(``runs/budget_record.rst``). The worst flip-flop setup slack flat is
+0.106 ns at the top, on the strip SRAM's read data, and +0.053 ns in the
quarters. The largest distance from a register to a spare group is 139.8 um
in the quarter and 145.2 um at the top, as before. The quarter's figures are
those of run 150: its layout is the same.
