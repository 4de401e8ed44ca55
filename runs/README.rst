.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

Runs
====

Every run of the flow that decided something is in the table below, failed
ones too, with a record of its own where the decision needs one. Timing is at
the slow corner (setup, 1.08 V, 125 C) and the fast corner (hold, 1.32 V,
-40 C), with 5% OCV and the uncertainty of the specification, placement
parasitics and ideal clocks unless the stage says otherwise. Overflow is the
global router's total congestion (tracks); DRC counts the router's markers.
A dash marks a figure that the run did not reach.

The table lists the runs in order.

=====  ==========  ======  =========  ======  ======  ======  ========  ===  =========  =====  ========================================
Run    Level       S       Stage      WNS ns  TNS ns  Hold    Overflow  DRC  Cells      Util   Note
=====  ==========  ======  =========  ======  ======  ======  ========  ===  =========  =====  ========================================
001    quarter     6-12    synthesis  -       -       -       -         -    22,307     -      slot count set to 6 (001_first_synthesis)
002    quarter     8       placed     -1.666  -46     -0.226  -         -    29,932     -      placement not timing driven, no repair
003    quarter     8       placed     +0.694  0       +0.063  -         -    -          -      timing-driven placement, repair
004    quarter     8       glob. rt.  -       -       -       5,194     -    -          -      pins at 1.44 um pitch (002_placement)
005    quarter     8       placed     +0.846  0       +0.066  8         -    30,524     0.538  pins at 2.88 um pitch
005    correlator  8       placed     +0.855  0       +0.073  71        -    19,813     0.463  quarter abstract of run 005
006    quarter     8       placed     +0.765  0       +0.063  1,159     -    30,275     0.540  overflow swings with the netlist
007    quarter     6       placed     +0.493  0       +0.058  16        -    27,379     0.524  hit and port registers anchored
007    correlator  6       placed     -0.000  0       +0.080  6         -    18,496     0.459  eight exit lockup latches borrow
008    quarter     6       final      +0.569  0       +0.097  22 (grt)  0    28,867     0.540  nominal extraction (004_routing)
008    correlator  6       final      +0.567  0       +0.087  4 (grt)   0    18,883     0.460  bounded top tree (004_routing)
009    quarter     6       sign-off   -0.178  -0.437  +0.046  -         0    28,666     0.538  first layout, FAIL (003_quarter_signoff)
010    quarter     6       final      +0.537  0       +0.090  51 (grt)  0    29,297     0.541  rebuilt on the current RTL (005_eco)
010    quarter     6       sign-off   -0.139  -0.204  +0.047  -         -    29,297     0.541  --only slack,electrical
011    quarter     6       eco        +0.097  0       +0.048  -         0    29,297     0.541  sign-off figures after the ECO (005_eco)
012    quarter     6       sign-off   +0.097  0       +0.048  -         0    29,297     0.541  whole run, 27 pass, crossings open (006)
=====  ==========  ======  =========  ======  ======  ======  ========  ===  =========  =====  ========================================

Cells of a placed run count every instance but fill and taps. Run 002 had
-0.834 to -1.666 ns over three seeds.
