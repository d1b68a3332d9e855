.. ===========================================================================
.. physical.rst : floorplan, budgets and flow of both levels
.. ===========================================================================

==============================================
Siddon Projector Cluster: Physical Design
==============================================

1 Design
========

The cluster is built in two levels on ASAP7. The projector tile
``proj_tile`` is hardened once and placed ``TILES`` times as a macro in the top
``proj_cluster``, which also holds 32 SRAM macros. Both levels run one
clock, ``clk``, at 937.5 ps. Setup is judged at SS and hold at SS and FF,
with 5% derates early and late on cells and nets, and 10% on the SRAMs,
whose only timing view is typical.

The flow is OpenROAD-flow-scripts driven by the project's Makefile. Each
stage saves its database under ``build/flow/LEVEL/VARIANT`` and reruns only
when the content of its inputs changes.

2 Timing Budgets between the Levels
===================================

Every tile port is registered inside the tile and again at the top, so each
path between the levels runs from a register on one side to a register on
the other. The cycle is split 60% outside the tile and 40% inside it. The
tile is therefore constrained with an input and output delay of
0.6 x 937.5 ps = 562.5 ps on every port, measured from the mean clock
arrival at the tile's registers. Inside the tile, a port register must
then meet its setup within the following time.

=========================================== ============
Item                                        Time (ps)
=========================================== ============
Period                                      937.5
Outside the tile (60%)                      562.5
Setup uncertainty                           30.0
Left for the tile's input wire and setup    345.0
=========================================== ============

The top owns the other 562.5 ps. It launches from its own register, drives
the wire across the channel or bank band and lands on the tile's pin, and
it must leave the tile's 375 ps untouched. The tile's timing view gives the
top its pin arcs, so the top's own timing checks that share.

In shift mode the tile's scan ports join the top's ports through wire
alone. The top gives its ports 3 ns in shift mode, and the tile keeps the
same split of the 10 ns shift period, 6 ns outside the tile.

The top's own ports follow the locked limits: 420 ps on the streams, reset
and scan ports and 470 ps on the crossing bus, both from the mean clock
arrival at the top's registers.

3 Floorplan
===========

3.1 Tile
--------

The tile's core is sized from the area of its scan netlist at 56%
utilization, long edge west to east. The specification's 58% holds within
three points for the placed and for the routed tile, and the tree, repair
and hold buffers add 4 to 5 points: a core sized at 58% gave 62.3% routed
(sources 522131b), one at 54% gave 53.5% placed and 58.1% routed (commit
5fd2b62). Its pins lie by edge as follows.

========== ====== ===========================================================
Edge       Layer  Ports
========== ====== ===========================================================
north      M5     ``cfg_*``, ``evt_valid``, ``evt_data``, ``evt_credit``,
                  ``tile_busy``
south      M5     ``req_*`` in the west half; ``clk``, ``rst_n``, ``scan_en``
                  at the middle; ``req_credit``, ``ret_*`` in the east half
west       M4     ``scan_in``, one at the middle of each chain's band
east       M4     ``scan_out``, one at the middle of each chain's band
========== ====== ===========================================================

The clock, reset and scan enable sit at the middle of the crossbar edge,
which faces the bank band in both tile rows, where the top's clock and
reset trunks run. The power grid has M1 and M2 rails and M5 straps on a
4.32 um pitch, which are the tile's supply pins.

3.2 Top
-------

The top is laid out in five bands from north to south. The die follows
from the tile's size, with 10 um channels between tiles and 5 um side
margins that hold the outer tiles' scan pins.

=============== ============ ==================================================
Band            Height (um)  Content
=============== ============ ==================================================
north strip     24.3         crossing-bus stages at an eighth and seven eighths
                             of the width, event delivery to the north row
north tile row  tile         first half of the tiles by index, in R0
bank band       170.1        crossbar strips north and south, 16 bank columns
south tile row  tile         second half of the tiles, in MX
south strip     14.04        stream ports, dispatcher, clock and reset entry
=============== ============ ==================================================

Each bank column has the width of the die divided by 16. Its ratio SRAM
sits at the column's east end on the south, its image SRAM above it, and
the pins of both, on their west edges, face the column's own logic. A
4 um strip west of each SRAM's halo is kept free of cells for hold buffers
on its inputs, and hold repair must release it.
Channels and side margins in the tile rows carry no cells, and no row lies
within 3 um above or below a macro, since the core grid's M5 straps stop
at the tile grid's 2 um halo and rows nearer the tiles were fed from the
channels alone (``runs/top_closure.rst`` section 14.2).

The crossing bus enters on M6 on the west edge beside the north tile row
and leaves on the east edge. The streams, clock, reset and scan enable lie
on the south edge on M5. The output stream's pins stand 0.384 um apart,
centred on the channel east of the middle tile column below the unload,
with ``m_axis_tready`` and the other handshake pins at their west end
(``runs/top_closure.rst`` section 13.5). The scan ports lie on M7: each tile chain's pair
in the channels beside its tile, on the north edge for the north row and on
the south edge for the south row, and the top's own chains across the south
edge. From the south edge, a north tile's scan input had missed the
functional clock by 159.5 ps across the bank band.

The grid has M1 and M2 rails, M5 straps in the cell areas and over the
SRAMs, and an M8 and M9 mesh joined to M5 by via stacks, with no straps on
M6 or M7. M9 straps lie under the bumps, VDD at x = 29.2 + 50 i and VSS 25 um
east of it, and M8 straps follow the same pattern north. Two more sets of
straps on both layers, a third and two thirds of the 50 um pitch on, give
each rail a strap every 16.7 um, with the rails alternating every 8.3 um,
so no cell lies more than 8.3 um of M5 from its rail's mesh. A single
second set 12.5 um on had left each rail's straps in pairs 37.5 um apart,
with the worst drop midway. Each via stack from M5 to
M8 has at most seven cuts a column, so that its M6 and M7 pads stay under
M6's largest width.

The top's global placer counts one site more on both sides of each cell
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``), since detailed routing's first
pass had left half its violations on M2, the cells' pin layer. The
legaliser keeps no padding: with it, the tree step's own legalisation,
which runs at the stock reach, could not place its buffers (DPL-0036).
Global routing reads its layer derating from
``flow/proj_cluster/grt.tcl`` (M2 and M3 by 25%, M4 by 15%, M5 to M7 by
10%), apart from the placer's in ``flow/proj_cluster/fastroute.tcl``, so
that it can change without placing the top again. Detailed routing writes
its violations after every iteration and runs on 14 threads
(``ROUTE_CORES``), the other stages on 8.

``make top-grt-repair`` repairs the top at global routing, ahead of
detailed routing (``flow/proj_cluster/grt_repair.tcl``, reading the flow's
global route, kept as ``5_1_grt_flow.odb``, and writing the
``5_1_grt.odb`` that detailed routing reads). It first edits the clock
tree (``flow/proj_cluster/clock_trim.tcl``), from the offsets on
global-route parasitics and without derates: delay buffers (BUFx12) ahead
of the crossing bus spine, as many as bring the stages nearest 10 ps ahead
of the registers' mean at the worse corner, and one to four beside each
tile's clock pin, as many as bring the tile nearest the mean; and for each
clock net that ``flow/proj_cluster/clock_slew.tcl`` finds over 57 ps at TT
on global-route parasitics, it moves an SRAM's buffer beside the SRAM's
clock pin, moves the buffer of a leaf whose loads lie within 40 um to
their centre, or splits a wider leaf in two with a buffer at each far
half. Then, with both corners loaded, it mends slew (20% margin), then
setup (10 ps) and hold (12 ps). The HB1xp67 to HB4xp67 delay cells and the
scan flops SDFHx1 to SDFHx4, which the flow's list of barred cells
otherwise keeps out, are free to it, so that a weak flop on a critical
path can be sized. After the
edits and after each repair the detailed placer legalises the new cells
and an incremental global route routes the changed nets
(``runs/top_closure.rst`` section 12). A whole global route of the
repaired database follows, and up to two more rounds of slew, setup and
hold repair, each ending with a whole global route, run while setup or
hold is below zero or a pin is over the slew limit; a last slew and hold
repair follows the last whole route. Then each scan input whose capture
register is clocked more than 30 ps after its launch register, with hold
below 45 ps and setup above 150 ps, gets an HB1xp67 ahead of it
(``flow/proj_cluster/si_hold.tcl``, up to three passes). Throughout, the
tile view's arcs, which are its late arcs, take an early derate of
0.95 / 1.05 on the tile's cell and the constraints' late derate
(``flow/proj_cluster/tile_view.tcl``, ``runs/top_closure.rst`` section
16.1). The routed top of record was repaired with a late derate of 1.0 on
the tile's cell instead, from a reading of the views as derated that
section 16.1 corrects.

``make top-eco`` repairs the routed top on its extraction
(``flow/proj_cluster/eco_route.tcl``), with the slow, typical and fast
corners loaded. Its clock edits (``clock_trim.tcl`` on the extraction)
aim at the register mean itself: delay buffers at the crossing bus
spine's start, after a buffer ahead of the registers that a split leaf
left on the leaf itself, so that each row's registers sit behind the same
number of buffers; delay buffers beside each tile pin by the tile's
measured mean insertion (``make clock-skew-tile``); a buffer midway on the
input net of each clock driver whose port registers lie more than 35 ps
after the mean, or delay buffers ahead of one whose port registers lie
more than 35 ps before it; and the clock nets over the TT slew target.
Then come slew repair, a BUFx2 in place of each hold cell on a failing
setup path whose hold slack at its output exceeds its own early delay by
the hold margin, setup repair, and hold repair at all three corners. The
cells that the repair leaves alone are locked while the new and resized
ones are legalised, and every signal net is then routed again from a
whole global route: with the old wires in place, detailed routing of the
touched nets twice met a pin of an untouched scan flop without an access
point and stopped (``DRT-1231``, ``runs/top_closure.rst`` section 16.3).
The timer drops the extraction of every net whose pins change, so these
nets are timed without wire until they are routed. Its result is the fill
step's database of the flow variant ``eco``. The stage's inputs are the
routed top's database and extraction, the tile's views and its measured
insertion, so it runs again whenever the routed top changes; ``make
top-final`` builds the routed top first. Its routed result timed worse
than the top it repaired (``runs/top_closure.rst`` section 16.4), so it is
not part of ``make signoff``.

3.3 Top Clock Tree
------------------

The tree builder serves the top's registers and clock gates only. The
tiles, the SRAMs and the two crossing-bus stages leave the clock net
before it runs (``flow/proj_cluster/clock.tcl``), and the tree step's
hook (``flow/proj_cluster/eco.tcl``) joins them afterwards in this order.

1. Three delay buffers go below the tree's first branching net (the split
   net), so that the registers come later while branches that start above
   them can reach the far tiles in time.
2. Each tile pin gets a chain of buffers, one every 100 um, from the tree
   net that places the tile's registers (its pin plus the insertion delay
   of its timing view) nearest the registers' mean at SS and FF.
3. The crossing-bus stages get a spine of their own
   (``crossing_clock.tcl``). Each row of 48 registers has a leaf buffer,
   the twelve leaves hang on one net midway between the stages, and a
   spine of buffers joins that net to the split net. Delay buffers at the
   spine's start then bring the rows to about 10 ps before the mean. On
   the tree they came 48 to 124 ps after it, at the far end of the tree.
4. Each clock gate whose registers lie more than 15 ps from the mean is
   moved, outer gates first (``balance.tcl``): delay buffers go ahead of
   an early gate, and a gate more than 25 ps late moves up one level.
5. Each SRAM joins its bank's gated net through a buffer beside its clock
   pin, with delay buffers ahead of that buffer, so that it is clocked 30
   to 60 ps before the registers that launch its inputs where the gated
   tree's depth allows (``sram_clock.tcl``). Joined to a tree net
   directly, the pin's wire took 20 to 130 ps.

At the top, the tree step then stitches its own scan chains again by
clock leaf (``scan_reorder.tcl``, see section 4), and its timing repair
follows, on both corners.

4 Scan
======

Flip-flops are mapped to DFFHQN and swapped for SDFH by
``flow/scan_swap.tcl`` before the floorplan. After global placement
``flow/scan_stitch.tcl`` stitches chains by location: the tile's six chains
each run west to east through one horizontal band, and the top's own chains
each run north and back through one vertical stripe. SDFH has only
QN, so every chain inverts at each flop.

At the top, the chains are stitched again after the clock tree
(``flow/proj_cluster/scan_reorder.tcl``), since neighbours by location
often sit on different clock leaves, and a link from QN to SI across
leaves needs hold buffers. Each chain keeps its ports and its flops. Its
flops are grouped by clock leaf, the walk goes from leaf to nearest leaf
(a change of clock gate counted as 20 um more), and each leaf's flops
follow a nearest-neighbour walk. The walk starts at the chain's ports, whose
``scan_in`` and ``scan_out`` lie together on the south edge, and is
stitched in reverse, so that the last flop, whose output path to
``scan_out`` has the 420 ps port budget in functional mode, sits by its
port. The step stops unless every chain then
walks from its ``scan_in`` to its own ``scan_out`` through the planned
flops.

5 Own Checks
============

The targets that sign-off does not judge, and the timing of both levels
together, are held by the project's own scripts under ``scripts/``. Each
prints one PASS or FAIL line, and a check that cannot run, finds nothing to
measure or meets a line it cannot read fails. By default they read the
routed databases, netlists and SPEF files of both levels. With ``PLACED=1``
they read the placed databases with placement estimates instead, and any
input can be named on make's command line. The checks are listed in the
following table. The key stands in ``signoff/pending`` while a check fails.

=============== ===================== ====================================================
Key             Make target           Limit
=============== ===================== ====================================================
``floorplan``   ``floorplan-tile``,   tile utilization 58% within three points, pins by
                ``floorplan-top``     edge and layer, tiles in two rows with channels of at
                                      most 10 um, macro orientation, scan chains, layers
``slvt_share``  ``slvt-tile``,        SLVT cells at most 28% of each level's cells
                ``slvt-top``
``clock_skew``  ``clock-skew-tile``,  every tile's registers within 5% of the period of
                ``clock-skew-top``    the top's registers, and every SRAM clocked 30 to
                                      60 ps ahead of the registers that launch its inputs,
                                      at SS and FF
``stage_slack`` ``stage-slack``       worst setup slacks of ``tof_s1`` to ``tof_s10`` at SS
                                      within 110 ps of each other
``flat_timing`` ``flat-timing``       setup and hold slack not negative at SS and FF, with
                                      every tile timed from its netlist and parasitics
``ir_split``    ``ir-split``          tile and top static drop together at most 3% on each
                                      rail, from the levels' sign-off reports
=============== ===================== ====================================================

``make check-tile`` and ``make check-top`` run the checks of one level.
``make check-faults`` plants one fault for each check in a copy of its input
and passes only when every check fails on it with the expected line. The
clock faults need a database with a built tree.

The SLVT share counts every standard cell with a logic function, clock and
repair buffers and tie cells included, and leaves out fill, decap, tap and
end-cap cells, SRAMs and tiles. Clock arrivals are those of the rising edge
at each flip-flop's clock pin, midway between the early and the late
arrival, without derates. A tile's registers are taken to lie at the
arrival at its clock pin plus the mean insertion that the tile's own check
measures at the same corner. An SRAM's registers are the flip-flops in the
fan-in of its data, address and control inputs, and their mean arrival
counts.

Flat timing reads the top's functional constraints with the tile instances
linked to the tile's netlist. Its port budgets are then measured from the
mean arrival at all registers, tiles' included. Every endpoint's worst
path is counted as inside one tile, inside the top, or across a tile's
boundary, and the worst paths across a boundary are listed. The IR-drop
check adds the drops that the two levels' sign-off runs report for each
rail, since the tile's supply pins sit at the top's drop.
