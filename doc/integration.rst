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

The cluster is not signed off. A routed and signed-off top does not exist
yet, so no figure of one can be given, and every figure below names the
build and run that gave it. The builds are listed in the following table
and are named by their first column in the rest of this document.

====================== ========== ========== =============================== ===================================
Build                  Sources    Flow       Stage reached and outcome       Record
====================== ========== ========== =============================== ===================================
current tile           833fcbb    4568722    routed, GDS, sign-off FAIL      ``runs/tile_signoff.rst`` section 8
                                             on clock slew and the RTL
                                             comparison
current top            833fcbb    965d286    global routing                  ``runs/top_closure.rst`` section 6
routed top of record   522131b    910bdb0    routed, GDS, sign-off FAIL      ``runs/top_route.rst`` section 7
signed-off tile        522131b    see record routed, SIGNOFF PASS            ``runs/tile_signoff.rst`` section 6
====================== ========== ========== =============================== ===================================

The current top is built on the current tile. The routed top of record was
built on the signed-off tile, whose outline is smaller, so its outline and
pin positions differ from those given here.

2 Outline and Floorplan
=======================

2.1 Outline
-----------

The cluster is a rectangle, long from west to east, and was built and
checked in R0 only. Its sizes are listed in the following table.

============================ ========================== =============================================
Item                         Value                      Source
============================ ========================== =============================================
die, current top             527.850 x 381.780 um,      ``runs/top_closure.rst`` section 6
                             201,523 um2
die-area goal                210,000 um2 at most        ``signoff/proj_cluster.limits.toml``
core, current top            the die less 0.54 um at    ``flow/proj_cluster/floorplan.tcl``
                             the north and south edges
die, routed top of record    520.722 x 379.080 um,      ``runs/top_route.rst`` section 1,
                             197,395 um2                ``runs/signoff.csv``
current tile                 95.567 x 86.591 um,        ``runs/tile_signoff.rst`` section 8
                             8,275 um2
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
following table are those placed by the floorplan of the current top
(``flow/proj_cluster/floorplan.tcl``), measured from the die's south-west
corner in R0. The abstract LEF of a routed current top, which would
carry the final shapes, does not exist yet.

========================= ===== ===== ================================================
Ports                     Edge  Layer Position (um)
========================= ===== ===== ================================================
``s_axis_*`` (132)        south M5    x = 79.884 (``s_axis_tdata[0]``) to 259.260
                                      (``s_axis_tvalid``)
``clk``                   south M5    x = 262.908
``rst_n``                 south M5    x = 263.916
``scan_en``               south M5    x = 264.924
``m_axis_*`` (131)        south M5    x = 268.620 (``m_axis_tdata[0]``) to 447.996
                                      (``m_axis_tvalid``)
``xbus_in[287:0]``        west  M6    y = 270.992 (bit 0) to 357.264 (bit 287)
``xbus_out[287:0]``       east  M6    y = 270.992 (bit 0) to 357.264 (bit 287)
scan chains 0 to 29       north M7    ``scan_in`` in the margin or channel west of its
                                      tile (0 to 4), ``scan_out`` east of it,
                                      x = 2.512 to 526.608
scan chains 30 to 59      south M7    the same beside tiles 5 to 9
scan chains 60 to 79      south M7    20 pairs spread across the edge, x = 13.200 to
                                      515.152
``VDD``, ``VSS``          east  M8    one pin each, placed by the flow (section 8.1)
========================= ===== ===== ================================================

Within each stream group the bits run in index order from west to east.
The stream pins lie about 1.4 um apart. Bit i of ``xbus_in`` and bit i of
``xbus_out`` lie at the same height, so that clusters placed side by side
at the same y meet bit for bit.

3.2 Layers
----------

The cluster routes signals on M1 to M7 and carries its power mesh on M8
and M9. The tiles route on M1 to M5, so only M6 and M7 pass over them, and
over the tiles only M6 runs from west to east (``runs/top_route.rst``
section 1). The abstract LEF is written with every occupied layer blocked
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
the row's height (section 3.1). Stage 1 is placed in the north strip at a
third of the die's width and stage 2 at two thirds, each in rows of 48
bits (``flow/proj_cluster/place.tcl``). Between the west pins and stage 1,
and between stage 2 and the east pins, the wires run either along the
north strip or over the north tiles on M6, with M7 to reach the strip.
The platform's M6 tracks lie 0.064 um apart, so the row's height holds
about 1,350 of them, and the bus takes 288 wherever it crosses a tile.
The north row's event and configuration words cross the same tiles on M6
(``runs/top_route.rst`` section 1). No route guide fixes the bus's
tracks, and which ones the router takes in the current top is not known,
since that top has not been routed.

Both ports have a budget of 470 ps (section 9). The bus's paths are open.
The current top at global routing misses setup by 120.9 ps from
``xbus_in`` into stage 1 and by 77.7 ps from stage 1 to stage 2 over
177 um (``runs/top_closure.rst`` section 6). In the routed top of record
stage 1 to stage 2 missed by 99.5 ps and stage 2 to ``xbus_out`` by
69.9 ps, with stage 2 clocked at 921 ps against a register mean of 770 ps
(``runs/top_route.rst`` section 7.1).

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
start above them (``runs/top_closure.rst`` sections 5 and 6). The SRAM
clock pins are tapped from the register tree, aimed 30 to 60 ps ahead of
the registers that launch their inputs.

5.2 Insertion Delay
-------------------

The clock arrival at the registers, measured from the ``clk`` port without
derates, is listed in the following table. The figures of the current top
are estimates from the clock tree step on placement parasitics.

============================ ================= ========== ===========================================
Build and corner             Registers (ps)    Mean (ps)  Source
============================ ================= ========== ===========================================
current top at SS            573.4 to 748.9    650.1      after the tree step (estimate),
                                                          ``runs/top_closure.rst`` section 6
current top at FF            347.6 to 489.7    403.0      the same run (estimate)
routed top of record at SS   677.9 to 920.5    769.5      ``make check-top``, ``runs/top_route.rst``
                                                          section 7.2
routed top of record at FF   416.5 to 614.4    not read   the same run
current tile at SS           not read          355.0      the tile's own tree, ``make check-tile``,
                                                          ``runs/tile_signoff.rst`` section 8
current tile at FF           not read          201.8      the same run
============================ ================= ========== ===========================================

No insertion delay has been measured at TT. The routed insertion of the
current top is not known. The Liberty views carry a level's insertion in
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
  by the cluster's insertion delay.

The cluster's own clock figures are open. On the current top after the
tree, every tile lies within 46.9 ps of the register mean at both
corners, but 22 of 32 SRAMs at SS and 32 of 32 at FF lie outside their
window of 30 to 60 ps ahead of their registers (``runs/top_closure.rst``
section 6). The routed top of record missed the port register skew limit
of 46.9 ps with 150.9 ps at SS and the 60 ps clock slew limit with
114.9 ps at TT (``runs/top_route.rst`` section 7.1).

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
                                       is discarded and an output beat is lost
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
length, top chains   911 or 912 flip-flops, 18,223 in all (routed top of record,
                     ``runs/top_route.rst`` section 7.2)
limit                1,000 flip-flops a chain
==================== ============================================================================

The scan shift simulation passed on every chain of the final databases of
the tile and top of 522131b, the latter the routed top of record
(``make scan-shift-tile``, ``make scan-shift-top``, README). The chain lengths of the current tile and top
have not been recorded. In the routed top of record the worst hold paths
of the run, -150.5 ps at SS and -99.8 ps at FF, were shift paths between
neighbours of a chain on different leaves of the tree
(``runs/top_route.rst`` section 7.1), so shift-mode hold is open.

8 Power
=======

8.1 Supply Pins and Grid
------------------------

The cluster has one supply, ``VDD`` and ``VSS``. Its grid has M1 and M2
rails, M5 straps in the cell areas and over the SRAMs, and an M8 and M9
mesh joined to M5 by via stacks, with no straps on M6 or M7. Each layer of
the mesh carries three sets of 1.6 um straps, a third of the 50 um pitch
apart, so each rail has a strap every 16.7 um (``flow/proj_cluster/pdn.tcl``,
``runs/top_closure.rst`` section 3). The tiles' supply pins are their M5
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
point on M9. The points were written again for the current top and came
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
current tile                      0.5%   0.131%, 0.148%    sign-off run, ``runs/tile_signoff.rst``
                                                           section 8
routed top of record, its grid    2.5%   4.373%, 4.557%    sign-off ``ir``, ``runs/top_route.rst``
                                                           section 7.1 (FAIL)
routed top of record, new grid    2.5%   2.250%, 2.212%    sign-off ``ir`` on the current grid rebuilt
                                                           alone (estimate), ``runs/top_closure.rst``
                                                           section 3
tile and top together, new grid   3%     2.416%, 2.394%    ``make ir-split`` with the signed-off tile
                                                           (estimate), ``runs/top_closure.rst``
                                                           section 3
================================= ====== ================= ==============================================

The rebuilt grid kept the signal wires of the routed top of record, which
static drop does not read. The drop of the current top is not known.
Current density and dynamic drop are not checked.

8.4 Power
---------

The only power figure of the cluster is 216.178 mW, from the power check
of the sign-off run of the routed top of record (``runs/signoff.csv``,
``runs/top_route.rst`` section 7.1). It is an estimate. Sign-off takes the
activity of the testbench's ``workload`` run on the final netlist, at its
default corner, the typical one. The SRAMs count at the assumed 2 mW per
``fakeram_256x64`` and 3.5 mW per ``fakeram_256x128``, 88 mW in all, and
each tile at the power of its own sign-off run. The current tile's run
gives 5.342 mW (``runs/signoff.csv``). No power figure of the current top
exists.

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
output is driven from a register, and every input reaches a register
through at most one gate level, except ``m_axis_tready``, which also
selects the hold of the unload output register (Siddon Projector Cluster:
Interface Specification, section 3). Sign-off holds the port registers
within 46.9 ps of the register mean.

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
* The Liberty models hold one delay an arc without derates. Their earliest
  clock-to-output arrival can be up to 40 ps later than the database's,
  so hold at a receiver of these outputs reads optimistic by up to that
  much.
* The SRAMs are ``fakeram`` models with abstract views and no layout, and
  stay empty cells in the GDS. A chip needs real macros behind the same
  pins.

The target was tested on the routed databases of 522131b (README). The
current top has no final database, so no set of views of the current
sources exists.

11 Limits of What Was Checked
=============================

11.1 Open Items
---------------

The cluster is not signed off at either level on the current sources. The
open items of ``signoff/pending`` are listed in the following table with
their best figures. All but the last are of the routed top of record.

============================ ==================================================================
Key                          Open item and best figure
============================ ==================================================================
``proj_cluster:slack``       setup -99.5 ps at SS (crossing bus), outputs -69.9 ps, hold
                             -150.5 ps at SS and -99.8 ps at FF
``proj_cluster:ir``          4.373% and 4.557% against 2.5%, and 2.250% and 2.212% with the
                             current grid rebuilt on the same database
``proj_cluster:drc``         634 M6.W.2 and 158 V7.M7.EN.1 markers at the grid's via stacks,
                             whose change has not yet been routed and signed off
``proj_cluster:clocks``      port skew 150.9 ps against 46.9 ps, clock slew 114.9 ps at TT
                             against 60 ps
``proj_cluster:electrical``  514 pins over the 0.32 ns slew limit at SS, worst 0.516 ns
``clock_skew``               6 of 10 tiles and 28 of 32 SRAMs outside their windows at SS
``flat_timing``              both levels together, setup -147.0 ps and hold -168.5 ps at SS,
                             hold -129.6 ps at FF
``ir_split``                 4.539% and 4.739% against 3%, and 2.416% and 2.394% with the
                             current grid
``proj_tile:clocks``         current tile, clock slew 60.731 ps at TT against 60 ps on one of
                             4,739 register clock pins
============================ ==================================================================

The current tile's sign-off run also failed the RTL comparison, which
passes alone with five removed register bits of ``tof_s4`` listed as
retimed. That whole run has not been repeated, so the current tile is not
signed off (``runs/tile_signoff.rst`` section 8). Its setup slack was
+35.4 ps at SS and its hold slack +5.3 ps at FF. The current top has not
been routed. At global routing it misses setup by 120.9 ps and hold by
44.9 ps at SS, and its SRAM clock windows and crossing bus remain open
(``runs/top_closure.rst`` section 6, README).

11.2 Estimates and What Was Not Run
-----------------------------------

The SRAMs have a typical timing view only. The same view serves SS and
FF with a 10% derate, so every path through an SRAM rests on an estimate.
The insertion delays of the current top rest on placement parasitics,
its drop on a grid rebuilt on an older database, and the power on an
older netlist with assumed SRAM power. The following were not run on the
current sources: detailed routing and sign-off of the top, flat timing of
both levels, the scan shift simulation, the IR split and the power check.
No insertion delay was measured at TT, and no dynamic drop or current
density was checked.
