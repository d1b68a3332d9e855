.. ===========================================================================
.. top_placement.rst : cluster top brought to a placed database at SS
.. ===========================================================================

==================================
Run: Cluster Top Placed at SS
==================================

1 Run
=====

``make top-report top-check top-images`` ran the top with ``TILES = 10``
(RTL SHA-256 beginning ``89f052f10f551db2``) from synthesis, with the tile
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
Cells after synthesis         55,403, of which 10 tiles and 32 SRAMs
Flip-flops                    16,387, in 16 top chains of 1,024 or 1,025
Die                           525.1 x 368.6 um (1.42 : 1)
Standard-cell utilization     15.7% of the core outside macros
Global placement overflow     0.193 at the end
Setup WNS at SS               -780.7 ps
Setup TNS at SS               -480,666 ps, 2,615 violating endpoints
Floorplan check               failed: chains over 1,000 flops
============================= ===========================================

The tool's lines are the following.

.. code-block:: text

   [INFO FLW-0903] swapped 16387 flip-flops for scan flip-flops
   [INFO FLW-0931] cluster die 525.096 x 368.550 um, 10 tiles of 95.016 x 86.092 um
   [WARNING FLW-0921] 16387 flops need more than 16 chains of 1000
   [INFO GPL-0101]    Iter: 981, overflow: 0.193, keep resizer changes at: 1, HPWL: 1948656033
   [INFO RSZ-0038] Inserted 3518 buffers in 1882 nets.
   wns        -780.7 ps
   tns        -480665.8 ps
   violating  2615 endpoints

   rank slack ps depth span um  stage                                   start                                  end
   1     -780.7    10   271.7  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_odd.word_lane                 u_odd.gen_lane[*].lane_word
   2     -627.1    10   168.8  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_even.gen_lane[*].lane_word    u_odd.gen_lane[*].lane_word
   3     -613.8    10   155.3  gen_ratio[*].u_ratio_pair.u_even.gen_lane[*]  u_odd.word_lane                 u_even.gen_lane[*].lane_word
   4     -606.0     9   146.6  gen_ratio[*].u_ratio_pair.u_even.gen_lane[*]  u_even.gen_lane[*].lane_word    u_even.gen_lane[*].lane_word
   5     -555.6     3   291.8  u_unload                                      u_even.gen_lane[*].lane_word    u_unload.m_axis_tdata
   6     -498.6     9   365.3  gen_ratio[*].u_ratio_pair.u_even.gen_lane[*]  u_odd.word_update               u_even.gen_lane[*].lane_word
   7     -490.5     9   362.5  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_odd.word_update               u_odd.gen_lane[*].lane_word
   8     -488.2     7   371.1  gen_ratio[*].u_ratio_pair.u_even.gen_lane[*]  u_even.word_update              u_even.gen_lane[*].lane_word
   9     -479.8     6   141.9  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_odd.fetch_address             u_odd.gen_lane[*].lane_word
   10    -473.6    10   379.7  gen_ratio[*].u_ratio_pair.u_odd.gen_lane[*]   u_even.word_lane                u_odd.gen_lane[*].lane_word

``u_odd`` and ``u_even`` stand for ``gen_ratio[*].u_ratio_pair.u_odd`` and
``.u_even``. The full report is ``placed_timing.rpt`` in the level's
reports folder.

3 Diagnosis
===========

Every one of the ten worst groups ends in a ratio bank's read-modify-write
datapath or in the unload multiplexer. The depth is small (3 to 10 cells),
while the registers lie 140 to 380 um apart, so the paths are wire, not
logic. The worst path runs from ``gen_ratio[7].u_ratio_pair.u_odd.word_lane[0]``
through 10 cells to ``...gen_lane[2].lane_word[21]``, and more than half of
its 1,613 ps is in six buffers on long wires (290 ps in one BUFx2 driving
21 fF, and a 418 ps slew at the endpoint).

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
between the SRAMs almost empty, at 15.7% utilization.

4 RTL Paths to Fix
==================

The following changes are needed in the RTL. They add no pipeline stage to
the update path.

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
================================ ============================================ =======

5 Bring-up Failures and Fixes
=============================

The top needed seven runs to reach a placed database. Each stopped on the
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

The clock tree, the SRAM clock taps, hold repair, routing and the
18-chain scan ports were not run. The RTL declares ``TOP_SCAN_CHAINS = 18``
but the scan ports are still ``[TILES*6+15:0]``, so the flow finds 16 top
chains; with 18 the chains would hold 910 or 911 flops.
