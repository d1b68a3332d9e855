.. ===========================================================================
.. top_route.rst : first routed top, from floorplan to sign-off
.. ===========================================================================

===================================
Run: First Routed Top
===================================

1 Congestion of the First Floorplan
===================================

The top's global routing of record (``top_clock_tree.rst`` section 4) had
8,431 overflowing gcells at its fifth extra iteration. Of these, 2,105 lay
in the north strip and 5,376 over the north tiles, all west to east. The
nets there were the north row's event and configuration words
(``north_evt_data``, ``north_cfg_data``), their repair buffers and the
crossing bus. The strip's cells took only 12% of its area, so routing and
not placement filled it: a tile blocks M1 to M5, and over the tiles only
M6 runs west to east.

The north strip was doubled to 24.3 um (commit ``d3f6721``). The die grew
to 520.722 x 379.080 um with the rebuilt tile of 94.134 x 85.294 um. On the
same flow otherwise, the next global routing had 2,851 overflowing gcells at
its fifth iteration, 723 at its tenth and 651 at its fifteenth, now almost
all west to east in the bank band's middle columns (x from 227 to 292 um).
It was stopped at the 19th iteration. The flow's derating of every layer by
a quarter is meant for pin access; M4 to M7 carry the crossbar trunks and
the long wires across the band and reach few pins. With M4 derated by 15%
and M5 to M7 by 10% (``flow/proj_cluster/fastroute.tcl``), the next run had
166 overflowing gcells at the fifth iteration and 13 at the tenth, and
converged after 12 iterations in 10 min 34 s.

The same change put the scan ports of the north row's tile chains on the
north edge. From the south edge, a north tile's scan input had missed the
functional clock by 159.5 ps across the bank band.

2 Clock Tree Trials
===================

Four settings of the tree builder ran on the placed top of record in a
scratch folder, each stopped right after the tree, to read the registers'
clock arrival at SS with placement parasitics.

=================================== ================= ============ ==================
Setting                             Registers (ps)    Tile pins    Hold misses
=================================== ================= ============ ==================
flow's (record)                     760.5 to 979.0    356 to 428   5,762 endpoints
``-balance_levels``                 760.5 to 979.0    356 to 428   not read
``-no_insertion_delay``             475.6 to 812.8    482 to 558   7,359 endpoints
tiles taken off the tree            524.2 to 700.6    off the tree not read
=================================== ================= ============ ==================

``-balance_levels`` built the same tree. Without insertion delays the
gated branches are not matched to the free ones, and the spread widened
to 337 ps. With the tiles off the tree, the registers arrived about 240 ps
earlier, but a tap for each tile then had to be found. The tree's nets
within 60 um of a tile's clock pin arrive late: hung on the best of them,
the tiles' registers came from 88 ps before to 454 ps after the top's
mean at SS. The flow therefore keeps the tiles on the tree. The spread of the registers
lies within each depth of clock gates (782 to 922 ps for the 5,806 free
registers, 760 to 975 ps for the 9,121 behind one gate), not between them.

3 Clock Tree and Repair
=======================

The top then ran from synthesis of sources ``522131b`` with the signed-off
tile's views (``tile_signoff.rst`` section 6), by ``make top-grt`` on 8
threads. The tree builder left no clock pin open (``FLW-0963``). The
repair after the tree inserted 12,913 hold buffers. The project's report
of the tree (``make top-cts``, slow corner, placement parasitics,
propagated clock) gives the following figures.

=========================== ==================================
Figure                      After the tree and repair
=========================== ==================================
setup WNS                   -125.0 ps
setup TNS                   -10,977.8 ps, 368 endpoints
hold WNS at SS              -146.9 ps
hold TNS at SS              -67,484.3 ps, 1,597 endpoints
hold buffers                12,913
=========================== ==================================

The worst setup paths are the crossing bus's second stage to its output
ports (-125.0 ps), the north row's event delivery to the tiles (-114.6 ps
over 171 um), the crossing bus from stage 1 to stage 2 (-88.0 ps over
175 um), the bank gates' enables from ``u_control.state`` (-58.1 ps) and
the south row's delivery (-51.6 ps).

``make clock-skew-top PLACED=1`` on ``4_cts.odb`` puts the registers at
696.2 to 990.4 ps at SS (mean 810.3 ps), the tiles' registers 11.7 to
84.3 ps before that mean (six of ten beyond the check's 46.9 ps), and 27 of
the 32 SRAMs outside the window of 30 to 60 ps ahead of their registers
(24 at FF). On ``3_place.odb`` the scan shift simulation passes through all
80 chains (``make scan-shift-top``) and SLVT cells are 7.1%.

Flat timing of both netlists (``make flat-timing PLACED=1`` with the
signed-off tile's netlist and SPEF, the placed top's estimates and an
ideal clock) gives the paths between the levels +191.0 ps of setup and
+71.4 ps of hold at SS (+348.5 and +31.6 ps at FF), the tiles +59.6 and
+39.5 ps, and the top's own paths -126.1 ps of setup at 137 endpoints and
-11.5 ps of hold at SS (-10.8 ps at FF).

The flow's repair on global-route parasitics then ran for 23 minutes of
slew repair (1,133 buffers in 755 nets) and, in its hold repair, mended
about 24 of 7,927 endpoints a minute. It was stopped, and the top now
skips it (``SKIP_INCREMENTAL_REPAIR``, commit ``9a51fee``).

4 Detailed Routing
==================

``make top-final`` then ran global routing again without that repair (no
overflow, 8 min 50 s) and began detailed routing on 8 threads at 20:10.
The project's report at global routing (``grt_timing.rpt``, slow corner,
global-route parasitics) gives -172.0 ps setup, worst on the crossing bus
from stage 1 to stage 2 over 174 um, and -197.3 ps hold at 1,801
endpoints. Detailed routing's first pass ended with 42,405 violations
after 44 min 51 s, most of them on M2 (9,294 end-of-line keep-outs, 5,892
rechecks, 3,693 shorts) and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1710      0    466      0    346      0     40      0     72      0      1
   Metal Spacing      629   1036      0   2142      0   1020      0    417      0    348      0     11
   Recheck             22   5892      0   3997      0   1604      0    795      0    379      0    159
   Short                0   3693    194   1209     31   1108     50    363      6    184     26     76
   eolKeepOut           0   9294      0   1609      0   1817      0    243      0    109      0     24

Its second pass stood at 33,538 violations at 20% after 19 minutes, so
detailed routing would not end within the session, and the GDS and the
top's sign-off run could not follow it. The run stops with the session.

5 Next Steps
============

Detailed routing is bound by M2 and M3, the layers of the cells' pins.
Where its violations lie was not read, since the router writes its
markers only at its end. A map of the cells of ``5_1_grt.odb`` in bins of
40 x 20 um shows the densest bins in the crossbar strips along the bank
band's south and north edges (y from 100 to 120 um and 240 to 280 um)
between x = 120 and 360 um, with cells on 24 to 45% of each bin's area.
Hold buffers take 0.5 to 3.1% of those bins, so they are not what crowds
them; the crossbar's ingress and return logic is, and the next run should
spread it along the strips. The hold misses come from the spread of the registers'
clock arrival within each depth of clock gates (section 2), from the port
budgets with no minimum delay (283 crossing-bus and 128 stream inputs) and
from the tiles, whose registers arrive about 90 ps before the top's mean.
The next top run needs a lower cell density in the crossbar strips, fewer
hold buffers (a tighter register tree or tile taps on a trunk of their
own), the crossing bus's stage 1 to 2 wire buffered, and a detailed route
started only once these are judged at global routing.
