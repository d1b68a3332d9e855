.. ===========================================================================
.. tile_placement.rst : placed tile at SS with scan and clock gates
.. ===========================================================================

===========================
Run: Tile Placed at SS
===========================

1 Run
=====

``make tile-report tile-check tile-images`` ran the tile from RTL to
detailed placement (RTL SHA-256 beginning ``e9677a06c0c783b0``, whose
tile files equal those of ``89f052f10f551db2``): ORFS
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
Utilization                   57% after placement (4,572 um2)
Global placement overflow     0.193 at the end
Setup WNS at SS               +54.3 ps
Setup TNS at SS               0 ps, no violating endpoint
Weight stages' slack spread   98.3 ps (tof_s8 90.5 to tof_s6 188.8)
Floorplan check               passed
============================= ===================================

The tool's lines are the following.

.. code-block:: text

   [INFO FLW-0903] swapped 4717 flip-flops for scan flip-flops
   [INFO FLW-0910] tile die 95.016 x 86.092 um
   [INFO GPL-0101]    Iter: 367, overflow: 0.193, keep resizer changes at: 1, HPWL: 78155139
   Design area 4572 um^2 57% utilization.
   wns        54.3 ps
   tns        0.0 ps
   violating  0 endpoints

   rank  slack ps  depth  span um  stage                 start                        end
   1         54.3     14      6.9  u_stepper             u_stepper.time_x             u_stepper.time_z
   2         57.5     15     39.1  u_setup               u_setup.tag_4                u_setup.post_value
   3         62.7     11     18.3  u_setup.u_multiplier  u_setup.op_axis              u_setup.u_multiplier.multiplicand
   4         69.6     10     31.9  u_setup               u_setup.op_axis              u_setup.reciprocal
   5         80.4     13     45.8  u_stepper             u_request_port.read_pointer  u_stepper.pool_ready
   6         87.1     15     38.8  u_stepper             u_stepper.time_x             u_stepper.index_z
   7         90.5     11     11.3  tof_s8                u_weight.tof_s7_weight       u_weight.tof_s8_carry
   8         92.7     13     45.6  u_stepper             u_stepper.time_x             u_stepper.index_y
   9         99.2     12      4.1  u_request_port        u_request_port.read_pointer  u_request_port.read_credit
   10        99.3     11     11.3  tof_s8                u_weight.tof_s7_weight       u_weight.tof_s8_sum

   stage     slack ps
   tof_s1       128.4
   tof_s2       127.6
   tof_s3       118.0
   tof_s4       113.7
   tof_s5       144.2
   tof_s6       188.8
   tof_s7       187.5
   tof_s8        90.5
   tof_s9       145.9
   tof_s10      146.0
   spread        98.3

   outline     95.0 x 86.1 um, utilisation 57.4% of the free core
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

An earlier run of the same RTL timed the scan enable's own paths in the
flow, at the functional period, and placed at +49.4 ps with a stage spread
of 88.2 ps. The flow's SDC now takes those paths out (``flow.sdc``), since
sign-off holds the scan enable constant in both modes, and the tile gained
4.9 ps. The unit centres of section 3 were read on that earlier run.

The tile is 32,209 cells against 24,000 planned, so 58% utilization gives
95.0 x 86.1 um, not 84 x 76 um, and the top grows with it. An earlier RTL
snapshot (31,349 cells) placed at -0.5 ps, led by ``u_setup.step`` to
``u_setup.u_multiplier.multiplicand`` at 15 levels and by ``tof_s2_sum`` to
``tof_s3_u`` at 23 levels. Neither is among the worst ten on the RTL of
this run. The clock is ideal here, and hold, the clock tree and
routing were not run. These figures rest on placement parasitics.
