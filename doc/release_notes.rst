.. ===========================================================================
.. release_notes.rst : release 1.0 of the stub correlator
.. ===========================================================================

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
