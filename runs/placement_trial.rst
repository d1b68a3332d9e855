.. ===========================================================================
.. placement_trial.rst : first placement of both levels at the real clock
.. ===========================================================================

=====================================
Run: First Placement of Both Levels
=====================================

1 Runs
======

Both levels were taken through synthesis, scan swap, the designed
floorplan, global placement with stitched chains, and detailed placement
by ``make tile-report`` and ``make top-report``, at 937.5 ps with the func
SDC (5% OCV on cells and nets, 10% on the SRAMs, 30 ps setup uncertainty)
and placement parasitics on an ideal clock at SS. The tile ran on the RTL of
commit 769a767. The top ran on the same RTL with ``TILES`` = 10 but 16 top
scan chains, from the working tree just before that commit, and placed the
tile's abstract from its own placed database.

2 Tile
======

The tile met setup at placement. The report's lines are the following.

.. code-block:: text

   level      proj_tile
   corner     SS (slow), ideal clock, placement parasitics
   wns        49.4 ps
   tns        0.0 ps
   violating  0 endpoints
   1         49.4     14  u_setup     u_setup.tag_4        u_setup.post_value
   2         70.1     14  u_stepper   u_stepper.time_x     u_stepper.time_z
   Design area 4587 um^2 58% utilization.

The weight pipeline's stages lie within 88.2 ps of each other (``tof_s8``
at 106.2 ps to ``tof_s6`` at 194.4 ps), inside the 110 ps limit.

3 Top
=====

The top missed setup by 780.7 ps, on 2,615 endpoints.

.. code-block:: text

   level      proj_cluster
   wns        -780.7 ps
   tns        -480665.8 ps
   violating  2615 endpoints
   1  -780.7  10  271.7 um  gen_ratio[*].u_ratio_pair.u_odd.word_lane -> ...u_odd.gen_lane[*].lane_word
   5  -555.6   3  291.8 um  ...u_even.gen_lane[*].lane_word -> u_unload.m_axis_tdata
   Design area 127684 um^2 66% utilization.

Every one of the worst ten paths belongs to a ratio bank pair or to the
unload engine, and each spans 140 to 380 um with ten or fewer logic levels.
The worst path spends 1,000 ps of its 1,613 ps in buffers and wires, with
slews up to 418 ps. The logic of a ratio pair is not held near its two
SRAM columns, so the shared adder and the lane registers of the pair are
spread across the bank band, and the unload engine's 16:1 word select
gathers lane registers from the whole band into one place.

4 What Follows
==============

The next top run needs the bank logic held beside its SRAM columns (a
region or guide for each bank column in the floorplan script), and a
register stage on the unload engine's gather, which the unload's fixed
read latency allows. Whether the ratio pair keeps its shared adder is to be
decided from that run. Nothing was routed, and hold was not judged.
