.. ===========================================================================
.. interface.rst : ports, registers and transfer rules of the cluster
.. ===========================================================================

==================================================
Siddon Projector Cluster: Interface Specification
==================================================

1 Overview
==========

The cluster ``proj_cluster`` has one clock, ``clk``, and one reset,
``rst_n``, which is active low and synchronous to ``clk``. Every port is
sampled or driven on the rising edge of ``clk``. Events and configuration
packets arrive on one AXI4-Stream slave port. The ratio image leaves on one
AXI4-Stream master port. A 288-bit crossing bus of a neighbouring cluster
passes through two register stages. Scan ports are present from the first
RTL and are tied low until the chains are stitched.

This document is complete enough to verify the cluster from its ports. All
numbers that a testbench needs are given here once.

2 Parameters
============

The following parameters are fixed at elaboration.

============================ ======== ==========================================
Parameter                    Default  Meaning
============================ ======== ==========================================
``TILES``                    10       projector tiles, 10 to 16
``TILE_SCAN_CHAINS``         6        scan chains inside one tile
``TOP_SCAN_CHAINS``          20       scan chains of the top's own registers
============================ ======== ==========================================

The scan port width is ``SCAN_CHAINS = TILES * TILE_SCAN_CHAINS +
TOP_SCAN_CHAINS``.

3 Cluster Ports
===============

The cluster's ports are listed in the following table. Directions are seen
from the cluster.

======================== ===== ======= ==================================================
Port                     Dir   Width   Function
======================== ===== ======= ==================================================
``clk``                  in    1       core clock, 937.5 ps
``rst_n``                in    1       synchronous reset, active low
``s_axis_tdata``         in    128     event or configuration beat
``s_axis_tuser``         in    1       1 = configuration beat, 0 = event beat
``s_axis_tlast``         in    1       last beat of a packet
``s_axis_tvalid``        in    1       beat valid
``s_axis_tready``        out   1       beat accepted when high with ``s_axis_tvalid``
``m_axis_tdata``         out   128     ratio word
``m_axis_tlast``         out   1       last beat of an unload
``m_axis_tvalid``        out   1       beat valid
``m_axis_tready``        in    1       beat taken when high with ``m_axis_tvalid``
``xbus_in``              in    288     crossing bus from the west neighbour
``xbus_out``             out   288     crossing bus to the east neighbour
``scan_en``              in    1       scan shift enable, 0 in functional mode
``scan_in``              in    SCAN    scan chain inputs
``scan_out``             out   SCAN    scan chain outputs
======================== ===== ======= ==================================================

Every output is driven from a register. ``s_axis_tdata``,
``s_axis_tuser`` and ``xbus_in`` go straight to registers, ``scan_in``
goes to the scan input of its chain's first flip-flop, and
``s_axis_tlast`` is not connected. The inputs in the following table drive
logic before their first register.

================= ==========================================================
Input             Logic before the first register
================= ==========================================================
``s_axis_tvalid`` It passes the transfer AND, the held-beat OR and the reset
                  mux into the held beat's valid register, and through the
                  LOAD count's last-beat test and the mode decode into the
                  ``s_axis_tready`` register.
``m_axis_tready`` It passes the output-free OR and the take AND into
                  ``m_axis_tvalid``, the beat count, ``m_axis_tlast`` and the
                  skid register's valid. It also selects the hold of
                  ``m_axis_tdata`` and enters the UNLOAD's done flag through
                  an AND.
``rst_n``         It passes the port release AND and a mux into
                  ``s_axis_tready`` and ``m_axis_tvalid``, and goes straight
                  to the retime register.
``scan_en``       It drives the scan enable of every flip-flop and clock
                  gate, and each SRAM chip enable through one gate.
================= ==========================================================

4 Input Stream
==============

4.1 Handshake
-------------

A beat is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` may be low for any number
of cycles. It does not depend combinationally on ``s_axis_tvalid``.

4.2 Event Beat
--------------

A beat with ``s_axis_tuser`` = 0 holds one event. ``s_axis_tlast`` is not
read for events. The fields are listed in the following table. Coordinates
are signed Q10.5 numbers in voxels of the full image (32 LSB per voxel).

=========== ========= ======================================================
Bits        Field     Format
=========== ========= ======================================================
15:0        ``x0``    signed Q10.5, first crystal endpoint
31:16       ``y0``    signed Q10.5
47:32       ``z0``    signed Q10.5
63:48       ``x1``    signed Q10.5, second crystal endpoint
79:64       ``y1``    signed Q10.5
95:80       ``z1``    signed Q10.5
111:96      ``tof``   signed Q0.15, TOF centre as a fraction of half the line,
                      measured from the midpoint towards the second endpoint
127:112     ``ew``    unsigned Q0.16, event weight
=========== ========= ======================================================

4.3 Configuration Packet
------------------------

A configuration packet starts with a header beat with ``s_axis_tuser`` = 1.
The operation code is in bits 3:0 of the header. The operations are listed
in the following table.

====== ============ ==================================== ===================
Code   Operation    Header fields                        Packet length
====== ============ ==================================== ===================
0x1    ORIGIN       ``ox`` 31:16, ``oy`` 47:32,          1 beat
                    ``oz`` 63:48, signed voxels
0x2    KERNEL       ``kscale`` 31:16, unsigned           1 beat
0x3    LOAD         none                                 1 + 2048 beats
0x4    CLEAR        none                                 1 beat
0x5    UNLOAD       none                                 1 beat
other  none         none                                 1 beat
====== ============ ==================================== ===================

``s_axis_tlast`` is not read on any beat, and ``s_axis_tuser`` is not read
on the data beats of a LOAD. Header bits outside the operation code and the
listed fields are not read. A LOAD takes exactly 2048 data
beats after its header. An unknown code does nothing but still waits on the
barrier (section 4.4).

4.4 Ordering and the Configuration Barrier
------------------------------------------

Beats are processed in the order in which they are accepted. Events are
independent of one another, and the order in which tiles and banks serve
them does not change any result (section 7).

A configuration header is accepted into a holding register and then waits
on the barrier. The barrier is met when all of the following hold:

* no event is held by the dispatcher or by any tile,
* every event credit and every request credit has returned to its owner,
* the top's count of outstanding requests is zero. The count covers every
  request from its arrival at the top's ingress queues until its bank has
  written it (an update) or its return has been delivered to the tile
  (a read).

The operation then runs. No later input beat, event or configuration, is
accepted until the operation has completed. Completion is defined in the
following table, which also gives each operation's rate and the cycle,
counted from the one in which the barrier is met, by which the next input
beat is accepted.

========== ======================== ================================ =====================
Operation  Completed when           Rate                             Next input beat
========== ======================== ================================ =====================
ORIGIN     the new origin is        none                             within 7 cycles
           written into every tile
KERNEL     the new kernel scale is  none                             within 7 cycles
           written into every tile
LOAD       the 2048th data beat has one data beat a cycle, with      within 4 cycles after
           been written into its    ``s_axis_tready`` high from the  the 2048th data beat
           two banks                cycle after the barrier to the
                                    2048th beat
CLEAR      every ratio word of      one word of every bank a cycle,  within 261 cycles
           every bank has been      256 cycles
           written with zero
UNLOAD     the 4096th output beat   first beat within 8 cycles, then within 3 cycles after
           has been taken           one in every cycle with          the 4096th beat is
           (``m_axis_tready``       ``m_axis_tready`` high           taken
           high)
========== ======================== ================================ =====================

The barrier is met 2 cycles after the header's transfer at the earliest.
When it is met then, a header and the next packet's first beat are at most
9 cycles apart for ORIGIN and KERNEL, 263 for CLEAR, 2,054 for a LOAD
whose data beats are offered in every cycle, and 4,108 for an UNLOAD with
``m_axis_tready`` always high.

No input beat is transferred in any cycle up to and including the one in
which the 4096th output beat of an UNLOAD is taken. A CLEAR that follows an
UNLOAD therefore never erases a sum that the host
has not yet received, whatever ``m_axis_tready`` does.

4.5 Configuration Registers
---------------------------

The configuration registers are listed in the following table. They are
written only by configuration packets.

============ ======= ============== =========================================
Register     Width   Reset value    Meaning
============ ======= ============== =========================================
``ox``       16      0              subset origin, x, signed voxels
``oy``       16      0              subset origin, y, signed voxels
``oz``       16      0              subset origin, z, signed voxels
``kscale``   16      0x0000         TOF kernel scale
============ ======= ============== =========================================

``kscale`` sets the TOF kernel's width (Siddon Projector Cluster: Design
Specification, section 5.4). With ``kscale`` = 0 every voxel weight is
zero, so events change nothing. A host must write KERNEL after reset.

5 Subset Memories
=================

5.1 Voxel Map
-------------

The subset covers local voxels x in [0, 32), y in [0, 32), z in [0, 16),
that is, full-image voxels ``ox + x``, ``oy + y``, ``oz + z``. Each local
voxel maps to one bank, one word address and one lane as follows.

=========== ===============================================
Field       Value
=========== ===============================================
lane        {y[4], x[4]}
address     {z[3:0], y[3:0]}
bank        (x[3:0] + 5 y[3:0] + 3 z[3:0]) mod 16
=========== ===============================================

An image word holds four 16-bit voxels, lane L in bits 16L+15:16L. A ratio
word holds four 32-bit sums, lane L in bits 32L+31:32L.

5.2 LOAD Data Order
-------------------

Data beat j of a LOAD (j = 0 to 2047) holds the image words at address
j >> 3 of banks 2p and 2p + 1, where p = j & 7. Bits 63:0 go to bank 2p and
bits 127:64 to bank 2p + 1.

5.3 UNLOAD Data Order
---------------------

Output beat j of an UNLOAD (j = 0 to 4095) holds the ratio word at address
j >> 4 of bank j & 15. ``m_axis_tlast`` is high on beat 4095 only. An
UNLOAD does not change the ratio memory.

5.4 Contents After Reset
------------------------

Neither memory is cleared by reset. A host writes the image by LOAD and
clears the ratio memory by CLEAR before the first events.

6 Output Stream
===============

``m_axis_tvalid`` is high only during an UNLOAD. Once high it stays high,
with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the beat is
taken. ``m_axis_tready`` may be low for any number of cycles.

7 Results
=========

7.1 What an Event Does
----------------------

Each event traces the line from its first to its second endpoint through
the subset. The forward pass reads the voxels that the line crosses and
forms the forward sum ``F``. The back pass adds an update to the ratio sum
of every voxel that the line crosses. The arithmetic is given bit by bit in
the specification, section 5, and in the reference model. Because the
forward sum is exact and the ratio sums are saturating sums of unsigned
updates, the final memory contents do not depend on the order in which
tiles and banks serve requests.

7.2 Ratio Sums
--------------

A ratio sum is an unsigned 32-bit Q16.16 number. An update is an unsigned
16-bit number in units of 2^-16. Each update is added with saturation at
0xFFFFFFFF. Saturating addition of non-negative values is order
independent.

7.3 Lines That Change Nothing
-----------------------------

A line that misses the subset, a line whose forward sum is zero, and a line
whose voxel weights are all zero issue no update.

8 Reset
=======

8.1 What Reset Does
-------------------

The cluster has one clock domain, so a reset is always of the whole
cluster. ``rst_n`` is sampled by a first retime register. From the edge at
which that register captures 0, the cluster's reset is held for at least
16 cycles after ``rst_n`` is next sampled high, so that every reset leaf,
including the tiles' port registers, is in reset together for longer than
any tile-to-top link latency. Reset clears every event, request, credit,
configuration register, engine and queue. A LOAD, CLEAR or UNLOAD in
progress is abandoned. The memories keep their contents. An event in
flight may have applied any of its updates. An abandoned LOAD leaves each
image word as it was or as its beat wrote it, an abandoned CLEAR leaves
each ratio word as it was or zero, and an abandoned UNLOAD changes
nothing. The crossing bus stages have no reset and go on passing data.

8.2 Ports During Reset
----------------------

``s_axis_tready`` and ``m_axis_tvalid`` are registers that sample ``rst_n``
themselves. They are low after the first rising edge at which ``rst_n`` is
sampled low, and stay low until the deepest reset leaf has left reset. No port accepts a
transfer while the logic behind it is in reset.

One cycle is not covered: in the cycle in which ``rst_n`` is first low at the
port, ``s_axis_tready`` and ``m_axis_tvalid`` still show their values from
before. An input beat transferred in that cycle is discarded. An output
beat transferred in that cycle carries its data, and the UNLOAD is
abandoned.

Let edge k be the first rising edge at which ``rst_n`` is sampled high
after a reset. ``s_axis_tready`` is first high after edge k + n, with 16 <= n
<= 24 (20 in the present design). A pulse during the stretch restarts it,
so k follows the last pulse. The first beat after reset is accepted in
the first cycle in which ``s_axis_tready`` is high.

9 Crossing Bus
==============

``xbus_out`` equals ``xbus_in`` delayed by exactly two cycles. The two
stages have no reset and no clock gate, and carry data during reset and in
any configuration operation.

10 Scan
=======

In functional mode ``scan_en`` is 0. With ``scan_en`` = 1 every clock gate is
open, every SRAM chip enable is held off, and each chain shifts one bit a
cycle from ``scan_in[i]`` to ``scan_out[i]``. Chains are inverting. Chains 0
to ``TILES * TILE_SCAN_CHAINS - 1`` run through the tiles, tile t owning chains ``t * TILE_SCAN_CHAINS`` to ``(t + 1) *
TILE_SCAN_CHAINS - 1``, and the rest through the top. Before stitching the
outputs are tied low.

A reset must follow a shift before functional use. The memories are not
written while ``scan_en`` is 1, and their contents after a shift are
undefined.
