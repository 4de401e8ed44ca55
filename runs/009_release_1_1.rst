.. ===========================================================================
.. 009_release_1_1.rst : release 1.1, the top held to the quarter's budgets
.. ===========================================================================

Runs 069 to 086: release 1.1, the top held to the quarter's budgets
===================================================================

Release 1.0 closed both levels, but on its top the top's share of six quarter
port paths lay outside the quarter's budget while flat timing passed
(design review C8). The runs below hold the top to the budget. The budgets
(``constraints/quarter_func.sdc``, ``constraints/quarter_shift.sdc``,
``runs/rebudget.csv``), the quarter's layout of run 057 (DEF SHA-256
``02de4d9cb4096ac1``), the testbench and the cases are unchanged.

The gate (run 069)
------------------

``make flat-timing`` now fails when the top's share of any quarter port group
lies outside the budget in any placement, in either mode: the setup share at
the slow corner against the maximum, and the smaller hold share at the fast
and the slow corner against the minimum. The scan outputs' setup share is
left out, since they end at the top's lockup latches, which borrow; the
resets' share is their arrival at the quarter pin against the top's 8.333 ns
less the quarter's own bound. Section 9 of the budget record gives every
share with its margin and names the smallest.

Run 069 ran it on release 1.0's layouts (runs 057 and 060), with the gate
as commit ``487dd00`` then committed it, and failed, as it must, at the six
places of C8 in each mode (97 s):

::

    BUDGET OVER func crossing phase at u_quarter_0: setup share 6.949 ns, over the maximum by 0.799 ns
    BUDGET OVER func l1 write at u_quarter_0: setup share 6.564 ns, over the maximum by 0.414 ns
    BUDGET OVER func ring in at u_quarter_3: hold share 0.295 ns, under the minimum by 0.005 ns
    BUDGET OVER func ring out at u_quarter_1: hold share 0.713 ns, under the minimum by 0.087 ns
    BUDGET OVER func scan in ring at u_quarter_0: setup share 52.325 ns, over the maximum by 0.925 ns
    BUDGET OVER func scan in ring at u_quarter_1: setup share 51.493 ns, over the maximum by 0.093 ns
    BUDGET OVER shift ... (the same six)
    BUDGET SMALLEST MARGIN -0.925 ns: func setup scan in ring at u_quarter_0
    BUDGET RECORD FAIL: the top's share lies outside the quarter's budget at 12 places
    make: *** [tools/flat.mk:95: flat-timing] Error 1

Diagnosis (run 070)
-------------------

The rebudget's shares were measured on the layouts of runs 024 (quarter) and
034 (top). Commit ``a738399``, at which those layouts were signed off, was
checked out beside the project with a build folder of its own and rebuilt at
8 threads: both DEF files came out byte for byte as run 035's budget record
names them (quarter ``b5ec2c3a62c7cf98``, top ``1cee1747b1b62cfa``), in
about 25 minutes. Flat timing with the scripts of commit ``487dd00`` then
ran on them (its
record step stops at the correlation with the top's sign-off, which belongs
to run 060's layout; the sessions' reports are complete). Each path below
is the worst flat setup path through the group's pins at ``u_quarter_0``,
from ``flow/path_anatomy.py`` on the session's report and the top's routed
DEF: each driver in the top with its cell, place, distance from the driver
before it, load, slew, delay, arrival, and the routed wire that it drives by
layer. Times are at the slow corner with maximum RC.

``crossing_phase`` to ``u_quarter_0``
.....................................

Run 034's top (share 5.940 ns at run 043):

::

    launch u_broadcast.phase_launch[1]$_DFF_PP0_ clock arrival 3.610 ns, mean arrival at u_quarter_0's registers 3.459 ns, difference +0.151 ns
    Pin                                        Cell              x,y um         Hop um  Fanout  Cap pF  Slew  Delay  Time  Wire driven
    u_broadcast.phase_launch[1]$_DFF_PP0_/CLK  sg13g2_sdfrbpq_2  10165.4,635.0                          0.06  0.00   3.61
    u_broadcast.phase_launch[1]$_DFF_PP0_/Q    sg13g2_sdfrbpq_2  10165.4,635.0          4       0.160   0.54  0.74   4.36  711 um (Metal2:179 Metal3:511 Metal4:21)
    rebuffer4445/Y                             sg13g2_inv_4      9784.8,510.3   505     1       0.220   0.40  0.56   4.91  867 um (Metal2:7 Metal3:849 Metal4:12)
    rebuffer4458/Y                             sg13g2_inv_4      8935.7,510.3   849     1       0.180   0.35  0.50   5.41  861 um (Metal2:1 Metal3:854 Metal4:6)
    rebuffer4454/Y                             sg13g2_inv_4      8083.7,510.3   852     1       0.160   0.28  0.42   5.83  989 um (Metal2:3 Metal3:856 Metal4:131)
    rebuffer4452/Y                             sg13g2_inv_8      7226.9,635.0   982     3       0.250   0.26  0.34   6.17  1077 um (Metal2:2 Metal3:3 Metal4:212 Metal5:860)
    rebuffer4455/Y                             sg13g2_inv_4      6376.3,517.9   968     1       0.120   0.22  0.38   6.55  480 um (Metal2:26 Metal3:428 Metal4:27)
    rebuffer4451/Y                             sg13g2_inv_4      5947.7,517.9   429     1       0.120   0.23  0.30   6.85  676 um (Metal2:27 Metal3:642 Metal4:7)
    rebuffer4453/Y                             sg13g2_inv_4      5304.5,517.9   643     1       0.240   0.34  0.37   7.22  1148 um (Metal2:5 Metal3:11 Metal4:112 Metal5:1020)
    rebuffer4446/Y                             sg13g2_inv_4      4272.0,635.0   1150    3       0.490   0.74  0.65   7.87  1982 um (Metal2:4 Metal3:48 Metal4:240 Metal5:1690)
    rebuffer10276/X                            sg13g2_buf_2      2519.0,517.9   1870    2       0.260   0.82  1.38   9.25  1475 um (Metal3:14 Metal4:177 Metal5:1285)
    arrival at the output of the last driver in the top 9.250 ns, 5.791 ns after the mean (the share adds the wire to the pin)

Run 060's top (share 6.949 ns):

::

    launch u_broadcast.phase_launch[0]$_DFF_PP0_ clock arrival 3.960 ns, mean arrival at u_quarter_0's registers 3.627 ns, difference +0.333 ns
    Pin                                        Cell              x,y um         Hop um  Fanout  Cap pF  Slew  Delay  Time   Wire driven
    u_broadcast.phase_launch[0]$_DFF_PP0_/CLK  sg13g2_sdfrbpq_1  10183.2,638.8                          0.09  0.00   3.96
    u_broadcast.phase_launch[0]$_DFF_PP0_/Q    sg13g2_sdfrbpq_1  10183.2,638.8          2       0.010   0.08  0.37   4.33   17 um (Metal2:7 Metal3:10)
    rebuffer9415/X                             sg13g2_buf_2      10175.5,646.4  15      3       0.120   0.38  0.39   4.72   677 um (Metal2:2 Metal3:54 Metal4:182 Metal5:439)
    rebuffer4573/Y                             sg13g2_inv_4      9789.6,525.4   507     1       0.210   0.34  0.45   5.17   996 um (Metal2:3 Metal3:287 Metal4:2 Metal5:705)
    rebuffer4559/Y                             sg13g2_inv_2      8797.9,525.4   992     1       0.140   0.46  0.61   5.77   462 um (Metal2:1 Metal3:460 Metal4:1)
    rebuffer4562/Y                             sg13g2_inv_4      8337.6,525.4   460     1       0.190   0.33  0.45   6.23   1046 um (Metal2:45 Metal3:550 Metal4:70 Metal5:381)
    rebuffer4561/Y                             sg13g2_inv_1      7406.9,638.8   1044    3       0.140   0.88  0.91   7.14   646 um (Metal2:120 Metal3:174 Metal4:51 Metal5:301)
    rebuffer4566/Y                             sg13g2_inv_2      6931.7,517.9   596     1       0.060   0.34  0.53   7.66   380 um (Metal3:3 Metal4:27 Metal5:350)
    rebuffer4567/Y                             sg13g2_inv_2      6578.4,514.1   357     1       0.080   0.29  0.39   8.06   229 um (Metal3:229)
    rebuffer4568/Y                             sg13g2_inv_4      6347.5,514.1   231     1       0.070   0.17  0.21   8.27   427 um (Metal2:3 Metal3:11 Metal4:110 Metal5:302)
    rebuffer4570/Y                             sg13g2_inv_4      6033.1,627.5   428     1       0.160   0.27  0.29   8.56   794 um (Metal2:0 Metal3:312 Metal4:4 Metal5:477)
    rebuffer4569/Y                             sg13g2_inv_4      5243.0,631.3   794     1       0.150   0.25  0.36   8.92   590 um (Metal2:7 Metal3:576 Metal4:7)
    rebuffer4565/Y                             sg13g2_inv_4      4666.1,631.3   577     3       0.240   0.41  0.42   9.34   1213 um (Metal2:1 Metal3:18 Metal4:168 Metal5:1025)
    rebuffer4572/Y                             sg13g2_inv_4      3627.4,510.3   1160    1       0.270   0.43  0.61   9.94   1119 um (Metal3:124 Metal4:6 Metal5:989)
    rebuffer4571/Y                             sg13g2_inv_4      2514.7,510.3   1113    2       0.180   0.37  0.55   10.49  1476 um (Metal3:1 Metal4:192 Metal5:1283)
    arrival at the output of the last driver in the top 10.490 ns, 6.863 ns after the mean (the share adds the wire to the pin)

Between the two layouts the path kept its length (10.27 and 10.07 mm of
wire) and moved to more Metal5 (47% to 62%), which is no faster than
Metal3. What made the 1 ns:

- The repeater chain, from the launch register's clock pin to the last
  driver in the top, took 5.63 ns on run 034 and 6.53 ns on run 060, 0.90 ns
  more. Run 034 drove it with 10 drivers: the launch register at size 2,
  eight inverters of size 4 or 8 and a last buffer. Run 060 has 14: the
  launch register at size 1, a buffer and 12 inverters, four of them small:
  an ``sg13g2_inv_1`` at the branch toward ``u_quarter_1`` (fanout 3,
  0.14 pF, 0.91 ns) and three ``sg13g2_inv_2`` of 0.39 to 0.61 ns each.
- The launch clock reached ``phase_launch`` 0.151 ns after the mean arrival
  at ``u_quarter_0``'s registers on run 034, and 0.333 ns after it on run
  060: 0.18 ns more.

Neither flow asked for a faster chain. The top's repair times the path
against the quarter's real view, where it had +1.240 ns of flat slack on
run 034 and +0.364 ns on run 060, and that view's check at
``crossing_phase[1]`` had become 0.144 ns looser with the rebuilt quarter
(setup constraint -0.510 to -0.654 ns at the smallest slews, as the
quarter's own clock insertion grew from 1.169 to 1.311 ns). The budget asks
for 6.15 ns, which only the quarter's constraints and this record held.

``l1_write_address`` to ``u_quarter_0``
.......................................

Run 034's top (share 5.931 ns at run 043):

::

    launch u_broadcast.write_address_launch[8]$_DFF_PP0_ clock arrival 3.660 ns, mean arrival at u_quarter_0's registers 3.459 ns, difference +0.201 ns
    Pin                                                Cell              x,y um         Hop um  Fanout  Cap pF  Slew  Delay  Time  Wire driven
    u_broadcast.write_address_launch[8]$_DFF_PP0_/CLK  sg13g2_sdfrbpq_1  10189.9,642.6                          0.07  0.00   3.66
    u_broadcast.write_address_launch[8]$_DFF_PP0_/Q    sg13g2_sdfrbpq_1  10189.9,642.6          2       0.020   0.16  0.43   4.09  56 um (Metal2:9 Metal3:47)
    load_slew9260/X                                    sg13g2_buf_4      10229.3,646.4  43      3       0.280   0.45  0.47   4.56  1275 um (Metal2:13 Metal3:8 Metal4:187 Metal5:1067)
    rebuffer7117/Y                                     sg13g2_inv_4      9158.9,514.1   1203    1       0.240   0.43  0.59   5.15  876 um (Metal3:26 Metal4:16 Metal5:834)
    rebuffer7118/Y                                     sg13g2_inv_4      8298.7,510.3   864     3       0.260   0.47  0.61   5.76  1253 um (Metal2:1 Metal3:160 Metal4:174 Metal5:918)
    rebuffer7121/Y                                     sg13g2_inv_4      7226.4,631.3   1193    1       0.370   0.58  0.66   6.42  1867 um (Metal3:7 Metal4:152 Metal5:1709)
    rebuffer7113/Y                                     sg13g2_inv_4      5513.3,510.3   1834    3       0.390   0.75  1.06   7.48  1755 um (Metal2:2 Metal3:16 Metal4:212 Metal5:1526)
    rebuffer7125/Y                                     sg13g2_inv_4      3978.2,514.1   1539    1       0.220   0.49  0.83   8.31  1052 um (Metal2:1 Metal3:12 Metal4:10 Metal5:1029)
    rebuffer7122/Y                                     sg13g2_inv_4      2936.6,510.3   1045    2       0.460   0.77  0.80   9.11  1918 um (Metal3:143 Metal4:208 Metal5:1568)
    arrival at the output of the last driver in the top 9.120 ns, 5.661 ns after the mean (the share adds the wire to the pin)

Run 060's top (share 6.564 ns):

::

    launch u_broadcast.write_address_launch[0]$_DFF_PP0_ clock arrival 3.920 ns, mean arrival at u_quarter_0's registers 3.627 ns, difference +0.293 ns
    Pin                                                Cell              x,y um         Hop um  Fanout  Cap pF  Slew  Delay  Time   Wire driven
    u_broadcast.write_address_launch[0]$_DFF_PP0_/CLK  sg13g2_sdfrbpq_2  10151.0,646.4                          0.09  0.00   3.92
    u_broadcast.write_address_launch[0]$_DFF_PP0_/Q    sg13g2_sdfrbpq_2  10151.0,646.4          4       0.060   0.21  0.54   4.46   246 um (Metal2:21 Metal3:63 Metal4:162)
    rebuffer7051/Y                                     sg13g2_inv_2      10149.1,642.6  6       1       0.150   0.39  0.41   4.87   814 um (Metal2:0 Metal3:4 Metal4:136 Metal5:674)
    rebuffer7057/Y                                     sg13g2_inv_2      9476.2,510.3   805     1       0.100   0.37  0.50   5.37   455 um (Metal2:0 Metal3:15 Metal4:3 Metal5:437)
    rebuffer7059/Y                                     sg13g2_inv_4      9023.5,514.1   456     1       0.220   0.36  0.44   5.81   925 um (Metal2:0 Metal3:0 Metal4:11 Metal5:913)
    rebuffer7060/Y                                     sg13g2_inv_4      8113.0,510.3   914     3       0.250   0.45  0.54   6.36   1313 um (Metal2:1 Metal3:0 Metal4:164 Metal5:1147)
    rebuffer7055/Y                                     sg13g2_inv_2      6969.6,510.3   1143    1       0.100   0.35  0.57   6.93   647 um (Metal2:4 Metal3:281 Metal4:24 Metal5:338)
    rebuffer7062/Y                                     sg13g2_inv_2      6350.4,514.1   623     1       0.190   0.61  0.64   7.57   878 um (Metal2:3 Metal3:99 Metal4:11 Metal5:765)
    rebuffer7063/Y                                     sg13g2_inv_4      5489.3,510.3   865     1       0.230   0.45  0.61   8.18   1434 um (Metal2:1 Metal3:1 Metal4:142 Metal5:1290)
    rebuffer7061/Y                                     sg13g2_inv_4      4202.9,631.3   1407    3       0.350   0.61  0.70   8.88   1921 um (Metal2:2 Metal3:6 Metal4:198 Metal5:1714)
    rebuffer9580/X                                     sg13g2_buf_2      2490.2,510.3   1834    2       0.300   0.95  1.19   10.06  1454 um (Metal3:332 Metal4:167 Metal5:955)
    arrival at the output of the last driver in the top 10.070 ns, 6.443 ns after the mean (the share adds the wire to the pin)

The same two causes, smaller: from the launch clock pin to the last driver
5.45 ns on run 034 and 6.14 ns on run 060 (0.69 ns more), with 10 drivers
in place of 8, four of them ``sg13g2_inv_2`` and the last an
``sg13g2_buf_2`` that drives 1.45 mm and 0.30 pF in 1.19 ns, where run 034
drove every stage with an ``sg13g2_inv_4`` or ``sg13g2_buf_4``; and the
launch clock 0.09 ns later against ``u_quarter_0``'s mean (+0.201 to
+0.293 ns). The wire is 10.06 and 10.08 mm, 86% and 82% on Metal5.

Run 063's bound
...............

Run 063 gave the top's flow a ``set_max_delay`` from ``clk`` to each
quarter input group, at the quarter's mean clock arrival plus its budget:
the slow arrival at the quarter's clock pin plus the 1.311 ns insertion of
its view plus the budget. That run's log went with the replaced machine, so
which endpoints its repair worked on can no longer be read.
``flow/diagnosis/bound_experiment.tcl`` reads run 060's database behind the
clock tree, which run 063 shared since its bound acted only behind the tree,
with the real views, and reports the check at ``u_quarter_0``'s strip pins
before and after the same bound (placement parasitics, slow corner):

::

    EXPERIMENT clock arrival at u_quarter_0/clk 2.124 ns, view insertion 1.311 ns, budget 7.15 ns
    EXPERIMENT view's own check: endpoint u_quarter_0/strip[13], check setup, arrival 10.772 ns, required 10.716 ns, slack -0.057 ns
    EXPERIMENT bound set_max_delay 10.585 -from clk -to u_quarter_0/strip[*]
    EXPERIMENT under the bound: endpoint u_quarter_0/strip[13], check setup, arrival 10.772 ns, required 12.968 ns, slack 2.196 ns

Under the bound the required time is the bound's 10.585 ns plus the capture
clock's path to ``u_quarter_0/clk`` (1.93 ns early), less the uncertainty,
plus the pessimism removal and the view's setup constraint. The bound
therefore replaced the view's own check at the pin, and counted the clock
latency twice: once in its value and once more as the timer adds the
capture clock to a max-delay endpoint that has a clock. The strip broadcast
to ``u_quarter_0``, -0.057 ns against the real check, showed +2.196 ns, so
the repair behind the tree had nothing to mend there, and after the tree
that broadcast missed its real check by 1.785 ns (run 063's record). Of the
ways in which such a bound can mislead the repair (replacing the view's own
check at the pin, counting the clock latency twice, or making the pin an
endpoint that cuts the path behind it), it was the first two together; the
pin stayed a checked endpoint with the path behind it kept.

``scan_in[8]`` at ``u_quarter_0`` and ``u_quarter_1``
.....................................................

The lockup latch ahead of each quarter scan input is open while its clock
is low and launches at the falling edge, 50 ns into the 100 ns ``ring_clk``
period (20 ns of 40 ns in shift mode). The share is therefore 50 ns plus the
latch's clock arrival less the quarter's mean, plus the latch's delay and
the wire to the pin; the budget's 51.40 ns leaves 1.40 ns for the last
three.

Run 034's top (share 51.163 ns at run 043):

::

    launch g_scan_lockup[0].u_ring_latch.u_cell clock arrival 52.600 ns, mean arrival at u_quarter_0's registers 2.528 ns, difference +50.072 ns
    Pin                                          Cell            x,y um        Hop um  Fanout  Cap pF  Slew  Delay  Time   Wire driven
    g_scan_lockup[0].u_ring_latch.u_cell/GATE_N  sg13g2_dllrq_1  3262.1,510.3                          0.04  0.00   52.60
    g_scan_lockup[0].u_ring_latch.u_cell/Q       sg13g2_dllrq_1  3262.1,510.3          1       0.020   0.16  0.46   53.06  4 um (Metal2:4)
    rebuffer5339/Y                               sg13g2_inv_8    3256.8,514.1  9       1       0.130   0.14  0.14   53.20  400 um (Metal3:387 Metal4:13)
    rebuffer5342/Y                               sg13g2_inv_16   2871.8,514.1  385     1       0.140   0.09  0.13   53.33  578 um (Metal2:1 Metal3:577)
    rebuffer9969/Y                               sg13g2_inv_16   2288.6,514.1  583     1       0.180   0.09  0.11   53.44  715 um (Metal2:8 Metal3:580 Metal4:126)
    rebuffer9970/Y                               sg13g2_inv_8    1709.3,631.3  697     2       0.170   0.18  0.20   53.64  887 um (Metal2:108 Metal3:724 Metal4:55)
    arrival at the output of the last driver in the top 53.650 ns, 51.122 ns after the mean (the share adds the wire to the pin)

Run 060's top (share 52.325 ns):

::

    launch g_scan_lockup[0].u_ring_latch.u_cell clock arrival 52.710 ns, mean arrival at u_quarter_0's registers 2.598 ns, difference +50.112 ns
    Pin                                          Cell            x,y um        Hop um  Fanout  Cap pF  Slew  Delay  Time   Wire driven
    g_scan_lockup[0].u_ring_latch.u_cell/GATE_N  sg13g2_dllrq_1  3299.5,510.3                          0.05  0.00   52.71
    g_scan_lockup[0].u_ring_latch.u_cell/Q       sg13g2_dllrq_1  3299.5,510.3          1       0.180   1.15  1.17   53.88  795 um (Metal2:1 Metal3:3 Metal4:3 Metal5:788)
    rebuffer10050/X                              sg13g2_buf_2    2509.0,510.3  791     2       0.230   0.73  0.92   54.80  1603 um (Metal2:0 Metal3:1 Metal4:80 Metal5:1521)
    arrival at the output of the last driver in the top 54.800 ns, 52.202 ns after the mean (the share adds the wire to the pin)

The latch stood at the same place on both, 2.3 mm east of the pin it feeds
(x = 3,262 and 3,300 um against the pin near x = 980 um). Run 034's repair
had put four inverters of size 8 and 16 behind it, 1.04 ns from the latch's
clock to the last driver; run 060's latch drives 0.8 mm of Metal5 itself
(1.17 ns at a 1.15 ns slew) into one ``sg13g2_buf_2`` with 1.6 mm behind it,
2.09 ns. Those 1.05 ns and 0.04 ns more of the latch's clock against the
quarter's mean make the 0.93 ns, less a shorter wire from the last driver to
the pin. The path into the latch, open for half a cycle, has over 40 ns to
spare, so the latch belongs beside the pin it feeds. At ``u_quarter_1`` the
same latch drove 0.19 mm and a ``sg13g2_buf_2`` 1.4 mm (share 51.493 ns).

The ring hold items
...................

``ring_out`` of ``u_quarter_1`` feeds ``ring_in`` of ``u_quarter_0``
through the top's wires alone, as each ring hop between two quarters does.
On run 034 the hop held a ``sg13g2_buf_2``, an ``sg13g2_inv_2`` and an
``sg13g2_inv_1``, 0.64 ns at the fast corner between the quarters' own
buffers; on run 060 two ``sg13g2_inv_2``, 0.36 ns. The share fell from
0.972 to 0.713 ns. Nothing in the top's timing held that hop's delay: the
real views at both ends leave it +0.86 ns of hold slack.

``ring_in`` of ``u_quarter_3`` is fed from the top's ring node,
``u_ring_node.ring_out[*]``, through one ``sg13g2_buf_1``. The delay of the
path stayed (0.24 and 0.19 ns in the buffer), but ``u_quarter_3``'s mean
``ring_clk`` arrival at the fast corner moved from 1.157 to 1.240 ns, when
run 059's clock balance put delay cells ahead of the early quarter pins,
while the ring node's clock stayed at 1.07 to 1.09 ns. The share fell from
0.386 to 0.295 ns.

The fix in the top (runs 071 to 078)
------------------------------------

Every change is in the top's flow; the quarter, its views and the budgets
are as released.

- **Budget views for the top's own flow** (``flow/budget_view.py``, ``make
  budget-views``). From each corner's real view of the quarter a view is
  written in which every budgeted check is the tighter of the real one and
  the budget's, counted from the mean clock arrival at the quarter's
  registers (the view's insertion delay behind its clock pin): input setup
  and hold constraints, and output late and early times. Placement, the
  clock tree's repair, global route and the ECO time the quarters with it;
  the top's sign-off and flat timing keep the real views. Two kinds of path
  join budgets in series, which no share asks for: the ring hops between
  quarters keep their outputs' real times, and the ring inputs' hold
  constraint takes the hold that the output's budget needs across the hop;
  the scan outputs, which end at the top's lockup latches, keep their late
  times. A 0.15 ns setup margin covers what the flow's timing leaves out
  against flat timing at maximum RC. Unlike run 063's bound this changes no
  check into another: each stays a setup or hold check at the pin, with the
  clock counted once.
- **Lockup latches beside the pins they feed**
  (``flow/correlator/post_global_place.tcl``): the 27 latches ahead of the
  quarter scan inputs, with any buffer that timing-driven placement put
  behind them, go just north of the quarter edge at their pin before
  detailed placement.
- **Launch clock of the broadcast registers**
  (``flow/correlator/launch_balance.tcl``): the clock entries of the launch
  registers (the two clock gates and the three ungated registers) move up
  their branch of the tree to the net of the same polarity that brings
  their registers' mean arrival nearest the quarters' mean, never before it.
- **ECO** (``flow/correlator/eco.tcl``): flat timing counts the top's port
  delays from the mean over every register, the quarters' included, so
  paths to the top's output ports are resized up to 0.25 ns of slack, and
  the port buffers are left as they are; the ECO times with the flow's
  constraints, so that it holds the reset trunks' 3.2 ns bound too.

The following table gives the runs at global route unless noted, with the
flow's timing against the budget views.

=====  ==============================================  ========  ========  ==============================================
Run    Change                                          GRT WNS   Overflow  Outcome
=====  ==============================================  ========  ========  ==============================================
071    budget views                                    -23.312   1         stopped: the scan outputs' budget times, a
                                                                           latch borrowing 24 ns and the next scan
                                                                           input's budget in series
072    scan outputs keep their late times              -0.234    1         ``l1_write_address[3]`` to ``u_quarter_0``
073    routed past the gate for judgment (1 track,     -0.234    1         flat: every share within but ``l1_write`` at
       -0.3 ns)                                                            ``u_quarter_0``, 0.041 ns over; write
                                                                           address launched 0.398 ns after the mean
074    launch balance; 0.15 ns setup margin written    -0.091    0         flat: every share within, smallest +0.042
       into the views' options                                             ns; ``stub_lane[30]`` -0.069 ns flat
075    ECO: the top's output ports to 0.25 ns          -0.091    0         flat passes, every share within
076    whole sign-off of run 075                       -         -         SIGNOFF FAIL: ``clocks``, 300 ps clock slew
                                                                           at both ``phase_launch`` registers
077    launch balance within 150 ps of clock slew;     -0.000    0         ECO stopped on an overlap; with the ECO
       views rebuilt with the margin                                       mended, flat: ``rst_n`` at ``u_quarter_0``
                                                                           0.310 ns over, shift recovery -0.107 ns
078    ECO with the flow's constraints                 -0.000    0         flat passes, every share within, smallest
                                                                           margin +0.057 ns; DEF ``deb7e06ac8ca3ce8``
=====  ==============================================  ========  ========  ==============================================

Runs 074 and 075 did not have the setup margin: the views' rule did not
depend on the Makefile that held their options, so they kept the views
written before it. From run 077 the options sit in a file of their own that
the views depend on. With the margin in effect the global route met the
budget views but for the exit lockup latches, which borrow (-0.000 ns).

Run 076's sign-off of run 075's layout passed 29 checks and failed
``clocks``: the launch balance had joined both ``phase_launch`` registers'
clock pins to a node higher up the tree, over a longer wire, and their slew
reached 300 ps at the typical corner against the sign-off's 150 ps. The
launch balance now takes a place up the tree only if every clock pin that it
feeds keeps its slew within 150 ps at the slow corner. Run 077's balance, at
the clock tree's placement parasitics:

::

    Launch balance: mean arrival at the quarters' registers 4.192 ns
    Launch balance: u_broadcast.u_launch_gate.u_cell/CLK (154 registers) 4.332 -> 4.210 ns, net clknet_14_4__f_clk, clock slew 0.098 ns
    Launch balance: u_broadcast.u_read_gate.u_cell/CLK (9 registers) 4.267 -> 4.267 ns, net clknet_leaf_38_clk, clock slew 0.085 ns
    Launch balance: u_broadcast.read_launch$_DFF_PP0_/CLK (1 registers) 4.388 -> 4.203 ns, net clknet_19_7__f_clk, clock slew 0.113 ns
    Launch balance: u_broadcast.phase_launch[0]$_DFF_PP0_/CLK (1 registers) 4.378 -> 4.205 ns, net clknet_19_7__f_clk, clock slew 0.117 ns
    Launch balance: u_broadcast.phase_launch[1]$_DFF_PP0_/CLK (1 registers) 4.366 -> 4.211 ns, net clknet_19_7__f_clk, clock slew 0.121 ns
    Launch balance: 4 clock entries moved up the tree

Run 077's ECO stopped on a placement overlap: it had resized
``u_broadcast.write_address_launch[5]``, whose name the database holds with
escaped brackets and the timer without, so the cell was locked with its
neighbours and overlapped one. The ECO now compares the names unescaped.
Mended so, it left ``rst_n`` reaching ``u_quarter_0`` at 3.943 ns flat
against the 3.633 ns that the quarter's 4.70 ns bound leaves the top: the
reset trunk's three ``sg13g2_inv_8`` drove 0.56 to 0.64 pF each, and the
ECO, timed with the functional constraints, did not see the flow's 3.2 ns
bound on the trunks. Timed with the flow's constraints (run 078) it resized
the three to ``sg13g2_inv_16`` (-0.504 to +0.201 ns against that bound), and
the share fell to 2.812 ns.

Run 078's layout, from commit ``5c35073``, at the budget views (the ECO at
the sign-off's capacitance with the flow's constraints):

=======  ========  ======  ========  ===  ======  =====
Stage    WNS ns    Hold    Overflow  DRC  Cells   Util
=======  ========  ======  ========  ===  ======  =====
place    -0.033    +0.066  -         -    18,560  0.460
cts      -0.064    +0.076  -         -    19,829  0.462
grt      -0.000    +0.029  0         -    23,276  0.464
final    -0.000    +0.043  -         0    23,316  0.464
eco      -0.000    +0.043  -         0    23,316  0.464
=======  ========  ======  ========  ===  ======  =====

The -0.000 ns is the exit lockup latches borrowing. The ECO resized 12
cells: the three reset trunk inverters, ``write_address_launch[5]`` and
two drivers of the broadcast to ``u_quarter_0``, two drivers ahead of exit
lockup latches, three ahead of the top's read data registers and one hit
input buffer of ``u_quarter_3``.

The same paths on run 078's layout show the fix at work: the latch beside
``u_quarter_0``'s ``scan_in[8]``, the broadcast chains driven by inverters of
size 4 and more, and the launch clock nearer the quarter's mean.

::

    crossing_phase u_quarter_0 setup
    launch u_broadcast.phase_launch[0]$_DFF_PP0_ clock arrival 4.570 ns, mean arrival at u_quarter_0's registers 4.324 ns, difference +0.246 ns
    Pin                                        Cell              x,y um         Hop um  Fanout  Cap pF  Slew  Delay  Time  Wire driven
    u_broadcast.phase_launch[0]$_DFF_PP0_/CLK  sg13g2_sdfrbpq_2  10171.2,650.2                          0.15  0.00   4.57
    u_broadcast.phase_launch[0]$_DFF_PP0_/Q    sg13g2_sdfrbpq_2  10171.2,650.2          4       0.180   0.60  0.83   5.40  838 um (Metal2:25 Metal3:510 Metal4:164 Metal5:139)
    rebuffer4451/Y                             sg13g2_inv_8      9638.4,521.6   661     1       0.150   0.28  0.35   5.75  678 um (Metal2:1 Metal3:100 Metal4:4 Metal5:572)
    rebuffer4433/Y                             sg13g2_inv_8      8964.5,521.6   674     1       0.130   0.18  0.24   5.99  460 um (Metal2:0 Metal3:1 Metal4:3 Metal5:454)
    rebuffer4452/Y                             sg13g2_inv_4      8508.5,517.9   460     1       0.090   0.18  0.22   6.21  499 um (Metal2:0 Metal3:59 Metal4:3 Metal5:436)
    rebuffer4439/Y                             sg13g2_inv_4      8014.6,517.9   494     3       0.150   0.25  0.28   6.49  985 um (Metal2:24 Metal3:36 Metal4:144 Metal5:781)
    rebuffer4442/Y                             sg13g2_inv_8      7199.0,631.3   929     1       0.170   0.22  0.26   6.74  662 um (Metal2:2 Metal3:50 Metal4:32 Metal5:577)
    rebuffer4450/Y                             sg13g2_inv_8      6569.8,597.2   663     1       0.080   0.11  0.18   6.93  488 um (Metal2:1 Metal3:293 Metal4:82 Metal5:111)
    rebuffer4444/Y                             sg13g2_inv_4      6164.2,514.1   489     1       0.100   0.15  0.18   7.11  550 um (Metal2:4 Metal3:460 Metal4:5 Metal5:80)
    rebuffer4445/Y                             sg13g2_inv_4      5625.1,510.3   543     1       0.150   0.25  0.30   7.41  632 um (Metal2:3 Metal3:3 Metal4:69 Metal5:557)
    rebuffer4437/Y                             sg13g2_inv_4      5063.0,582.1   634     1       0.110   0.19  0.30   7.70  669 um (Metal2:16 Metal3:56 Metal4:40 Metal5:557)
    rebuffer4441/Y                             sg13g2_inv_8      4447.7,638.8   672     3       0.080   0.11  0.16   7.86  408 um (Metal2:34 Metal3:219 Metal4:155)
    rebuffer4449/Y                             sg13g2_inv_4      4229.8,635.0   222     1       0.080   0.13  0.15   8.02  537 um (Metal2:8 Metal3:7 Metal4:52 Metal5:470)
    rebuffer4443/Y                             sg13g2_inv_4      3751.2,574.6   539     1       0.070   0.14  0.17   8.19  442 um (Metal2:37 Metal3:405)
    rebuffer4436/Y                             sg13g2_inv_4      3345.1,536.8   444     1       0.170   0.23  0.25   8.44  780 um (Metal3:103 Metal4:3 Metal5:674)
    rebuffer4446/Y                             sg13g2_inv_8      2565.6,540.5   783     2       0.350   0.30  0.31   8.75  1509 um (Metal2:1 Metal3:11 Metal4:169 Metal5:1329)
    arrival at the output of the last driver in the top 8.750 ns, 4.426 ns after the mean (the share adds the wire to the pin)

    l1_write u_quarter_0 setup
    launch u_broadcast.write_address_launch[5]$_DFF_PP0_ clock arrival 4.580 ns, mean arrival at u_quarter_0's registers 4.324 ns, difference +0.256 ns
    Pin                                                Cell              x,y um         Hop um  Fanout  Cap pF  Slew  Delay  Time   Wire driven
    u_broadcast.write_address_launch[5]$_DFF_PP0_/CLK  sg13g2_sdfrbpq_2  10146.2,672.8                          0.10  0.00   4.58
    u_broadcast.write_address_launch[5]$_DFF_PP0_/Q    sg13g2_sdfrbpq_2  10146.2,672.8          4       0.110   0.38  0.67   5.25   639 um (Metal2:18 Metal3:59 Metal4:329 Metal5:232)
    rebuffer6937/Y                                     sg13g2_inv_4      9934.6,510.3   374     1       0.110   0.23  0.35   5.59   672 um (Metal2:1 Metal3:274 Metal4:10 Metal5:387)
    rebuffer6938/Y                                     sg13g2_inv_2      9276.0,510.3   659     1       0.100   0.33  0.40   6.00   455 um (Metal3:276 Metal4:6 Metal5:173)
    rebuffer6949/Y                                     sg13g2_inv_4      8830.1,510.3   446     1       0.090   0.22  0.28   6.27   419 um (Metal2:2 Metal3:267 Metal4:3 Metal5:148)
    rebuffer6941/Y                                     sg13g2_inv_4      8415.4,510.3   415     1       0.100   0.19  0.25   6.53   476 um (Metal2:2 Metal3:6 Metal4:54 Metal5:414)
    rebuffer6943/Y                                     sg13g2_inv_4      7995.4,567.0   477     1       0.100   0.16  0.24   6.77   649 um (Metal3:581 Metal4:68)
    rebuffer6950/Y                                     sg13g2_inv_4      7412.6,635.0   651     3       0.090   0.19  0.22   6.99   382 um (Metal2:3 Metal3:206 Metal4:173)
    rebuffer6948/Y                                     sg13g2_inv_4      7205.8,635.0   207     1       0.100   0.16  0.22   7.21   529 um (Metal2:0 Metal3:48 Metal4:5 Metal5:475)
    rebuffer6945/Y                                     sg13g2_inv_4      6682.6,635.0   523     1       0.110   0.19  0.25   7.47   534 um (Metal3:272 Metal4:7 Metal5:255)
    rebuffer6942/Y                                     sg13g2_inv_4      6154.6,627.5   536     1       0.120   0.18  0.27   7.73   372 um (Metal3:372)
    rebuffer6944/Y                                     sg13g2_inv_4      5780.6,627.5   374     1       0.190   0.31  0.34   8.07   668 um (Metal2:1 Metal3:668)
    rebuffer6946/Y                                     sg13g2_inv_4      5112.5,627.5   668     1       0.100   0.20  0.32   8.40   420 um (Metal2:2 Metal3:69 Metal4:18 Metal5:332)
    rebuffer9451/Y                                     sg13g2_inv_4      4712.6,646.4   419     1       0.080   0.17  0.22   8.61   284 um (Metal2:0 Metal3:61 Metal4:0 Metal5:223)
    rebuffer6934/Y                                     sg13g2_inv_4      4428.5,646.4   284     1       0.050   0.11  0.15   8.76   212 um (Metal2:0 Metal3:3 Metal4:1 Metal5:207)
    rebuffer9452/Y                                     sg13g2_inv_4      4216.3,646.4   212     3       0.090   0.17  0.18   8.94   409 um (Metal2:3 Metal3:8 Metal4:176 Metal5:223)
    rebuffer8366/Y                                     sg13g2_inv_4      3996.0,616.1   251     1       0.060   0.12  0.17   9.11   367 um (Metal3:367)
    rebuffer6940/Y                                     sg13g2_inv_4      3627.4,616.1   369     1       0.130   0.22  0.23   9.33   420 um (Metal3:11 Metal4:18 Metal5:391)
    rebuffer6947/Y                                     sg13g2_inv_4      3224.6,597.2   422     1       0.240   0.34  0.39   9.72   875 um (Metal3:596 Metal5:278)
    rebuffer6951/Y                                     sg13g2_inv_4      2348.6,597.2   876     2       0.140   0.30  0.42   10.14  1295 um (Metal2:1 Metal3:1129 Metal4:165)
    arrival at the output of the last driver in the top 10.140 ns, 5.816 ns after the mean (the share adds the wire to the pin)

    scan_in_ring u_quarter_0 setup
    launch g_scan_lockup[0].u_ring_latch.u_cell clock arrival 53.200 ns, mean arrival at u_quarter_0's registers 3.050 ns, difference +50.150 ns
    Pin                                          Cell            x,y um       Hop um  Fanout  Cap pF  Slew  Delay  Time   Wire driven
    g_scan_lockup[0].u_ring_latch.u_cell/GATE_N  sg13g2_dllrq_1  981.6,563.2                          0.07  0.00   53.20
    g_scan_lockup[0].u_ring_latch.u_cell/Q       sg13g2_dllrq_1  981.6,563.2          1       0.010   0.06  0.39   53.59  3 um (Metal2:3)
    rebuffer9464/Y                               sg13g2_inv_2    981.1,567.0  4       1       0.010   0.04  0.06   53.65  4 um (Metal2:3 Metal3:2)
    rebuffer9465/Y                               sg13g2_inv_4    978.7,563.2  6       2       0.040   0.08  0.08   53.74  265 um (Metal2:52 Metal3:20 Metal4:47 Metal5:146)
    arrival at the output of the last driver in the top 53.740 ns, 50.690 ns after the mean (the share adds the wire to the pin)

Sign-off and flat timing of the new top (runs 079 to 084)
---------------------------------------------------------

Run 079 signed off run 078's layout whole: SIGNOFF PASS with 30 checks. Its
flat timing (run 080) then stopped before the record: one driver had no
parasitics, ``clkbuf_leaf_49_clk``, a tree buffer that the launch balance had
left without sinks and whose empty net the extraction skips (on run 075's
layout too). The launch balance now removes a tree buffer left so, and any
above it left so. The quarter's release run went between (run 081,
below). Rebuilt from commit ``f1d70e2``, run 082's layout differs from run
078's by that buffer and what followed from it: flat timing passes, every
share lies within the budget, smallest margin +0.054 ns; global route at
zero overflow, 0 router markers, 23,289 cells, 46.4% utilization; DEF
``374205d93d253066``.

Run 083 signed off run 082's layout whole (27 minutes at 12 workers):

::

    PASS  slack        45 of 45 items passed, 222 s
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed, 914 s
    PASS  lvs          11 of 11 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, faults, record

Its setup slack of 0.000 ns is the exit lockup latches borrowing; the worst
flip-flop endpoint is ``u_l1_readout.strip_read_data[31]`` at +0.150 ns.
Hold is +0.072 ns at the fast corner, shift-mode setup +2.068 ns, the static
drop 0.316% of VDD against the top's 1%, and the workload power 84.2 mW with
the quarters' 16.85 mW each.

Run 084, ``make flat-timing`` on the quarter of run 057 and the top of run
082 with run 083's sign-off (82 s), writes the budget record of the
repository:

::

    BUDGET SMALLEST MARGIN +0.054 ns: func hold hit neighbour at u_quarter_0
    FLAT PASS in every placement, both modes, setup at slow and hold at fast and slow
    BUDGET PASS: the top's share lies within the quarter's budget in every group and placement, both modes

=====  ======  =====  =======  ============================================
Mode   Corner  Check  WNS      Note
=====  ======  =====  =======  ============================================
func   slow    setup  -0.000   lockup latches that borrow; flip-flops
                               +0.031 ns (quarters) and +0.138 ns (top)
func   fast    hold   +0.043   top flip-flop
func   slow    hold   +0.219
shift  slow    setup  +0.875   reset recovery
shift  fast    hold   +0.043
shift  slow    hold   +0.219
=====  ======  =====  =======  ============================================

The six places of C8 on run 082's layout, against release 1.0's (share and
margin to the budget, ns):

==================  ===========  ==========  ===========================  ===========================
Group               Placement    Check       Run 060 (release 1.0)        Run 082
==================  ===========  ==========  ===========================  ===========================
``crossing_phase``  u_quarter_0  setup       6.949 (-0.799)               4.676 (+1.474)
``l1_write``        u_quarter_0  setup       6.564 (-0.414)               5.705 (+0.445)
``scan_in[8]``      u_quarter_0  setup       52.325 (-0.925)              50.704 (+0.696)
``scan_in[8]``      u_quarter_1  setup       51.493 (-0.093)              50.757 (+0.643)
``ring_out``        u_quarter_1  hold        0.713 (-0.087)               1.055 (+0.255)
``ring_in``         u_quarter_3  hold        0.295 (-0.005)               0.928 (+0.628)
==================  ===========  ==========  ===========================  ===========================

The smallest setup margin is +0.409 ns (``ring_in`` at ``u_quarter_1``),
then +0.445 ns (``l1_write`` at ``u_quarter_0``) and +0.449 ns (``strip``
at ``u_quarter_0``, 0.148 ns on release 1.0). The smallest hold margins are
those of the hits from the top's ports, +0.054 to +0.071 ns for
``hit_west`` and ``hit_east``.

Correlation: on 37 of the 40 endpoints flat timing and the top's sign-off
agree within 20 ps. The other three are ``u_broadcast.corrected_strip[52]``,
``[53]`` and ``[70]``, 85 to 109 ps worse flat, the same paths through the
top's configuration logic as in run 062, where every net of them read 1 to
2 fF heavier in the layout tool's extraction than in the sign-off's. They
were not traced again net by net on this layout; flat timing is the more
pessimistic there.

The clock report (``make clock-report``, run 084) passes every limit of its
own: the spread of the four placements' mean insertion is 0.065 ns on
``clk`` and 0.024 ns on ``ring_clk`` at the slow corner.

The routed picture of run 082's top, drawn by ``make pictures``, is
``doc/correlator_routed.png``, shown in the README.

Release runs (runs 081 and 085)
-------------------------------

Both levels were run with ``--release``, the quarter (run 081, on its
layout of run 057, 11 minutes) between the top's whole runs and the top
(run 085, on run 082's layout, 30 minutes) after run 084. Both end in
SIGNOFF PASS with nothing open:

::

    PASS  rebuilt      5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS quarter: 31 passed; not applicable: frozen, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS correlator: 31 passed; not applicable: frozen, rebuilt, faults

The quarter's ``rebuilt`` check held the five views in ``handoff/`` to the
views just built, so the quarter that release 1.1 hands off is release
1.0's. The top's ``record`` check held its figures to those of run 083 in
``runs/signoff.csv``.

The stricter antenna check (``make antenna-strict``, 3 threads, 42 minutes)
found no marker in any of its 31 rules on run 082's GDS. The top places
3,285 ``sg13g2_antennanp``: 3,165 beside quarter pins, none below
y = 510.30 um, and 120 from the router's repair.

Run 086: from a clean checkout
------------------------------

A clean clone of commit ``c4e2123`` with an empty ``build/`` ran ``make
signoff`` and then ``make handoff``. Every step passed, and the package was
built with its manifest:

::

    signoff-quarter              PASS
    signoff-correlator           PASS
    floorplan-check-quarter      PASS
    floorplan-check-correlator   PASS
    floorplan-check-fault        PASS
    scan-shift-check             PASS
    scan-shift-fault             PASS
    flat-timing                  PASS
    clock-report                 PASS
    clock-report-fault           PASS
    reset-x-check                PASS
    reset-x-fault                PASS
    min-area                     PASS
    min-area-fault               PASS
    pictures                     PASS
    MANIFEST 18 files, 380626492 bytes, commit c4e212392e4f (1 tracked files changed), run 086
    signoff rc=0 5870 s; handoff rc=0 3 s

The layout steps ran at 8 threads and the sign-off runs at 12 workers on 15
cores; a CI run of the project shared the machine for the last 14 minutes.
Both DEF files equal those of runs 057 and 082 (SHA-256
``02de4d9cb4096ac1`` and ``374205d93d253066``), and ``make flat-timing``
gave the same shares and margins as run 084 (smallest +0.054 ns). The one
changed file is ``runs/budget_record.rst``, which ``make flat-timing``
writes; it differs from run 084's in its title, its commit line and the
digests of the sign-off's records that it names. The clone lay outside the
project's folder, where the sign-off's ``lock`` check has nothing to compare
and counts as not applicable (29 checks passed at each level); the lock
passed in runs 081, 083 and 085.
