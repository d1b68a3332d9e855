.. ===========================================================================
.. top_rtl_timing.rst : cluster top placed after the RTL timing changes
.. ===========================================================================

=======================================
Run: Cluster Top after RTL Path Changes
=======================================

1 Run
=====

``make top-report top-check top-repair VARIANT=rtl`` ran the top with
``TILES = 10`` from synthesis to detailed placement, with the flow, the
constraints and the tile's RTL of commit ``9b6227c``, as in the placement
of record, on 8 threads. The tile was placed again in the same variant
and entered as before, from its placed database. Only the top's RTL differs (``rtl/cluster_*.v`` and
``rtl/proj_cluster.v``, SHA-256 over ``rtl/*.v`` beginning
``882bd2cd8d71ff57``; the sources of record, ``2b6bb6fbec8a710e``, differ
from them only in the alignment of port connections). Placed timing was read as before at SS with the
sign-off SDC, 5% OCV, 30 ps uncertainty, an ideal clock and placement
parasitics. It is an estimate for the same reasons as the run of record.

A second run read the same RTL with one flow setting changed, as a
diagnosis only: ``-row_min_width 10`` in ``flow/proj_cluster/tapcell.tcl``
in place of 14 (section 4).

2 Changes
=========

The RTL changes are listed in the following table. The update path keeps
its latency. An unload beat takes one more cycle to reach the output.

=================== ==========================================================
Unit                Change
=================== ==========================================================
ratio bank          own adder; the update's lane registered as the add
                    operand while the word loads; forwarding match found a
                    cycle ahead from the add stage's address; one read strobe
                    a lane; separate add-stage flags for the bank and for
                    ``written``; own slot register in place of the pair's
                    phase; the unload select of the bank held in the bank
ratio pair          each bank's arbiter, grant, valid and credits apart; only
                    the grant bit to each tile is shared, as an OR of two
                    registers
offer queue         the grant is registered at the queue and judges the
                    offer one stage later; a refused offer is offered again
                    three cycles after it was made
unload              one-hot select passed from bank to bank; gather register
                    between the columns and the output, advanced from
                    registers only; skid register beside the output register
clear               one copy of the write and address for each half of the
                    band, each counting from its own registers
reset tree          region registers and leaves kept, one leaf a tile, bank
                    and the control area
control             barrier terms registered together before the count
outstanding         the arrival term of ``idle`` taken from the registered
                    arrivals only
configuration, load the low half of ``config_data`` and ``u_load.data`` kept
                    apart
arbiter             both candidates found in parallel, same grant
=================== ==========================================================

Synthesis had merged the reset tree into one register that drove every
tile, bank and control area, and the low half of ``config_data`` into
``u_load.data``, which then drove the image SRAMs and the tiles from one
place. These registers, and each deliberate copy, carry a keep attribute
with its reason, and all of them are present in ``1_2_yosys.v``.

3 Results
=========

The runs gave the figures in the following table.

========================== ============= =============== ===============
Item                       Record        RTL changes     RTL changes,
                                                         rows 10 um
========================== ============= =============== ===============
Cells after synthesis      55,405        61,991          61,991
Flip-flops                 16,387        17,861          17,861
Repair buffers (RSZ-0038)  3,945         4,126           2,261
HPWL at the end of GPL     1.95e9        2.48e9          1.41e9
Setup WNS at SS            -574.0 ps     -467.3 ps       -108.5 ps
Setup TNS at SS            -399,987 ps   -45,045 ps      -939 ps
Violating endpoints        2,186         453             29
WNS after repair_timing    -352.5 ps     -283.7 ps       not run
TNS after repair_timing    -151,504 ps   -26,868 ps      not run
Floorplan check            passed        passed          not run
========================== ============= =============== ===============

Two earlier runs of the RTL changes, which differed from the final RTL
only in the operand's select coding and the ``u_load.data`` keep, placed
at -320.3 ps (TNS -8,473 ps, 198 endpoints) and -677.3 ps, so the figure
moves by more than 150 ps from run to run on this floorplan.

The tool's lines of the final run are the following.

.. code-block:: text

   wns        -467.3 ps
   tns        -45044.5 ps
   violating  453 endpoints

   rank slack ps depth span um  start                          end
   1     -467.3     9   106.3  u_even.operand                 u_even.gen_lane[*].lane_word
   2     -282.8     1     0.0  u_xbus.bus_out                 xbus_out
   3     -203.1     4   150.7  u_even.forward                 u_even.operand
   4     -199.6     3    11.6  u_odd.unload_select            u_unload.gathered
   5     -187.8    10   108.1  u_odd.word_value               u_odd.gen_lane[*].lane_word
   6     -156.2     6   477.0  u_update_queue.late_valid      u_update_queue.offer

The diagnosis run's lines are the following.

.. code-block:: text

   wns        -108.5 ps
   tns        -939.2 ps
   violating  29 endpoints

   rank slack ps depth span um  start                          end
   1     -108.5     1   388.3  u_stream_in.beat_data          gen_tile[*].u_tile
   2      -55.8     1   175.8  u_xbus.first                   u_xbus.bus_out
   3       13.7     1     0.0  u_xbus.bus_out                 xbus_out
   4       41.4     8     0.0  m_axis_tready                  u_unload.beat

``u_even`` and ``u_odd`` stand for ``gen_ratio[*].u_ratio_pair.u_even``
and ``.u_odd``, and the queues are those of ``gen_tile[*].u_ingress``.

4 Diagnosis
===========

The paths of the run of record are gone: no path starts at a ratio bank's
``word_update`` or ``word_lane``, crosses from one bank of a pair to the
other, or ends at a queue's offer from a grant. What remains on the stock
floorplan is a bank's own add and operand stages, the gather into
``u_unload``, and the queues' late stage, each with 100 to 480 um between
registers of one unit.

The cause is the floorplan. The row pieces beside the SRAMs, between a
column's west edge and its SRAM's halo, are about 12 um long, and
``tapcell -row_min_width 14`` removes them with the channel rows. The
bank columns therefore hold no row, and every bank's logic must sit in
the two crossbar strips of about 20 um or spill over the tile rows into
the north and south strips. At the final run the crossbar strips were 44
and 51% full, and 2,736 and 3,045 um2 of cells stood in the north and
south strips, against 1,572 and 1,628 um2 in the run of record. A bank's
lane registers split between the strips below and above the SRAMs, which
follows the SRAM's pins (read data in the lowest 37 um, write data in
the next 37 um). In an earlier run of the changes, one bank's cells stood
in all four strips.

With the row pieces kept (``-row_min_width 10``), the columns add
25,209 um2 of rows, which take 7,036 um2 of cells, and the north and
south strips keep only 680 and 242 um2. Every bank, crossbar and unload
path then passes at placement, wirelength falls by 43%, and the
worst path is the event bus from ``u_stream_in.beat_data`` to the north
tiles (-108.5 ps, one cell over 388 um), followed by crossing-bus stage 2
(-55.8 ps).

5 Not Checked
=============

The diagnosis run's floorplan was not checked, and its end caps and taps
in the column rows were not reviewed. Neither run has a clock tree,
routing or hold repair. The event bus to the north tiles and the
crossing-bus stages were not changed.

6 Changes That Followed
=======================

Two changes followed from section 4. The flow now keeps the row pieces
between the SRAM columns (``-row_min_width 10`` in
``flow/proj_cluster/tapcell.tcl``), and each tile row now takes its event
and configuration words from its own register stage in the strip beside
it (``cluster_delivery``, 2 x 179 registers plus one valid a tile). Both
rows take one more cycle, so order at every tile is kept. The bench
passed with it (7 of 7 runs, ``FIGURE cycles_per_event 10.755``), as did
the unit bench of the top at 10, 12 and 16 tiles and the four-state reset
check. Its placement is recorded with the top's first full pass.

7 Placement with Column Rows and Row Stages
===========================================

The top was then placed again with the changes of section 6, twenty top
scan chains, the unload count formed from registers, and tiles stepped
west onto the track grid so that every channel stays within 10 um (RTL
SHA-256 beginning ``61979d6a53c81bbc``, commit ``3d89fa8``, with the flow
of the working tree on 8 threads, in a work folder of its own and with the
routed tile's views of 04:42). The run gave the figures in the following
table.

=========================== ==============
Item                        Value
=========================== ==============
Cells after synthesis       63,021
Flip-flops on chains        18,223 in 20 chains of 911 or 912
Repair buffers (RSZ-0038)   2,342 in 941 nets
Global placement overflow   0.192
Design area                 126,954 um2 (66%)
Setup WNS at SS             -66.6 ps
Setup TNS at SS             -563.6 ps, 23 endpoints
Hold WNS at SS (ideal)      -9.5 ps, 3 endpoints
Channels between tiles      9.960 um, all eight
Floorplan check             passed
=========================== ==============

The tool's lines are the following.

.. code-block:: text

   wns        -66.6 ps
   tns        -563.6 ps
   violating  23 endpoints
   rank slack ps depth span um  start                     end
   1      -66.6     1   175.7  u_xbus.first              u_xbus.bus_out
   2      -30.7     0     0.0  gen_tile[*].u_tile        scan_out
   3       -3.3     7     0.0  m_axis_tready             u_unload.beat
   4        0.1     1     0.0  u_xbus.bus_out            xbus_out
   6       61.3     6   360.4  u_image_bank.word_lane    u_return_port.ret_voxel
   channels    8 between tiles, 9.960 to 9.960 um
   chains      20 chains, 18223 of 18223 scan flops
   PASS floorplan proj_cluster: utilisation 16.4%, pins, macros, channels, chains and layers hold on 3_place.odb

Every bank, crossbar, unload and event path now passes at placement. The
worst path is one bit of the crossing bus from stage 1 to stage 2, a
third of the die's width with one logic cell and a chain of repair
buffers sized only for slew (BUFx2 and BUFx3 among them), on the
placement estimate's lower-layer wires. The second is a tile's
``scan_out`` pin to its top port in the functional mode. The picture
``runs/proj_cluster_placed.png`` shows each bank's logic in its column
between the SRAMs. Placed slack is 7.1% of the period, against the
target of about 5%.

The flow's own repair on that placed database (``3_6_place_repair_timing``,
1.5 minutes on 8 threads, with the flow's 10 ps setup and 8 ps hold
margins and the slow and fast corners) then gave the following lines. It
resized 95 cells (55 of them by Vt), removed 17 buffers and inserted 755
hold buffers.

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns        -6.9 ps
   tns        -48.0 ps
   violating  15 endpoints
   hold wns   7.4 ps
   1       -6.9      1    175.4  u_xbus.first              u_xbus.bus_out
   2       -6.4      0      0.0  gen_tile[*].u_tile        scan_out
   3       -0.7      7      0.0  m_axis_tready             u_unload.beat

Placed and repaired slack is then 0.7% of the period, within the target
of about 5%. The clock tree, routing and the SRAM clock offsets were not
run on this database.
