.. ===========================================================================
.. runs.rst : table of the flow runs
.. ===========================================================================

==============
Runs of Record
==============

Each row is one run that decided something. Slack is at SS with 5% OCV,
30 ps setup uncertainty and placement parasitics on an ideal clock. Hold
and DRC are not measured before routing, and overflow is global
placement's own at its end. The areas are those of placed cells and macros
with the utilization of the core. Sources name the hash over
``rtl/*.v``; the routed tile's row names the last commit whose tile
sources differ, since the top's sources changed meanwhile. Its slack and
hold are sign-off's, with extracted parasitics and a propagated clock.
The top's clock-tree row is the flow's report with placement parasitics
and a propagated clock (hold at SS). The first global-route row gives the
overflowing gcells at the 25th of 30 extra iterations; the second row's
slack and hold are the project's report with global-route parasitics, and
its overflow is the router's at its end. The second pair of clock-tree
and global-route rows of ``522131b`` is the run on the flow of commit
``910bdb0`` (padded global placement), read the same way as the two before
them; the routed top's row after them gives the
project's final report at SS (slack, TNS and hold, propagated clock,
extracted parasitics, equal to sign-off's worst slack and hold at SS),
sign-off's DRC markers beyond the stock cells' and the placed cells' area
from the router's report. The two tile placements at the end hold the
weight pipeline before and after its third rebalance, and name the commit
of their sources.

============= ============= =========== ====== ========== ==== ======== === ============= ========================
Level         Stage reached Sources     WNS ps TNS ps     Hold Overflow DRC Area um2      Record
============= ============= =========== ====== ========== ==== ======== === ============= ========================
proj_tile     synthesis     rtl f5f8958 n/a    n/a        n/a  n/a      n/a 4,288         ``synthesis_counts.rst``
top, 12 tiles synthesis     rtl f5f8958 n/a    n/a        n/a  n/a      n/a 42,515        ``synthesis_counts.rst``
proj_tile     placement     rtl e9677a0 +54.3  0.0        n/a  0.193    n/a 4,572 (57%)   ``tile_placement.rst``
top, 10 tiles placement     rtl e9677a0 -574.0 -399,987.3 n/a  0.192    n/a 127,749 (66%) ``top_placement.rst``
top, 10 tiles place repair  rtl e9677a0 -352.5 -151,503.9 n/a  n/a      n/a see record    ``top_placement.rst``
top, 10 tiles placement     rtl 882bd2c -467.3 -45,044.5  n/a  n/a      n/a see record    ``top_rtl_timing.rst``
top, 10 tiles placement     rtl 61979d6 -66.6  -563.6     n/a  0.192    n/a 126,954 (66%) ``top_rtl_timing.rst``
top, 10 tiles place repair  rtl 61979d6 -6.9   -48.0      n/a  n/a      n/a see record    ``top_rtl_timing.rst``
proj_tile     routed, GDS   rtl e9677a0 +34.7  0.0        +3.0 n/a      0   4,974 (63%)   ``tile_signoff.rst``
proj_tile     routed, GDS   rtl 68bade0 +31.9  0.0        +1.8 n/a      0   4,867 (63%)   ``tile_signoff.rst``
proj_tile     routed, GDS   rtl 522131b +39.7  0.0        +7.8 n/a      0   4,836 (62%)   ``tile_signoff.rst``
top, 10 tiles clock tree    rtl 68bade0 -159.5 -7,644.7   -221 n/a      n/a see record    ``top_clock_tree.rst``
top, 10 tiles global route  rtl 68bade0 n/a    n/a        n/a  412 gc   n/a see record    ``top_clock_tree.rst``
top, 10 tiles clock tree    rtl 522131b -125.0 -10,977.8  -147 n/a      n/a see record    ``top_route.rst``
top, 10 tiles global route  rtl 522131b -172.0 -8,203.0   -197 0 gc     n/a see record    ``top_route.rst``
top, 10 tiles clock tree    rtl 522131b -90.7  -15,851.9  -166 n/a      n/a see record    ``top_route.rst``
top, 10 tiles global route  rtl 522131b -66.0  -4,670.5   -145 0 gc     n/a see record    ``top_route.rst``
top, 10 tiles routed, GDS   rtl 522131b -99.5  -5,245.1   -150 n/a      792 128,443 (65%) ``top_route.rst``
proj_tile     placement     rtl a991bd5 +65.0  0.0        n/a  0.193    n/a 4,577 (59%)   ``tile_stage_slack.rst``
proj_tile     placement     rtl 428873b +74.4  0.0        n/a  0.194    n/a 4,557 (58%)   ``tile_stage_slack.rst``
top, 10 tiles clock tree    rtl 522131b -11.5  n/a        -119 n/a      n/a see record    ``top_closure.rst``
proj_tile     routed, GDS   rtl 833fcbb +35.4  0.0        +6.3 n/a      0   4,820 (60%)   ``tile_signoff.rst``
top, 10 tiles clock tree    rtl 833fcbb -67.8  -218.2     -42  n/a      n/a see record    ``top_closure.rst``
top, 10 tiles global route  rtl 833fcbb -120.9 -7,196.0   -45  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles clock tree    rtl 833fcbb -34.4  -372.4     -27  n/a      n/a see record    ``top_closure.rst``
top, 10 tiles global route  rtl 833fcbb -92.0  -1,903.3   -52  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles clock tree    rtl 833fcbb -4.8   -55.4      +11  n/a      n/a see record    ``top_closure.rst``
top, 10 tiles global route  rtl 833fcbb -39.9  -386.1     -40  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles routed, GDS   rtl 833fcbb -69.8  -295.7     -48  n/a      0   130,464 (65%) ``top_closure.rst``
top, 10 tiles repair, no DR rtl 833fcbb +11.7  n/a        +12  n/a      n/a see record    ``top_closure.rst``
top, 10 tiles grt repair    rtl 833fcbb -16.8  -329.7     +12  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles routed, GDS   rtl 833fcbb -37.4  -110.5     -16  n/a      0   130,727 (65%) ``top_closure.rst``
proj_tile     routed, GDS   rtl 2a2ba26 +40.1  0.0        +5   n/a      0   4,908 (60%)   ``tile_signoff.rst``
top, 10 tiles clock tree    rtl 2a2ba26 -66.8  -3,301.7   +12  n/a      n/a see record    ``top_closure.rst``
top, 10 tiles global route  rtl 2a2ba26 -150.0 -13,164.6  -18  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles grt repair    rtl 2a2ba26 -63.8  -5,233.6   +15  0 gc     n/a see record    ``top_closure.rst``
proj_tile     routed, GDS   rtl 573cd5a +23.7  0.0        +5   n/a      0   4,944 (60%)   ``tile_signoff.rst``
top, 10 tiles clock tree    rtl 573cd5a -37.6  -607.9     +13  n/a      n/a see record    ``top_closure.rst``
top, 10 tiles global route  rtl 573cd5a -94.0  -5,251.7   -95  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles grt repair    rtl 573cd5a -69.5  -5,515.0   -7   0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles routed, GDS   rtl 573cd5a -83.6  -3,129.3   -23  n/a      0   132,490 (63%) ``top_closure.rst``
top, 10 tiles clock tree    rtl 573cd5a -4.7   -17.7      +4   n/a      n/a see record    ``top_closure.rst``
top, 10 tiles global route  rtl 573cd5a -116.4 -3,827.9   -66  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles grt repair    rtl 573cd5a -98.1  -2,408.8   -24  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles grt repair    rtl 573cd5a -31.2  -209.8     +20  0 gc     n/a see record    ``top_closure.rst``
top, 10 tiles routed, GDS   rtl 573cd5a -86.2  -643.7     +3   n/a      0   132,582 (63%) ``top_closure.rst``
top, 10 tiles eco, routed   rtl 573cd5a -120.3 -493.3     -26  n/a      0   see record    ``top_closure.rst``
============= ============= =========== ====== ========== ==== ======== === ============= ========================

The row of ``522131b`` after the two tile placements is a trial of the
tree step on the placed top of record with the step's second slew repair;
its slack and hold are the step's own end report (``report_worst_slack``,
both corners), not the project's report of the other clock-tree rows. The
last three rows are the rebalanced tile's sign-off run after the clock
slew swap (SIGNOFF PASS; its slack and hold are sign-off's)
and the top on that tile, read as the earlier clock-tree and global-route
rows, with the clock wires estimated on M5 in the report. The two rows
after them are the top on the signed-off tile with the crossing bus
stages placed ahead of global placement and the gated branches balanced
(flow of commit ``88e31de``), and the last two the same top on the flow
of commit ``609314d`` (stage spine, SRAM buffers, gates balanced first). The last row is that global route routed, with its sign-off run's figures (hold at FF, DRC of the judged rules; flow of commit ``3aceb74``). The row after it is the routed repair with its clock edits on that top (``make top-eco``, flow of commit ``bd071aa``): the resizer's figures on the extraction before routing, with new and changed nets timed without wire; its detailed routing stopped twice on ``DRT-1231``, so it has no routed figures (``top_closure.rst`` section 11). The row after it is the repair at global routing (``make top-grt-repair``, flow of commit ``b125014``), read as the global-route rows: the project's report at SS on global-route parasitics after the stage (``top_closure.rst`` section 12). The row after it is that global route routed, with its sign-off run's figures (hold at FF), read as the routed row of ``3aceb74`` (``top_closure.rst`` section 12.6). The next four rows are the tile with the entry voxel step (its sign-off run's slack, hold at FF and cell area, ``tile_signoff.rst`` section 9.1) and the top on it and on the 3:2 outline through its tree, global route and repair at global routing (flow of commit ``185f3d6``, read as the earlier rows, ``top_closure.rst`` section 13); the row after them is the signed-off tile of ``573cd5a`` (section 9.2), the next three the top on it through the same steps (flow of commit ``eb25832``, whose repair ends with a whole global route; ``top_closure.rst`` section 13.3). The row after them is that repaired global route routed, with the final report's and sign-off's figures (hold at SS, ``top_closure.rst`` section 14.1), and the last three the top of the same sources on the flow of commit ``e7a7f8d`` (output stream pins beside the unload, taps' rows cut 3 um from the macros) through its tree, global route and repair at global routing (section 14.3). The last two rows are the same global route repaired again on the flow of commit ``1068c6b`` (repair rounds with the slew repair first, scan input hold buffers, the tile's arcs as nominal) and routed, read as the rows before (hold at SS; ``top_closure.rst`` sections 15.2 and 15.3). The last row is that routed top repaired on its extraction and routed again from a whole global route (``make top-eco``, flow of commit ``4b0bd97``; the flow's final step and the project's final report made by hand on its database, hold at FF; ``top_closure.rst`` section 16.4). The trials of the grid and of the tree
without the tiles, which give no row of this kind, are in
``top_closure.rst``.
