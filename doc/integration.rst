.. ===========================================================================
.. integration.rst : datasheet for placing the cluster in a chip
.. ===========================================================================

===============================================
Siddon Projector Cluster: Integration Datasheet
===============================================

1 Design
========

The cluster ``proj_cluster`` is a hard macro on ASAP7 that back-projects
time-of-flight list-mode PET events through a 32 x 32 x 16-voxel image
subset. It holds ten hardened projector tiles (``proj_tile``, instances
``gen_tile[0].u_tile`` to ``gen_tile[9].u_tile``) and 32 SRAM macros
(16 ``fakeram_256x64`` and 16 ``fakeram_256x128``). It runs on one clock,
``clk``, at 937.5 ps (1.0667 GHz) and has one synchronous reset, ``rst_n``.
Events enter on a 128-bit AXI4-Stream and the ratio image leaves on a
second one, both on the south edge. A 288-bit bus of a neighbouring
cluster crosses it from west to east through two register stages. Ports,
packets and transfer rules are given in the Siddon Projector Cluster:
Interface Specification, and the structure in the Siddon Projector
Cluster: Design Specification.

The cluster is not signed off. The tile is signed off. The current top
left three groups of its sign-off run open (``slack``, ``clocks``,
``electrical``), and failed ``ir`` only on a pending row that its drop no
longer needed. Every figure below names
the build and run that gave it. The builds are listed in the following table and are named
by their first column in the rest of this document.

====================== ========== ========== =============================== =====================================
Build                  Sources    Flow       Stage reached and outcome       Record
====================== ========== ========== =============================== =====================================
current tile           573cd5a    185f3d6    routed, GDS, SIGNOFF PASS       ``runs/tile_signoff.rst`` section 9.3
repaired top           573cd5a    4b0bd97    the current top repaired on     ``runs/top_closure.rst`` section 16
                                             its extraction and routed
                                             again: setup -120.3 ps at SS,
                                             not signed off
current top            573cd5a    1068c6b    routed, GDS, sign-off FAIL      ``runs/top_closure.rst`` section 15
                                             with 25 groups passed, ``ir``
                                             on a stale pending row
top of sources 573cd5a 573cd5a    eb25832    routed, GDS, sign-off FAIL      ``runs/top_closure.rst`` section 14
                                             with 25 groups passed
tile of record         833fcbb    e8c9e36    routed, GDS, SIGNOFF PASS       ``runs/tile_signoff.rst`` section 8.2
top of record          833fcbb    b125014    routed, GDS, sign-off OPEN      ``runs/top_closure.rst`` section 12.6
                                             with 26 groups passed
previous top           833fcbb    3aceb74    routed, GDS, sign-off FAIL      ``runs/top_closure.rst`` section 10
                                             with 24 groups passed
earlier routed top     522131b    910bdb0    routed, GDS, sign-off FAIL      ``runs/top_route.rst`` section 7
earlier tile           522131b    see record routed, SIGNOFF PASS            ``runs/tile_signoff.rst`` section 6
====================== ========== ========== =============================== =====================================

The current top is built on the current tile, and the top of record on
the tile of record, which predates the entry voxel step. The current top
has not been measured for every figure below, so the top of record's
figures stand where the current top's are not given. The earlier routed top
was built on the earlier tile, whose outline is smaller, so its outline and
pin positions differ from those given here. Its figures are quoted only
where the top of record has not been measured.

2 Outline and Floorplan
=======================

2.1 Outline
-----------

The cluster is a rectangle, long from west to east, and was built and
checked in R0 only. Its sizes are listed in the following table.

============================ ========================== =============================================
Item                         Value                      Source
============================ ========================== =============================================
die, top of record           527.850 x 381.780 um,      ``runs/top_closure.rst`` section 10,
                             201,523 um2, 1.383:1       sign-off run
die, current top             560.844 x 374.220 um,      ``runs/top_closure.rst`` section 15,
                             209,879 um2, 1.499:1       sign-off run
outline goal                 about 3:2 (1.4 to 1.6),    ``scripts/check_floorplan.tcl``; the top
                             long west to east          of record lies outside it
die-area goal                210,000 um2 at most        ``signoff/proj_cluster.limits.toml``
core, top of record          the die less 0.54 um at    ``flow/proj_cluster/floorplan.tcl``
                             the north and south edges
tile of record               95.567 x 86.591 um,        ``runs/tile_signoff.rst`` section 8
                             8,275 um2
tile, current sources        102.161 x 82.956 um,       ``runs/tile_signoff.rst`` section 9.2
                             8,475 um2, signed off
============================ ========================== =============================================

2.2 Bands
---------

The die is laid out in five bands from north to south, as in the
following table (Siddon Projector Cluster: Physical Design, section 3.2).
The tiles of each row are 10 um apart, with 5 um side margins that hold
only the tile chains' scan pins.

=============== =========== =========================================================
Band            Height (um) Content
=============== =========== =========================================================
north strip     24.3        crossing-bus stages, event delivery to the north row
north tile row  86.591      tiles 0 to 4, west to east, in R0
bank band       170.1       crossbar strips and 16 bank columns of two SRAMs each
south tile row  86.591      tiles 5 to 9, west to east, in MX
south strip     14.04       stream ports, dispatcher, clock and reset entry
=============== =========== =========================================================

3 Pins and Layers
=================

3.1 Pin Placement
-----------------

The cluster has 1,002 signal ports and the supply ports ``VDD`` and
``VSS``. Every pin lies on the die boundary. The positions in the
following table are those of the current top
(``flow/proj_cluster/floorplan.tcl``), measured from the die's south-west
corner in R0. The abstract LEF of the current top, which would carry the
final shapes, has not been written (section 10).

========================= ===== ===== ================================================
Ports                     Edge  Layer Position (um)
========================= ===== ===== ================================================
``s_axis_*`` (132)        south M5    x = 84.876 (``s_axis_tdata[0]``) to 275.676
                                      (``s_axis_tvalid``)
``clk``                   south M5    x = 279.420
``rst_n``                 south M5    x = 280.428
``scan_en``               south M5    x = 281.436
``m_axis_*`` (131)        south M5    x = 311.484 (``m_axis_tlast``, then ``m_axis_tready``
                                      and ``m_axis_tvalid``) and 312.636
                                      (``m_axis_tdata[0]``) to 361.404
                                      (``m_axis_tdata[127]``)
``xbus_in[287:0]``        west  M6    y = 267.472 (bit 0) to 350.096 (bit 287)
``xbus_out[287:0]``       east  M6    y = 267.472 (bit 0) to 350.096 (bit 287)
scan chains 0 to 29       north M7    ``scan_in`` in the margin or channel west of its
                                      tile (0 to 4), ``scan_out`` east of it,
                                      x = 2.512 to 559.504
scan chains 30 to 59      south M7    the same beside tiles 5 to 9
scan chains 60 to 79      south M7    20 pairs spread across the edge, x = 14.032 to
                                      547.344
``VDD``, ``VSS``          east  M8    one pin each, placed by the flow (section 8.1)
========================= ===== ===== ================================================

Within each stream group the bits run in index order from west to east.
The input stream's pins lie about 1.4 um apart; the output stream's lie
0.384 um apart beside the unload, with its handshake at their west end
(``runs/top_closure.rst`` section 13.5). Bit i of ``xbus_in`` and bit i of
``xbus_out`` lie at the same height, so that clusters placed side by side
at the same y meet bit for bit.

3.2 Layers
----------

The cluster routes signals on M1 to M7 and carries its power mesh on M8
and M9. The tiles route on M1 to M5, so only M6 and M7 pass over them, and
over the tiles only M6 runs from west to east, as first routed in the
earlier routed top (``runs/top_route.rst`` section 1). In the top of
record M6 carries 28.0% of the signal wire and M7 5.0%
(``runs/top_closure.rst`` section 10). The abstract LEF is written with every occupied layer blocked
whole, so the chip routes no signal over the cluster.

4 Crossing Bus
==============

``xbus_out`` equals ``xbus_in`` delayed by exactly two cycles of ``clk``
(Siddon Projector Cluster: Interface Specification, section 9). The two
stages (``u_xbus.first`` and ``u_xbus.bus_out``) have no reset and no
clock gate, so the bus keeps passing data while the cluster is in reset or
runs a configuration operation. The stage registers are scan flip-flops on
the top's chains, so in scan shift mode they carry scan data and not the
bus. The testbench checks the two-cycle latency in every cycle of every
run, also in reset (Siddon Projector Cluster: Verification, section 2.2).

The pins lie on M6 beside the north tile row, one about every 0.30 um over
the row's height (section 3.1). Stage 1 is placed in the north strip at an
eighth of the die's width and stage 2 at seven eighths, each in rows of 48
bits (``flow/proj_cluster/stages.tcl``); the top of record had them at a
third and two thirds. Between the west pins and stage 1,
and between stage 2 and the east pins, the wires run either along the
north strip or over the north tiles on M6, with M7 to reach the strip.
The platform's M6 tracks lie 0.064 um apart, so the row's height holds
about 1,350 of them, and the bus takes 288 wherever it crosses a tile.
In the earlier routed top the north row's event and configuration words
crossed the same tiles on M6 (``runs/top_route.rst`` section 1). No route guide fixes the bus's
tracks, and which ones the router took in the top of record was not
recorded.

Both ports have a budget of 470 ps (section 9). In the current top the
path from ``xbus_in`` misses setup at SS by 86.2 ps, through a hold cell of
154.3 ps that the repair put at the port, since stage 1 is clocked 133 ps
before the budget's reference register at SS (``runs/top_closure.rst``
section 15.3). In the top of record it missed by 20.2 ps, and every output
meets it with +16.6 ps (``runs/top_closure.rst`` section 12.6). In the
previous top the path from stage 1 to stage 2 had +545.1 ps
(``runs/unit_slack_top.rst``). In the current top the output stage lies
89.2 ps ahead of the registers' mean at SS, outside the port skew limit
of 46.9 ps (``runs/top_closure.rst`` section 15.3); the previous top had
the stages 68 ps early (section 10.3).

5 Clock
=======

5.1 Entry and Structure
-----------------------

``clk`` enters at the middle of the south edge on M5 (section 3.1). It is
the only clock. Its period is 937.5 ps in functional mode and 10 ns in
scan shift mode. Inside the cluster the tree reaches the top's registers
and clock gates. Each tile is taken off that tree and fed by its own chain
of buffers from the tree net that places its registers nearest the top's
register mean. Three delay stages below the tree's first branching net
hold the top's registers back so that the chains to the far tiles can
start above them (``runs/top_closure.rst`` sections 5 and 6). The
crossing bus stages have a spine of their own, and each SRAM has a buffer
of its own on its bank's gated net, aimed 30 to 60 ps ahead of the
registers that launch its inputs (``runs/top_closure.rst`` section 8).

5.2 Insertion Delay
-------------------

The clock arrival at the registers, measured from the ``clk`` port without
derates, is listed in the following table. The figures of the top of
record are taken on its final database with its routed extraction.

============================ ================= ========== ===========================================
Build and corner             Registers (ps)    Mean (ps)  Source
============================ ================= ========== ===========================================
top of record at SS          597.6 to 747.5    653.8      ``make check-top`` on ``6_final.odb``,
                                                          ``runs/top_closure.rst`` section 12.6
top of record at FF          374.9 to 471.1    407.6      the same run
top of record at SS          not read          654.4      clock arrival of the sign-off run,
                                                          ``runs/top_closure.rst`` section 12.6
top of record at TT          not read          496.6      the same run
top of record at FF          not read          408.0      the same run
tile of record at SS         330.5 to 372.8    354.9      the tile's own tree, ``make check-tile``
                                                          on the tile of record
tile of record at FF         185.5 to 228.0    201.8      the same run
============================ ================= ========== ===========================================

The sign-off run gives the cluster a clock latency of 0.654 ns at SS. Its
arrival is that of the register it takes as nearest the mean, so it
differs slightly from the mean of ``make check-top``. The register skew of
the top of record is 150.0 ps at SS and 96.2 ps at FF. At TT only the
sign-off run's arrival has been measured. The Liberty views carry a level's insertion in
the minimum and maximum clock tree path arcs of ``clk``, as the current
tile's views do.

5.3 What the Chip Must Provide
------------------------------

The chip must provide the following at ``clk``:

* a clock of 937.5 ps in functional mode and of 10 ns in scan shift mode,
  running whenever ``rst_n`` is low,
* a drive like that of ``BUFx2_ASAP7_75t_L``, which both SDC files assume,
* jitter and skew within the 30 ps setup and 8 ps hold uncertainty with
  which the cluster is timed,
* a clock edge at the chip's registers that face the cluster's ports at
  the time of the cluster's mean register arrival. The port budgets of
  section 9 count from that mean, so the chip must reach ``clk`` earlier
  by the cluster's insertion delay, 0.654 ns at SS in the sign-off run of
  the top of record (section 5.2).

While ``rst_n`` is high the clock may stop in either phase, because the
design is fully static. The crossing bus stops with it.

The cluster's own clock figures are open. In the top of record the tiles
lie -2.4 to +50.3 ps from the registers' mean at SS and -13.3 to +14.6 ps
at FF, so tiles 2 and 8 lie at or beyond 46.9 ps at SS. 27 of 32 SRAMs at
SS and 21 of 32 at FF lie outside their window of 30 to 60 ps ahead of
their registers (``make check-top``, ``runs/top_closure.rst`` section
12.6). Its sign-off run misses the port register skew limit of 46.9 ps
with 56.4 ps at SS on 129 of 877 port registers, the stream input's data
registers, and meets it at TT and FF. Clock slew passes, 57.402 ps at TT
against 60 ps.

6 Reset
=======

``rst_n`` is active low and synchronous to ``clk``. It is sampled by one
retime register, stretched so that the cluster stays in reset for at least
16 cycles after ``rst_n`` is next sampled high, and fanned out to the
tiles, banks and control units through a register tree three stages deep.
It has the input budget of the streams (section 9).

A reset pulse of one cycle is enough, that is, one rising edge of ``clk``
at which ``rst_n`` is sampled low. The ``reset_mid`` run of the testbench
resets the cluster in mid-traffic with such a pulse and passes, and the
four-state simulation from power-up passes with a reset of one cycle as
with one of 30 (Siddon Projector Cluster: Verification, sections 2.3 and
4.3). The clock must run during the reset.

The behaviour at the ports is listed in the following table (Siddon
Projector Cluster: Interface Specification, section 8).

====================================== ========================================================
Item                                   Behaviour
====================================== ========================================================
``s_axis_tready``, ``m_axis_tvalid``   low after the first edge at which ``rst_n`` is sampled
                                       low, until every reset leaf has left reset
first cycle with ``rst_n`` low         both still show their earlier values, so an input beat
                                       is discarded, and an output beat carries its data and
                                       ends the UNLOAD
release                                ``s_axis_tready`` first high 16 to 24 cycles after
                                       ``rst_n`` is sampled high (20 in this design)
crossing bus                           passes data throughout
SRAM contents                          kept, so the host must LOAD, CLEAR and write KERNEL
                                       before the first events
====================================== ========================================================

7 Scan
======

Scan is full scan with SDFH flip-flops. The chains are listed in the
following table.

==================== ============================================================================
Item                 Value
==================== ============================================================================
chains               80, each from ``scan_in[i]`` to ``scan_out[i]``
tile chains          0 to 59, tile t owning chains 6t to 6t + 5
top chains           60 to 79
enable               ``scan_en`` = 1 opens every clock gate and holds every SRAM chip enable off
shift clock          10 ns (100 MHz), port budgets of 3 ns (section 9)
polarity             each flip-flop inverts, so a chain of odd length returns its pattern inverted
length, tile chains  786 or 787 flip-flops (placed tile, Siddon Projector Cluster: Verification,
                     section 5.2)
length, top chains   911 or 912 flip-flops, 18,223 in all (``make scan-shift-top``
                     on the top of record)
limit                1,000 flip-flops a chain
==================== ============================================================================

The scan shift simulation passed through all 80 chains of the final
databases of the top of record and the tile of record, 20 of the top and
60 of the tiles (``make scan-shift-top``). The top of record holds 18,223
registers. Its sign-off run misses hold in shift mode by the same figure
as in functional mode, -15.7 ps at FF on 12 endpoints, so shift-mode hold
is open.

8 Power
=======

8.1 Supply Pins and Grid
------------------------

The cluster has one supply, ``VDD`` and ``VSS``. Its grid has M1 and M2
rails, M5 straps in the cell areas and over the SRAMs, and an M8 and M9
mesh joined to M5 by via stacks, with no straps on M6 or M7. Each layer of
the mesh carries three sets of 1.6 um straps, a third of the 50 um pitch
apart, so each rail has a strap every 16.7 um (``flow/proj_cluster/pdn.tcl``,
``runs/top_closure.rst`` section 3). This grid passes DRC and IR drop in
the sign-off runs of the previous top and the top of record
(``runs/top_closure.rst`` sections 10.3 and 12.6). The tiles' supply pins are their M5
straps on a 4.32 um pitch, reached from M8 by via stacks.

The flow places one M8 pin for each of ``VDD`` and ``VSS`` on the east
edge (section 3.1). These pins are not the intended feed. The grid is fed
from bumps over the M9 straps, and every IR figure of this document
assumes that feed.

8.2 Bump Plan
-------------

The bump points are written by ``scripts/power_sources.tcl`` from the
floorplan database into ``signoff/proj_cluster.power.toml``. The script
keeps the full-length M9 and M8 straps of each rail that lie on that
rail's 50 um bump pitch and takes every crossing of them as one feed
point on M9. The points were written again for the top of 833fcbb and came
out the same (``runs/top_closure.rst`` section 6). They are listed in the
following table, in um from the die's south-west corner.

====== ======== ========================== ==========================
Rail   Points   x                          y
====== ======== ========================== ==========================
VDD    80       29.2 + 50 i, i = 0 to 9    24.74 + 50 j, j = 0 to 7
VSS    77       4.2 + 50 i, i = 0 to 10    49.74 + 50 j, j = 0 to 6
====== ======== ========================== ==========================

Each rail therefore has its bumps on a 50 um pitch, with the VSS bumps
25 um west or east and 25 um north of the VDD bumps. A chip whose bumps
fall elsewhere over the cluster must repeat the drop analysis with its
own points.

8.3 IR Drop
-----------

The static IR-drop limit of 3% per rail is shared as 0.5% for the tile
and 2.5% for the top, since their drops add. The shares and the
measured drops are listed in the following table.

================================= ====== ================= ==============================================
Level and build                   Share  Drop, VDD and VSS Source
================================= ====== ================= ==============================================
tile of record                    0.5%   0.148% on the     sign-off run, ``runs/tile_signoff.rst``
                                         worse rail        sections 8.1 and 8.2 (PASS)
top of record                     2.5%   2.32%, 1.80%      sign-off ``ir``, ``runs/top_closure.rst``
                                                           section 12.6 (PASS)
tile and top together             3%     2.447%, 1.950%    ``make ir-split`` on the two sign-off runs
                                                           (PASS)
================================= ====== ================= ==============================================

Current density and dynamic drop are not checked.

8.4 Power
---------

The power of the cluster is 207.772 mW, from the power check of the
sign-off run of the top of record (``runs/top_closure.rst`` section
12.6); the previous top's run gave 207.264 mW (``runs/workload.rst``
section 6). Sign-off takes the activity of the
testbench's ``workload`` run, 10,170.3 ns with 400 events and one UNLOAD,
on the final netlist at its default corner, the typical one. The macros
take 171.6 mW of it. Each tile counts at 5.343 mW, the power of its own
sign-off run, and the SRAMs count at what their typical-only Liberty views
state. The figure is therefore an estimate. The activity comes from a
simulation without cell delays, so glitch power is left out, and the
window holds the UNLOAD as well as the events.

9 Port Budgets and Constraints
==============================

The constraints to use are ``constraints/proj_cluster.func.sdc`` for
functional mode and ``constraints/proj_cluster.shift.sdc`` for scan shift
mode. They read the port-budget procedures of the installed ``signoff``
command. Where that command is not installed, the resolved copies that
``make views`` writes (section 10) serve instead. Every port budget
counts from the mean clock arrival at the cluster's registers, which the
SDC finds as the register nearest that mean. The budgets are listed in
the following table. Each is the delay outside the cluster, with a
minimum of 0. The streams, reset and scan ports are ``s_axis_*``,
``m_axis_*``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``.

=============================== ====== ============= ============= ==========================
Ports                           Mode   Input (ps)    Output (ps)   Driver and load
=============================== ====== ============= ============= ==========================
streams, reset and scan ports   func   420           420           ``BUFx2_ASAP7_75t_L``,
                                                                   4 fF
``xbus_in``, ``xbus_out``       func   470           470           the same
every port                      shift  3,000         3,000         the same
=============================== ====== ============= ============= ==========================

Both modes carry a clock uncertainty of 30 ps for setup and 8 ps for
hold, derates of 5% early and late on cells and nets, and 10% on the
SRAMs. Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF. Every
output is driven from a register. ``s_axis_tvalid``, ``m_axis_tready`` and
``rst_n`` drive logic before their first register, and ``scan_en`` drives
each SRAM chip enable through one gate (Siddon Projector Cluster:
Interface Specification, section 3). Every other input goes straight to a
register, and ``s_axis_tlast`` is not connected. Sign-off holds the port
registers within 46.9 ps of the register mean.

10 Hand-off Views
=================

``make views`` (``scripts/views.sh``) writes the views of both levels into
``build/views/proj_cluster`` and ``build/views/proj_tile`` from their
routed final databases, reads each one back and lists them with their
sources in ``build/views/MANIFEST``. The views are listed in the following
table, with NAME standing for the level.

====================== ================================================== ====================================
View                   Generated from                                     Read back by
====================== ================================================== ====================================
``NAME.gds``           copy of ``6_final.gds``, which at the top holds    top cell and outline against the
                       the tile's layout                                  LEF, the tile placed with its layout
``NAME.lef``           ``write_abstract_lef -bloat_occupied_layers`` on   pins against the database's ports,
                       ``6_final.odb``                                    class BLOCK
``NAME_CORNER.lib``    ``write_timing_model`` on ``6_final.odb`` and      corner, and port timing against the
                       ``6_final.spef``, one session for each of slow,    database (outputs within 20 ps late
                       typical and fast, from the functional SDC          and 40 ps early, inputs within
                       without the clock's driving cell, ``scan_en``      10 ps)
                       free, propagated clock
``NAME.v``             copy of ``6_final.v``                              worst and total slack of netlist,
                                                                          SPEF and SDC against the
                                                                          database's, and in functional
                                                                          mode against the flow's routed
                                                                          report at SS (within 0.5 ps)
``NAME.spef``          copy of ``6_final.spef``                           the same check
``NAME.MODE.sdc``      ``write_sdc`` after the committed SDC of the       the same check
                       mode (func or shift), on the routed database
                       at SS
====================== ================================================== ====================================

The following points hold for these views:

* ASAP7 has one set of extraction rules, so each level has one SPEF, and
  every corner is timed on it.
* The resolved SDC files fix the reference register chosen at SS. Sign-off
  chooses again at each corner.
* The Liberty models hold one delay an arc: ``write_timing_model``
  (``flow/abstract.tcl``) writes each output's late arc, without derates
  or clock uncertainty; the tile's views written with both removed came
  out the same byte for byte (``runs/top_closure.rst`` section 16.1). A
  receiver that takes these arcs for hold reads the earliest arrival
  late: the routed tile's ``req_addr[4]`` runs 459.5 ps from ``clk`` on
  its min path and 475.4 ps on its max path at SS without derates, and its
  view gives 477.8 ps falling and 479.4 ps rising. With a receiver's early
  derate of 0.95 the view reads about 20 ps later than flat timing at SS
  and 12 ps at FF, and the earliest clock-to-output arrival of a port
  with several paths can lie up to 40 ps before the model's. The top's
  repair allows for it with an early derate of 0.95 / 1.05 on the tile's
  cell (``flow/proj_cluster/tile_view.tcl``); the top's sign-off takes the
  views as they are, so ``make flat-timing`` is the check of hold from the
  tiles into the top. The top's model is written by the same steps.
* The SRAMs are ``fakeram`` models with abstract views and no layout, and
  stay empty cells in the GDS. A chip needs real macros behind the same
  pins.

``make views VIEWS=build/views_base`` (2 threads, about 20 minutes, at
commit ``bd071aa``) built and read back every view of the signed-off tile
and of the routed top of section 10 of the closure record (sources
``833fcbb``, flow of commit ``3aceb74``, before its routed repair):

.. code-block:: text

   PASS views proj_tile timing func: wns 35.4 ps, tns 0.0 ps, hold wns 15.2 ps, hold tns 0.0 ps
   PASS views proj_cluster liberty slow: 1002 ports, corner SS
   PASS views proj_cluster lef: 1002 pins, 527.850 x 381.780 um
   PASS views proj_cluster timing func: wns -69.8 ps, tns -295.7 ps, hold wns -26.9 ps, hold tns -742.9 ps
   PASS views proj_cluster gds: top cell proj_cluster, 527.850 x 381.780 um, 10 proj_tile, 16 fakeram_256x64, 16 fakeram_256x128
   views: PASS, every view read back (see build/views_base/MANIFEST)

The top's views are those of a database that is not signed off (its
setup and hold figures above are misses); they are to be built again
from the database that the release signs off.

11 Limits of What Was Checked
=============================

11.1 Open Items
---------------

The cluster is not signed off, since the current top left three groups
of its sign-off run open. The open items of ``signoff/pending`` are listed
in the following table with their current figures, all of the routed top
of sources ``573cd5a`` and flow of commit ``1068c6b``
(``runs/top_closure.rst`` section 15).

============================ ==================================================================
Key                          Open item and current figure
============================ ==================================================================
``proj_cluster:slack``       setup -86.2 ps at SS on 23 endpoints (``xbus_in`` into stage 1);
                             hold met at SS, -4.5 ps at TT on 5 endpoints and -12.5 ps at FF
                             on 11 endpoints
``proj_cluster:clocks``      port skew 89.2 ps at SS against 46.9 ps (448 of 884 port
                             registers), 55.2 ps at TT, 56.4 ps at FF; clock slew 63.6 ps at
                             TT on 4 pins
``proj_cluster:electrical``  3 pins over the 0.32 ns slew limit at SS, worst 0.326 ns; TT and
                             FF pass
``clock_skew``               tiles 4 and 5 at -47.6 and -48.4 ps at SS, 24 of 32 SRAMs at SS
                             and 19 of 32 at FF outside their window (``make check-top``)
``flat_timing``              both levels together, setup -42.9 ps and hold -12.2 ps at SS and
                             hold -40.7 ps at FF on the top's paths; between the levels hold
                             +6.2 ps at SS and +0.5 ps at FF (``make flat-timing``)
============================ ==================================================================

The static drop passes: 1.925% on VDD and 1.895% on VSS against the top's
share of 2.5%, and with the tile's the sum is 2.103%
on VDD and 2.054% on VSS against 3% (``make ir-split``).

The tile of record is signed off, with setup slack of +35.4 ps at SS and
hold slack of +6.3 ps at FF (``runs/tile_signoff.rst`` sections 8.1 and
8.2). The top's repair runs at global routing, ahead of detailed routing,
and again on the routed top's extraction (``make top-eco``, the repaired
top of the builds table, ``runs/top_closure.rst`` section 16), whose
routed result timed worse than the current top's and was not signed off;
the figures above are the current top's.

11.2 Estimates and What Was Not Run
-----------------------------------

The SRAMs have a typical timing view only. The same view serves SS and
FF with a 10% derate, so every path through an SRAM rests on an estimate.
The power of the top of record rests on the SRAMs' typical-only views and
on activity without cell delays. The following were not run on the
current top of record: the hand-off views (section 10 gives those of the
earlier routed top). At TT only the sign-off
run's clock arrival was measured, and no dynamic drop or current density
was checked.
