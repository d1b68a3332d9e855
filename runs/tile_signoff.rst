.. ===========================================================================
.. tile_signoff.rst : sign-off groups on the routed tile
.. ===========================================================================

===================================
Run: Routed Tile under Sign-off
===================================

1 Run
=====

The tile was taken from its placed database through the clock tree,
routing, fill and GDS by ``make tile-final`` (``base`` variant, 8 threads;
detailed routing ended with 0 violations), and its views were written by
``make tile-abstract``. ``signoff run signoff/proj_tile.toml`` then ran
group by group, each with its own ``--out`` folder: ``timing``,
``layout``, ``logic``, ``drc`` and ``lvs``. The ``--only rtl,equiv`` run
named ``nofsm`` read a tile synthesized without Yosys's state-machine
recoding, as a diagnosis of the ``rtl`` miss.

2 Results
=========

Each line below gives the group, the check, its verdict without the
effect of the pending rows that still stood for it, and the first line of
its items (the failing one for a miss).

.. code-block:: text

   timing  corners      pass  a typical corner is needed for power and clock slew
   timing  parasitics   pass  0 of 35060 loaded nets have no or partial parasitics (unrouted or open?)
   timing  slack        pass  0.03474 ns (at least 0), u_stepper.time_x[11]$_DFFE_PP_/QN to u_stepper.time_z[16]$_DFFE_PP_/D
   timing  clocks       pass  4717 clock pins
   timing  electrical   pass  0 pins over; worst _44726_/B 0.2752 ns (at most 0.32)
   timing  sdc          pass  holds at 3 corners
   timing  constrained  pass  0 cells or macros on signal nets have no Liberty view
   timing  exceptions   pass  0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   layout  placement    pass  0 instances are not placed
   layout  grid         pass  0 kinds of supply net are missing
   layout  routing      pass  0 signal nets have a wire or pin wholly outside the die
   layout  power        pass  100 % (at least 95), of 124315 pins
   layout  ir           pass  0.14757 % (at most 1), 1.03 mV at clkbuf_2_1_0_clk_regs (38.664, 17.55)
   drc     drc          pass  0 wires, vias or pins of the database are missing from the GDS
   lvs     lvs          pass  0 wires, vias or pins of the database are missing from the GDS
   logic   size         pass  0 cell types with no Liberty and no [[macro]] entry
   logic   equiv        pass  the same port bits as the synthesised netlist
   logic   rtl          fail  243 of 4849 registers' next states differ from the RTL: u_setup.distance[10], u_setup.distance[11], u_setup.di
   logic   structure    pass  0 unlisted latches
   logic   crossings    pass  0 registers whose clock pin can switch and takes no clock of the SDC
   nofsm   equiv        pass  the same port bits as the synthesised netlist
   nofsm   rtl          pass  the same port bits as the RTL

Setup slack is +34.7 ps at SS and hold slack +3.0 ps at FF (+17.2 ps at
SS), with a clock latency of 350.9 ps, skew of 38.1 ps and a clock-pin
slew of 25.3 ps at the typical corner. Static IR drop is 0.148% against
the tile's share of 1.0%. The DRC deck ran 258 rules and reported no
violation beyond the stock markers (13,025).

3 Diagnosis
===========

The only miss of these groups is ``rtl``: 243 of 4,849 registers' next
states differ from the RTL, starting at ``u_setup.distance``. Yosys's
state-machine extraction recodes state registers, so the netlist's
registers no longer match the RTL's one to one. With recoding off, the
same check proved 4,850 of 4,852 registers and found no difference in 64
random runs of 20,000 cycles. The tile is being synthesized again that
way, which changes every later stage.

4 Not Run
=========

The ``function`` and ``project`` groups ran but are not judged here. The
whole configuration has not yet run in one go, and the routed
utilization (62.3%) and the weight pipeline's stage balance (140.4 ps)
are misses of the own checks (``own_checks.rst``).

5 Rebuilt Tile, Whole Run
=========================

The tile was built again from synthesis with the state encoding kept
(``-nofsm``), scan chains grouped by clock domain, a hold margin of 12 ps
and the rebalanced weight pipeline (sources ``68bade0``, flow of commit
``de90353``), by ``make tile-final tile-abstract`` on 8 threads. It took
3,006 hold buffers and detailed routing ended with 0 violations. The whole
configuration then ran in one go, ``signoff run signoff/proj_tile.toml -j 4
--record``, which wrote the tile's row of ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 13 pins over; worst _40147_/A2 0.3259 ns (at most 0.32)
           fail slew/func/FF: 18 pins over; worst _40147_/A2 0.3426 ns (at most 0.32)
   FAIL  rtl          6 of 7 items passed
           fail pending/*: nothing fails under the pending row proj_tile:rtl: remove the row
   SIGNOFF FAIL proj_tile (not signed off): 24 passed; failed: rtl, electrical, record

The ``rtl`` check now passes (two of 14,386 compare points rest on 20,000
random cycles), and it and ``record`` failed only on their stale pending
rows, which are removed. The remaining miss is the slew of 13 to 18 input
pins, up to 23 ps over the limit. The nets are not yet traced. The flow
repairs slew without a margin, so the next tile run sets one, or an ECO
on the routed database resizes their drivers.

The following table compares the two routed tiles.

=================================== ============ ============
Figure                              Section 2    Rebuilt
=================================== ============ ============
setup slack at SS                   +34.7 ps     +31.9 ps
hold slack at FF                    +3.0 ps      +1.8 ps
clock latency at SS                 350.9 ps     359.5 ps
clock skew                          38.1 ps      58.6 ps
cells placed                        n/a          33,914
utilization                         62.3%        62.8%
static IR drop                      0.148%       0.148%
DRC beyond the stock markers        0            0
mutants caught                      n/a          28 of 30
=================================== ============ ============

6 Signed-off Tile
=================

The tile was built again from synthesis with sources ``522131b`` (the
``tof_s1`` and ``tof_s9`` changes of ``tile_stage_slack.rst`` section 3) and a
slew margin of 20% in repair (commit ``a082461``). Its whole sign-off run
then failed ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``structure``,
``constrained``, ``power`` and ``ir``:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_scheduler.g_context[2].u_ratio_gate.u_icg.CLK

The tree builder had left the clock pin of one of the three ratio clock
gates open, so its 38 registers were clocked by nothing. The tile's
databases show the pin on ``gated_clk`` after placement and open after the
tree. ``flow/clock_sinks.tcl`` now records every clock pin before the tree
and joins a pin left open to the net that serves its former neighbours
(``FLW-0962`` names it in the log). The tile was built again from the tree
on; the flow joined that one pin, and the whole run, ``signoff run
signoff/proj_tile.toml -j 4 --record``, passed:

.. code-block:: text

   SIGNOFF PASS proj_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A run before it had failed ``electrical`` only on the stale pending row of
the slew miss, which was removed. The run wrote the tile's row of
``runs/signoff.csv``. Mutants caught 29 of 30; the survivor (the read
credit term of ``credits_home``) cannot be seen at the cluster ports
(verification document, section 6.2). The project's own checks on the same
database give the figures below (``make check-tile``, ``make stage-slack``).

=================================== ============ ============
Figure                              Section 5    Signed off
=================================== ============ ============
setup slack at SS                   +31.9 ps     +39.7 ps
hold slack at FF                    +1.8 ps      +7.8 ps
slew over 0.32 ns                   13 pins      0
clock insertion at SS, mean         359.1 ps     351.3 ps
clock skew at SS                    58.6 ps      40.5 ps
utilization                         62.8%        62.3%
SLVT share                          11.3%        13.7%
cell area                           4,867 um2    4,836 um2
stage slack spread                  122.3 ps     204.6 ps
mutants caught                      28 of 30     29 of 30
=================================== ============ ============

The utilization (62.3% against 58% within three points) and the stage
slack spread (204.6 ps against 110 ps) remain misses of the project's own
checks.


7 Rebuilt Tile
==============

The build folder was empty at the start of the next session, so the tile
was built again from the same sources and flow (``make tile-abstract`` on
8 threads, ``runs/top_route.rst`` section 6). Its whole run was repeated
without ``--record``, so that ``record`` compares it with the row above in
``runs/signoff.csv`` (``signoff run signoff/proj_tile.toml -j 4``, at a
lower priority beside the top's detailed routing; 1 h 6 min):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS proj_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures equal the signed-off ones: setup +39.7 ps at SS, hold +7.8 ps
at FF (+20.7 ps at SS), IR drop 0.182% on the worse rail, mutants 29 of 30.
``make check-tile`` on the rebuilt database repeats its own results:
SLVT 13.7% (PASS), insertion 351.3 ps at SS and 201.3 ps at FF (PASS),
utilization 62.3% (FAIL) and stage slack spread 204.6 ps (FAIL).


8 Rebalanced Tile
=================

The tile of the rebalanced weight pipeline (sources ``833fcbb``, core at
56%, commit ``4568722``) was built by ``make flow-tile`` on 8 threads and
run whole with ``signoff run signoff/proj_tile.toml --record -j 4``
(36 min). It failed two groups:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 60.731 ps (at most 60), u_request_port.req_addr[2]$_DFF_P_/CLK; 1 of 4739 pins over
   FAIL  rtl          4 of 5 items passed
           fail registers: 38 of 4894 registers' next states differ from the RTL: u_weight.tof_s5_rows[105], ...
           note: 11 registers of the RTL have no partner: u_weight.tof_s4_sum[24], u_weight.tof_s4_sum[23], ...
   SIGNOFF FAIL proj_tile (not signed off): 25 passed; failed: rtl, clocks

Synthesis removes five bits of the ``tof_s4`` carry-save sum, so the 38
``tof_s5`` registers that they feed had no proof. With those five bits
under ``[[retimed]]`` in the sign-off configuration, ``signoff run
signoff/proj_tile.toml --only lock,rtl -j 2`` passed (7 min 47 s). 40 of
14,441 compare points then rest on 20,000 random cycles, and 20 of them
never changed in those cycles, so the check tests those 20 registers only
as far as they stay constant.

One register's clock pin is 0.731 ps over the 60 ps clock slew limit at
TT, at the end of a leaf of the tile's own tree. No repair of the routed
tile has been made: the tile flow has no routed repair stage yet, and the
leaf buffer's SLVT twin, which has the same footprint and needs no new
routing, has not been tried. The pending row ``proj_tile:clocks`` holds
it.

The other figures of that run are given in the following table against the
tile of record (section 6).

===================== ================= =================
Figure                Section 6         This run
===================== ================= =================
setup at SS           +39.7 ps          +35.4 ps
hold at FF            +7.8 ps           +5.3 ps
IR drop, worse rail   0.182%            0.148%
die area              8,029 um2         8,275 um2
synthesis cells       31,152            30,999
mutants               29 of 30          29 of 30
coverage              100% and 100%     100% and 100%
===================== ================= =================

``make check-tile`` on this tile passes all four of its checks:
utilization 60.2% (55.5% placed), SLVT 10.4%, insertion 355.0 ps mean at
SS and 201.8 ps at FF, stage slack spread 56.2 ps. The whole run has not
been repeated with the retimed bits listed, so the tile is not signed off
on these sources.

8.1 Clock Slew Swap
-------------------

The tile's final stage now runs ``flow/proj_tile/clock_slew.tcl`` on the
filled database: one session extracts it and lists the clock buffers that
leave a register clock pin over 57 ps at TT, and a second reads the
database afresh and swaps them for their SLVT twins, which have the same
footprint. A first version did both in one session and wrote the database
after ``extract_parasitics``, which dropped the wires' patches. Sign-off
caught it (``signoff run ... --record -j 8``, stopped once read):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 45.477 um, ...
   FAIL  routing      5 of 11 items passed
           fail rules/Min_Area/M2: 7706 in .../routing/violations.txt: ...

With the two sessions (commit ``e8c9e36``), the stage swapped
``clkbuf_2_0_0_clk_regs`` (BUFx12, LVT to SLVT), and the whole run
``signoff run signoff/proj_tile.toml --record -j 8`` (about 27 min) gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row proj_tile:clocks: remove the row
   SIGNOFF FAIL proj_tile (not signed off): 26 passed; failed: clocks

Clock slew is 58.887 ps at TT, setup +35.4 ps at SS, hold +6.3 ps at FF
(+15.2 ps at SS), IR drop 0.148%. The only failure is the pending row,
which has since been removed. ``signoff run signoff/proj_tile.toml --only
lock,clocks -j 4`` then passed (``PASS  clocks  10 of 10 items passed``,
9 min 30 s). The whole run has not been repeated without the row, so
the tile's ``report.json`` still reads FAIL, and the top's ``levels``
group, which reads it, would fail until it is.

8.2 Signed-off Rebalanced Tile
------------------------------

The whole run was repeated on the same database without the removed row
(``signoff run signoff/proj_tile.toml --record -j 8``, about 25 min):

.. code-block:: text

   SIGNOFF PASS proj_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile of sources ``833fcbb`` and the flow of commit ``e8c9e36`` is
therefore signed off, with the figures of section 8.1.

8.3 Release Bars
----------------

``signoff run signoff/proj_tile.toml --release -j 4`` ran on the same
database (checkout of ``38cf50b``, with the top's repair scripts of the next
commit being written beside it, which the tile's run does not read; about
29 min, ``rtl`` the longest group at 1,615 s):

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_event=10.755 synth_cells=30999 die_area_um2=8275.2 core_area_um2=8058.1 cell_area_um2=4819.9 wire_length_um=1.2801e+05 power_mw=5.3428 period_ns=0.9375 setup_slack_ns=0.035408 hold_slack_ns=0.006265 timed_endpoints=19094 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS proj_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release bars pass for the tile. The groups that read not applicable
say why: the configuration freezes nothing, lists no macro, antenna
deck, rebuilt view or fault, and the tile holds no hardened block. The
notes that the run prints are those of section 8.2: the RTL comparison
holds ``scan_en`` at 0, 40 of 14,441 compare points rest on 20,000
random cycles, tile mutant 22 (``credits_home``) survives, and power
leaves glitches out.

9 Tile with the Entry Voxel Step and the 3:2 Top
================================================

9.1 First Run
-------------

The tile of sources ``2a2ba26`` (a first voxel that lags the entry point
steps once, design specification section 5.3) and flow ``185f3d6`` (core
aspect 0.81, so that the top comes to about 3:2) was built by ``make
flow-tile`` on 8 threads in 62 min: 31,615 cells at synthesis, die 101.702
x 82.584 um (8,399 um2), floorplan check PASS at 55.6% placed. Detailed
routing ended with 0 violations. The project's final report read setup
+40.1 ps at SS and hold +4.7 ps at FF.

``signoff run signoff/proj_tile.toml --record -j 6`` (17 min, beside the
top's flow) gave SIGNOFF FAIL with 26 groups passed and ``rtl`` failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 700 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_weight.tof_s5_rows[105], u_weight.tof_s5_rows[106], u_weight.tof_s5_rows[107] and 35 more); check the design's clocks and each reset's level
   PASS  mutants      2 of 2 items passed, 685 s
           note: survivor 21 (all): rtl/tile_setup.v:857: bit 3 of 'line_ix + 5'd1' stuck at 1, in the logic of u_setup.line_ix (Yosys's $add, pin Y, bit 3 of 5)
           note: survivor 23 (all): rtl/tile_request_port.v:128: 'read_credit == LINK_CREDITS' stuck at 1, in the logic of u_request_port.credits_home
           note: survivor 93 (control): rtl/tile_setup.v:602: u_setup.longest[1] inverted in 'case (op_length)', in the logic of u_setup.longest (Yosys's $mux, pin A, bit 1 of 19)
   figures: bench_cycles_per_event=10.75 synth_cells=31615 die_area_um2=8399 core_area_um2=8175.9 cell_area_um2=4907.5 wire_length_um=1.3572e+05 power_mw=5.4983 period_ns=0.9375 setup_slack_ns=0.04012 hold_slack_ns=0.004714 timed_endpoints=19094 exceptions=2 excepted_endpoints=0

The five ``tof_s4_sum`` bits under ``[[retimed]]`` (two unread low bits
that synthesis drops and three high bits that it merges into equal
registers) leave 38 ``tof_s5`` registers to the check's random cycles, and
none of them changed there; the same bits passed in section 8.2 with 20 of
40 points unchanged. Commit ``573cd5a`` writes ``tof_s4_sum`` in a block of
its own with ``(* keep *)`` and removes the ``[[retimed]]`` entry. A Yosys
synthesis of ``tile_weight`` alone then keeps 25 of the 27 bits (22
before); the two unread low bits still go, and whether ``rtl`` passes with
them is shown only by the next run.

Survivor 21 lies in the new step's ``+ 1``. Only an axis with d < 0 can
lag: for d > 0 the truncated position is the floor of the exact one, and no
such lag was found in 228,000 random lines and 28,000 lines constructed to
put the entry within 2^-11 LSB below a voxel plane (scripts run by hand,
not committed). No test is known that reaches it, so it is listed as a
survivor that no test kills. The entry voxel case now also steps every bit
of each axis's index both ways for d < 0, and the tile's bench runs it.
Survivor 93 belongs to the control sample, which is judged by the design's
own bench alone. The mutant inverts bit 1 of ``longest`` on the input of the
length register's case that holds it; whether the inversion can reach L at
all, or is undone by an even number of held steps before L is formed, was
not traced, and no better test has been written. It stays open.

9.2 Signed-off Tile with the Whole Weight Sum Kept
--------------------------------------------------

The tile of sources ``573cd5a`` (``tof_s4_sum`` kept whole) was built by
``make flow-tile`` on 8 threads in 43 min (in a second checkout of the same
commit, whose tile results were then copied into the build folder; every
stage of the main checkout reads them as up to date). Synthesis counted
32,021 cells (31,615 in section 9.1) and the netlist holds 4,742 flops (3
more). The die is 102.161 x 82.956 um (8,475 um2). Detailed routing ended
with 0 violations. The project's final report read setup +23.7 ps at SS and
hold +4.9 ps at FF.

``signoff run signoff/proj_tile.toml --record -j 6`` in the main checkout
(about 17 min, beside the top's flow) gave:

.. code-block:: text

   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 21 (all): rtl/tile_setup.v:857: bit 3 of 'line_ix + 5'd1' stuck at 1, in the logic of u_setup.line_ix (Yosys's $add, pin Y, bit 3 of 5)
           note: survivor 23 (all): rtl/tile_request_port.v:128: 'read_credit == LINK_CREDITS' stuck at 1, in the logic of u_request_port.credits_home
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/tile_setup.v:602: u_setup.longest[1] inverted in 'case (op_length)', in the logic of u_setup.longest (Yosys's $mux, pin A, bit 1 of 19)
   figures: bench_cycles_per_event=10.75 synth_cells=32021 die_area_um2=8474.9 core_area_um2=8265.6 cell_area_um2=4943.7 wire_length_um=1.3858e+05 power_mw=5.582 period_ns=0.9375 setup_slack_ns=0.023665 hold_slack_ns=0.004934 timed_endpoints=19106 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS proj_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile of sources ``573cd5a`` and the flow of commit ``185f3d6`` is
therefore signed off. Clock slew reads 21.334 ps at TT, port skew 35.5 to
37.3 ps, IR drop 0.177% (VDD), power 5.582 mW on the workload at TT, no
slew pin over at any corner, coverage 100% of lines and branches. The
three survivors are those of section 9.1: 21 and 93 are discussed there,
and 23 (``credits_home``) has survived since section 8.

``make check-tile`` on the final database passes all four of its checks:
utilization 60.2% routed, SLVT 16.3%, insertion 334.0 to 395.9 ps (mean
359.5) at SS and 187.3 to 242.9 ps (mean 205.4) at FF, stage slack spread
106.5 ps against 110 (``tof_s2`` worst at 145.4 ps). ``make
scan-shift-tile`` passes on all 6 chains. The release bars
(``--release``) were not run on this tile.

The setup slack fell from +40.1 to +23.7 ps and the stage spread rose to
106.5 ps with the three kept flops; the paths behind that change were not
read.

9.3 Whole Run with the Later Bench
----------------------------------

The bench gained lines for the tile's mutants 21 and 93 and the top's 18
(commits ``3233044`` to ``2be0db8``, verification section 6.2). The tile's
whole sign-off run was repeated on commit ``6342dbd`` with the same
database (``signoff run signoff/proj_tile.toml --record -j 6``, 19:36 to
19:46, beside the top's repair at global routing):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 614 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 23 (all): rtl/tile_request_port.v:128: 'read_credit == LINK_CREDITS' stuck at 1, in the logic of u_request_port.credits_home
   figures: bench_cycles_per_event=10.75 synth_cells=32021 die_area_um2=8474.9 core_area_um2=8265.6 cell_area_um2=4943.7 wire_length_um=1.3858e+05 power_mw=5.582 period_ns=0.9375 setup_slack_ns=0.023665 hold_slack_ns=0.004934 timed_endpoints=19106 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS proj_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals that of section 9.2; the mutants now give 29 of 30 and
20 of 20 with 23 as the only survivor. The lagging first voxel of section
9.1 was believed to need d < 0; lines with d > 0 reach the step too, as
verification section 6.2 shows, and the design specification's rule
(section 5.3) covers both.

9.4 Release Bars
----------------

``signoff run signoff/proj_tile.toml --release -j 6`` on the same commit
and database (19:48 to 19:59, its own folder) gave:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS proj_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile therefore passes the release bars as well, with the record's
figures within their tolerance of ``runs/signoff.csv``.
