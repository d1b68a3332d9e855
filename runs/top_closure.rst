.. ===========================================================================
.. top_closure.rst : top closure trials on the routed top's databases
.. ===========================================================================

===================================
Run: Top Closure Trials
===================================

1 Limits
========

The locked limits changed at RTL freeze: the top's cell bar is now
120,000, the static drop is shared as 0.5% for the tile and 2.5% for the
top, and both levels have a die-area goal (8,750 um2 for the tile,
210,000 um2 for the top). ``signoff run signoff/proj_cluster.toml --only
size,goals`` on the synthesis of record (sources ``522131b``) passes the
size group in 55 s, so its pending row is gone. The goals group needs the
figures of a whole run and did not judge here. The routed tile's die of
record is 8,029 um2 and the top's 197,395 um2 (both runs of record).

2 Clock Tree without the Tiles
==============================

The tree step was run alone on the placed top of record
(``3_place.odb``, sources ``522131b``, 4 threads, scratch folder) with the
tile and SRAM clock pins off the tree, to see the tree that the registers
need by themselves. The tree builder then inserted no delay chain, and the
registers' arrivals at SS (placement parasitics, 5% derates) were as
follows.

======================== ====================== =====================
Figure                   Tiles on the tree      Tiles off the tree
                         (section 6.1 of the    (this trial)
                         routed top's record)
======================== ====================== =====================
registers, mean at SS    824.0 ps               582.1 ps
registers, p5 to p95     771.2 to 887.7 ps      539.4 to 632.1 ps
registers, mean at FF    not read               317.3 ps
crossing bus registers   not read               663 ps mean, 719 max
clock gate pins          725.3 ps mean          476.9 ps mean
======================== ====================== =====================

The tree is 242 ps shorter and its 5th-to-95th percentile spread 24 ps
narrower. The tiles' registers then need their pins at about 201 ps at SS
and 119 ps at FF (register mean without derates, 555.6 and 334.8 ps, less
the tile view's insertion of 353.9 and 216.2 ps).

A tap step that joined each tile pin to the ungated tree net within 40 um
whose arrival came nearest that aim (reviewed beforehand, Siddon
Projector Cluster: Review, section 2) was tried next on the same
placement. It stopped at its own limit:

.. code-block:: text

   [INFO FLW-0956] register mean 555.6 ps slow, 334.8 ps fast, no derates
   [ERROR FLW-0959] the best tap for gen_tile\[0\].u_tile, clknet_6_17_0_clk_regs,
                    leaves its registers +356.8 ps from the mean

Only leaf nets of the tree pass within 40 um of a tile's clock pin, since
the tile rows hold no top registers. The tiles therefore need their own
branch: buffers from an early tree net (about 200 ps at SS) out to each
tile pin, placed along the way and timed at both corners.

A second trial wrote that branch in its simplest form: for each tile a
BUFx12 placed at the nearest pin of the ungated tree net whose arrival,
plus an estimate of the branch, came nearest the aim, driving the tile
pin alone, with a second pass that corrects each choice by the first
pass's measured error. It also stopped at its limit:

.. code-block:: text

   [INFO FLW-0958] pass 2: gen_tile\[0\].u_tile registers at -202.4 ps slow, -118.9 ps fast
                   from the mean, branch from delaynet_63_clk 106.6 um away
   [ERROR FLW-0959] gen_tile\[0\].u_tile registers stay -202.4 ps from the mean

All ten tiles read the same offset in both passes, which is the tile's
insertion less the register mean: the timer saw no clock arrival at the
tile pins through the new buffers, whatever net fed them. Why was not
found in this run (the same connection without a new cell, in the SRAM
taps, is timed), so the branch is not in the flow. The flow keeps the
tiles on the tree as before; the tree builder also inserted 114 delay
buffers with the tiles off, on gated branches. Section 5 finds the cause
and gives the branch that the flow now builds.

3 Power Grid
============

With the second strap set of the routed top's record (section 9.1 there),
each rail's M8 and M9 straps came in pairs 37.5 um apart, and the worst
drop lay midway between a pair at a cell at (196.0, 188.2) um. The flow's
grid now has three strap sets a layer, a third of the 50 um pitch apart,
so each rail has a strap every 16.7 um and the rails alternate every
8.3 um. The bump set starts with VSS at x = 4.2 um, which gives the die's
west end a VSS strap and seven more VSS feed points
(``scripts/power_sources.tcl``, 77 in all). The grid was rebuilt alone on
the final database of the routed top of record (``pdngen -ripup``, then
``flow/proj_cluster/pdn.tcl``; the signal wires stay as they were, which
static drop does not read), and ``signoff run signoff/proj_cluster.toml
-j 4 --only ir -D top_results=`` its folder ran in 26 min 8 s:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1561 s
           fail pending/*: nothing fails under the pending row proj_cluster:ir: remove the row
           note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 77 points of power.sources

The one failed item is the pending row itself, since the drop passes. The
figures against the two earlier grids are given in the following table.

================== =============== ============== ==============
Figure             Grid of record  Two sets       Three sets
================== =============== ============== ==============
VDD static drop    4.373%          3.044%         2.250%
VSS static drop    4.557%          2.803%         2.212%
worst VDD point    end SRAM        (196.0, 188.2) (196.0, 188.2)
worst VSS point    end SRAM        (13.3, 357.5)  (392.4, 357.5)
tile and top, VDD  4.539%          not run        2.416%
tile and top, VSS  4.739%          not run        2.394%
================== =============== ============== ==============

The last two rows are ``make ir-split`` with the tile's sign-off run of
record and each top run (3% limit; PASS on three sets). The top's limit is
now 2.5%. The pending rows for ``ir`` and ``ir_split`` stay until a routed
top with this grid has run, and sign-off's DRC on the denser via stacks
is not yet known.


4 Repair after the Tree
=======================

The routed top of record left 514 pins over the slew limit, worst on the
unload mux's select nets, and its crossing bus missed setup by 99.5 ps
with ``RSZ-0075`` on the drivers of stage 1: the setup repair could not
rebuffer those nets. The tree step's repair (``flow/proj_cluster/eco.tcl``)
now runs a second slew and capacitance repair with 35% and 20% margins
ahead of its setup repair. The tree step with the flow's own tree and
this repair ran on the placed top of record (sources ``522131b``, 8
threads, scratch folder); the slew repair found 662 violations at its
margin, resized 276 cells and inserted 599 buffers in 603 nets. The
figures after the whole repair, as the tree step itself reports them at
its end (``report_worst_slack``, placement parasitics, propagated clock,
the flow's constraints), are given in the following table against the
same lines of the tree step of record.

======================== ====================== =====================
Figure                   Tree step of record    This trial
                         (section 6.1 of the
                         routed top's record)
======================== ====================== =====================
worst setup slack        -12.0 ps               -11.5 ps
worst hold slack         -118.8 ps              -118.8 ps
slew repair buffers      none                   599
hold buffers             3,953                  3,969
======================== ====================== =====================

On placement estimates the second slew repair changes neither setup nor
hold: it aims at the routed top's slew misses, and whether its margin
holds after routing is known only from a routed top. The project's
report of the tree (``make top-cts``) gave -90.7 ps on the tree of record
against the step's own -12.0 ps; why the two differ was not read, and that
report was not run on this trial. Hold
is unchanged in kind: the tree's skews (section 9.3 of the routed top's
record) still need about 4,000 buffers, and the repair stops at
``RSZ-0064``.


5 Tile Clock Branches
=====================

Four more trials of the tree step ran on the same placed top (sources
``522131b``, the routed tile's views of those sources, 4 threads, scratch
folder), each with the tile and SRAM clock pins off the tree and the
SRAM taps of the flow.

**Why the new buffers were not timed.** A session on the tree step's
database (tiles off) joined one tile pin to an early tree net and put a
BUFx12 in front of it with ``insert_buffer -load_pins``. The timer then
gave the buffer's pins and the tile pin their arrivals (865.2 ps at SS at
the tile pin, its buffer placed at the pin, 270 um of wire from the net's
nearest pin). ``insert_buffer`` stops with ``EST-0104`` (inconsistent
parasitics) when a net has changed since the last
``estimate_parasitics``, so the parasitics are estimated again after the
tile pin is joined and before the buffer goes in. The cells made with
``make_instance`` and ``connect_pin`` in the second trial of section 2
were never timed; the resizer's own insertion is.

**One buffer a tile** (trial A): the buffer at the source net's nearest
pin, driving the tile pin over the whole distance. The first pass left
the tiles 22.6 to 212.9 ps late at SS and 33.6 to 229.3 ps at FF, the
far ones most: a BUFx12 driving 90 to 300 um of wire was up to 200 ps
slower than the estimate of 30 ps and 0.08 ps/um, at FF as much as at SS.
The second pass made it worse (up to +748 ps), partly because its
correction had the wrong sign; the trial was stopped.

**A chain of buffers 50 um apart** (trial B): the first pass left the
tiles -20.8 to +109.6 ps from the mean at SS; two chains of six buffers
to the corner tiles of the north row were the late ones. A stage took
about 45 ps at SS and 30 at FF, most of it in the cell. The second pass
removed a chain's cells (``delete_instance``) and built it again, after
which the timer gave that tile pin no clock arrival (``FLW-0954``); the
flow therefore builds each chain once.

**Chains with a stage every 100 um, and delay below the split**
(trials C and D): the model takes 57 ps a stage at SS and 35 at FF. Even
from the tree's first branching net, in the middle of the die, the
corner tiles' pins lie 300 to 360 um away, so the registers must come
later: the step puts delay buffers (BUFx12) between that net and its
loads, and the chains to the far tiles start above them.

======================== ============== ============== ==============
Figure                   Tiles off      One delay      Three delay
                         (section 2)    stage (C)      stages (D)
======================== ============== ============== ==============
register mean at SS,     555.6 ps       602.6 ps       643.6 ps
no derates
register mean at FF      334.8 ps       365.8 ps       388.0 ps
tiles' registers from    none on tree   -34.9 to       -39.1 to
the mean, SS                            +65.3 ps       +3.8 ps
tiles' registers from    none on tree   -2.9 to        -2.9 to
the mean, FF                            +71.5 ps       +31.1 ps
tiles beyond 46.9 ps     all            2 (4 offsets)  none
chain buffers            none           25             25
======================== ============== ============== ==============

The model came within 41 ps of the measured offsets (tile 9 of trial D:
estimate +2.0 ps at SS, measured -39.1 ps). At SS the tiles land on
average 17.5 ps ahead of the mean and at FF 12.6 ps behind it; the cause
of that split between the corners was not read. Trial D's registers, read with the
constraints' derates after the step (the analysis of section 2):

======================== ===========================================
Figure                   Trial D
======================== ===========================================
registers at SS          630.6 (p5) to 729.7 ps (p95), mean 675.5
registers at FF          341.9 (p5) to 411.7 ps (p95), mean 368.5
crossing bus registers   753.8 ps mean, 809.5 at most (SS)
tile clock pins at SS    263.2 to 308.2 ps
======================== ===========================================

The flow's tree step (``flow/proj_cluster/clock.tcl``,
``flow/proj_cluster/eco.tcl``) now takes the tiles off the tree and
builds trial D's branches with three delay stages. The crossing bus's
registers still lie 78 ps after the register mean, which the port skew
check reads; the SRAM taps of these trials stayed as before (up to
30.7 ps late at FF against the 30 to 60 ps early window). Timing repair
after the branches and a routed top with them have not been run in these
trials.

5.1 On a New Placement
----------------------

The top was then placed anew in a scratch folder on the tile of commit
``5fd2b62`` (core at 54%, 97.301 x 88.160 um; sources ``833fcbb``, 6
threads), with the flow of commit ``d1e2d45``, and taken through the
tree step and global routing. The die came out 536.544 x 385.020 um
(206,570 um2). Global routing ended with no overflow after extra
iterations (25 min 27 s, 17.80% of the resources used).

The tree step's branches put the ten tiles between -59.2 and -9.1 ps of
the mean at SS and between -7.3 and +25.6 ps at FF, so two missed the
46.9 ps limit at SS. Every tile came out about 40 ps earlier at SS than
at FF, and the branches' load made the registers 14.4 ps later at SS
than the choice assumed. A trial of the tree step alone on the same
placement (trial E) took the worse corner rather than the sum as the
cost, and allowed for the registers' rise:

.. code-block:: text

   [INFO FLW-0956] register mean 674.4 ps slow, 403.0 ps fast with the branches
   [INFO FLW-0958] gen_tile\[8\].u_tile registers at -16.7 ps slow, +18.5 ps fast from the mean
                   (estimate -16.6, +14.1), 2 buffers from clknet_0_clk 155.4 um away
   [INFO FLW-0958] gen_tile\[0\].u_tile registers at -1.9 ps slow, +38.5 ps fast from the mean
                   (estimate -7.1, +23.9), 4 buffers from tile_split_0_net44685 375.0 um away

All ten tiles then lay between -16.7 and +8.0 ps at SS and between +18.5
and +38.5 ps at FF. The FF estimates were 0.2 to 17.6 ps low, so the flow now
takes 59 ps a stage at SS and 42 at FF. That setting has not been run.

The repair at the end of the tree step on the scratch run read as
follows, against the tree step of record on the old placement (section 4).

======================== ====================== =====================
Figure                   Section 4 trial        New placement
======================== ====================== =====================
worst setup slack        -11.5 ps               -179.4 ps
worst hold slack         -118.8 ps              -63.3 ps
hold buffers             3,969                  15,901
hold endpoints found     not read               9,718
======================== ====================== =====================

The project's report of that tree (``flow/report_timing.tcl``) first
read -208.1 ps, since its sessions estimated clock wires at the
platform's 51 mohm/um while the tree step used M5's 19. With the M5
setting in ``flow/proj_cluster/rc.tcl``, which every session of the top
now reads, it gave -179.5 ps, the step's figure. The same setting may
explain why the report of record (-90.7 ps, section 4) differed from the
step's own -12.0 ps; that tree was not reported again. The worst paths are the crossing bus's:

.. code-block:: text

   rank  slack ps  depth  span um  stage   start           end
   1       -179.5      1      0.0  top     u_xbus.bus_out  xbus_out
   2        -44.7      0      0.0  u_xbus  xbus_in         u_xbus.first
   3        -18.0      6      0.0  u_stream_in  s_axis_tvalid  u_stream_in.mode

Stage 2 of the bus (``u_xbus.bus_out``) is clocked at 830.3 ps, 122 ps
after the register mean, and its data take 597 ps through seven placement
buffers to the east edge. The bus's stage 1 to stage 2 path met
(+0.6 ps). The hold buffers grew fourfold, and which paths drew them was
not read.



6 Top on the Rebalanced Tile, to Global Routing
===============================================

The top was built by ``make top-power-sources top-grt`` (8 threads) on
sources ``833fcbb``, the tile of commit ``4568722`` (95.567 x 86.591 um)
and the flow of commit ``965d286``. The die is 527.850 x 381.780 um
(201,523 um2, goal 210,000), and the bump points written again by
``scripts/power_sources.tcl`` are the same as before. The tree step put
the tiles as follows.

.. code-block:: text

   [INFO FLW-0957] 3 delay stages below net44609: register mean 649.2 ps slow, 388.7 ps fast
   [INFO FLW-0956] register mean 660.8 ps slow, 396.1 ps fast with the branches
   [INFO FLW-0958] gen_tile\[9\].u_tile registers at -39.5 ps slow, +0.9 ps fast from the mean
                   (estimate -9.4, +28.5), 3 buffers from tile_split_1_net44623 220.5 um away
   [INFO FLW-0958] gen_tile\[6\].u_tile registers at +8.9 ps slow, +34.0 ps fast from the mean
                   (estimate -9.3, +17.9), 1 buffers from clknet_1_0_0_clk 96.9 um away

All ten tiles lay between -39.5 and +8.9 ps at SS and between +0.9 and
+34.0 ps at FF. The registers' insertion read 573.4 to 748.9 ps at SS
(mean 650.1) and 347.6 to 489.7 ps at FF (mean 403.0). The project's
clock skew check on the tree step's
database (``make clock-skew-top TOP_DB=.../4_cts.odb TOP_SPEF=``, placement
estimates, no derates) read them at -32.6 to +15.4 ps at SS and -21.8 to
+12.0 ps at FF, with the routed tile's own insertion, so no tile is
beyond 46.9 ps at either corner. It still fails on the SRAMs: 22 of 32 at
SS and 32 of 32 at FF lie outside 30 to 60 ps ahead of their registers,
the worst at -51.1 ps at FF (``gen_bank[0]``, clocked after them).

The following table gives the top against the run of record of sources
``522131b`` (``runs/top_route.rst``) at the same two points. The tree
figures are the project's report (``flow/report_timing.tcl``, SS,
placement parasitics, propagated clock), whose clock wires now match the
tree step's; the earlier run's were read with the platform's clock wires.

=========================== ==================== ====================
Figure                      Run of 522131b       This run
=========================== ==================== ====================
registers at SS, no derates 677.9 to 920.5 ps    573.4 to 748.9 ps
                            (routed)             (after the tree)
tree step's own end         not read             -65.2 ps setup,
                                                 -59.8 ps hold
hold buffers of the step    12,913               1,518 (stopped at
                                                 RSZ-0064)
after the tree, setup       -125.0 ps            -67.8 ps (7 endpoints)
after the tree, hold at SS  -146.9 ps            -42.4 ps (55)
global routing, overflow    0 gcells             0 gcells, 10 extra
                                                 iterations, 25 min 54 s
global routing, setup       -172.0 ps            -120.9 ps (264)
global routing, TNS         -8,203.0 ps          -7,196.0 ps
global routing, hold at SS  -197.3 ps            -44.9 ps (272)
=========================== ==================== ====================

The worst paths at global routing are the crossing bus's inputs into
stage 1 (-120.9 ps) and its stage 1 to stage 2 (-77.7 ps over 177 um),
a ratio pair's grant into its entries (-67.9 ps over 243 um), the tiles'
return ports from the image banks' word lanes (-66.9 ps over 258 um) and
the unload stream from ``m_axis_tready`` (-43.1 ps). Detailed routing
was not started: setup is 121 ps short at global routing, and the
crossing bus needs its budget or its stages placed again before a routed
run can close. The hold repair of the tree step stopped with 8,941
endpoints found and 1,518 buffers inserted; which paths it left was not
read.

7 Crossing Bus Stages and Gated Branches
----------------------------------------

This run rebuilt the top from sources ``833fcbb`` on the signed-off tile
(the views after the clock slew swap, runs/tile_signoff.rst section 8.2)
with the flow of commit ``88e31de``. It reads the global route of
section 6 first. There, the crossing bus's input path into stage 1 carried
seven hold buffers (BUFx2 on the long wire, 85 to 115 ps each), and its
stage 1 to stage 2 path took 925 ps for 177 um, out and back along the
north strip.

.. code-block:: text

   -120.9   slack (VIOLATED)   xbus_in[88] -> u_xbus.first[88]   hold59529, hold47143 ... hold47145 (BUFx2)
    -77.7   slack (VIOLATED)   u_xbus.first[82] -> u_xbus.bus_out[82]   place38352..38356 (BUFx3), _83310_ (INVx2)

The stage registers were moved by ``place.tcl`` after global placement,
so the inverter behind each stage 1 register (SDFH has only QN) stayed
where the placer had put it with the registers elsewhere. The tree reached
the stages 48 to 124 ps after the registers' mean at SS (39 to 99 ps at
FF), since the north strip is the far end of the tree from the clock
port, so the input ports, which count from the mean, needed hold buffers.

7.1 Stages Placed ahead of Global Placement
-------------------------------------------

``flow/proj_cluster/stages.tcl`` now places the stages in the
``PRE_GLOBAL_PLACE_TCL`` hook and holds them FIRM, and ``place.tcl``
releases them to the detailed placer. On the placed top (the project's
report, ideal clock) the worst path is ``m_axis_tready`` into the unload
registers (-67.5 ps), the crossing bus output +-2.4 ps and its input
+91.9 ps; stage 1 to stage 2 is no longer among the ten worst groups.

7.2 Trials of the Stages' Clock
-------------------------------

Two forms were tried on the tree step's database and not kept.

- Crossing-bus rows on chains of their own, as for the tiles: each row of
  48 registers got a leaf buffer fed by a chain from the tree net that
  the tiles' chain model put nearest 15 ps ahead of the mean. On the
  database of section 6 the rows came 25 to 40 ps later than the model;
  with that load term added, on the new placement the rows lay from
  -54.3 to +27.9 ps at SS and -7.0 to +55.1 ps at FF, since each row took a
  different source net. The step then inserted 15,475 hold buffers.
- Every leaf buffer of the tree moved by its offset (delay buffers ahead of
  early leaves, late leaves up a level), three passes: the delays drew the
  mean from 670.3 to 685.0 ps at SS, and leaves moved up behind long wires
  came up to 205 ps late.

7.3 Gated Branches Balanced
---------------------------

``flow/proj_cluster/balance.tcl`` runs after the tile branches. Every
clock gate whose registers lie more than 15 ps from the mean gets delay
buffers ahead of its clock pin (early) or moves up to the net that feeds
its tree buffer (later than 25 ps), outer gates first. The crossing bus
stages' leaf buffers then move up the tree, at most two levels, and a move
that leaves a leaf further from the mean is taken back. On the database of
section 6 the gates' registers lay from -71.4 to +49.6 ps of the mean at
SS, 1,416 registers of 31 gates beyond 46.9 ps. In this run's tree step:

.. code-block:: text

   [INFO FLW-0963] 73 gated branches delayed, 23 moved up a level; register mean 661.4 ps slow, 399.7 ps fast
   [INFO FLW-0965] 0 gated branches beyond 46.9 ps of the mean
   [INFO FLW-0966] 55 crossing bus leaves, 18 moves up kept, 22 taken back; register mean 661.9 ps slow, 400.0 ps fast
   [INFO FLW-0967] slow: registers -44.7 to +112.8 ps from the mean, 628 of 18223 beyond 46.9 ps
   [INFO FLW-0968] slow: crossing bus stages -26.7 to +108.3 ps from the mean
   [INFO FLW-0968] fast: crossing bus stages -2.9 to +84.8 ps from the mean

The message number 963 is also used by ``flow/clock_sinks.tcl``; it is
left until the tree step runs again. The hold repair then found 9,135
endpoints and stopped at its buffer limit with 15,526 hold buffers
(``RSZ-0064``), against 1,518 of 8,941 in section 6; the worst hold after
it was -51.3 ps by the step's own report. Most of these buffers lie on
scan inputs (SI) of flops in the tiles' ingress queue entries, the image
banks' words and the ratio entries and lanes, where the chain stitched by
location joins flops of different branches. The project's clock skew check
on this database (placement estimates, no derates) reads:

=================================== ====================== ======================
Figure                              SS                     FF
=================================== ====================== ======================
registers' insertion                608.1 to 764.6 ps      377.8 to 497.2 ps
                                    (mean 651.7)           (mean 407.8)
tiles off the registers' mean       -47.8 to +15.0 ps      -32.1 to +4.5 ps
                                    (1 of 10 beyond 46.9)  (0 of 10)
SRAMs outside 30 to 60 ps ahead     24 of 32               31 of 32
=================================== ====================== ======================

7.4 Global Routing
------------------

Global routing ended with no overflow in 19 min 37 s on 8 threads (usage
M2 24.5%, M3 21.3%, M4 21.7%, M5 11.0%, M6 24.1%, M7 3.3%; 94,406 nets).
The project's reports compare as follows with section 6.

=========================== ==================== ====================
Figure                      Section 6            This run
=========================== ==================== ====================
after the tree, setup       -67.8 ps             -34.4 ps (18)
after the tree, hold at SS  -42.4 ps (55)        -27.4 ps (12)
hold buffers of the step    1,518                15,526
global routing, setup       -120.9 ps (264)      -92.0 ps (107)
global routing, TNS         -7,196.0 ps          -1,903.3 ps
global routing, hold at SS  -44.9 ps (272)       -52.4 ps (74)
=========================== ==================== ====================

At global routing the worst groups are the tiles' return ports from the
image banks' word lanes (-92.0 ps over 206 um), the crossing bus inputs
(-61.6 ps) and the unload stream from ``m_axis_tready`` (-51.2 ps). The
ratio pairs' grant path of section 6 (-67.9 ps) now meets. The return
port's launch register is clocked at 809.7 ps and its capture at 618.0 ps
(with derates): the bank's word lanes hang at the far end of the bank's
gated tree (a 97.5 ps branch buffer and a repair buffer with a 127.6 ps
slew at the register), and the gate's delay buffer, set from the mean of
all the bank's registers, made them later still. Balancing by the mean of
a gate's registers leaves such spreads inside the branch.

Detailed routing started from this global route at 02:51 on 14 threads
(``make top-route``).

8 Stage Spine and SRAM Buffers
------------------------------

The stages' clock of section 7 is replaced by a spine of their own
(``flow/proj_cluster/crossing_clock.tcl``), and the SRAM taps by a buffer
of each SRAM's own on its bank's gated net (``sram_clock.tcl``); the
change was reviewed before its first run in the flow
(``doc/design_review.rst`` section 3). Each form was first tried alone on
the tree step's database of section 7 (scratch sessions, one thread).

- Spine: the stage registers were taken off their leaves and joined
  through 12 row leaves, a net midway between the stages and a spine of 3
  buffers over 246.7 um to the split net. Three rounds of delay buffers at
  the spine's start (10, 3 and 1) left every stage register at -32.9 to
  -23.8 ps from the mean at SS and -4.5 to +3.5 ps at FF, against -26.7 to
  +108.3 ps with the leaf moves of section 7.
- SRAM buffers, first form (a buffer beside the SRAM's pin, timed against
  the registers of its gated tree): 42 delay buffers, 25 of 64 SRAM and
  corner pairs outside 30 to 60 ps. The review then showed that this form
  leaves the clock gate driving the wire (finding 24) and counts other
  registers than the check (finding 26), and both were changed.

8.1 Tree Step in the Flow
-------------------------

The whole tree step of the changed flow ran on the placed top of section 7
(``make`` target ``do-4_1_cts`` in a scratch folder, 2 threads, beside
detailed routing). With the gates balanced after the branches, as first
written, it read:

.. code-block:: text

   [INFO FLW-0956] register mean 546.0 ps slow, 329.6 ps fast, no derates
   [INFO FLW-0981] crossing bus spine of 3 buffers over 250.9 um and 13 delay buffers: stages at -32.3 ps slow, -1.9 ps fast from the mean
   [INFO FLW-0983] 16 SRAM delay buffers; 40 SRAM and corner pairs outside 30.0 to 60.0 ps
   [INFO FLW-0973] 43 gated branches delayed, 48 moved up a level, 0 kept for their enable's slack; register mean 662.0 ps slow, 397.3 ps fast
   [INFO FLW-0976] slow: registers -44.9 to +73.0 ps from the mean, 315 of 18223 beyond 46.9 ps
   [INFO FLW-0977] slow: crossing bus stages -44.9 to -35.8 ps from the mean

Two faults show. The first mean (546.0 ps) read the stages' 576 open clock
pins as 0 ps, about 20 ps early, so the tiles were aimed early (two at -52
ps). The gates' delays then drew the mean 36 ps later, after the tiles,
the spine and the SRAMs had been aimed at it, which left two image SRAMs
(banks 8 and 9) later than their registers. The mean now counts only
connected registers, and the balance runs right after the tree.

With the balance first and the mean counting connected registers only,
the next trial read:

.. code-block:: text

   [INFO FLW-0956] register mean 563.8 ps slow, 340.3 ps fast, no derates
   [INFO FLW-0973] 56 gated branches delayed, 43 moved up a level, 0 kept for their enable's slack; register mean 570.4 ps slow, 344.4 ps fast
   [INFO FLW-0958] gen_tile\[9\].u_tile registers at -59.0 ps slow, -9.4 ps fast from the mean (estimate -28.6, +17.9), 3 buffers from tile_split_0_net40147 227.2 um away
   [WARNING FLW-0959] 2 tile offsets beyond 46.9 ps
   [INFO FLW-0981] crossing bus spine of 3 buffers over 250.9 um and 14 delay buffers: stages at -20.8 ps slow, +4.8 ps fast from the mean
   [INFO FLW-0983] 20 SRAM delay buffers; 46 SRAM and corner pairs outside 30.0 to 60.0 ps
   [INFO FLW-0976] slow: registers -35.1 to +75.6 ps from the mean, 360 of 18223 beyond 46.9 ps
   [INFO FLW-0977] slow: crossing bus stages -26.6 to -17.5 ps from the mean
   [INFO FLW-0977] fast: crossing bus stages -0.4 to +7.6 ps from the mean

The balance now moves the mean by 6.6 ps only, and the stages lie well
inside 46.9 ps at both corners. Tiles 5 and 9, on three-buffer chains from
the split net's first delay stage, came about 30 ps earlier than the chain
model (-57.6 and -59.0 ps at SS), as in section 7 (-53.6 and -55.9 ps), so
each early tile now gets delay buffers ahead of its pin once its chain is
timed. The SRAMs remain outside the window at FF as finding 25 expects:
the ratio SRAMs lie 52 to 75 ps early at SS and 15 to 34 ps at FF. The
first trial's hold repair (gates balanced last) inserted 11,247 hold
buffers and stopped at its limit, with +9.7 ps setup and -35.5 ps hold by
the step's own report; the second was stopped before its repair, for the
next form.

With delay buffers ahead of early tile pins (6 buffers), the third trial
put every tile between -22.9 and +6.0 ps of the mean at SS and between
+2.0 and +28.2 ps at FF, with the stages and SRAMs as before, and the tree
step's repair ended clean for the first time on this top:

.. code-block:: text

   [INFO FLW-0984] 6 delay buffers ahead of early tile pins
   [INFO FLW-0958] gen_tile\[9\].u_tile registers at -16.8 ps slow, +9.3 ps fast from the mean (estimate -28.6, +17.9), 3 buffers from tile_split_0_net40147 227.2 um away
   [INFO FLW-0976] slow: registers -35.1 to +75.6 ps from the mean, 360 of 18223 beyond 46.9 ps
   [INFO RSZ-0046] Found 7458 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10984 hold buffers.
   worst slack max 0.6
   worst slack min 0.2

The step's own report is at both corners on placement parasitics. Which
of the 360 registers beyond 46.9 ps at SS lie on port paths was not read.
The hold buffers, about one for every seven cells, still go mostly to the
scan inputs of flops whose chain neighbours sit in other branches; the
chains are stitched by location before the tree exists.

=========================== ==================== ====================
Figure                      Section 7            Third trial
=========================== ==================== ====================
stages from the mean, SS    -26.7 to +108.3 ps   -26.6 to -17.5 ps
stages from the mean, FF    -2.9 to +84.8 ps     -0.4 to +7.6 ps
tiles from the mean, SS     -55.9 to +7.5 ps     -22.9 to +6.0 ps
tiles from the mean, FF     -7.3 to +28.1 ps     +2.0 to +28.2 ps
gated branches beyond 46.9  0                    0
hold buffers of the step    15,526 (at limit)    10,984 (repair done)
step's end, setup and hold  -36.2, -51.3 ps      +0.6, +0.2 ps
=========================== ==================== ====================

8.2 Global Routing of the Third Trial
-------------------------------------

The third trial's database went on through global routing in its scratch
folder (3 threads, 33 min 54 s, no overflow, usage M2 24.2%, M3 21.3%, M4
22.2%, M5 11.2%, M6 24.0%, M7 3.2%). The project's reports (SS,
propagated clock) compare with the run of section 7 as follows.

=========================== ==================== ====================
Figure                      Section 7            Third trial
=========================== ==================== ====================
after the tree, setup       -34.4 ps (18)        -4.8 ps (20)
after the tree, hold at SS  -27.4 ps (12)        +11.2 ps (0)
global routing, setup       -92.0 ps (107)       -39.9 ps (54)
global routing, TNS         -1,903.3 ps          -386.1 ps
global routing, hold at SS  -52.4 ps (74)        -39.7 ps (118)
=========================== ==================== ====================

The worst groups at global routing are now the unload stream from
``m_axis_tready`` (-39.9 ps), the tiles' return ports (-30.2 ps over
359 um) and the read queues' offer (-21.6 ps); the crossing bus inputs
are at -15.7 ps. The trial ran at 3 threads, so the flow's own run at 8
threads repeats it rather than reusing it.

8.3 Detailed Routing of Section 7, Stopped
------------------------------------------

Detailed routing of section 7's global route ran from 02:51 on 14 threads
beside the trials: its first pass ended with 35,010 violations after
59 min 47 s, its second with 5,592 after 1 h 8 min (against 35,776 and
6,017 on the run of record). It was stopped halfway through its third
pass (4,173 violations at 50%), since its tree is the one that section 8
replaces, so that the flow's own tree step and global routing could run
in the session's remaining time. No DRC, IR or timing figure of a routed
top with the new grid exists yet.

8.4 The Flow's Own Run
----------------------

``make top-grt`` on the flow of commit ``609314d`` (8 threads) then ran
the tree step and global routing in the build folder. Its tree step's log
lines equal the third trial's, and its global-route database is the same
(``5_1_grt.odb`` with the same checksum prefix, ``7fd68bf4731e57db6882``),
so the reports of section 8.2 are this run's: -4.8 ps setup and +11.2 ps
hold after the tree, and at global routing no overflow (18 min 32 s),
-39.9 ps setup (54 endpoints, TNS -386.1 ps) and -39.7 ps hold at SS.
Detailed routing starts from this database in the next run.

9 SRAM Inputs at Global Routing
===============================

The SRAM windows of specification section 7.1 are measured against the
mean of the registers that launch each SRAM's inputs, while the SRAM's
50 ps input hold is met or missed by the earliest of them. A script in a
scratch folder (one thread, 1.5 minutes a corner) read the worst hold and
setup slack at every SRAM pin of the global-route database of section 8.4
under the sign-off SDC, with propagated clocks and global-route
parasitics. Its figures, worst over each group of SRAMs:

=================== ================= ================= ================
Figure              Image SRAMs, SS   Image SRAMs, FF   Ratio SRAMs, FF
=================== ================= ================= ================
hold at the inputs  -1.1 ps (bank 9)  -59.4 ps (bank 9) +8.2 ps
SRAMs below zero    1 of 16           6 of 16           0 of 16
setup at the inputs +131.4 ps         +446.4 ps         +641.7 ps
setup from outputs  +635.8 ps         +635.1 ps         +545.6 ps
=================== ================= ================= ================

The ratio SRAMs' worst setup at their inputs is +410.2 ps at SS. The
worst hold path of bank 9 at FF starts at ``u_load.data[120]``, one of the
load engine's registers, which serve all sixteen image banks from the free
clock at 391.5 ps, and ends at the SRAM's write data with its clock at
507.5 ps; 46 of that SRAM's input pins miss hold. The bank's gated branch,
delayed ahead of its gate to meet its own registers' mean, is 116 ps later
than the load engine's leaf there.

Two things follow. The upper edge of the window (60 ps) binds nothing at
this size: every SRAM input keeps more than 130 ps of setup at SS, so an
SRAM could be clocked tens of picoseconds earlier still. The lower edge is
not a property of the mean: hold binds at FF, on the earliest launcher,
and the shared load engine is that launcher for the image SRAMs. A tree
step that sets each SRAM's delay from its worst hold slack at FF and its
worst setup slack at SS, rather than from the mean, is the next change to
``sram_clock.tcl`` (finding 25 of the design review). Until then the
routed repair mends these pins with hold cells.

10 Routed Top on the Current Flow
=================================

``make top-final`` took the global route of section 8.4 through detailed
routing (14 threads), fill, the final report and GDS. Detailed routing
ended with no violation after 3 h 8 min 59 s (pin access 3 min 46 s), and
the route stage took 3 h 15 min 39 s, against 3 h 18 min on the run of
record. Its passes:

===== ========== ================
Pass  Violations Time
===== ========== ================
0     36,700     53 min 59 s
1     5,847      1 h 3 min 42 s
2     3,984      33 min 52 s
3     184        22 min 10 s
4     17         6 min 21 s
5     9          1 min 45 s
6     8          1 min 14 s
7     8          57 s
8     0          4 min 48 s
===== ========== ================

Signal wire is 1,760,464 um, of which M6 carries 28.0% and M7 5.0% (3.2%
on the run of record), with 1,031,942 vias. The final database holds
345,081 instances (238,726 of them fill) and 130,464 um2 of cells and
macros without fill on the die of 201,523 um2. The picture is
``runs/proj_cluster_routed.png``.

10.1 Timing
-----------

The project's final report (``6_final.spef``, propagated clock) and the
run of record compare as follows.

=========================== ==================== ====================
Figure                      Run of record        This run
=========================== ==================== ====================
setup, SS                   -99.5 ps (94)        -69.8 ps (13)
setup TNS, SS               -5,245.1 ps          -295.7 ps
hold, SS                    -150.5 ps (1,052)    -26.9 ps (80)
hold, FF                    -99.8 ps (2,316)     -47.9 ps (994)
output setup, SS            -69.9 ps (112)       +80.3 ps
=========================== ==================== ====================

The worst setup group is the read queues' offer (-69.8 ps). Its start,
``gen_tile[8].u_ingress.u_read_queue.late_valid``, is an SDFHx1 whose QN
drives 13.4 fF over 159 um with a slew of 176.6 ps, and the launch
register is clocked 112 ps after the capture register. At global routing
the same group read -21.6 ps. The tiles' return ports follow at -46.6 ps,
then two clock-gate enables (-21.8 ps from ``u_control.state`` into the
image banks' gates, -15.6 ps from the clear engine into the ratio gates).
The crossing bus input and the ``m_axis_tready`` paths now meet timing
(+8.0 ps and +20.1 ps).

A script in a scratch folder grouped the 994 hold misses at FF by start
and end register. Most lie inside the ingress: its port registers
(``u_ingress.data``, ``address``, ``bank``) into the read and update queue
entries (274, 118, 96, 42 and 34 paths), and the tiles' outputs into those
port registers (68, 32 and 13). The load engine's write data into the
image SRAMs gives 79 (section 9). The tiles' registers lie 19.7 to 41.9 ps
ahead of the top's mean at FF (below).

10.2 Clocks
-----------

``make check-top`` (4 threads) passes ``floorplan`` (utilization 16.6% of
the free area, every rule held) and ``slvt_share`` (7.2% SLVT, 6,283 of
87,298 cells), and fails ``clock_skew`` at both corners:

=========================== ==================== ====================
Figure                      SS                   FF
=========================== ==================== ====================
register insertion          584.7 to 713.4 ps    373.2 to 453.7 ps
register mean               652.5 ps             407.6 ps
skew                        128.7 ps             80.5 ps
tiles from the mean         -51.0 to -15.4 ps    -41.9 to -19.7 ps
tiles beyond 46.9 ps        2 of 10              0 of 10
SRAMs outside 30 to 60 ps   26 of 32             31 of 32
=========================== ==================== ====================

The run of record had a skew of 242.6 ps at SS and 6 of 10 tiles beyond
the limit. Every tile now lies early at both corners, by 15 to 51 ps; at
the tree step they lay -22.9 to +6.0 ps at SS and +2.0 to +28.2 ps at FF
(section 8.1). The image SRAMs lie -38.2 to +28.6 ps ahead at SS, short of
the window, and the ratio SRAMs 47.8 to 67.3 ps, some past it.

10.3 Sign-off Run
-----------------

``signoff run signoff/proj_cluster.toml --record -j 13`` ran every group on
this run's final database (1 h 18 min, sources ``833fcbb``, flow of commit
``3aceb74``). Its verdict was SIGNOFF FAIL with 24 groups passed. The two
failed groups, ``ir`` and ``drc``, failed only on their own pending rows,
since nothing under them fails any more, and both rows are removed. The
open groups and their figures:

=============== ================================ ================================
Group           Run of record                    This run
=============== ================================ ================================
slack           setup -99.5 ps SS; hold -150.5   setup -69.8 ps SS (13
                ps SS, -115.6 ps TT, -99.8 ps    endpoints); hold -26.9 ps SS
                FF (2,316)                       (80), -28.9 ps TT (253), -47.9
                                                 ps FF (994); output setup met
clocks          port skew 150.9 ps (274 of 876); port skew 68.0 ps (698 of 877,
                clock slew 114.9 ps TT (112      the crossing bus's stage 2 at
                pins)                            585.1 ps against a mean of
                                                 653.1); clock slew 114.7 ps TT
                                                 (210 pins)
electrical      514 slew pins at SS, worst       448 slew pins at SS (79 TT, 63
                0.516 ns                         FF), worst 0.538 ns
drc             634 M6.W.2, 158 V7.M7.EN.1       none judged (150,377 markers in
                                                 the 16 rules that stock blocks
                                                 break, 414 of 2,067 windows)
ir              4.373% VDD, 4.557% VSS           2.309% VDD, 1.81% VSS
=============== ================================ ================================

The grid's via stacks of at most seven cuts (``runs/top_route.rst``
section 9.1) and the three strap sets of section 3 now pass DRC and IR
drop on a routed top. ``lvs`` and ``routing`` pass. The power is
207.264 mW (216.178 mW on the run of record) from the bench's
``workload`` run, of which 171.6 mW is macros: the tiles at 5.343 mW each
from their own run, and the SRAMs on their typical-only views, so the
figure is an estimate. The slack figures equal the project's final report
(section 10.1).

``make scan-shift-top`` on this run's final database and the routed tile
passed through all 80 chains (20 of the top, 60 of the tiles).

10.4 Trial of the Routed Repair
-------------------------------

``flow/proj_cluster/eco_route.tcl`` ran on this run's final database and
extraction with ``ROUTE=0`` in a scratch folder (4 threads, beside the
sign-off run), so that it stopped after repair and legalisation. The
figures are the resizer's own, with the extraction for unchanged nets; for
new and changed nets the resizer warned that it had no estimated
parasitics and used wire load models (``EST-0027``), so those nets were
timed without their wire (this paragraph corrected after the log was read
again in section 11):

=============================== ==========================================
Step                            Result
=============================== ==========================================
as routed                       setup -69.8 ps, hold -47.9 ps; 13 setup
                                and 997 hold endpoints below zero
slew repair, 20% margin         896 slew violations: 653 buffers in 805
                                nets, 114 cells resized
setup repair, 10 ps margin      16 endpoints: 16 cells resized (14 to a
                                faster flavour); ``RSZ-0075`` on the
                                driver ``u_read_queue.late_valid`` of
                                tile 8's ingress
hold repair, 12 ps margin       3,503 endpoints: 1,785 hold buffers
after repair and legalisation   setup +11.2 ps, hold +12.0 ps, no endpoint
                                below zero
cells and nets                  2,567 cells new, resized or moved; 5,103
                                nets to route again
=============================== ==========================================

The run of record's trial needed 4,187 hold buffers and 5,778 changed
cells. The repair still touches nets over the whole die, so its detailed
route costs about an hour. It was not run with routing in this session,
since the sign-off run below held the cores until the session's end.

10.5 Causes and Next Changes
----------------------------

Each remaining miss has a cause that can be read from this run, and each
of the following changes is justified by it.

* The crossing bus stages lie 68 ps ahead of the mean at SS after routing
  (port skew, section 10.3), against -26.6 to -17.5 ps at the tree step.
  The spine's wire was estimated on M5 in the tree step. Two delay buffers
  at the spine's root (about 26 ps each at SS, 17 at FF) would bring the
  stages to about -16 ps at SS.
* Every tile lies 15 to 51 ps ahead of the mean at both corners. One delay
  buffer more at the root of each tile's chain would move them to about
  -25 to +11 ps at SS and -25 to -3 ps at FF, which also relieves the 113
  hold misses from the tiles' outputs into the ingress at FF.
* Clock slew at TT (210 pins, worst 114.7 ps on the ratio pairs' leaf
  nets) comes from leaf nets that the tree step's estimates passed. The
  tile's final stage already swaps clock buffers over 57 ps at TT for a
  faster twin; the top's leaf nets over the limit need to be split.
* The 448 slew pins at SS are long nets behind small placement buffers
  (a BUFx2 driving 135 um across the bank band at 0.54 ns; a BUFx5 behind
  ``unload_select`` fanning out to 37 pins). The tree step's slew repair
  at 35% margin read placement estimates, so a slew repair on global-route
  parasitics, without the flow's hold repair that
  ``SKIP_INCREMENTAL_REPAIR`` leaves out, is the fix before routing.

The first three are clock edits of a few cells each and belong in the
routed repair (``eco_route.tcl``) ahead of its timing repair, where they
also lower the hold buffers that it needs. The fourth changes the global
route stage and reruns detailed routing.

10.6 Own Checks across the Levels
---------------------------------

``make flat-timing`` (8 threads, 8 to 9 minutes a corner) timed the routed
top with the ten tiles as their routed netlists, each with its own SPEF,
and ``make ir-split`` added the two levels' drops from their sign-off
runs. Their figures:

=============================== ==================== ====================
Figure                          SS                   FF
=============================== ==================== ====================
setup, the top's paths          -69.8 ps (15)        +109.5 ps
hold, the top's paths           -73.9 ps (69)        -65.7 ps (1,126)
hold between the levels         -68.2 ps (238)       -57.5 ps (311)
setup, hold inside the tiles    +35.4, +22.7 ps      +435.6, +6.0 ps
=============================== ==================== ====================

The worst hold paths between the levels run from the tiles' request port
registers into the ingress port registers, as the tiles are clocked 15
to 51 ps ahead of the top's mean (section 10.2). The tile's own hold at FF
reads +6.0 ps flat against +6.3 ps alone. ``make ir-split`` passes: 2.440%
on VDD (tile 0.131%, top 2.309%) and 1.954% on VSS (0.148% and 1.805%)
against 3%, so its pending row is removed. The run of record had 4.539%
and 4.739%.
