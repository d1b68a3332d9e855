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

6 Second Run: Padded Placement
==============================

The build folder was empty at the start of this run, so the tile was
built again from sources ``522131b`` by ``make tile-abstract`` on 8
threads: synthesis to views in 1 h 23 min, 54 minutes of it in detailed
routing. Its final reports repeat the signed-off figures: setup +39.7 ps
at SS and hold +7.8 ps at FF.

The top then ran from synthesis (62,931 cells) by ``make top-grt`` on 8
threads with one change of flow (commit ``910bdb0``): the global placer
pads each cell by a site on both sides, against the M2 violations of
section 4. The same padding in the legaliser stopped the tree step's own
legalisation (``DPL-0036`` on clock and repair buffers, in a trial on a
scratch copy), so the legaliser keeps none. Synthesis to placement took
18 minutes, the tree and its repair 9 min 31 s.

6.1 Clock Tree
--------------

A trial of the tree alone on the same placement, on 4 threads in a scratch
folder with the flow's settings, built the same tree as the flow (same
buffer names on the paths read) and gives its shape before repair:

============================ =========================================
Sinks at SS, placement RC    Clock arrival (ps)
============================ =========================================
top registers (18,233)       771.2 (5th percentile) to 887.7 (95th),
                             943.9 at most, mean 824.0
clock gates' inputs (308)    543.0 to 800.6, mean 725.3
tile clock pins (10)         369.8 to 419.3, mean 400.0
============================ =========================================

The path to the latest register (``u_xbus.bus_out[234]``, in the north
strip) shows where the time goes: two buffers from the clock port with
118 ps of slew, twelve delay buffers in a row (``delaybuf_307_clk`` to
``delaybuf_318_clk``, 265 ps) ahead of the root of the free registers'
tree, seven levels of that tree (about 400 ps), and two buffers that the
tree step's own wire repair put on its leaf net in the north strip, with
258 ps of slew at the second one. The delay chain holds the registers back
so that they meet the tiles, whose pins the tree reaches at 400 ps and
whose registers lie 351 ps behind them. The tree therefore cannot come
out shorter than the tiles' pins plus their own insertion, and its length
is what sets the spread.

The tree alone left 5,059 endpoints short of hold at SS or FF. Of the
3,765 violating paths read by group, the largest groups are the ingress
queues' entries, which have a clock gate each, fed from the ingress's
free registers (286 + 246 paths, down to -78.3 ps), the crossing bus's
input ports to stage 1 (284 paths, -193.8 ps; stage 1 lies in the north
strip at the tree's far end, while the ports' hold budget counts from the
mean arrival), entry to entry in each queue (215 + 181), the tiles'
outputs to the ingress registers (143, -162.6 ps; the tiles' registers
arrive about 73 ps ahead of the top's mean), and the stream input to its
beat register (128, -104.0 ps).

The repair after the tree (``flow/proj_cluster/eco.tcl``) then found 12,152
endpoints within the 12 ps margin at either corner, inserted 3,953 hold
buffers and stopped short of the rest (``RSZ-0064``). The project's report
of the tree (``make top-cts``, slow corner, placement parasitics):

=========================== ============================= ==================
Figure                      This run                      Section 3's run
=========================== ============================= ==================
setup WNS                   -90.7 ps                      -125.0 ps
setup TNS                   -15,851.9 ps, 440 endpoints   -10,977.8 ps, 368
hold WNS at SS              -166.0 ps                     -146.9 ps
hold TNS at SS              -67,196.6 ps, 1,491 endpoints -67,484.3 ps, 1,597
hold buffers                3,953                         12,913
=========================== ============================= ==================

``make clock-skew-top PLACED=1`` on ``4_cts.odb`` (placement estimates,
no derates) puts the registers at 743.8 to 1,042.1 ps at SS (mean 835.2 ps,
skew 298.2 ps) and 465.4 to 740.5 ps at FF, the tiles' registers 10.4 to
77.5 ps ahead of that mean at SS (eight of ten beyond the check's 46.9 ps;
four at FF), and 27 of the 32 SRAMs outside their window of 30 to 60 ps
ahead of their registers at both corners.

The worst setup paths are again the crossing bus: stage 2 to its output
ports (-90.7 ps; the stage's clock arrives at about 990 ps against the
mean of 824 ps that the output budget counts from) and stage 1 to stage 2
over 175 um (-62.6 ps).

6.2 Global Routing
------------------

Global routing converged after 9 extra iterations in 12 min 22 s on 8
threads with no overflow (60 overflowing gcells at the fifth). Usage of
the derated capacity: M2 26.6%, M3 23.6%, M4 26.7%, M5 11.4%, M6 27.3%,
M7 3.2%. The project's report there (``grt_timing.rpt``, slow corner,
global-route parasitics) gives -66.0 ps setup (245 endpoints), worst on
the crossing bus from stage 1 to stage 2 (175 um), and -145.4 ps hold at
1,019 endpoints.

Two trials of global routing alone on the same ``4_cts.odb`` (4 threads,
scratch folders, ``PRE_GLOBAL_ROUTE_TCL`` with other derating) tested
moving wires off M2 and M3, as the M2 violations of section 4 suggest:
with M2 at 50% and M3 at 40%, 446 gcells overflowed at the fifth extra
iteration; with 40% and 30%, 235, and the run had not converged after 13
iterations. Both were stopped, and the flow's 25% stays.

6.3 Detailed Routing
--------------------

``make top-final`` began detailed routing on the global route of
section 6.2 on 14 threads (``ROUTE_CORES``), with the router's markers
written after every pass. Pin access took 4 minutes. The passes:

====== ====================== ============ ==============
Pass   Kind                   Violations   Time
====== ====================== ============ ==============
0      first                  35,776       50 min 16 s
1      optimisation           6,017        58 min 48 s
2      optimisation           3,999        30 min 30 s
3      optimisation           265          17 min 36 s
4      optimisation           73           8 min 55 s
5      guides tiles           3            8 min 44 s
6      guides tiles           2            4 min 22 s
7      guides tiles           2            0 s
8      stubborn tiles         0            12 min 14 s
====== ====================== ============ ==============

Passes 1 to 5 ran beside the tile's repeated sign-off run and dry runs
of CI at lower priority, so their times are longer than the router's
alone. After pass 1, 5,671 of the 6,017 violations lay in the bank band,
most in its crossbar strips: 1,805 and 636 in the rows of 20 um bins from
y = 240 and 260 um (the north strip of the band), 958 and 338 from
y = 100 and 120 um (its south strip), worst between x = 220 and 340 um;
by layer M2 2,765, M3 1,663, M4 800, M1 316. The two violations left
after pass 7 lie on M6 at y = 260.3 um, a signal wire against a VSS via
stack between M5 and M8 (one spacing, one short with a leaf clock net of
an ingress queue entry). Pass 7 changed nothing.

Pass 8, the first on stubborn tiles, cleared both, and the router ended
with 0 violations after 3 h 11 min 34 s (33 h 50 min of processor time,
28.4 GB at most). The antenna check after it found no violation, so the
flow's antenna repair did not route again. The route stage took 3 h 18 min
32 s in all; the placed cells then cover 128,443 um2 (65% of the core with
the macros). ``runs/proj_cluster_routed.png`` is the routed database
(``5_route.odb``) drawn by ``flow/image.sh``; the wires crowd the bank
band's middle columns and its two crossbar strips.

6.4 Next Steps
--------------

1. ``make top-final`` from the routed database (fill, final report, GDS),
   then the top's whole sign-off run, flat timing with the routed top, the
   IR split and the routed picture.
2. The tree: the register tree waits 265 ps in a delay chain for the
   tiles, whose pins it reaches at 400 ps. A shorter path to the tile pins
   (a trunk of their own from the port) would let the registers' tree
   start earlier and shorten the common insertion, which sets both the
   spread and the OCV between branches; the ingress queues' gated entries
   come later than their free feeders and carry most hold misses.
3. The crossing bus: stage 2 to its ports and stage 1 to stage 2 are the
   worst setup paths; the stages sit at the tree's far end in the north
   strip.
4. The tile's weight pipeline (``tof_s10`` against ``tof_s4``) and its
   routed utilization, after which the top's views change.

7 Final Views and the Top's Sign-off Run
========================================

``make top-final`` ran from the routed database of section 6.3 on 8
threads in 23 minutes: fill 1 minute, the flow's final report 17 min
32 s, the GDS merge with the tile's layout 52 s, and the project's timing
reports at both corners (``final_timing_slow.rpt``, ``final_timing_fast.rpt``,
propagated clock, parasitics from ``6_final.spef``) 3 minutes. The picture
of ``6_final.odb`` drawn by ``flow/image.sh`` is byte for byte the same as
``runs/proj_cluster_routed.png`` (fill cells do not show at that scale),
so no second picture is committed.

The flow's own drop analysis in its final report gave 98% on VDD. Its
map shows the drop rising from the die's west and east edges towards the
middle: it feeds the grid from the top's supply pins on those edges, not
from bumps, so it is no measure of the grid; sign-off's ``ir`` check
reads the bump points of ``signoff/proj_cluster.power.toml``.

7.1 Sign-off Run
----------------

``signoff run signoff/proj_cluster.toml -j 12 --record`` (routed tile's
views, 1 h 13 min; ``runs/signoff.csv`` rows of ``proj_cluster``) ended
SIGNOFF FAIL with every check run. Nine groups passed outright (lock,
design, bench, coverage, mutants, sdc, constrained, exceptions, goals).
Fifteen more failed only on their rows in ``signoff/pending``, which
still said they could not run (gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, antenna, power, lvs, corners,
parasitics, levels, record); every other item in them passed, and the
rows are removed. The misses:

=========== ==================================================================
Group       Miss
=========== ==================================================================
size        58,385 cells, buffers and ties aside, against 51,000 (the
            pending row on the limit stands)
structure   ``s_axis_tlast`` unread; the Interface Specification (section
            4.3) leaves it unread on every beat, and the configuration now
            lists it under ``[[allow]]`` with that reason. ``--only
            structure`` then passed every item (117 s).
ir          error: the bump points lay on no wire. They were written from
            the floorplan of an earlier die, on which each rail's straps had
            the other phase; ``scripts/power_sources.tcl`` wrote them again
            from this run's ``2_floorplan.odb`` (the same points from
            ``6_final.odb``). The run of ``ir`` alone is below.
drc         634 M6.W.2 (maximum M6 width, 0.64 um) and 158 V7.M7.EN.1
            markers; the other classes are the stock cells' markers.
slack       setup -99.5 ps at SS (94 endpoints), output setup -69.9 ps
            (112 of 499 ports), hold -150.5 ps at SS (1,052 endpoints),
            -115.6 ps at TT (1,389), -99.8 ps at FF (2,316)
clocks      port skew 150.9 ps at SS against 46.9 (274 of 876 port
            registers), clock slew 114.9 ps at TT against 60 (112 of 18,223
            register clock pins)
electrical  514 pins over 0.32 ns of slew at SS, worst 0.516 ns (49 at TT,
            34 at FF)
=========== ==================================================================

The worst setup paths are those of section 6.1: the crossing bus from
stage 1 to stage 2 over 175 um (-99.5 ps), stage 2 to ``xbus_out``
(-69.9 ps; stage 2's clock arrives at 921 ps at SS against the
registers' mean of 770 ps, which is also the worst port skew), and the
crossing bus's inputs to stage 1 (-30.3 ps in the project's report). The
worst hold paths run from a ratio pair's ``unload_select`` into the
scan input of the next pair's ``pending_value`` (SS), and from a bank's
``word`` register into the scan input of a ratio pair's ``sram_address``
(FF). These are shift paths, timed in both modes: the chains are
stitched by location, and neighbours in a chain can sit on different
leaves of a tree with 242.6 ps of skew.

The DRC markers read lie on the grid's stacked vias from the M5 straps
up to the M8 straps (``via6_7`` and ``via7_8`` arrays of 21 cuts in one
column under the 1.6 um M8 strap). Their M6 shape is 54 nm by 1.536 um,
and M6 runs east to west, so that its extent north to south is a width
above the rule's 0.64 um; the V7 markers lie at the same stacks, on the
strap's edge. Not every stack of the grid is marked, and why those are
was not read. The tile's grid ends on M5, so the tile has no such stack.

``signoff run signoff/proj_cluster.toml -j 8 --only ir`` with the bump
points written again (25 min 14 s, its own folder): static drop 4.373% on
VDD (30.6 mV, at ``gen_bank[15]``'s image SRAM, x = 510 um) and 4.557% on
VSS (31.9 mV, at ``gen_bank[0]``'s image SRAM, x = 22 um), against 2%.
Both lie at the die's ends, about 30 um beyond the last M9 strap of
their rail (VDD straps at x = 29.2 to 479.2 um, VSS at 54.2 to 504.2 um
on the 520.7 um die). ``make ir-split`` with this run and the tile's:
4.539% and 4.739% in all, against 3.0% (FAIL).

The electrical misses: the worst pin read is fed by a placement buffer
on ``gen_ratio[3].u_ratio_pair.u_even.unload_select``, whose register
drives the OA22 cells of its pair's unload mux through placement
buffers; one of them (``place41222``, BUFx6f) drives 29 loads.

7.2 Own Checks on the Routed Top
--------------------------------

=============================== =========================================
Check                           Result
=============================== =========================================
``make check-top``: floorplan   PASS on ``6_final.odb``: pins, macros,
                                channels 9.978 um, 20 chains of 18,223
                                flops, layers
``make check-top``: SLVT        PASS, 7.0% (6,448 of 91,802 cells)
``make check-top``: clock skew  FAIL: registers 677.9 to 920.5 ps at SS
                                (mean 769.5, skew 242.6 ps), 416.5 to
                                614.4 ps at FF; tiles' registers 29.7 to
                                76.1 ps ahead of the mean at SS (6 of 10
                                beyond 46.9 ps, 2 of 10 at FF); 28 of 32
                                SRAMs at SS and 30 of 32 at FF outside 30
                                to 60 ps ahead of their registers
``make scan-shift-top`` on the  PASS: 20 top chains (18,223 flops, 911 or
final databases                 912 each) and 60 tile chains shift;
                                18,541 scan enable pins on ``scan_en``
``make flat-timing``            FAIL, see below
=============================== =========================================

Flat timing (both levels' ``6_final`` netlists and SPEF, ten copies of
the tile as netlists, 427,804 instances, propagated clock, no derates,
0 drivers unannotated):

========= ================= ================== =================== =========
Corner    Class             Setup ps (failing) Hold ps (failing)   Endpoints
========= ================= ================== =================== =========
SS        tiles             +42.9              +26.5               92,311
SS        top               -147.0 (300)       -168.5 (1,119)      40,262
SS        between levels    +79.9              -110.5 (262)        2,602
FF        tiles             +423.7             +7.3                92,314
FF        top               +13.2              -129.6 (2,289)      40,262
FF        between levels    +273.1             -101.1 (343)        2,599
========= ================= ================== =================== =========

The worst hold paths between the levels run from ``gen_tile[4]``'s
request port registers into its ingress queue at the top (-110.5 ps):
the tile's registers are clocked 69.5 ps ahead of the top's mean at SS.
Inside the tiles, hold at FF is +7.3 ps flat against +7.8 ps on the tile
alone.

8 Repair of the Routed Top: Trial
=================================

``make top-eco`` ran
``flow/proj_cluster/eco_route.tcl`` on the final database of section 7
with its extraction for both corners, on 14 threads, under the flow's
constraints (scan enable free, so the shift paths are timed too). Its
steps and figures:

=============================== ==========================================
Step                            Result
=============================== ==========================================
as routed                       setup -99.5 ps, hold -150.5 ps; 203 setup
                                and 2,351 hold endpoints below zero
slew repair, 20% margin         1,013 slew violations: 753 buffers in 834
                                nets, 257 cells resized
setup repair, 10 ps margin      273 endpoints: 1,004 cells resized (389
                                larger, 615 to a faster flavour), 1
                                buffer; ``RSZ-0062``, and ``RSZ-0075`` on
                                the drivers of ``u_xbus.first``
hold repair, 12 ps margin,      4,602 endpoints: 4,187 hold buffers;
HB1xp67 to HB4xp67 allowed      ``RSZ-0064``
after repair                    setup -39.4 ps (6 endpoints), hold
                                -22.2 ps (46), with the extraction for
                                unchanged nets and the resizer's estimates
                                for new ones
legalisation                    5,778 new or resized cells among the
                                locked rest, 1.3 um moved on average,
                                48.5 um at most; 11,193 nets lose their
                                wires
=============================== ==========================================

The repair took about 13 minutes, and a trial of it alone on 6 threads
gave the same figures. Detailed routing then took 14 minutes for pin
access and its preparation, and its first pass walks the whole die: it
stood at 1,792 violations at 10% and 8,191 at 20% after 12 min 25 s, with
28.8 GB in use. At that rate the first pass alone would have taken about
an hour, and the route of section 6.3 needed 2 h 21 min more after its
first pass, so the run could not end with a final report and a sign-off
run within this session and was stopped. No repaired database, GDS or
sign-off figure exists; the figures above are the resizer's own.

What it shows: slew repair on the extraction mends the 514 pins of
section 7.1 with 753 buffers; setup repair gets the crossing bus to
within 39.4 ps by sizing, but cannot rebuffer the weak first stage's
nets (``RSZ-0075``); hold needs about 4,200 buffers on this tree. That
many new cells change nets over the whole die, so that detailed routing
costs nearly as much as routing the top afresh. Hold belongs in the
tree's own repair (section 9), so that the repair of the routed top is
left with tens of cells, not thousands.

9 Trials for the Next Top Run
=============================

9.1 Power Grid
--------------

The grid of ``flow/proj_cluster/pdn.tcl`` was changed in two ways: the
M5-to-M8 connections take at most seven cuts a column (``-max_rows 7``),
against the M6.W.2 markers of section 7.1, and M8 and M9 carry a second
set of straps 12.5 um on from the first, with the rails swapped, against
the drop at the end SRAMs. A trial rebuilt the grid alone on the final
database of section 7 (``pdngen -ripup``, then the new script; the signal
wires were left as they were, which static drop does not read) and ran
``signoff run signoff/proj_cluster.toml -j 4 --only ir -D top_results=``
its folder, with the same bump points (19 min 6 s):

============================== ================ ================
Figure                         Grid of record   Trial grid
============================== ================ ================
tallest M6 pad in a grid via   1.536 um         0.522 um
VDD static drop                4.373%           3.044%
VSS static drop                4.557%           2.803%
worst VDD point                end SRAM         cell at (196.0,
                                                188.2) um
worst VSS point                end SRAM         cell at (13.3,
                                                357.5) um
============================== ================ ================

The change is taken into the flow. The drop still misses the top's 2.0%,
and now at cells, so the rails and the M5 straps of the cell areas are
the next thing to read; whether the V7.M7.EN.1 markers go with the shorter
arrays is known only from a sign-off DRC run on a routed top.

9.2 Hold Repair after the Tree
------------------------------

A trial of the tree step on the placed top of record (``do-4_1_cts`` in a
scratch folder, 8 threads, 11 min 56 s) let the hold repair use the delay
cells HB1xp67 to HB4xp67, which the flow's list of barred cells keeps out,
and ran it twice. The repair's own count was 222 and 1 insertions, but
the database then holds 9,993 HB4xp67 and 114 BUFx2 cells named as hold
cells, against 3,953 buffers in the run of record. The project's reports
of the result (``report_timing.tcl``, placement parasitics):

=============== ======================= =======================
Figure          Run of record           Trial
=============== ======================= =======================
setup, SS       -90.7 ps (440)          -90.7 ps (445)
hold, SS        -166.0 ps (1,491)       -93.1 ps (248)
hold, FF        -158.4 ps (2,837)       -122.3 ps (1,199)
hold cells      3,953                   10,107
=============== ======================= =======================

At FF the largest group left is the crossing bus's inputs to stage 1
(282 paths, -122.3 ps), which also miss setup at SS (section 7.1): stage 1
is clocked far behind the mean that the port budget counts from, so no
delay cell can serve both corners. Next come the ingress read queue's
entries to its offer register (135 paths, -88.9 ps), the stream input
(102), the update queue's entries (84) and the tiles' outputs into the
ingress (74 + 34). Ten thousand cells for this gain would crowd the
crossbar strips that detailed routing already found hardest, so the flow
keeps its repair as it was; these groups are clock-tree skews (crossing
bus, gated queue entries against their free neighbours, tiles' early
registers), which the tree must mend.

9.3 Reading of the Routed Tree
------------------------------

A script in a scratch folder read every clock sink of the final database
at SS with its extraction (no derates) and walked each one's path back to
the clock port. Its arrivals lie 40 to 60 ps later than those of
``make check-top`` for the same database, and why was not read, so only
the differences below are taken from it:

- The tiles' clock pins arrive at 363 to 413 ps, ten cells from the port;
  the registers' median is 812.7 ps (5th percentile 758.0, 95th 901.6).
- The latest registers are the crossing bus's second stage in the north
  strip (``u_xbus.bus_out``, around x = 370 um, y = 361 to 370 um): 977 ps,
  165 ps after the median, 28 cells from the port against 26 for most free
  registers; their leaf stage alone takes 52 ps.
- Registers behind a clock gate come later the more cells their branch
  has: means of 785 ps (24 cells), 832 (26), 842 (28) and 862 ps (29),
  against 803 ps for the 5,394 free registers at 26 cells.
- By band, the north strip's registers average 856 to 875 ps and the bank
  band's 805 to 831 ps.

The tree therefore needs the crossing bus's stages brought to the
registers' mean, the gated branches balanced against the free ones, and
the tiles' pins reached later or the registers earlier, in that order of
the misses they carry (sections 7.1 and 9.2).
