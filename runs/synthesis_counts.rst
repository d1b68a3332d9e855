.. ===========================================================================
.. synthesis_counts.rst : first full-size cell counts and the tile count
.. ===========================================================================

=================================
Run: Cell Counts and Tile Count
=================================

1 Runs
======

Both levels were synthesised by ``make tile-synth`` and ``make top-yosys``
(ORFS, Yosys 0.69, CORNER = WC, ASAP7 LVT RVT SLVT, empty adder map,
ABC at 937.5 ps). The top keeps the tile as a black box. A second top run
with ``TILES = 10`` (``VERILOG_TOP_PARAMS``, outside the repository's
settings) gives the top's growth per tile. All three runs read the same RTL
(SHA-256 over ``rtl/*.v`` beginning ``f5f8958bd72deb99``).

The tool's lines from ``synth_stat.txt`` are the following.

.. code-block:: text

   proj_tile
       32209 4.29E+03 cells
      Chip area for module '\proj_tile': 4287.890520
        of which used for sequential elements: 1375.477200 (32.08%)
        4717 1.38E+03   DFFHQNx1_ASAP7_75t_L

   proj_cluster, TILES = 12
       61227 4.25E+04 cells
      Chip area for module '\proj_cluster': 42514.857260
       18143 5.29E+03   DFFHQNx1_ASAP7_75t_L
          12        -   proj_tile

   proj_cluster, TILES = 10
       55403 4.16E+04 cells
      Chip area for module '\proj_cluster': 41569.606700
       16387 4.78E+03   DFFHQNx1_ASAP7_75t_L
          10        -   proj_tile

2 Counts
========

The top's count below leaves out the tile instances and keeps the 32 SRAMs.

================ ============ ============ ============================
Level            Plan         Counted      Note
================ ============ ============ ============================
``proj_tile``    24,000       32,209       4,717 flip-flops, 2,626 buffers
top, 12 tiles    17,000       61,215       18,143 flip-flops, 4,812 buffers
top, 10 tiles                 55,393       16,387 flip-flops
top per tile                  2,911        from the two top runs
================ ============ ============ ============================

3 Tile Count
============

The total is TILES x 32,209 + 55,393 + 2,911 (TILES - 10), as in the
following table.

======= ==========
TILES   Total
======= ==========
10      377,483
12      447,723
16      588,203
======= ==========

Every accepted value lies above 305,000, so the nearest is ``TILES = 10``,
with 377,483 cells. It stands only if the bench's sustained workload meets
12 cycles per event at 10 tiles. The RTL still defaults to 12, and the
floorplan follows the tile count that it finds.

4 Findings for the RTL
======================

* The top has 18,143 flip-flops against about 6,800 planned. The ingress
  queues hold 9,264 of them (772 a tile), the ratio pairs 5,288 and the
  image banks 1,904.
* With 16 top chains, 18,143 flops give 1,134 a chain, over the 1,000 limit.
  The count must fall below 16,000 or ``TOP_SCAN_CHAINS`` must rise to 19.
* The top's size check fails: about 56,400 cells without buffers and ties against
  1.5 x 34,000 = 51,000.
