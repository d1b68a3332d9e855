.. ===========================================================================
.. own_checks.rst : own checks on the routed tile and placed top
.. ===========================================================================

==============================================
Run: Own Checks on the Routed Tile and Top
==============================================

1 Runs
======

The own checks of the physical design section ran on the routed tile
(``6_final.odb``, ``6_final.spef`` and ``6_final.v`` of the ``base``
variant) and on the placed top (``3_place.odb``, with the tile as a macro),
since the top has no clock tree or routing yet. Each session ran on four
threads. The commands were the following.

.. code-block:: text

   make check-tile
   make check-top PLACED=1
   make flat-timing TILE_NETLIST=.../proj_tile/base/6_final.v FLAT_TILE_SPEF=.../proj_tile/base/6_final.spef \
        TOP_NETLIST=build/checks/placed/proj_cluster.v FLAT_TOP_SPEF=build/checks/placed/proj_cluster.spef FLAT_ESTIMATED=1
   make ir-split
   make check-faults TOP_DB=.../proj_cluster/base/3_place.odb TOP_SPEF= CLOCK_TOP_DB=build/checks/dev/proj_cluster_cts.odb ...

2 Results
=========

The checks gave the results in the following table.

=============== ============= ============================================ =======
Check           Level         Figure                                       Verdict
=============== ============= ============================================ =======
``floorplan``   tile, routed  utilization 62.3% (55 to 61)                 FAIL
``floorplan``   tile, placed  utilization 57.4%                            PASS
``floorplan``   top, placed   channels 9.960 to 10.008 um (at most 10)     FAIL
``slvt_share``  tile, routed  9.7% SLVT, 3,369 of 34,679 cells             PASS
``slvt_share``  top, placed   7.9% SLVT, 5,816 of 73,372 cells             PASS
``clock_skew``  tile, routed  SS 325.1 to 366.1 ps, mean 349.5 ps;        PASS
                              FF 182.8 to 222.4 ps, mean 199.4 ps
``clock_skew``  top, placed   no clock tree                                FAIL
``stage_slack`` tile, routed  spread 140.4 ps (at most 110)                FAIL
``flat_timing`` both          SS setup -574.0 ps, hold -9.8 ps;            FAIL
                              FF setup -137.6 ps, hold -10.6 ps
``ir_split``    both          no sign-off report with an ir check          FAIL
=============== ============= ============================================ =======

The scripts' lines are the following.

.. code-block:: text

   FAIL utilisation 62.3% outside 55 61
   FAIL floorplan proj_tile: 1 failures on 6_final.odb
   PASS slvt_share proj_tile: 9.7% SLVT, 3369 of 34679 cells in 6_final.odb (at most 28%)
   registers   4717, insertion 325.1 to 366.1 ps, mean 349.5 ps, skew 41.0 ps
   PASS clock_skew proj_tile slow: insertion 325.1 to 366.1 ps, mean 349.5 ps over 4717 registers, written to insertion_slow.txt
   PASS clock_skew proj_tile fast: insertion 182.8 to 222.4 ps, mean 199.4 ps over 4717 registers, written to insertion_fast.txt
   FAIL stage_slack: spread 140.4 ps over 110 ps
   FAIL channel of 10.008 um between gen_tile\[1\].u_tile and gen_tile\[2\].u_tile, limit 10.0 um
   channels    8 between tiles, 9.960 to 10.008 um
   PASS slvt_share proj_cluster: 7.9% SLVT, 5816 of 73372 cells in 3_place.odb (at most 28%)
   FAIL clock_skew proj_cluster slow: no clock tree in 3_place.odb, the clk port reaches 5086 clock pins directly
   FAIL flat_timing slow: setup -574.0 ps, hold -9.8 ps over 131579 endpoints, 0 unannotated drivers
   FAIL flat_timing fast: setup -137.6 ps, hold -10.6 ps over 131579 endpoints, 0 unannotated drivers
   FAIL ir_split: proj_tile: no sign-off report at build/signoff/proj_tile/report.json

The weight pipeline table is ``tile_stage_slack.rst``. Its worst stage is
``tof_s8`` at 44.5 ps, from ``u_weight.tof_s7_weight`` to
``tof_s8_sum`` through 13 cells, and its best ``tof_s7`` at 184.9 ps. The
flow's own routed report gives the same worst stage and spread. An earlier
placement of the same tile gave a spread of 102.1 ps, with ``tof_s8`` at
87.2 ps.

The tile grew from 57.4% to 62.3% through the clock tree and timing repair.
Its core was sized for 58% at the floorplan, so the routed tile is over the
target's upper end.

``place_macro`` moves each tile onto the M5 track grid, so that four
channels in each row came out 10.008 um wide and one 9.960 um. The tiles'
x positions must be rounded so that every channel stays within 10 um.

3 Flat Timing
=============

The routed tile's netlist and SPEF stood in for all ten tiles, and the top
was the placed netlist with placement estimates, so the clock was ideal.
The classes are those of each endpoint's worst path, as the following
table shows.

========== ============ ============ ============ ============
Class      Setup SS ps  Hold SS ps   Setup FF ps  Hold FF ps
========== ============ ============ ============ ============
tile       46.4         39.7         407.5        14.6
top        -574.0       -9.8         -137.6       -10.6
crossing   -237.7       71.6         165.6        31.7
========== ============ ============ ============ ============

The worst crossing at SS runs from ``u_load.data[20]`` to
``gen_tile[5].u_tile/config_data[4]``, and 198 crossing endpoints fail
setup there. With an earlier placed tile in place of the routed one the
same path read -78.7 ps. The tile alone, routed with its own tree, read 30.4 ps setup
and 12.3 ps hold at SS and 224.1 ps setup and -0.7 ps hold at FF in the
flow's final report. These figures are not comparable with the flat ones,
which omit every clock tree. The hold margin that flat timing takes from a
tile is measured only once the top is routed.

4 Faults
========

``make check-faults`` planted one fault for each check in a copy of its
input. Every check failed with the expected line, as follows.

.. code-block:: text

   FAIL port evt_valid is on west M4, not north M5
   FAIL chain 5 breaks after 6 flops (0 scan inputs follow)
   fault floorplan_tile: caught
   FAIL channel of 11.960 um between gen_tile\[0\].u_tile and gen_tile\[1\].u_tile, limit 10.0 um
   fault floorplan_top: caught
   FAIL slvt_share proj_tile: 79.9% SLVT, 27710 of 34679 cells in tile_slvt.odb (at most 28%)
   fault slvt_share: caught
   FAIL stage_slack: spread 358.7 ps over 110 ps
   fault stage_slack: caught
   FAIL clock_skew proj_tile slow: 1 registers have no clock arrival, config_address[0]$_DFF_P_/CLK
   fault clock_skew_tile: caught
     gen_bank[0].u_image_bank.u_sram.u_ram clocked -181.6 ps ahead of its registers
   fault clock_skew_top: caught
   FAIL ir_split: VDD drops 3.150% in all, over 3.0%
   fault ir_split: caught
   FAIL ir_split: proj_tile: no sign-off report at build/checks/faults/no_run/report.json
   fault ir_split_missing: caught
   FAIL flat_timing slow: setup -574.0 ps, hold -9.8 ps over 131579 endpoints, 177829 unannotated drivers
   fault flat_timing: caught

The faults were a pin moved to another edge and an open scan input in the
routed tile, the second tile moved 2 um east, every RVT cell of the tile
moved to SLVT, the cells in front of ``tof_s8`` moved to RVT, one
register's clock pin opened, bank 0's image SRAM clocked from its own
registers' leaf, a tile drop of 1.25% on VDD against a top drop of 1.9%
(``tests/cases/ir_split``), a missing report, and a tile SPEF with every
second net removed.

The per-unit slack table (``scripts/unit_slack.tcl``) is a report without a
limit, so ``make check-faults`` plants nothing for it. It was run by hand on
bad inputs, with these results: a missing SPEF and a missing database each
stopped it before loading; a copy of the routed tile with the 37 ``tof_s6``
registers renamed gave ``FAIL unit_slack: tile_weight tof_s6:
u_weight.tof_s6_* matches no register, and 4 more``; and a copy with those
registers' D pins disconnected gave ``FAIL unit_slack: tile_weight tof_s6 has
no timed data input among its 37 registers``. The copies were written
outside the repository.

4.1 Top Outline Window
----------------------

The top's outline window of ``scripts/check_floorplan.tcl`` was set back to
1.4 to 1.6 at commit ``185f3d6``. A copy of the top's floorplan of sources
``573cd5a`` with its die set to the earlier top's 527.850 x 381.780 um
(a script run by hand, outside the repository) failed the check with the
line below, among others for the tiles and pins that the smaller die moved
out of place. The same check passes the placed top of that commit at
560.8 x 374.2 um (1.499:1).

.. code-block:: text

   FAIL die 527.9 x 381.8 um, aspect 1.38 outside 1.4 1.6

5 Not Run
=========

The top's clock checks need its tree. A tree built in a scratch copy of the
placed top served only to run the script: that tree was balanced against
the placed tile view, whose insertion reads 9.7 ns, so every tile and every
SRAM missed there, with the fault and without it. The SRAM fault is
therefore shown only once the routed top passes. ``ir_split`` has run only
on the test reports, flat timing has not run with propagated clocks, and
the per-level comparison in its report waits for sign-off runs of both
levels.
