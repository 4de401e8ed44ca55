.. ===========================================================================
.. 002_placement.rst : quarter routability at placement
.. ===========================================================================

Runs 004 to 007: quarter routability
====================================

Runs 005 and 006 met the placed-timing target (WNS +0.85 and +0.77 ns after
repair), but the quarter's global route overflowed by anywhere from 8 to
1,418 tracks on nearly the same netlist (run 006: 1,159 tracks, 5.3% of the
die over 100%), always 60 to 130 um under the middle of the north edge.

Cause
-----

The congestion was horizontal (Metal3 598, Metal5 546 tracks, vertical 15)
and sat on the gcell columns of the TopMetal1 straps, whose via stacks take
about four of 27 horizontal tracks a gcell. The placement showed why the
demand was there. The hit registers were not under their columns: column 13
sat near x = 430 um instead of 1,335 um, and 357 of 480 hit input buffers
were more than 100 um from their pins.

::

    hit[298]  pin x = 1837.4  ->  input1272 at x = 1368.0

The mask, clustering and merge logic followed the hit registers, and their
wires ran along the edge through the middle. Setting the clock nets' weight
to 0, or cutting every flip-flop's clock pin during global placement, did not
change the fold (1,159 and 1,765 tracks), so the placer drew the global
arrangement anew for each netlist.

Fix
---

Before global placement, every hit register is fixed under its pin with its
mask register beside it, in the ten rows below the pins, and every other port
register and both reset synchronizer stages in the next six rows. The reset
nets are held during global placement, because the placer's own repair had
strung the reset release into chains of 70 to 80 buffers (recovery -1.10 ns
in one of three seeds), and released after it. The outline is sized for 52%
after placement with a measured growth of 7%.

Fixing the merged flags under their columns as well (476 tracks) or the slot
encoder at the middle (6,295 and 15,641 tracks) made the congestion worse,
since the encoder gathers all 720 flag bits wherever it stands.

Result
------

The following table compares the run before and after the fix.

==================  ===================  ====================
Figure              Run 006 (S = 8)      Run 007 (S = 6)
==================  ===================  ====================
WNS after repair    +0.765 ns            +0.493 ns
Hold                +0.063 ns            +0.058 ns
Utilization         0.540                0.524
Overflow            1,159 (5.3% > 100%)  16 (0.4% > 100%)
==================  ===================  ====================

The 16 tracks left are single tracks on strap columns over the SRAMs; the
router reports free tracks beside all of them. Detailed routing was not run
in these runs.
