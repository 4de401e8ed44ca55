.. ===========================================================================
.. 001_first_synthesis.rst : first synthesis count and slot setting
.. ===========================================================================

Run 001: first synthesis of the quarter
=======================================

The quarter was synthesized at the slow corner with its functional
constraints and plain flip-flops, at three slot counts, to set
``CENTROID_SLOTS`` against the planned 18,500 cells.

====  ======  =========  =========================
S     Cells   Registers  Cell area (um2), no SRAM
====  ======  =========  =========================
6     22,307  3,223      333,500
8     26,076  3,443      378,100
12    34,727  3,883      472,800
====  ======  =========  =========================

The hierarchical run at S = 8 (27,797 cells) split as follows.

=====================  ======  =====
Module                 Cells   Flops
=====================  ======  =====
slot_encoder           5,971   441
stub_select            5,032   304
correlation_array      4,438   320
row_cluster (x16)      3,921   0
z_merge                3,522   720
quarter_config         1,713   643
slot_hold              1,303   169
l1_buffer              639     166
hit_capture            545     544
quarter (own)          519     95
ring_node              187     37
=====================  ======  =====

About 13,500 cells do not depend on S (hit capture, mask and configuration,
row clustering, z merge), so no slot count in the accepted range of 6 to 12
reaches 18,500. S = 6 comes nearest and was set in ``correlator_pkg``.

The top's own logic, with the quarters as black boxes, counted 11,273 cells
at S = 6 (12,285 at S = 8) against the planned 13,000; the derandomizer's
six frames take 4,356 of them (2,062 flip-flops).

Decision: S = 6. The frame shrinks to 26 words, and the specification's
figures (sections 1, 5.5, 9.2 and 9.3) were redone at S = 6.
