.. ===========================================================================
.. top_placement.rst : cluster top brought to a placed database at SS
.. ===========================================================================

==================================
Run: Cluster Top Placed at SS
==================================

1 Run
=====

``make top-report top-check top-images`` ran the top with ``TILES = 10``
and 18 top scan chains (RTL SHA-256 beginning ``e9677a06c0c783b0``) from synthesis, with the tile
as a black box, to detailed placement. The tile entered as a macro from its
placed database (``flow/abstract.tcl``: ``proj_tile.lef`` and one Liberty
view a corner, written each in a session of its own, with an ideal clock).
Placed timing was read at SS with the sign-off SDC, 10% derates on the
SRAMs and 5% elsewhere, ideal clock and placement parasitics. It is an
estimate: the tile's view carries no insertion delay, the SRAMs have a
typical view only, and no timing repair beyond ``repair_design`` has run.

2 Results
=========

The run gave the figures in the following table.

============================= ===========================================
Item                          Value
============================= ===========================================
Cells after synthesis         55,405, of which 10 tiles and 32 SRAMs
Flip-flops                    16,387, in 18 top chains of 910 or 911
Die                           525.1 x 368.6 um (1.42 : 1)
Standard-cell utilization     15.8% of the core outside macros
Global placement overflow     0.192 at the end
Setup WNS at SS               -574.0 ps
Setup TNS at SS               -399,987 ps, 2,186 violating endpoints
Floorplan check               passed
============================= ===========================================

The tool's lines are the following.

.. code-block:: text

   [INFO FLW-0903] swapped 16387 flip-flops for scan flip-flops
   [INFO FLW-0931] cluster die 525.096 x 368.550 um, 10 tiles of 95.016 x 86.092 um
   [INFO GPL-0101]    Iter: 923, overflow: 0.192, keep resizer changes at: 1, HPWL: 1945497653
   [INFO RSZ-0038] Inserted 3945 buffers in 2085 nets.
   Design area 127749 um^2 66% utilization.
   wns        -574.0 ps
   tns        -399987.3 ps
   violating  2186 endpoints

   rank slack ps depth span um  stage                                   start                                  end
   1     -574.0     8   352.8  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_even.word_update              u_odd.gen_lane[*].lane_word
   2     -563.4     3   129.9  u_unload                                      u_unload.select                 u_unload.m_axis_tdata
   3     -551.8     8   379.1  gen_ratio[*].u_ratio_pair.u_even.gen_lane[*]  u_even.word_update              u_even.gen_lane[*].lane_word
   4     -544.8     9   164.6  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_odd.word_lane                 u_odd.gen_lane[*].lane_word
   5     -524.3    10   190.2  gen_ratio[*].u_ratio_pair.u_even.gen_lane[*]  u_odd.word_lane                 u_even.gen_lane[*].lane_word
   6     -480.5     7   318.1  gen_tile[*].u_ingress.u_update_queue          gen_ratio[*].odd_grant          gen_tile[*].u_ingress.u_update_queue.offer
   7     -468.2    11   281.7  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_even.gen_lane[*].lane_word    u_odd.gen_lane[*].lane_word
   8     -439.7     9   267.2  gen_ratio[*].u_ratio_pair.u_even.gen_lane[*]  u_even.gen_lane[*].lane_word    u_even.gen_lane[*].lane_word
   9     -382.9     5   314.0  gen_tile[*].u_ingress.u_update_queue          gen_ratio[*].odd_grant          gen_tile[*].u_ingress.u_update_queue.offer_target
   10    -353.3     6   277.5  gen_tile[*].u_ingress.u_update_queue          gen_ratio[*].even_grant         gen_tile[*].u_ingress.u_update_queue.offer_target

   outline     525.1 x 368.6 um, utilisation 15.8% of the free core
   keep-outs   70 areas, 0 cells inside
   pins        1000 ports, 0 off their edge or layer
   macros      42 checked, 10 tiles
   chains      18 chains, 16387 of 16387 scan flops
   layers      signals up to M7, supply on M1 M2 M5 M8 M9
   floorplan check passed

``u_odd`` and ``u_even`` stand for ``gen_ratio[*].u_ratio_pair.u_odd`` and
``.u_even``. The full report is ``placed_timing.rpt`` in the level's
reports folder.

3 Diagnosis
===========

Seven of the ten worst groups end in a ratio bank's read-modify-write
datapath or in the unload multiplexer, and three are the grant from a
ratio pair back to a tile's update queue. The depth is small (3 to 11
cells), while the registers lie 130 to 380 um apart, so the paths are
wire, not logic. The worst path runs from
``gen_ratio[4].u_ratio_pair.u_even.word_update`` through 8 cells to
``...u_odd.gen_lane[3].lane_word[29]``, 353 um away, and more than 900 of
its 1,454 ps are in eleven buffers on long wires.

The run before this one timed the scan enable's own paths in the flow at
the functional period. Its 16,387 SE pins were then the flow's worst
endpoints and drew timing-driven placement to them. The flow's SDC now
takes those paths out, since sign-off holds the scan enable constant in
both modes, with the results in the following table.

======================== ============== ==============
Figure                   SE paths timed SE paths out
======================== ============== ==============
WNS at SS                -727.6 ps      -574.0 ps
TNS at SS                -431,008 ps    -399,987 ps
Violating endpoints      2,188          2,186
======================== ============== ==============

The lane registers sit at their columns: bank 15's 128 ``lane_word``
registers are centred at x = 502 um beside its SRAM at x = 506 um. Its
controls are not. ``word_update`` and ``word_lane`` are single registers
that select and enable all 128 lane registers and also feed the bank's
clock-gate enable and the ``written`` pulse to ``u_outstanding`` in the
south strip. The placer put bank 7's ``word_update`` in the south strip
(y = 4 um) and bank 15's 46 um west of its column. Likewise the unload
multiplexer reads all 16 banks' lane registers into ``m_axis_tdata`` in
one cycle, across 290 um.

The picture ``runs/proj_cluster_placed.png`` shows the top's logic packed
into the crossbar strips above and below the SRAMs and the bank columns
between the SRAMs almost empty, at 15.8% utilization.

3.1 Repair at Placement
-----------------------

``make top-repair`` ran the flow's ``repair_timing`` on the placed
database (``3_6_place_repair_timing``, 11.7 minutes on 8 threads) to see
how much sizing, buffering and cloning can recover before the RTL changes.
It left the same kinds of path, as the following lines show.

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns        -352.5 ps
   tns        -151503.9 ps
   violating  1750 endpoints
   1  -352.5  10  195.9  u_odd.word_lane            -> u_even.gen_lane[*].lane_word
   2  -301.7   9  159.0  u_odd.word_lane            -> u_odd.gen_lane[*].lane_word
   3  -287.3   7  318.5  gen_ratio[*].even_grant    -> gen_tile[*].u_ingress.u_update_queue.offer
   4  -280.9  11  365.6  u_even.gen_lane[*].lane_word -> u_even.gen_lane[*].lane_word
   5  -274.4   3   10.3  u_even.gen_lane[*].lane_word -> u_unload.m_axis_tdata

Repair gains 222 ps but cannot shorten the wires, so the target of about
-47 ps needs the RTL changes below.

4 RTL Paths to Fix
==================

The following changes are needed in the RTL. Only the unload gather gains
a register stage, and the update path keeps its latency.

================================ ============================================ =======
Module                           Path                                         Depth
================================ ============================================ =======
``cluster_ratio_bank``           ``word_lane``, ``word_update`` to            9 to 10
                                 ``gen_lane[*].lane_word``: keep one copy of
                                 each control for the lane datapath, and
                                 drive the clock-gate enable and ``written``
                                 from their own copies
``cluster_ratio_bank``           ``fetch_address`` to ``lane_word``           6
                                 (forwarding compare): as above
``cluster_unload``               ``lane_word`` of 16 banks to                 3
                                 ``m_axis_tdata``: register each bank's
                                 selected word in its column, then mux
``cluster_ratio_pair``           ``u_even.lane_word`` to ``u_odd.lane_word``  10
                                 (shared pair logic): keep each bank's
                                 datapath in its own column
``cluster_ratio_pair``           ``odd_grant``, ``even_grant`` to a tile's    5 to 7
                                 ``u_ingress.u_update_queue.offer``, 318 um:
                                 the grant crosses the band in the cycle it
                                 is made; register it at the queue, and
                                 recheck the queue's credit loop
================================ ============================================ =======

5 Bring-up Failures and Fixes
=============================

The top needed seven runs to reach a placed database, and an eighth took
the scan enable out of the flow's timing (section 3). Each stopped on the
tool's line below, and the fix is in the flow as it stands.

.. code-block:: text

   1  [ERROR FLW-0902] gen_bank\[0\].u_image_bank.u_sram.u_ram is a fakeram_256x64, which has no scan twin
   2  Error: floorplan.tcl, 117 key "ratio" not known in dictionary
   3  Automatically adjusting to uniform density -0.0000.
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.
   4  [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (97.5000 um, 0.0010 um) for VSS
      [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_27858/VSS at location (623.754um, 0.000um).
      [ERROR PSM-0069] Check connectivity failed on VSS.
   5  [INFO FLW-0922] chain 31: 211 flops
   6  [INFO DPL-0034] Detailed placement failed on the following 60 instances:
      [ERROR DPL-0036] Detailed placement failed.
   7  [WARNING DPL-0004] Placed in rows check failed (16660).
      [WARNING DPL-0004] Placed in rows check failed (7728).

The causes and fixes were the following.

1. The scan swap took the SRAM for a flip-flop. It now skips block masters.
2. The ratio SRAMs moved under ``gen_ratio[p].u_ratio_pair.u_even`` and
   ``u_odd``. The query maps them to banks 2p and 2p + 1.
3. Fences for the crossing-bus stages left their regions no free area in
   the placer. The stages are now laid out by bit in the north strip after
   global placement (``flow/proj_cluster/place.tcl``).
4. pdngen dropped the bottom rail's vias at the die edge, so the first
   row's taps were off the grid, which ``flow/check_flow.tcl`` caught. The
   core now stops 0.54 um short of the north and south edges.
5. Port buffers hid the tiles behind the scan outputs, so the tiles' chains
   were taken for the top's and restitched. The stitcher now looks through
   buffers.
6. Repair buffers on wires across a tile row landed over a tile, up to
   43 um from a row (``wire43603`` at 522.0, 317.2 um). The detailed placer
   may now move cells 1,000 sites and 200 rows.
7. End caps stood in channel rows under blockages, and then under the
   partial hold-buffer blockages, which the detailed placer treats as
   closed. Rows under 14 um are removed, and the blockages are hard and end
   short of the end caps.

Fences over the bank columns, tried to keep each bank's logic in its
column, failed the same way as item 3 (``[ERROR GPL-0305]``, with a region
of 5,229 um2 reported as holding 17,111 um2 of fixed cells and none
listed), so they are not in the flow.

6 Not Run
=========

The clock tree, the SRAM clock taps, hold repair and routing were not run.
The unit centres of section 3 were read on the 16-chain run.
