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
013    quarter     6       eco        -0.404  -0.404  -       15 (grt)  0    29,095     0.541  register read 8.4 ns across the clocks (007)
014    correlator  6       glob. rt.  -0.000  0       +0.090  6         -    22,161     0.461  trial: diodes, shift recovery +0.92 ns
015    quarter     6       eco        +0.126  0       +0.098  0         0    28,500     0.538  core-side register copies (007)
016    correlator  6       glob. rt.  +0.635  0       +0.099  9 -> 0    -    22,069     0.462  reserve and pin band changes (007)
017    correlator  6       final      +0.685  0       +0.068  -         0    22,237     0.462  flow figures, 2 ohm cuts
018    quarter     6       sign-off   -0.251  -3.073  +0.085  -         -    28,500     0.538  shift recovery fails, 27 pass (007)
019    both        6       flat       +0.126  0       +0.019  -         -    -          -      runs 015 and 017, first flat pass
020    quarter     6       glob. rt.  -1.047  -8.297  +0.101  1 -> 0    -    -          -      test_mode free in flow; gate enables
021    quarter     6       glob. rt.  +0.091  -       +0.096  1         -    -          -      shift repair after the tree, dropped
022    quarter     6       glob. rt.  -0.621  -2.756  +0.090  2         -    -          -      reset tree bound; gate enables again
023    quarter     6       glob. rt.  +0.497  0       +0.093  4         -    -          -      registered write enables
024    quarter     6       final      +0.579  0       +0.085  0         0    28,991     0.541  clean layout, ECO changes nothing (007)
025    correlator  6       sign-off   -1.125  -1.358  -       -         0    22,237     0.462  --only slack,electrical; 2 ohm cuts
026    quarter     6       sign-off   +0.498  0       +0.042  -         0    28,991     0.541  whole run, SIGNOFF PASS (28 checks)
027    correlator  6       glob. rt.  -0.000  0       +0.098  1         -    -          -      LEF cut resistance in the flow
028    correlator  6       final      +0.394  0       +0.077  1 (grt)   0    23,166     0.463  gate allows one track (007)
029    correlator  6       eco        +0.025  0       +0.077  -         0    23,166     0.463  one driver resized for capacitance
030    correlator  6       sign-off   -       -       -       -         -    23,166     0.463  stopped: latches not listed, scan_out[8]
031    both        6       flat       +0.015  0       +0.044  -         -    -          -      runs 024 and 029 (budget_record)
032    correlator  6       sign-off   -       -       -       -         -    23,166     0.463  stopped: quarter scan inputs differ (007)
033    correlator  6       final      -0.000  0       +0.061  0 (grt)   0    23,288     0.463  lockup latches in the RTL
034    correlator  6       eco        -0.000  0       +0.061  -         0    23,288     0.463  strip[43] -0.014 -> +0.587 ns
035    both        6       flat       +0.000  0       +0.039  -         -    -          -      runs 024 and 034 (budget_record)
036    correlator  6       sign-off   -       -       -       -         -    23,288     0.463  stopped: LVS needs the quarter's GDS
037    correlator  6       sign-off   pass    0       pass    -         10   23,288     0.463  whole run; 10 min-area markers (007)
038    correlator  6       sign-off   pass    0       pass    -         10   23,288     0.463  stopped: extra decks 0, 4 over 144 min
039    correlator  6       sign-off   0.000   0       +0.056  -         0    23,288     0.463  no extra decks; levels fails (007)
040    quarter     6       sign-off   +0.498  0       +0.042  -         0    28,991     0.541  run 026 again, SIGNOFF PASS (28 checks)
041    correlator  6       sign-off   0.000   0       +0.056  -         0    23,288     0.463  whole run, SIGNOFF PASS (30 checks)    
042    flat        6       flat       -0.000  0       +0.048  -         -    -          -      maximum RC, shift mode: reset -3.968   
043    flat        6       flat       -0.000  0       +0.048  -         -    -          -      resets from the port; rebudget written 
044    quarter     6       grt        -0.135  -0.324  -       0         -    29,389     0.551  new budgets; strip registers far off   
045    quarter     6       grt        -0.097  -0.097  -       2         -    29,440     0.551  inputs through inverters               
046    quarter     6       grt        -0.060  -       -       1         -    -          -      12 port rows                           
047    quarter     6       grt        +0.130  0       -       1         -    -          -      straps every 100.8 um                  
048    quarter     6       grt        -       -       -       37% over  -    -          0.552  SRAM band 65% dense, dropped           
049    quarter     6       grt        +0.032  0       -       1         -    -          -      Metal3 reserve 0.05, dropped           
050    quarter     6       grt        +0.119  0       -       1         -    -          -      Metal2 reserve 0.4, dropped            
051    quarter     6       grt        -0.034  -       -       1         -    -          -      two-cut via stacks                     
052    quarter     6       eco        -1.016  -       -       0         0    -          -      Metal5 reserve 0, dropped              
053    quarter     6       grt        -0.003  -       -       1         -    -          -      outputs back to the placer             
054    quarter     6       grt        +0.021  0       -       1         -    -          -      full route after repair                
055    quarter     6       final      +0.171  0       +0.012  0         0    29,107     0.550  straps between hit groups; shift -2.207
056    quarter     6       grt        +0.004  0       -       1         -    -          -      reset tree bound 4.0 ns                
057    quarter     6       eco        +0.043  0       +0.019  0         0    29,350     0.545  Metal2 reserve 0.4; shift +0.614       
059    correlator  6       grt        -0.000  0       +0.102  1         -    -          -      ring_clk balance, two-cut stacks       
060    correlator  6       eco        -0.000  0       +0.075  0         0    22,980     0.463  one-cut stacks; clock spread 0.085     
058    quarter     6       sign-off   +0.042  0       +0.020  -         0    29,350     0.545  SIGNOFF PASS (29 checks)               
061    correlator  6       sign-off   0.000   0       +0.089  -         0    22,980     0.463  SIGNOFF PASS (30 checks), levels       
062    flat        6       flat       -0.000  0       +0.046  -         -    -          -      passes all placements, both modes      
063    correlator  6       grt        -1.337  -10.43  +0.079  1         -    -          -      flow bound on top share, dropped       
064    correlator  6       eco        -0.000  0       +0.075  0         0    22,980     0.463  run 060 again, same DEF                
065    quarter     6       release    +0.042  0       +0.020  -         0    29,350     0.545  SIGNOFF PASS (31 checks), rebuilt      
066    correlator  6       release    0.000   0       +0.089  -         0    22,980     0.463  SIGNOFF PASS (31 checks)               
067    both        6       release    +0.042  0       +0.020  0         0    -          -      clean checkout, make signoff 87 min    
068    both        6       rebuild    +0.042  0       +0.020  0         0    -          -      replaced machine, make signoff 78 min  
069    flat        6       flat       -0.000  0       +0.046  -         -    -          -      gate fails on release 1.0: 12 places
070    both        6       flat       -       -       -       -         -    -          -      runs 024 and 034 rebuilt, diagnosis
071    correlator  6       grt        -23.31  -69.55  -       1         -    -          -      budget views; latches in series, stopped
072    correlator  6       grt        -0.234  -0.234  +0.032  1         -    -          -      scan outputs keep late times
073    correlator  6       eco        -0.000  0       +0.019  1 (grt)   0    -          0.464  past the gate; l1_write 0.041 over
074    correlator  6       grt        -0.091  -       +0.031  0         -    -          -      launch balance; stub_lane[30] flat miss
075    correlator  6       eco        -0.000  0       +0.021  0         0    23,280     0.464  ECO on ports; flat and gate pass
076    correlator  6       sign-off   0.000   0       +0.069  -         0    -          0.464  SIGNOFF FAIL: clocks (300 ps slew)
077    correlator  6       grt        -0.000  0       +0.029  0         -    23,276     0.464  slew-bound balance; reset 0.31 over
078    correlator  6       eco        -0.000  0       +0.043  0         0    23,316     0.464  ECO with flow constraints; gate passes
079    correlator  6       sign-off   0.000   0       +0.092  -         0    23,316     0.464  SIGNOFF PASS (30 checks), superseded
080    flat        6       flat       -       -       -       -         -    -          -      stopped: buffer without sinks
081    quarter     6       release    +0.042  0       +0.020  -         0    29,350     0.545  SIGNOFF PASS (31 checks), rebuilt
082    correlator  6       eco        -0.000  0       +0.030  0         0    23,289     0.464  empty tree buffer removed
083    correlator  6       sign-off   0.000   0       +0.072  -         0    23,289     0.464  SIGNOFF PASS (30 checks), levels
084    flat        6       flat       -0.000  0       +0.043  -         -    -          -      flat and budget pass, margin +0.054
085    correlator  6       release    0.000   0       +0.072  -         0    23,289     0.464  SIGNOFF PASS (31 checks)
086    both        6       release    +0.042  0       +0.020  0         0    -          -      clean checkout, make signoff 98 min
087    both        6       rtl        -       -       -       -         -    -          -      case reply_window fails on release 1.1
088    quarter     6       sign-off   -0.217  -       -       -         -    -          -      first patch form; new read path short
089    quarter     6       sign-off   -       -       -       -         -    -          -      second form; equiv fails, 22 registers
090    correlator  6       rtl        -       -       -       -         -    -          -      second form; test_reset fails
091    quarter     6       eco        +0.036  0       +0.018  1 (grt)   0    29,424     0.546  third form; 21 checks pass
092    correlator  6       eco        -0.000  0       +0.029  6 (grt)   0    23,372     0.464  third form; 19 checks pass
093    flat        6       flat       -0.000  0       +0.042  -         -    -          -      trial on 091/092, budget margin +0.053
094    quarter     6       sign-off   +0.038  0       +0.021  -         0    29,424     0.546  SIGNOFF PASS (31 checks), 52 min
095    correlator  6       sign-off   0.000   0       +0.072  -         0    23,372     0.464  SIGNOFF PASS (31 checks), levels, 38 min
096    quarter     6       release    +0.038  0       +0.021  -         0    29,424     0.546  SIGNOFF PASS (32 checks)
097    flat        6       flat       -0.000  0       +0.042  -         -    -          -      flat and budget pass, margin +0.053
098    correlator  6       release    0.000   0       +0.072  -         0    23,372     0.464  SIGNOFF PASS (32 checks), 40 min
099    both        6       release    +0.038  0       +0.021  0         0    -          -      clean checkout, make signoff 110 min
100    both        6       plan       -       -       -       -         -    -          -      first spare plan, 30 groups of 15; review S1-S11
101    quarter     6       eco        -       -       -       -         -    -          -      route without Liberty: 34,463 markers
102    quarter     6       eco        +0.070  0       -       -         -    -          -      spares on buffer nets; SRAM clock +0.052
103    both        6       plan       -       -       -       -         -    -          -      final plan, 28 and 30 groups of 16
104    quarter     6       eco        -       -       -       -         -    -          -      netlist unreadable (tie net names)
105    quarter     6       sign-off   -       -       -       -         -    -          -      clock slew 164 ps at spare_g10_ff_0
106    quarter     6       sign-off   +0.031  0       +0.022  -         0    29,874     0.551  slack-aware leaves; partial pass
107    correlator  6       sign-off   -       -       -       -         -    -          -      leaves alone: clock slew 199.5 ps
108    quarter     6       sign-off   -       -       -       -         -    -          -      whole run stopped by a second make
109    quarter     6       sign-off   -       -       -       -         -    -          -      whole run cut off with the machine
110    both        6       eco        -       -       -       -         0    -          -      rebuilt; distance fails, spread 63.4 um
111    quarter     6       eco        +0.122  0       +0.019  0 (grt)   0    29,874     0.551  site bound; partial sign-off pass
111    correlator  6       sign-off   -       -       -       -         -    -          -      clock slew 378.8 ps on a trunk
112    correlator  6       eco        -0.000  0       +0.019  0 (grt)   0    23,857     0.465  branch slew bound; clocks pass
113    quarter     6       sign-off   +0.037  0       +0.021  -         0    29,874     0.551  SIGNOFF PASS (30 checks), clean checkout
113    correlator  6       sign-off   0.000   0       +0.071  -         0    23,857     0.465  SIGNOFF PASS (30 checks), levels
114    flat        6       flat       -0.000  0       +0.043  -         -    -          -      flat and budget pass, margin +0.043
115    quarter     6       release    +0.037  0       +0.021  -         0    29,874     0.551  SIGNOFF PASS (32 checks)
116    correlator  6       release    0.000   0       +0.071  -         0    23,857     0.465  SIGNOFF PASS (32 checks), 32 min
117    both        6       antenna    -       -       -       -         0    -          -      strict antenna deck, 0 markers
118    both        6       release    -       -       -       -         -    -          -      clean checkout, cut off with the machine
119    both        6       release    +0.037  0       +0.021  0         0    -          -      clean checkout, make signoff 45 min
120    quarter     6       glob. rt.  -0.330  -0.330  +0.045  0 (2 rd)  -    29,430     0.548  fresh layout; repair stopped at worst end
120    correlator  6       glob. rt.  -0.523  -1.133  -       0         -    23,038     0.463  broadcast wires moved by the full route
121    quarter     6       eco        +0.062  0       +0.039  0 (grt)   0    29,417     0.548  close reachable ends; last route read
121    correlator  6       eco        -0.000  0       +0.007  0 (grt)   0    -          -      counter at phase 2 ends; 2 repair passes
122    correlator  6       sign-off   0.000   0       +0.045  -         0    -          -      partial: electrical and clocks fail
123    correlator  6       eco        -       -       -0.126  -         -    -          -      ECO caps +3%: ring hold broken, taken back
124    correlator  6       glob. rt.  -0.128  -       +0.072  0 (grt)   -    -          -      repair_design in passes, slew margin 40%
125    correlator  6       eco        -0.000  0       +0.079  0 (grt)   0    -          -      cap margin 25%; a port buffer removed
126    correlator  6       eco        -0.000  0       +0.076  0 (grt)   0    23,465     0.464  no buffer removal, Metal3 reserve 0.20
127    quarter     6       sign-off   +0.059  0       +0.013  -         0    29,799     0.557  FAIL design: 14 bench runs (max 12)
128    quarter     6       sign-off   +0.059  0       +0.013  -         0    29,799     0.557  SIGNOFF PASS (31 checks)
129    correlator  6       sign-off   0.000   0       +0.053  -         0    23,465     0.464  SIGNOFF PASS (31 checks)
130    flat        6       flat       -0.000  0       +0.030  -         -    -          -      budget gate fails: ring out -0.192
131    correlator  6       eco        -0.000  0       +0.076  -         0    23,465     0.464  ECO holds ring return at 10.40 ns
132    correlator  6       sign-off   0.000   0       +0.053  -         0    23,465     0.464  SIGNOFF PASS (31 checks), levels
133    flat        6       flat       -0.000  0       +0.030  -         -    -          -      flat and budget pass, margin +0.051
134    both        6       ci         -       -       -       -         -    -          -      clean clone de7c983, .ci/run 8.5 min
135    both        6       release    +0.059  0       +0.013  -         0    -          -      clean 18a21fc, make signoff 43 min
136    both        6       antenna    -       -       -       -         0    -          -      strict antenna deck, 0 markers
137    both        6       release    +0.059  0       +0.013  -         0    -          -      clean d9ede55, make signoff 40 min
138    both        6       ci         -       -       -       -         -    -          -      clean clone d9ede55, .ci/run 7.3 min
139    quarter     6       final      +0.061  0       -0.001  0 (grt)   0    29,132     0.546  new netlist; broadcast capture hold
139    correlator  6       glob. rt.  -0.000  0       +0.100  5         -    23,347     0.464  hit wires over the SRAM on TopMetal1
140    correlator  6       glob. rt.  -0.000  0       +0.100  5         -    23,347     0.464  TopMetal1 reserve 0.05: no change
141    quarter     6       glob. rt.  +0.086  0       +0.017  2         -    29,150     0.546  hold pass to +0.1 ns: pin cluster over
142    both        6       -          -       -       -       -         -    -          -      not counted: reserve constant in synthesis
143    quarter     6       eco        +0.066  0       +0.055  0 (grt)   0    29,496     0.548  hold pass to +0.06 ns, tree bound 0.10
143    correlator  6       eco        -0.000  0       +0.030  0 (grt)   0    23,575     0.464  no TopMetal1 reserve
144    correlator  6       eco        -0.069  -       +0.086  0 (grt)   0    23,321     0.465  quarter tree unbounded (175 ps)
145    quarter     6       sign-off   -       -       -       -         -    -          -      FAIL design (13 bench runs), rebuilt
146    quarter     6       sign-off   -       -       -       -         -    -          -      stopped for review finding M3
147    quarter     6       glob. rt.  -0.118  -0.276  -       1         -    -          -      sample judged from the pin register
148    both        6       eco        +0.066  0       +0.055  0 (grt)   0    29,496     0.548  run 143 again: DEFs byte for byte
149    quarter     6       sign-off   +0.065  0       +0.022  -         0    29,896     0.552  FAIL goals: 400 spares against 384
150    quarter     6       sign-off   +0.065  0       +0.022  -         0    29,896     0.552  SIGNOFF PASS (31 checks)
151    correlator  6       sign-off   0.000   0       +0.068  -         0    24,071     0.465  SIGNOFF PASS (31 checks), levels
152    flat        6       flat       -0.000  0       +0.065  -         -    -          -      flat and budget pass, margin +0.032
153    correlator  6       glob. rt.  -0.346  -       -       0         -    -          -      clk balanced: strip SRAM read short
154    correlator  6       glob. rt.  -0.306  -       -       0         -    -          -      clk pins within 0.10 ns: the same
155    both        6       eco        -0.000  0       +0.030  0 (grt)   0    -          -      run 143 again: DEFs byte for byte
156    both        6       release    +0.065  0       +0.022  -         0    -          -      clean 36f84d6, make signoff 38 min
157    both        6       ci         -       -       -       -         -    -          -      clean clone 36f84d6, .ci/run 7.3 min
158    both        6       antenna    -       -       -       -         0    -          -      strict antenna deck, 0 markers
159    correlator  6       eco        -0.000  0       -       0 (grt)   0    -          -      clk plan buf_4: legalized far, overshoot
160    correlator  6       eco        -0.000  0       +0.030  0 (grt)   0    23,576     0.464  buf_8 at u_quarter_1/clk: spread 0.054
161    both        6       sign-off   0.000   0       +0.068  -         0    24,072     0.465  make signoff: every step PASS
162    both        6       release    +0.065  0       +0.022  -         0    -          -      clean 34fa881, make signoff 44 min
163    correlator  6       antenna    -       -       -       -         0    -          -      strict antenna deck, 0 markers
164    both        6       ci         -       -       -       -         -    -          -      clean clone ada49d6, .ci/run 7.4 min
=====  ==========  ======  =========  ======  ======  ======  ========  ===  =========  =====  ========================================

Cells of a placed run count every instance but fill and taps. Run 002 had
-0.834 to -1.666 ns over three seeds. Runs 013 to 041 are recorded in
``007_first_pass.rst``, runs 042 to 068 in ``008_closure.rst``, runs 069 to
086 in ``009_release_1_1.rst``, runs 087 to 099 in ``010_release_1_2.rst``,
runs 100 to 119 in ``011_release_1_3.rst``, runs 120 to 138 in
``012_release_1_4.rst``, runs 139 to 158 in ``013_release_1_5.rst``, runs 159 to 164 in
``014_release_1_5_1.rst``. From run 071 on, the top's flow rows time
the quarters with their views held to the port budgets
(``009_release_1_1.rst``), so their WNS is the slack against the budget. The
WNS of an ``eco`` row is the ECO's own timing at the sign-off's slow-corner
capacitance; the other flow rows use the flow's extraction. The placed and
global-route WNS of -0.000 ns at the top is the exit lockup latches
borrowing. A flat row gives setup at the slow corner and hold at the fast
one, from ``make flat-timing``.
