.. ===========================================================================
.. 004_routing.rst : clock trees, routing and GDS of both levels
.. ===========================================================================

Runs 008 and 009: clock trees, routing and GDS
==============================================

Both levels were taken from placement through the clock tree, global and
detailed routing, fill, the final database and the GDS, with a database and
a DEF saved at each stage. Timing below is at the slow corner for setup and
the fast corner for hold, with propagated clocks; the final stage uses the
flow's nominal extraction.

Quarter clock tree
------------------

The quarter's tree (3,186 ``clk`` registers, 39 on ``ring_clk``) was built
with three buffer distances. The tool's own builder kept the fanout limit of
8 without a distance, and a distance only lengthened the trunk.

====================  =======  ==================  =======  ======
Buffer distance       Depth    Latency slow (ns)   Buffers  Skew
====================  =======  ==================  =======  ======
160 um                20-27    1.86-1.93           933      71 ps
400 um                10-11    1.64-1.72           647      76 ps
none (kept)           7-8      1.32-1.43           560      102 ps
====================  =======  ==================  =======  ======

Global route
------------

The quarter's map showed single horizontal tracks over capacity in the band
of hit and port registers, on the gcell columns of the TopMetal1 straps whose
via stacks cut Metal3 and Metal5, and above the east SRAM. A Metal3
adjustment of 0.25 and TopMetal1 straps at 100.8 um instead of 50.4 um (half
the via stacks) brought it from 27-44 tracks to 3-22, which move from run to
run, each on an edge where the router reports free tracks. Detailed routing
was started past the zero-overflow gate (``ROUTE_OVERFLOW_LIMIT=22`` on the
command line) and routed with no marker. The gate itself is unchanged, and
the overflow is an open item.

Wire estimates
--------------

With the platform's per-layer RC alone, global route gave WNS +0.354 ns and
extraction -0.736 ns, on the quarter's configuration read mux:

::

    rebuffer7857/Y (sg13g2_inv_1)  0.195 pF  slew 1.220  delay 1.046
    _19486_/Y (sg13g2_nor2_1)      0.211 pF  slew 2.678  delay 2.474

The estimates now follow the extraction rules from the clock tree on, and
repair buffers those nets.

Top clock
---------

The stock tree builder, given the quarters' latencies from their views,
clocked ``u_quarter_0`` 0.5 ns ahead of the other three. With the skew
bounded to 0.15 ns the four quarter clock pins lie within 0.15 ns (1.87 to
2.02 ns slow), the quarters' registers 0.17 to 0.32 ns ahead of the top's own
(mean 3.61 ns slow). The port budgets count from the mean arrival at the port
registers, so the 3.6 ns of insertion delay does not reach the 3.3 ns output
budgets of the east lanes.

Results
-------

The following table gives the second layout of both levels.

==========  =====  ========  ======  ========  ===  ======  =====
Level       Stage  WNS ns    Hold    Overflow  DRC  Cells   Util
==========  =====  ========  ======  ========  ===  ======  =====
quarter     cts    +0.503    +0.095  -         -    28,723  0.539
quarter     grt    +0.533    +0.104  22        -    28,865  0.540
quarter     final  +0.569    +0.097  -         0    28,867  0.540
correlator  cts    +0.513    +0.099  -         -    18,502  0.460
correlator  grt    +0.583    +0.105  4         -    18,858  0.460
correlator  final  +0.567    +0.087  -         0    18,883  0.460
==========  =====  ========  ======  ========  ===  ======  =====

TNS was 0 and no antenna violation was left at every stage. The sign-off
times the slow corner with 12% more wire capacitance than the flow's nominal
extraction, so the quarter's first sign-off read -0.178 ns on the
configuration read path (``u_ring_node.address[4]`` to
``u_config.u_port.read_data[7]``), and the second layout, with a setup
margin of 0.3 ns in the flow, -0.088 ns (a partial sign-off run). The top's
partial run read -0.389 ns on ``phase_launch[0]`` to
``u_quarter_0/crossing_phase[0]``, the longest broadcast hop. In the
``shift`` mode the top misses recovery by 2.15 ns on 1,430 endpoints, from
``rst_n`` through the test bypass, because the flow repairs only the
functional constraints. The whole sign-off of the top was not run.
