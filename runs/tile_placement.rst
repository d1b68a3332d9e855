.. ===========================================================================
.. tile_placement.rst : placed tile at SS with scan and clock gates
.. ===========================================================================

===========================
Run: Tile Placed at SS
===========================

1 Run
=====

``make tile-report tile-check tile-images`` ran the tile from RTL to
detailed placement (RTL SHA-256 beginning ``89f052f10f551db2``): ORFS
synthesis at WC, the scan swap before the floorplan, the core from
``CORE_UTILIZATION = 58``, pins by edge, taps, the M1, M2 and M5 grid,
timing-driven global placement, chains stitched by location, repair and
detailed placement, on 8 threads. Placed timing was then read in a session
of its own at SS with the sign-off SDC (5% derates, 30 ps setup
uncertainty, ideal clock, placement parasitics).

2 Results
=========

The run gave the figures in the following table.

============================= ===================================
Item                          Value
============================= ===================================
Cells after synthesis         32,209 (4,717 flip-flops, 30 ICGs)
Scan flip-flops swapped       4,717 SDFH, 6 chains of 786 or 787
Die                           95.0 x 86.1 um
Utilization                   58% after placement (4,587 um2)
Global placement overflow     0.195 at the end
Setup WNS at SS               +49.4 ps
Setup TNS at SS               0 ps, no violating endpoint
Weight stages' slack spread   88.2 ps (tof_s8 106.2 to tof_s6 194.4)
Floorplan check               passed
============================= ===================================

The tool's lines are the following.

.. code-block:: text

   [INFO FLW-0903] swapped 4717 flip-flops for scan flip-flops
   [INFO FLW-0910] tile die 95.016 x 86.092 um
   [INFO GPL-0101]    Iter: 368, overflow: 0.195, keep resizer changes at: 1, HPWL: 79286501
   Design area 4587 um^2 58% utilization.
   wns        49.4 ps
   tns        0.0 ps
   violating  0 endpoints

   rank  slack ps  depth  span um  stage              start                        end
   1         49.4     14     42.9  u_setup            u_setup.tag_4                u_setup.post_value
   2         70.1     14      5.0  u_stepper          u_stepper.time_x             u_stepper.time_z
   3         75.5     10     23.2  u_setup            u_setup.op_axis              u_setup.reciprocal
   4         80.9     12     19.8  u_setup.u_multiplier u_setup.op_axis            u_setup.u_multiplier.multiplicand
   5         85.1     14      7.7  u_request_port     u_request_port.read_pointer  u_request_port.count
   6         88.2     18     18.1  u_forward_sum      u_forward_sum.fsum_s1_tag    u_forward_sum.sum_even
   7         88.8     18     20.3  u_forward_sum      u_forward_sum.fsum_s1_tag    u_forward_sum.sum_odd
   8         91.3     14     33.2  u_stepper          u_stepper.time_x             u_stepper.start_context
   9         92.5     14     43.4  u_stepper          u_request_port.read_pointer  u_stepper.pool_ready
   10        92.6     14     34.8  u_stepper          u_stepper.time_x             u_stepper.start_back

   outline     95.0 x 86.1 um, utilisation 57.6% of the free core
   pins        268 ports, 0 off their edge or layer
   chains      6 chains, 4717 of 4717 scan flops
   layers      signals up to M5, supply on M1 M2 M5
   floorplan check passed

Depth counts logic cells between the registers, buffers left out, and span
is the Manhattan distance between the two registers.

3 Placement
===========

The picture ``runs/proj_tile_placed.png`` shows the placed tile with the M5
straps, each unit's registers highlighted. The centres of the units'
registers follow the data flow from the event edge to the crossbar edge, as
the following table shows (origin at the south-west corner).

================== ========== ============== ==============
Unit               Registers  x (um)         y (um)
================== ========== ============== ==============
``u_config``       64         14.5           81.9
``u_event_buffer`` 260        53.1           80.4
``u_setup``        1,296      40.2           57.6
``u_scheduler``    938        64.6           48.0
``u_stepper``      289        69.3           47.1
``u_weight``       791        52.2           31.4
``u_forward_sum``  163        58.3           22.8
``u_request_port`` 697        10.7           15.0
================== ========== ============== ==============

The configuration and event registers sit at the north edge under their
pins and the request port in the south-west corner beside the request
pins, so the port paths of the 40% budget stay short.

4 Notes
=======

The tile is 32,209 cells against 24,000 planned, so 58% utilization gives
95.0 x 86.1 um, not 84 x 76 um, and the top grows with it. An earlier RTL
snapshot (31,349 cells) placed at -0.5 ps, led by ``u_setup.step`` to
``u_setup.u_multiplier.multiplicand`` at 15 levels and by ``tof_s2_sum`` to
``tof_s3_u`` at 23 levels. Neither is among the worst ten on the RTL of
this run. The clock is ideal here, and hold, the clock tree and
routing were not run. These figures rest on placement parasitics.
