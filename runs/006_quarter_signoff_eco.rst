.. ===========================================================================
.. 006_quarter_signoff_eco.rst : whole sign-off of the quarter after the ECO
.. ===========================================================================

Run 012: whole sign-off of the quarter after the ECO
====================================================

The whole sign-off ran on the ECO layout of run 011
(``signoff run signoff/quarter.toml -j 12 --record``, 41 minutes, most of
it in DRC). 27 checks passed, among them slack, hold, clocks, electrical,
equiv, rtl, gatesim, mutants, coverage, power, ir, drc and lvs. One item
failed:

::

    FAIL  crossings    8 of 9 items passed, 87 s
            fail reset/u_core_reset.second_stage: u_core_reset.second_stage to u_ring_node.u_core_ready_sync.first_stage: stage 1 of 2 (u_ring_node.u_core_ready_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[8], u_ring_node.u_core_ready_sync.synchronized
            note: mode shift only shifts scan chains, and was not searched

The ring_clk scan chain ends on the first stage of the ring node's
core-reset synchronizer. Its input comes from the core's reset synchronizer
through the test bypass multiplexer, and the scan swap's first-stage rule
looked through buffers and inverters only, so the stage was given a scan
twin and the stitching put it last on chain 8. The rule now also follows
other gates (it finds the five first stages of the quarter on the floorplan
database), and the item stands in ``signoff/pending`` until the quarter is
rebuilt from the floorplan.

The following table gives the main figures, as recorded in
``runs/signoff.csv``.

========================  ==============
Figure                    Value
========================  ==============
Setup slack, slow         +0.097 ns
Hold slack, fast          +0.048 ns
Clock latency, skew       1.40 ns, 0.180 ns
Port skew                 0.076 ns
Utilization               54.1%
Placed cells              29,297
Power (workload)          15.9 mW
Static IR drop            0.064% (0.77 mV)
Wire length               2.70 m
========================  ==============

The verdicts of the run were:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 59 s
    FAIL  crossings    8 of 9 items passed, 87 s
    PASS  bench        11 of 11 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  corners      12 of 12 items passed, 98 s
    PASS  slack        39 of 39 items passed, 100 s
    PASS  macros       7 of 7 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  gatesim      14 of 14 items passed, 267 s
    PASS  rtl          6 of 6 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 273 s
    PASS  exceptions   3 of 3 items passed, 274 s
    PASS  constrained  19 of 19 items passed, 275 s
    PASS  sdc          23 of 23 items passed, 310 s
    PASS  routing      6 of 6 items passed, 373 s
    PASS  power        4 of 4 items passed, 377 s
    PASS  mutants      2 of 2 items passed, 377 s
    PASS  ir           2 of 2 items passed, 418 s
    PASS  lvs          10 of 10 items passed, 540 s
    PASS  drc          3 of 3 items passed, 2452 s
    N/A   levels       no macro is a hardened block with a gds a
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.c
