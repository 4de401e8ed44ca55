.. ===========================================================================
.. 005_eco.rst : quarter rebuild and setup ECO
.. ===========================================================================

Runs 010 and 011: quarter rebuild and setup ECO
===============================================

The quarter was rebuilt on the RTL whose ring reply registers hold still
during a core reset (run 010), and its last setup miss was closed by a
scripted ECO on the routed database (run 011, ``make eco-quarter``).

Rebuild
-------

The global route overflowed by 51 tracks, every edge with free tracks
beside it, so detailed routing was started with ``ROUTE_OVERFLOW_LIMIT=51``
on the command line; it routed with no marker and no antenna violation. The
gate's default stays at 0, and the overflow stays an open item.

=====  ========  ======  ========  ===  ======  =====
Stage  WNS ns    Hold    Overflow  DRC  Cells   Util
=====  ========  ======  ========  ===  ======  =====
cts    +0.522    +0.094  -         -    29,174  0.541
grt    +0.555    +0.088  51        -    29,297  0.541
final  +0.537    +0.090  -         0    29,297  0.541
=====  ========  ======  ========  ===  ======  =====

The flow's figures use nominal extraction. The sign-off's slow corner, with
12% more wire capacitance, read two misses on the configuration read path:

::

    setup func and shift slow -0.139 ns, 2 ends, TNS -0.204
      u_ring_node.address[0] -> u_config.u_port.read_data[0]  -0.139
      u_ring_node.write      -> u_config.u_port.read_data[7]  -0.065
    rebuffer4972/X (sg13g2_buf_2)  396 fF  slew 1.245  delay 0.858
    rebuffer9669/X (sg13g2_buf_2)  251 fF  slew 0.658  delay 0.602

ECO
---

The ECO reads the final database, extracts it with the technology LEF's cut
resistances, scales the wire capacitance by 1.12 as the sign-off's slow
corner does, and finds every endpoint under +0.05 ns. On the worst path to
each it tries every driver at each larger equivalent cell and keeps the
change that gains most, until the endpoint meets the target. The changed
cells are legalized with every other cell locked, their nets' wires are
removed and routed again incrementally, and the fill, final report and GDS
follow.

==============  ================  ======  ======================================
Cell            Change            Load    Endpoint
==============  ================  ======  ======================================
rebuffer4972    buf_2 -> buf_8    393 fF  read_data[0], -0.144 -> +0.587 ns
_20235_         nor2_1 -> nor2_2  143 fF  read_data[7], -0.089 -> +0.451 ns
==============  ================  ======  ======================================

Five nets were routed again, with no marker and no antenna violation.

Result
------

The following table gives the sign-off's figures (``--only slack,electrical``)
before and after the ECO.

=============  ==========  ============  ======  ==========
Layout         Setup slow  Failing ends  Hold    Electrical
=============  ==========  ============  ======  ==========
final (010)    -0.139 ns   2             +0.047  19 of 19
eco (011)      +0.097 ns   0             +0.048  19 of 19
=============  ==========  ============  ======  ==========

Placement, antenna and routing also pass on the ECO layout. The quarter's
views still come from the layout before the ECO, whose only difference is
two drive strengths.
