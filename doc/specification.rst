.. ===========================================================================
.. specification.rst : design specification of the projector cluster
.. ===========================================================================

===============================================
Siddon Projector Cluster: Design Specification
===============================================

1 Design
========

The cluster back-projects time-of-flight (TOF) list-mode PET events through
a 32 x 32 x 16-voxel image subset held in on-chip SRAM. It is built on
ASAP7 and runs at 1.0667 GHz (937.5 ps), the LPDDR5X controller clock.
Events arrive on a 128-bit AXI4-Stream, one event a beat. The top
dispatches each event to one of ``TILES`` projector tiles (10). A tile
traces the line through the subset twice. The forward pass reads image
voxels and sums them, each weighted by its TOF kernel weight, into the
forward sum. The back pass adds the event's ratio, weighted per voxel, into
the ratio SRAMs. The host unloads the ratio image over a second 128-bit
stream. Ports, packets and registers are specified in the interface
specification. This document gives the structure and the arithmetic.

The throughput figure ``cycles_per_event`` is the number of cycles from the
first accepted event beat to the first ``m_axis_tvalid`` of the final
UNLOAD, divided by the number of events. It is measured on the testbench's
``workload`` run, whose 400 scanner events have lines of 50 voxels on
average inside the subset, under ``kscale`` = 683, which sets a kernel sigma
of 3 voxels (96 LSB) along the line. The input is offered in every cycle
and ``m_axis_tready`` is always high. Reads and updates are issued only
for voxels of nonzero weight, so the figure depends on the kernel width.
The target is 12 or fewer.

``TILES`` is 10. The first synthesis counted 32,209 cells a tile and
55,393 at the top with 10 tiles, so every accepted count lies above the
planned 305,000 cells, and 10 tiles (377,483 cells) come nearest. The
workload meets the throughput target at that count with 10.750 cycles per
event, from ``make workload`` on sources ``2a2ba26`` (run record Sustained
Workload at Ten Tiles, section 7).

Every result is bit-exact against the reference model. The forward sum is
exact and the ratio sums are saturating sums of unsigned updates, so final
memory contents do not depend on the order in which tiles and banks serve
requests.

2 Levels, Clocks and Modes
==========================

The following names are used by every script and limit.

================== ==================================================
Item               Name
================== ==================================================
top level          ``proj_cluster``
hardened partition ``proj_tile``, instances ``gen_tile[0].u_tile`` to ``gen_tile[9].u_tile``
clock              ``clk``
reset              ``rst_n``, active low, synchronous
functional mode    ``func``: ``clk`` at 937.5 ps, ``scan_en`` = 0
scan shift mode    ``shift``: ``clk`` at 10 ns, ``scan_en`` = 1
================== ==================================================

The tiles stand in the generate loop ``gen_tile``, because ``TILES`` is a
parameter. The netlist and layout keep the generate names
``gen_tile[N].u_tile``, so that the bench, the netlist and the sign-off
configuration name each tile alike.

Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs, whose only timing view is typical.

3 Top
=====

3.1 Units
---------

The top contains the units in the following table.

======================== ==========================================================
Unit                     Function
======================== ==========================================================
stream input             skid register, event and header decode
configuration            barrier, origin and kernel-scale broadcast, operation start
dispatcher               round-robin event dispatch to tiles with an event credit
row stages               one register stage of event and configuration words for
                         each tile row, in the strip beside the row
request crossbar         per tile a read and an update ingress queue of 8 entries;
                         one round-robin arbiter per bank; per ratio bank a
                         three-entry input queue
image bank (16)          ``fakeram_256x64`` behind ``sram_image``; one read a cycle
ratio bank (16)          ``fakeram_256x128`` behind ``sram_ratio``; read-modify-write
                         of one update every second cycle with forwarding
return crossbar          per tile the OR of the banks' returns; tag and weight wait
                         at the tile's ingress until the voxel returns
load, clear and unload   address-major engines over all banks; the unload gathers
                         each beat into a register between the bank columns and
                         the output register, with a skid register beside the
                         output register; the clear engine has a west and an
                         east copy
crossing bus             two register stages, no reset, no clock gate
reset tree               retime, stretch and register tree to tiles and banks
clock gates              one per tile datapath and one per bank
======================== ==========================================================

3.2 Links Between Top and Tiles
-------------------------------

Every tile port is registered inside the tile and again at the top. A
request leaves the tile's request FIFO under a link credit. The tile keeps
two credit counters, one for the top's read ingress queue and one for its
update ingress queue, each starting at the queue's depth of 8. The top
returns a credit on ``req_credit[0]`` when an entry leaves the read queue
and on ``req_credit[1]`` when an entry leaves the update queue, both in the
same cycle if both leave. The credit loop is five cycles long, so eight
entries let a tile issue one request a cycle.

An entry leaves its queue when it enters the offer stage. The offer
register drives the bank arbiters, and a cycle later the held stage drives
the data that the bank's registered grant selects. The grant is registered
again at the queue and judges the offer in the late stage, one cycle behind
the held stage. An offer that is not granted goes from the late stage back
into the offer register and is offered again three cycles after it was
made, so order within a queue may change, which no result depends on. A
granted offer is never offered again, and a refused one stays in the late
stage until it is, so no request is lost or repeated. A tile offers one read a cycle and the
image bank pipeline has a fixed latency, so returns to one tile never
collide, and each tile's return is the OR of the banks' returns.

Events and configuration words reach each tile row through the row's own
register stage, which stands in the strip beside the row. Both rows take
the same latency, so events and configuration keep their order at every
tile. Events flow under event credits. The dispatcher starts with two credits for
each tile, the depth of the tile's event buffer, and the tile pulses
``evt_credit`` when an event leaves that buffer for setup.

3.3 Ratio Bank Pipeline
-----------------------

Each ratio bank has a round-robin arbiter that grants one update a cycle
against a free entry of a three-entry input queue. An update leaves the
queue in a cycle of the bank's phase (cycle t). The SRAM read registers
load at the end of t and the read happens at the end of t+1. The read word
enters the word register at the end of t+2. If the previous update's
write-back to the same address is then in the SRAM stage, the word register
keeps that whole word instead, which is the forwarding by address match.
In t+3 the update is added with saturation into its lane of the word
register, and the write-back registers hold the write in t+4, with the word
register as write data. Reads and write-backs fall on opposite phases, so a
bank takes one update every second cycle and never stalls. The SRAM has no
write mask, so forwarded and written words carry all four lanes. Each bank
has its own adder, so the two banks of a pair share no datapath. They
share only the grant bit to each tile, which is the OR of their grant
registers. The forwarding match is found in t+1 from the add stage's
address. In t+2 the update's lane is registered as the add operand, from
the read word or, for a forwarded word, from the word register. Each bank's
update slot advances only while its clock gate is open, so after an idle
period the two banks of a pair may take updates in the same cycle. They
share no datapath, so this changes only timing. The ratio protocol model
checks the same read, register, add and write order at its own cycle
granularity.

3.4 Barrier
-----------

The barrier of the interface specification, section 4.4, is evaluated at
the top. ``tile_busy`` is a register set from the previous cycle's state: an event
in the input register or buffer, any line context not free, the stepper in
a pass, any pool credit out, a forward read not yet accumulated,
``req_valid``, or either link credit counter below 8. The top's outstanding count rises when a request is captured in the
top's port register. It falls when an update's write-back is in the SRAM
stage or a return is in the tile's return port register. The terms are
registered together once, and the barrier is met after the registered
terms have held for four consecutive cycles. ``tile_busy`` rises no later
than the ``evt_credit`` pulse of the event that makes the tile busy, and
both pass through the same number of register stages. The outstanding count
includes a request from the edge at which it is written into its ingress
queue, or lags that edge by fewer cycles than the credit loop. A read leaves
the count when its return enters the top's register towards the tile.

4 Tile
======

4.1 Units
---------

The tile's data flows from its event edge to its crossbar edge through the
units in the following table.

================= =========================================================
Unit              Function
================= =========================================================
event buffer      two entries; ``evt_credit`` when one leaves for setup
event slots       three line contexts: setup, forward pass, back pass
setup engine      microsequencer on one shared pipelined 32 x 32
                  multiplier; computes the line context of section 5 and
                  the event's ratio of section 5.8
stepper           one voxel boundary per cycle, section 5.5
weight pipeline   stages ``tof_s1`` to ``tof_sN``; kernel units, erf ROM,
                  difference, and in the back pass the update multiply
request port      FIFO of 20 entries, read and update link credits
forward sum       multiplies each returned voxel by its weight and
                  accumulates exactly
================= =========================================================

4.2 Tile Ports
--------------

The tile's ports are listed in the following table. Directions are seen
from the tile. Every port is registered inside the tile, and the top
registers each of them again on its side.

==================== ===== ===== =====================================================
Port                 Dir   Width Function
==================== ===== ===== =====================================================
``clk``              in    1     core clock
``rst_n``            in    1     reset leaf from the top's tree, active low
``scan_en``          in    1     scan shift enable
``scan_in``          in    6     scan chain inputs (``TILE_SCAN_CHAINS``)
``scan_out``         out   6     scan chain outputs, tied low before stitching
``evt_valid``        in    1     event beat valid, sent only under an event credit
``evt_data``         in    128   event beat, interface specification section 4.2
``evt_credit``       out   1     one event has left the event buffer
``cfg_valid``        in    1     configuration write
``cfg_addr``         in    2     0: origin, 1: kernel scale, 2 and 3: no effect
``cfg_data``         in    48    origin {oz, oy, ox}, ox in 15:0; or kscale in 15:0
``tile_busy``        out   1     the tile holds work (section 3.4)
``req_valid``        out   1     request valid, sent only under a link credit
``req_write``        out   1     0: image read, 1: ratio update
``req_bank``         out   4     bank
``req_addr``         out   8     word address
``req_lane``         out   2     lane
``req_data``         out   16    read: weight; update: update value
``req_tag``          out   1     forward pass parity (reads)
``req_credit``       in    2     bit 0: read queue entry freed; bit 1: update queue
``ret_valid``        in    1     read return valid, at most one a cycle, never stalled
``ret_tag``          in    1     the read's ``req_tag``
``ret_voxel``        in    16    image voxel
``ret_weight``       in    16    the read's weight
==================== ===== ===== =====================================================

The top writes configuration only while the barrier is met, and sends an
event only under an event credit. A tile always accepts a return.

4.3 Pass Order
--------------

The stepper interleaves passes. It runs the forward pass of event n+1 while
the returns of event n drain and its ratio is formed, then the back pass of
event n. ``req_tag`` toggles at each forward pass start and is 0 after
reset, so returns of two forward passes can be told apart. An update
carries the tag of its event's forward pass, and the top ignores it.

The three contexts form a ring in event order. A line job starts only into
a free context, and an empty line frees its context at once. A context is
freed when its back pass starts, or when its ratio is skip. The oldest
waiting back pass goes before the next forward pass. A forward pass starts
only while fewer than two forward sums are open. A forward sum of zero
gives skip without a ratio job.

``rst_n`` is registered once in the tile, and the tile's reset is that
register, which also holds the datapath clock gate open. Inside the tile, T
values are kept in 24 bits and saturate at 2^24 - 1. Every such value lies
past T_ONE, so no result changes.

4.4 Fixed Latency and Credit Pool
---------------------------------

A boundary in the stepper's boundary register is written into the request
FIFO, or dropped, exactly 11 cycles later. The weight pipeline has stages
``tof_s1`` to ``tof_s10``, and ``tof_s10`` is the request register. The stepper
takes one pool credit for every boundary it emits, and the credit returns
when the request (or its dropped slot, for a zero weight or update) leaves
the FIFO. The pool holds 20 credits, so nothing between the stepper and the
port can stall.

The arithmetic of sections 5.6 and 5.8 is divided between the stages as in
the following table. The stages are balanced for setup slack by moving work
between them, and never by adding a stage. In ``tof_s9`` and ``tof_s10``,
a = h - 16 and the guard bit of q is bit 15 + a.

======== ==================================================================
Stage    Work
======== ==================================================================
tof_s1   D = B - tc, with the exit time for the last boundary, Booth digits
         of D, and the bank, address and lane
tof_s2   D S partial products, reduced to two carry-save rows
tof_s3   U = clamp((D S) >>> 18, -16384, 16383), and an inverted copy of
         the segment index i for the c2 lookup
tof_s4   erf ROM, and c1 + c2 f / 1024 in two carry-save rows from six, with
         f taken as signed and c1 + c2 from the ROM for f >= 512
tof_s5   t1 = c1 + ((c2 f) >>> 10), then c0 + f t1 / 1024 in four rows
tof_s6   E, clamped to 16 bits
tof_s7   w = max(0, E - E_previous), Booth digits of w, and R and h of the
         context
tof_s8   w R partial products, reduced to two carry-save rows
tof_s9   q = w R, shifted right by 15 + a - (a mod 2) into 18 bits, the
         masked bits on either side of the 17 that the whole shift keeps,
         and each byte of q above bit 14 reduced to one bit
tof_s10  shift by a mod 2, sticky and overflow, round to nearest even,
         saturate, and drop a zero weight or update (request register)
======== ==================================================================

4.5 Setup Engine Interface
--------------------------

The setup engine (``tile_setup``) serves two kinds of jobs on the shared
multiplier, a radix-4 Booth multiplier with a latency of four cycles: line
setup and ratio. A ratio job has priority for the multiplier. The twelve
Newton issues of a line setup run in rounds of three issues and one free
slot, and a ratio job issues in the free slots, so either job waits at most
three cycles for the other. A line setup takes 47 to 56 cycles and a ratio
job 24 to 27. ``setup_ready`` is high while the engine is idle and no line
result waits, and ``ratio_ready`` while no ratio job runs and no ratio
result waits. Both are low during reset.
Both use valid and ready handshakes. The fields are listed in the following
tables.

The line setup job takes the event beat and the configuration registers
sampled when the job is accepted.

============= ======= ======================================================
Result field  Width   Meaning
============= ======= ======================================================
``empty``     1       the line misses the subset (section 5.3)
``t_enter``   26      first boundary, T format
``t_exit``    26      last boundary, T format
``ix iy iz``  5 5 4   first voxel
``neg_x/y/z`` 1 each  step direction is -1
``tx ty tz``  26 each next crossing per axis, T format, T_INF if none
``dtx/y/z``   26 each increment per axis, T format, T_INF if none
``tc``        24      TOF centre, T format
``scale``     24      per-event kernel scale S
``ew``        16      event weight
============= ======= ======================================================

When ``empty`` is 1, the other result fields have no meaning.

The ratio job takes the forward sum ``F`` (40 bits) and ``ew`` and returns
``skip`` (1: no back pass), ``R`` (32 bits) and the shift ``h`` (6 bits).

5 Arithmetic
============

5.1 Notation
------------

All values are integers. ``a >> n`` of a non-negative value and ``a >>> n``
of a signed value round towards minus infinity. ``clamp(v, lo, hi)`` limits
v to [lo, hi]. T format is an unsigned number of 2^-23 units of the line
parameter t, so T_ONE = 2^23 is the second endpoint. T registers are 26
bits wide and T_INF = 2^26 - 1. The box edges in LSB (1/32 voxel) are
EDGE_x = EDGE_y = 1024 and EDGE_z = 512, and the voxel counts are N_x = N_y
= 32 and N_z = 16.

5.2 Reciprocal
--------------

RCP(n), for 1 <= n < 2^40, returns a 32-bit y and a shift s with 1/n close
to y 2^(s-71).

1. s is the number of leading zeros of n as a 40-bit number, and m =
   (n << s) >> 8, so 2^31 <= m < 2^32.
2. The seed is y = SEED[(m >> 25) & 63], where SEED[i] = floor(2^63 /
   (2^31 + i 2^25 + 2^24)).
3. Two Newton steps follow, each: p = (m y) >> 32, e = 2^32 - p,
   y = min((y e) >> 31, 2^32 - 1).

5.3 Line Setup
--------------

For each axis, with the origin o in voxels:

* local endpoint a = c0 - 32 o and difference d = c1 - c0 (c0, c1 the
  event's coordinates of that axis),
* if d is not 0: (y, s) = RCP(abs(d)), and for a plane at local coordinate c,
  q = (c - a) sign(d) and T(c) = sign(q) ((abs(q) y) >> (48 - s)), clamped to
  [-T_INF, T_INF],
* if d > 0: lo = T(0), hi = T(EDGE); if d < 0: lo = T(EDGE), hi = T(0);
  if d = 0: lo = -T_INF and hi = T_INF when 0 <= a < EDGE, else the line is
  empty,
* dt = min(y >> (43 - s), T_INF), or T_INF when d = 0.

A plane behind the start point (q <= 0) can be evaluated as q = 0 without
changing any result of a non-empty line.

Then t_enter = max(0, lo_x, lo_y, lo_z) and t_exit = min(T_ONE, hi_x, hi_y,
hi_z). The line is empty if t_enter >= t_exit, or if both endpoints are
equal.

The first voxel on each axis is i = clamp(p >>> 5, 0, N - 1), with p = a +
sign(d) ((t_enter abs(d)) >> 23), or p = a when d = 0. The next crossing is
t = clamp(T(c), 0, T_INF) with c = 32 (i + 1) when d > 0 and c = 32 i when
d < 0, or T_INF when d = 0. If t < t_enter, i steps once by sign(d) and t
becomes min(t + dt, T_INF).

The TOF centre is tc = 2^22 + 2^7 tof. The line length estimate is L =
(5 M + 3 (A + B + C)) >> 3, with A, B, C the three abs(d) and M their maximum.
The per-event kernel scale is S = min((L kscale) >> 9, 2^24 - 1).

5.4 Units and Ranges
--------------------

These formats follow from section 5.3. A line from end to end is t in
[0, 1]. ``kscale`` is 2^16 divided by the kernel's sigma in LSB along the
line. L lies between 0.972 times the line's length in LSB, for direction
(1, 1, 0), and 1.132 times, for direction (1, 0.375, 0.375), and within
6.8% of it only for lines in a coordinate plane. The kernel that is
applied therefore has 0.883 to 1.029 times the sigma that ``kscale`` sets.
The kernel argument is then u = (t - tc) L kscale / 2^16 sigma, and in
Q3.12 it is U below.

5.5 Stepper
-----------

The stepper emits the boundaries B_0 to B_N of a non-empty line, one a
cycle. B_0 = t_enter is marked first. Then, repeatedly:

1. The axis a with the smallest next crossing t_a is chosen, x before y
   before z on a tie.
2. If t_a >= t_exit, or i_a stepped by its direction would leave [0, N_a),
   the stepper emits t_exit with the current voxel, marked last, and the
   line ends.
3. Otherwise it emits t_a with the current voxel, then sets t_a = min(t_a +
   dt_a, T_INF) and steps i_a.

Voxel k (k = 1 to N) lies between B_(k-1) and B_k and is the voxel emitted
with B_k. A line has at most 80 voxels. The first voxel is found from
truncated products, so it can lag the entry point by one voxel on an axis,
whose crossing T(c) then lies before t_enter. The step of section 5.3 moves
it on, so every boundary lies in [t_enter, t_exit] and each voxel's weight
covers only its own segment inside the subset.

5.6 Voxel Weight
----------------

For each boundary B, D = B - tc (signed) and U = clamp((D S) >>> 18, -16384,
16383). With V = U + 16384, i = V >> 10 and f = V & 1023, the kernel's
cumulative value is

    E = clamp(c0[i] + ((f (c1[i] + ((c2[i] f) >>> 10))) >>> 10), 0, 65535)

with the 32 coefficient triples of the erf ROM, a least-squares quadratic
fit of 65536 Phi(u) on each quarter-sigma segment of [-4, 4). c0 is 17 bits,
c1 16 bits and c2 12 bits, all signed. The ROM is generated by the reference
model's generator. The weight of voxel k is w_k = max(0, E(B_k) - E(B_(k-1))),
an unsigned Q0.16 number. E is not quite monotonic (it drops by 1 LSB for
87 values of U in segments 24 to 30), which the max(0, ...) absorbs. The
weights of one line telescope, so their sum is at most 65535.

5.7 Forward Sum
---------------

F = sum of v_k w_k over the voxels of the line, with v_k the 16-bit image
voxel. F is exact in 40 bits. Because the weights of a line sum to at most
65535, F is below 2^32 and h lies between 16 and 47. A read is issued only for w_k > 0.

5.8 Ratio and Update
--------------------

If the line is empty or F = 0, the ratio is 0 and there is no back pass.
Otherwise (y, s) = RCP(F), R = (ew y) >> 16 and h = 55 - s. If R = 0 there
is no back pass. Whenever there is no back pass, R and h are 0. Each voxel of the back pass gets

    update_k = min(RNE(w_k R, h), 65535)

with RNE(q, h) = (q + 2^(h-1) - 1 + ((q >> h) & 1)) >> h, round to nearest,
ties to even. Below saturation, update_k approximates w_k ew / F in units
of 2^-16 to within one unit, and through the reciprocal it is not always
the correctly rounded quotient (F = 690456, ew = 53430 and w_k = 13278 give
1027 for 1027.5). An update is issued only if it is greater than zero.

5.9 Request Fields
------------------

A request's bank, address and lane follow the voxel map of the interface
specification, section 5.1. A read carries w_k in ``req_data`` and is
answered with the voxel in ``ret_voxel`` and w_k in ``ret_weight``. An
update carries update_k in ``req_data`` with ``req_write`` = 1 and has no
return.

6 Floorplan
===========

6.1 Top
-------

The top is a rectangle of about 559 x 374 um at ten tiles, about 3:2 and
long from west to east. The tile's aspect sets the width, since the channels
are 10 um. The top is laid out in five bands from north to south as in the
following table.

================ ============ ==========================================================
Band             Height       Content
================ ============ ==========================================================
north strip      about 24 um  event delivery to the north tiles, crossing-bus stages
north tile row   one tile     TILES / 2 tiles in R0, crossbar edge facing south, 10 um channels
bank band        about 170 um crossbar strips along its north and south edges, 16 bank
                              columns between them
south tile row   one tile     TILES / 2 tiles in MX, crossbar edge facing north, 10 um channels
south strip      about 14 um  stream ports, configuration, dispatcher, event delivery to
                              the south tiles, clock and reset entry
================ ============ ==========================================================

Each bank column holds one ``fakeram_256x64`` (16.72 x 42 um) and one
``fakeram_256x128`` (16.72 x 84 um). Their pins lie on the west edge on M4,
and each column's logic sits on that side with room for buffers on every
input. The crossing bus enters on M6 at the west edge beside the north tile
row, runs east over the north tiles on M6 with M7 for jogs, drops to stage 1
at about an eighth of the width and to stage 2 at about seven eighths, and
leaves on the east edge. The port paths have only their 470 ps budgets,
and the path between the stages has a whole cycle. It stays off the bank band, where the crossbar
wiring converges. The crossbar trunks run west to east over the bank band on
M4 and M6. The north strip is 24 um high, because the crossing bus and
the north row's event and configuration words need its routing, and over
the north tiles only M6 runs west to east. The scan ports of a tile's chains lie on the die edge
nearest its row.

6.2 Tile
--------

The tile is a rectangle of about 102 x 83 um at 58% utilization, long edge
from west to east, with a core aspect of 0.81 that makes the top about
3:2. Its crossbar ports lie on the south edge and its event
ports on the north edge in R0. A row of tiles and its 10 um channels span the
bank band. The tile routes on M1 to M5.

7 Clock, Reset, Scan and Clock Gating
=====================================

7.1 Clock
---------

``clk`` enters at the middle of the south edge. The top's tree reaches the
tile clock pins, the 32 SRAM clock pins and the top's registers. The
tile's own insertion delay is taken from its timing view, so that tile and
top registers are balanced. Each SRAM clock pin hangs on its bank's gated
clock through a buffer of its own, 30 to 60 ps earlier than its bank
registers. The crossing-bus stages are port registers at the far end of
the die from the clock port, so they are clocked from a spine of their own
that places them within 46.9 ps of the registers' mean. Bank registers launch the
SRAM inputs after the SRAM's own edge, which covers its 50 ps input hold
without buffers, and the early edge gives the SRAM's 218 ps read path more
of the cycle.

7.2 Reset
---------

``rst_n`` is retimed at the top, stretched and fanned out through a
register tree to every tile and bank. The registers of each stage of the
tree are kept apart in synthesis, so every leaf drives only its own tile,
bank or control area. Only control state is reset.
``s_axis_tready`` and ``m_axis_tvalid`` sample ``rst_n`` themselves, at the
edge at which the retime register does, and are released only after the
deepest leaf leaves reset. The stretch of
at least 16 cycles puts every leaf in reset together for longer than any
link latency between tile and top, so no request or credit of the old
traffic crosses a link after reset.

7.3 Clock Gating
----------------

Each tile gates its datapath clock when it holds no event and sees no
``evt_valid`` or ``cfg_valid``. Each bank gates its pipeline and SRAM clock
when it holds no request and the load, clear and unload engines do not
address it. Every enable also includes the local reset, so gated state is
cleared at power-up. Port, credit and configuration registers stay on the
free clock. The gates are ASAP7 ICG cells behind ``clock_gate``, with SE
tied to ``scan_en``.

7.4 Scan
--------

Scan is full scan with SDFH flip-flops, which have only an inverted output,
so chains invert. Chains hold at most 1,000 flip-flops and are stitched by
location by the project's own database script. Each tile has
``TILE_SCAN_CHAINS`` chains with their own pair of top ports. SRAM chip
enables are held off while ``scan_en`` is 1.

8 Power Grid
============

The static IR-drop limit of 3% per rail is shared as 0.5% for the tile and
2.5% for the top, since the drops add. The tile has M1 and M2 rails and M5
straps, which are its supply pins. The top has the same in its standard-cell
areas, M5 straps over the SRAMs, and an M8 and M9 mesh joined to M5 by via
stacks, with no M6 or M7 straps, so that the crossing bus and the crossbar
trunks keep those layers. The top is fed from the chip's bumps, each rail
on a 50 um pitch, at the M9 strap points under each bump. SRAM power is
taken as 2 mW per ``fakeram_256x64`` and 3.5 mW per ``fakeram_256x128``.
