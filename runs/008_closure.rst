.. ===========================================================================
.. 008_closure.rst : the one rebudget and the closure after it
.. ===========================================================================

Runs 042 to 057: flat timing, the rebudget and the quarter on it
================================================================

Flat timing corrected (runs 042 and 043)
----------------------------------------

Flat timing now extracts each level at maximum RC for the slow corner and
minimum RC for the fast one, resistance and capacitance both scaled by 1.12
and 0.88, and links netlists written from the final databases with every
cell. The 1,001 and more SPEF pins that the netlists lacked were the
antenna diodes: the flow's final netlist leaves out cells that it takes for
physical only, and the diodes are among them. A flat session now fails on
any such pin. It also times the shift mode (setup at slow, hold at fast and
slow), hold at slow, and the top's share of each quarter port path.

The top's own sign-off scales the capacitance alone (its SPEF headers give
``*R_UNIT 1 OHM`` and ``*C_UNIT 1.12 PF`` at slow). On the 20 worst
top-internal endpoints of each corner, flat timing with that scaling agreed
with the sign-off's records within 14 ps (run 043); maximum RC moved them by
at most 10 ps more.

Run 042 found the shift mode failing flat by up to 3.97 ns:

::

    FLAT MISS shift_slow setup rst_n u_quarter_0 -3.968 at u_quarter_0/strip_captured[4]$_DFF_PP0_/RESET_B
    FLAT MISS shift_slow setup rst_n u_quarter_1 -3.421 at u_quarter_1/strip_captured[4]$_DFF_PP0_/RESET_B

In shift mode ``rst_n`` reaches every register through the test bypass, and
each level had taken the whole 8.333 ns bound for itself: the top to the
quarter pin and the quarter from it. Both levels also counted the port's
delay from the mean clock arrival (3.71 ns at the top), since the delay was
set with ``at_mean_arrival``. The reset bounds now run from the port at both
levels (``set_input_delay -clock clk 0.0``), which sign-off's ``sdc`` and
``constrained`` checks accept (a partial run of both passed). Run 043 then
missed by 0.281 ns at ``u_quarter_0`` alone: 3.69 ns in the top and 4.65 ns
in the quarter.

The rebudget (run 043)
----------------------

Run 043 wrote ``runs/rebudget.csv``: for each quarter port group and
placement, the top's share for setup (slow) and for hold (fast and slow),
and the new budget from the worst placement plus a guard band of 0.20 ns
for setup and 0.08 ns for hold (budget record, section 8). The resets got a
bound of their own in the quarter: 4.70 ns from ``rst_n`` and 4.80 ns from
``ring_rst_n``, the top's 8.333 ns less its worst share and the band. The
top's flow bounds its trunks to the quarter pins at 3.2 ns.

The strip broadcast to ``u_quarter_0`` took 6.93 ns of the top (first budget
5.5 ns), and the hits 5.55 ns (first budget 5.0 ns): the hits' slack of
+1.5 ns lies in the quarter, behind a ``sg13g2_buf_1`` port buffer of 0.6 ns
at the top. Both budgets now cover the top's share.

The quarter on the new budgets (runs 044 to 057)
------------------------------------------------

The following table gives the quarter's runs on the new budgets, at global
route unless noted.

=====  ===========================================  ========  ========  =================================
Run    Change                                       GRT WNS   Overflow  Outcome
=====  ===========================================  ========  ========  =================================
044    new budgets                                  -0.135    0         strip registers 480 um from pins
045    port registers found through inverters       -0.097    2         strap columns x = 1,273, 1,323
046    port registers over 12 rows                  -0.060    1         x = 1,273
047    straps every 100.8 um, not 50.4              +0.130    1         x = 1,323
048    logic over the SRAMs at most 65% dense       -         37% over  dropped
049    Metal3 reserve 0.05 (dropped)                +0.032    1         x = 1,323
050    Metal2 reserve 0.4 (dropped)                 +0.119    1         x = 1,323
051    via stacks two cuts wide                     -0.034    1         x = 1,323, Metal5
052    Metal5 reserve 0 (dropped)                   -0.128    0         ECO at sign-off capacitance
                                                                        -1.016 ns, dropped
053    output registers back to the placer          -0.003    1         x = 1,323
054    full global route after the repairs          +0.021    1         x = 1,323
055    straps between the hit groups                +0.066    0         shift recovery -2.21 ns
056    reset tree bound 4.0 ns, not 2.8             +0.004    1         Metal2, x = 2,502
057    Metal2 reserve 0.4                           +0.104    0         routed, 0 markers
=====  ===========================================  ========  ========  =================================

The strip registers that reset to 1 hold their port's value behind an
inverter, and the placement hook, which found port registers through
buffers only, left 10 of them to the placer, up to 480 um from their pins.
It now follows inverters for the inputs. Fixing the output registers under
their pins as well (run 045, 234 registers) crowded the pin cluster, so the
outputs are left to the placer again (run 053); their budgets hold.

Every single track over capacity in runs 045 to 054 stood on the gcell
column of a TopMetal1 strap, whose via stacks down to every rail take
tracks on Metal2 to Metal5, and from run 047 on it was the strap at
x = 1,323 um, right beside the 16 pins of ``hit[208]`` to ``hit[223]`` at
0.96 um pitch over their 32 fixed registers. The straps now follow the hit
groups' 100 um column pitch and stand midway between them (offset 85 um),
each via stack two cuts wide. Run 056's one Metal2 edge elsewhere, with
free tracks, went with a Metal2 reserve of 0.4, which the quarter's
two-minute detailed route allows.

The reset tree bound in the flow was tightened from 6.5 to 2.8 ns for the
new 4.70 ns shift-mode bound. Repair answered with a chain of about 30
``sg13g2_buf_16`` cells in series, and the tree took 6.70 ns from the pin
(run 055, shift recovery -2.207 ns). At 4.0 ns it took what the budget
needs (run 057, shift setup +0.614 ns at the flow's extraction).

The ECO on run 052 stopped when an upsized inverter could not be legalized
beside fixed port registers; it now lets the placed cells within 20 um of a
resized cell move and routes their nets again. On run 057 it also met a port
endpoint (``stub[67]``) and now takes ports.

Run 057
-------

The following table gives the stages of run 057 (slow corner setup, fast
corner hold, flow extraction; ECO at the sign-off's capacitance).

=======  ========  ======  ========  ===  ======  =====
Stage    WNS ns    Hold    Overflow  DRC  Cells   Util
=======  ========  ======  ========  ===  ======  =====
grt      +0.104    -       0         -    29,350  0.545
final    +0.109    +0.021  -         0    29,350  0.545
eco      +0.043    +0.019  -         0    29,350  0.545
=======  ========  ======  ========  ===  ======  =====

The shift mode times at +0.614 ns at the slow corner. The views' mean clock
arrival is 1.311 ns (slow), 0.831 ns (typical) and 0.553 ns (fast) on
``clk``.

Run 058: whole sign-off of the quarter
--------------------------------------

The whole sign-off of run 057's layout ends in SIGNOFF PASS with 29 checks
passed, the die-area goal among them (2,970.00 x 468.72 um). The following
table gives its figures against those of run 040, before the rebudget.

==========================  ===============  ===============
Figure                      Run 040          Run 058
==========================  ===============  ===============
Setup slack, slow           +0.498 ns        +0.042 ns
Hold slack, fast            +0.042 ns        +0.020 ns
Static IR drop              0.066%           0.217%
Placed cells                28,991           29,350
Utilization                 54.1%            54.5%
Power, workload             17.3 mW          16.8 mW
==========================  ===============  ===============

The setup slack went to the top: the strip inputs now leave the quarter
1.18 ns of the period where they left 2.83 ns. Shift setup is +0.512 ns at
the slow corner. The drop rose with the
straps 100 um apart, against the quarter's share of 2%.

::

    PASS  slack        39 of 39 items passed, 115 s
    PASS  drc          3 of 3 items passed, 2830 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS quarter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``rebuilt`` check had nothing to judge: the hand-off views were named
under ``[[rebuilt]]`` after the run had started.

Runs 059 to 061: the top on the new quarter
===========================================

The top was rebuilt from synthesis on run 057's views, with three changes
from the closure reading.

- ``ring_clk`` balance (finding C2). The tree builder gave all four
  branches 12 stages, and the branches to ``u_quarter_2`` and ``u_quarter_3``,
  which turn back east from a branch point at x = 6,768 um, 0.9 to 1.7 mm
  less wire. A hook after the tree (``flow/correlator/clock_balance.tcl``)
  puts a buffer ahead of each early quarter pin, chosen at both corners.
  Run 060: three buffers, pin spread 0.054 ns (slow) and 0.047 ns (fast).
- Reset trunks. The flow bounds ``rst_n`` and ``ring_rst_n`` to the quarter
  pins at 3.2 ns (``constraints/correlator_flow.sdc``).
- Overflow gate at zero (finding C3). Run 059 stopped at the gate with one
  edge a track over beside the TopMetal1 strap at x = 7,522 um, in the shared
  logic above ``u_quarter_2``'s pin cluster, with the straps every 50.4 um
  and two-cut via stacks. With one-cut stacks (run 060) the route had no
  overflow and detailed routing no marker.

The following table gives the stages of run 060 (flow extraction; ECO at the
sign-off's capacitance).

=======  ========  ======  ========  ===  ======  =====
Stage    WNS ns    Hold    Overflow  DRC  Cells   Util
=======  ========  ======  ========  ===  ======  =====
grt      -0.000    +0.102  0         -    -       -
final    -0.000    +0.075  -         0    22,980  0.463
eco      -0.000    +0.075  -         0    22,980  0.463
=======  ========  ======  ========  ===  ======  =====

The WNS of -0.000 ns is the exit lockup latches borrowing. The ECO resized
two strip drivers to ``u_quarter_0`` (-0.478 and -0.229 ns at the sign-off's
capacitance) and one clock inverter ahead of a lockup latch.

The top's whole sign-off of that layout (run 061) ends in SIGNOFF PASS with
30 checks passed, ``levels`` and the die-area goal among them:

::

    PASS  slack        45 of 45 items passed, 358 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, faults, record

Its setup slack of 0.000 ns is ``scan_lockup_4_exit/D``; the worst
flip-flop endpoint is ``u_broadcast.corrected_strip[26]`` at +0.129 ns. Hold
is +0.089 ns at the fast corner, and the static drop 0.472% of VDD against
the top's 1% (0.072% in run 041, with straps every 25.2 um and five-cut
stacks).

The stricter antenna check on run 060's GDS passed with 0 markers in all 31
rules. The top places 3,280 diodes, 3,165 of them beside quarter pins, but
none below y = 510 um while the quarters' north edge is at 469 um: the
40 um band over the quarters takes no cell, so the diodes stand 41 um or
more from the pins they serve.

Run 062: flat timing after the rebudget
=======================================

Flat timing of runs 057 and 060 passes in every placement, in both modes:

::

    FLAT PASS in every placement, both modes, setup at slow and hold at fast and slow

=====  ======  =====  =======  =============================================
Mode   Corner  Check  WNS      Note
=====  ======  =====  =======  =============================================
func   slow    setup  -0.000   one lockup latch that borrows; flip-flops
                               +0.031 ns (quarters) and +0.055 ns (top)
func   fast    hold   +0.046   memory inputs in the quarters
func   slow    hold   +0.268
shift  slow    setup  +1.113   reset recovery
shift  fast    hold   +0.046
shift  slow    hold   +0.268
=====  ======  =====  =======  =============================================

The clock report passes every limit of its own, the spread of the four
placements' mean insertion among them: 0.109 ns on ``clk`` and 0.085 ns on
``ring_clk`` at the slow corner (0.161 ns before, run 035).

Correlation. On 37 of the 40 endpoints the flat run and the top's sign-off
agree within 17 ps. The other three are ``u_broadcast.corrected_strip[25]``,
``[26]`` and ``[52]``, 60 to 77 ps worse flat, on paths of 25 cells of the
top's own configuration logic. Timed again by hand on the sign-off's DEF
and SPEF, the same path gives the sign-off's slack to the picosecond, and
on the flat run's SPEF every net of it is 1 to 2 fF heavier: the layout
tool's extraction of net ``_03048_`` reads 2.49 fF, the sign-off's own
2.10 fF, from the same rules and cut resistances. The flat run is the more
pessimistic of the two there, and is kept as it is.

Budget overruns. On the rebuilt top the top's share lies outside the
quarter's budget in six places (budget record, section 9), while the flat
slack through the same pins stays positive (+0.364 ns on ``crossing_phase``
at ``u_quarter_0``):

::

    BUDGET OVER crossing phase at u_quarter_0: setup share 6.949 ns, over the maximum 6.15 ns by 0.799 ns
    BUDGET OVER l1 write at u_quarter_0: setup share 6.564 ns, over the maximum 6.15 ns by 0.414 ns
    BUDGET OVER ring in at u_quarter_3: hold share 0.295 ns, under the minimum 0.30 ns by 0.005 ns
    BUDGET OVER ring out at u_quarter_1: hold share 0.713 ns, under the minimum 0.80 ns by 0.087 ns
    BUDGET OVER scan in ring at u_quarter_0: setup share 52.325 ns, over the maximum 51.40 ns by 0.925 ns
    BUDGET OVER scan in ring at u_quarter_1: setup share 51.493 ns, over the maximum 51.40 ns by 0.093 ns

The top times its paths to the quarters against the quarter's timing view,
whose input checks follow the quarter's own registers and not its budget,
so neither the top's flow nor its sign-off holds the top to the budget.
These paths are the top's to fix, and are open.

Run 063: a bound on the top's share, dropped
--------------------------------------------

To hold the top to the quarter's budget, the top's flow constraints were
given, behind the built tree, a ``set_max_delay`` from ``clk`` to each
quarter input group at the quarter's mean clock arrival plus its budget (the
slow arrival at the quarter's clock pin and the 1.311 ns insertion of its
view). The post-tree repair then ended worse, not better: the strip
broadcast to ``u_quarter_0`` missed its real check by 1.785 ns after the
tree and by 1.337 ns at global route, against 0.000 ns without the bound
(run 060), and the route kept one track over capacity. The bound was taken
out, and the top was rebuilt from the same files as run 060 (run 064). The
overruns stay open (design review C8).

Runs 065 and 066: release runs
==============================

Both levels were run with ``--release`` on the layouts of runs 057 and 060,
the quarter first. Both end in SIGNOFF PASS with nothing open:

::

    PASS  rebuilt      5 of 5 items passed, 12 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS quarter: 31 passed; not applicable: frozen, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS correlator: 31 passed; not applicable: frozen, rebuilt, faults

The quarter's ``rebuilt`` check held the five views in ``handoff/`` to the
views just built. The release leaves out the kit's extra rule decks at both
levels, as for any release of over 10,000 cells; the quarter's whole run 058
had run them all and passed.

Run 067: from a clean checkout
==============================

A clean clone of commit ``c44cc50`` with an empty ``build/`` ran ``make
signoff`` and then ``make handoff``. Every step passed, and the package was
built with its manifest:

::

    signoff-quarter              PASS
    signoff-correlator           PASS
    flat-timing                  PASS
    clock-report                 PASS
    ...
    pictures                     PASS
    MANIFEST 18 files, 380596735 bytes, commit c44cc503a7b0 (1 tracked files changed), run 067
    signoff rc=0 5216 s; handoff rc=0 2 s; total 5218 s

The layout steps ran at 8 threads and the two sign-off runs at 12 workers,
on 15 cores, with the top's release run 066 sharing the machine for the
first half hour. The one changed file is ``runs/budget_record.rst``, which
``make flat-timing`` writes. The DEF, databases, views, SPEF and netlists of
the package equal those of runs 057 and 064 byte for byte, and the budget
record equals run 062's but for the sign-off records it names; the GDS
differs only in its stream's time stamps.

Run 068: on a replaced machine
==============================

The machine was replaced after run 067, and ``build/`` was empty. On commit
``8d58894``, ``make signoff`` rebuilt both levels and ran every step, and
``make handoff`` built the package. Every step passed:

::

    SIGNOFF PASS quarter: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat-timing                  PASS
    clock-report                 PASS
    ...
    MANIFEST 18 files, 380596735 bytes, commit 8d58894ca8a3 (1 tracked files changed)
    signoff rc=0 4703 s; handoff 3 s

The layout steps ran at 8 threads and the sign-off runs at 12 workers on 15
cores, with nothing else on the machine. Both DEF files equal those of runs
057 and 064 (SHA-256 ``02de4d9cb4096ac1`` and ``2cfb41d269f4c800``), and the
sign-off figures equal those of runs 058 and 061: quarter setup +0.042 ns,
hold +0.020 ns, IR drop 0.217%, 16.8 mW; top setup 0.000 ns (lockup
latches), hold +0.089 ns, IR drop 0.472%, 84.0 mW. The quarter's ``rebuilt``
check held the committed views to the ones just built. The budget record
that ``make flat-timing`` wrote differs from run 062's only in its title and
commit line, and was not committed.
