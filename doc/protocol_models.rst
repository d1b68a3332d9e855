.. ===========================================================================
.. protocol_models.rst : Murphi models of the crossbar and ratio pipeline
.. ===========================================================================

==========================================
Siddon Projector Cluster: Protocol Models
==========================================

1 Models
========

Two small Murphi models check the parts of the cluster whose ordering rules
carry the results: the credit and barrier protocol between the tiles and the
top, and the read-modify-write pipeline of a ratio bank. Both are at the
smallest size at which requests collide. The first is a model of messages, in
which units act in any order and a message that a unit does not expect in its
state is an error. The second is a cycle model of one bank.

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16 -pthread`` in ``build/murphi`` and runs it on two threads. The
target fails if a model finds an error or runs longer than five minutes. It
is not part of CI. ``make model-variants`` builds the models again, each time
with one rule of the design switched off, and fails unless every variant
finds its counterexample. Variants run on one thread, so each gives the same
shortest trace on every run.

2 Credit and Barrier Model
==========================

2.1 Contents
------------

The model ``credit_barrier`` contains every place where an event, a request,
a return or a credit can be between the input stream and the banks. The
units and their form in the model are listed in the following table.

======================= ==================================================================
Unit                    Form in the model
======================= ==================================================================
host                    sends events and CLEAR and UNLOAD headers, takes an output beat
                        at any later step or never (``m_axis_tready`` free), and may
                        pulse ``rst_n`` once in any state
input holding register  one beat, in which a header waits for the barrier; no beat is
                        accepted while a CLEAR or UNLOAD runs
dispatcher              sends the held event to any tile with an event credit
link, tile to top       in-order channel of two slots: requests, ``evt_credit`` pulses,
                        ``tile_busy`` rises and falls
link, top to tile       in-order channel of two slots: events, ``req_credit[0]`` and
                        ``req_credit[1]`` pulses, read returns
tile                    event buffer, one line context (forward pass, wait for returns,
                        back pass), request FIFO, read and update credit counters,
                        ``tile_busy`` as in the design specification, section 3.4
request crossbar        read and update ingress queues per tile, outstanding count,
                        arbitration in any order, one bank FIFO entry per bank and kind
image bank              one pipeline stage under a return credit, a return queue of one
                        entry, return crossbar
ratio bank              one pipeline stage, then the write of the sum
clear and unload        CLEAR writes every bank, and UNLOAD reads every bank into the
                        output register and completes when the host has taken the last
                        beat
======================= ==================================================================

2.2 Size
--------

The model's sizes are compared with the design's in the following table.

=============================== ======= ========
Quantity                        Model   Design
=============================== ======= ========
tiles                           2       12
banks                           2       16
ingress depth, link credits     2       8
event credits per tile          2       2
voxels per line                 3       up to 80
tile request FIFO               2       20
slots per link direction        2       2
events per run                  2
configuration packets per run   2
resets per run                  1
beats per UNLOAD                2       4096
=============================== ======= ========

The voxels of a line fall on the two banks alternately, since consecutive
voxels of a line never share a bank. Two events can therefore meet on either
bank in either order, and three reads against two credits make a tile wait
for a credit. The two packets are CLEAR or UNLOAD in any order and at any
point among the events. The sum of a ratio word is kept as the number of
updates written to it.

2.3 Properties
--------------

The checks of the model are listed in the following table.

=========================== ===================================================================
Property                    Check
=========================== ===================================================================
no queue overflow           a request entering a full ingress queue, an event reaching a full
                            event buffer or a return entering a full return queue fails
no credit over-return       a link credit or event credit returned above its initial value
                            fails
each request answered once  every request is counted when the stepper emits it, a return or
                            write for a request that is not open fails, and an idle cluster
                            must have no open request
order of operations         a CLEAR or UNLOAD that passes the barrier while an event, request
                            or return of an earlier event is anywhere in the cluster fails, and
                            so does an update written while an engine runs
data                        the in-order result is formed as each beat is accepted, and every
                            unload beat and the memory of an idle cluster must equal it
unexpected messages         a return with no forward pass, and a second ``tile_busy`` rise or
                            fall, fail
deadlock                    a state with no enabled rule fails, and only the finished state
                            has a rule that changes nothing
=========================== ===================================================================

2.4 What the Model Leaves Out
-----------------------------

ORIGIN, KERNEL, LOAD and unknown codes are not modelled. They pass the same
barrier as CLEAR and UNLOAD, and LOAD writes only the image memory, which no
event writes. A tile holds one line context, so the forward pass of one event
does not overlap the back pass of the one before. The stepper's credit pool
is replaced by the FIFO's own back-pressure, and image and weight values are
not carried. Arbitration, dispatch and link delivery take any order, which
covers round robin and any latency but does not measure throughput. The ratio
bank pipeline is a single stage here and is modelled cycle by cycle in
section 3. Scan, clock gating and the one cycle before the first reset stage
(interface specification, section 8.2) are outside the model.

2.5 Decisions
-------------

The following choices were made in writing the model.

1. A registered link is an in-order channel, and ``tile_busy`` travels in it
   as rise and fall messages behind the requests and credits of the same
   cycles. A fixed-latency link delivers a cycle's signals together and in
   order, and the model is stricter because the top may act between two
   messages of one cycle. A full channel only delays its sender in the model.
2. The top's outstanding count falls when a return enters the link to its
   tile. The tile still holds the event, and so keeps ``tile_busy`` high,
   until the last read of its forward pass has returned.
3. The in-order result of each bank is formed when a beat is accepted. A
   reset sets it to the memory's contents, because an abandoned event may
   have written part of its updates, and the host clears the ratio memory
   after reset.
4. A stretched reset is one step that clears the top, every tile and both
   directions of every link. The unstretched variant resets the top and each
   tile in separate steps, in any order, while the links keep their contents.
   Because a reset may fire in the first step, the reset-free behaviour is
   contained in the explored states, and the deadlock check covers it.
5. With the credit terms removed from ``tile_busy``
   (``BUSY_COVERS_CREDITS`` false) the model still passes, with 6,292,202
   states in 116 s. A request reaches the ingress queue and the count before
   the ``tile_busy`` fall that follows it, so the count alone covers it. The
   credit terms are kept, because they hold ``tile_busy`` high for a whole
   credit loop after the request has entered its queue, which lets the
   count lag the queue by fewer cycles than that loop.

3 Read-Modify-Write Model
=========================

3.1 Contents
------------

The model ``ratio_rmw`` is one ratio bank, cycle by cycle. Every rule firing
is one clock edge, and even and odd edges alternate. At an even edge the bank
accepts an update for any word, lane and value, or none. The SRAM has one
port, so it reads on even edges and writes on odd edges. The registers and
the edge at which each is loaded are listed in the following table for an
update accepted at even edge E.

========= ===================== ===============================================
Edge      Register or access    Content
========= ===================== ===============================================
E         SRAM read             the update's word into the SRAM's read latch
E + 1     data register         the read latch, or the sum register when
                                forwarding
E + 2     sum register          the data word with the update added to its
                                lane, saturated
E + 3     SRAM write            the sum register, at the update's address
========= ===================== ===============================================

The next update is accepted at E + 2 and reads its word before the write at
E + 3. When the sum register is valid and its address matches, the data
register takes the whole sum register at E + 3 instead of the read latch.
An update two slots later reads after the write and needs no forwarding.

3.2 Size
--------

The model's sizes are compared with the design's in the following table.

==================== ================== =====================
Quantity             Model              Design
==================== ================== =====================
words                2                  256
lanes per word       2                  4
sum                  3 bits, 0 to 7     32 bits
update value         1 to 3             1 to 65535
banks                1                  16
==================== ================== =====================

Each lane also carries the parity of the number of updates added into it.
The parity shows a lost or doubled update even when the sum has saturated.

3.3 Properties
--------------

Every write is checked against the in-order result of the updates accepted
so far, in sum and parity, and a drained bank must equal that result in every
word. The pipeline has no stall, so a rule is enabled in every state and the
model cannot deadlock.

3.4 What the Model Leaves Out
-----------------------------

The bank FIFO and the arbiter are replaced by the free choice of an update at
every even edge. CLEAR and UNLOAD accesses are left out, because they run
only behind the barrier, when the pipeline is empty. Reset returns the valid
bits to zero and is not modelled. The clock gate, whose enable includes every
stage's valid bit, is not modelled.

3.5 Decisions
-------------

The design specification, section 3.3, places the add and the write in the
same cycle as the registered read data. Read literally, the write would come
before the next read, no word would ever be in flight, and forwarding would
serve nothing. The model registers the sum before the write, because the
single port reads on even edges and writes on odd ones and the 32-bit add
needs a stage of its own. The forwarding multiplexer sits in front of the
data register, and its compare includes the sum register's valid bit. The
valid bit matters only after a CLEAR has written the SRAM behind an idle
pipeline, which the model does not contain.

4 Counterexamples and Bench Cases
=================================

4.1 Variants
------------

Each variant switches off one rule of the design. The variants, the failed
check and the bench case that covers them are listed in the following table.
Bench runs are runs of the cluster testbench (``+test=NAME``).

========================= ============================= ==========================================
Variant                   Failed check                  Bench case
========================= ============================= ==========================================
``unstretched_reset``     CLEAR starts while work of    ``reset_mid`` run: one-cycle pulse while
                          an earlier event is in flight events are being dispatched
``barrier_without_count`` CLEAR starts while work of    ``config`` run: CLEAR right behind a burst
                          an earlier event is in flight of events on one ratio bank
``unload_frees_input``    update written while an       ``backpressure`` run: events and CLEAR
                          engine owns the banks         queued behind a stalled UNLOAD
``shared_credit``         ingress queue overflow        ``edges`` run: twelve identical events
                                                        in a row
``rmw_no_forwarding``     written word differs from     ``edges`` run: twelve identical events
                          the reference                 in a row
``rmw_lane_forwarding``   written word differs from     ``edges`` run: two lines on one word,
                          the reference                 different lanes, interleaved
========================= ============================= ==========================================

4.2 Unstretched Reset
---------------------

Switch ``STRETCHED_RESET`` false. An event is in the input holding register
when a one-cycle ``rst_n`` pulse arrives. The dispatcher, whose leaf is not
yet in reset, sends the event to tile 1. The top's leaf is then reset, which
restores that tile's event credit and clears its view of ``tile_busy`` while
the event is still in the link. A CLEAR accepted next passes the barrier with
the event in flight. From there the event either runs after the CLEAR and
returns its ``evt_credit`` above the initial value, or is lost if the tile's
own reset comes later. The stretch of the interface specification, section
8.1, puts every leaf and both link stages in reset together and removes the
case.

Bench case, ``reset_mid`` run: a one-cycle ``rst_n`` pulse while events are
being dispatched to every tile and updates are in flight. In the first cycle
in which ``s_axis_tready`` is high, the bench sends a CLEAR and an UNLOAD,
which must return zeros, then a LOAD, a burst of events with KERNEL and
ORIGIN among them, and a second UNLOAD, which must equal the reference
model run on the events after the reset alone. The
bench also checks that ``s_axis_tready`` rises within 24 cycles.

4.3 Barrier Without the Outstanding Count
-----------------------------------------

Switch ``BARRIER_WAITS_OUTSTANDING`` false. One event is followed by a
CLEAR. The tile's back pass sends its three updates, and each update queue
credit returns as its update moves on to a bank FIFO. Once the last credit
is home, ``tile_busy`` falls. The top sees every event credit home and no
tile busy, and the CLEAR passes the barrier while updates still wait in a
bank FIFO and a ratio pipeline stage. They are written after the clear.

Bench case, ``config`` run: a burst of events whose lines end on the same
ratio bank, so that the last updates queue at that bank, followed at once by
a CLEAR and an UNLOAD. The UNLOAD must return zeros.

4.4 UNLOAD That Frees the Input
-------------------------------

Switch ``UNLOAD_HOLDS_INPUT`` false, so that an UNLOAD packet ends when its
engine starts. The UNLOAD passes the barrier, and an event is accepted at
once. The event's first update is written while the unload engine still has
words to read, so the host receives a sum that contains a later event. On two
threads the same variant also stops at a CLEAR that zeroes a word before the
unload has read it.

Bench case, ``backpressure`` run: an UNLOAD with ``m_axis_tready`` low for
long random stretches, with a burst of events, a second UNLOAD, a CLEAR and a
third UNLOAD queued behind it. ``s_axis_tready`` must stay low from the first
UNLOAD header until its last beat is taken. The first unload must equal the
reference model before the events, the second after them, and the third must
return zeros.

4.5 Shared Link Credit
----------------------

Switch ``SEPARATE_CREDITS`` false, so that the tile keeps one counter for
both queues, starting at their total depth of four. A tile's forward pass
sends its three reads before the top has moved any of them on, and the third
read reaches a full read queue. Separate counters, each starting at its own
queue's depth (design specification, section 3.2), remove the case.

Bench case, ``edges`` run: the twelve identical events of section 4.6
also fill every tile's read queue, because all tiles read the same bank in
the same cycles. The bench checks that every forward sum, and so the
unloaded ratio image, equals the reference model and that the run ends
within its watchdog.

4.6 No Forwarding
-----------------

Switch ``FORWARDING`` 0. Two updates of 1 reach the same lane of one word in
consecutive slots. The second reads the word at the even edge before the
first is written at the next odd edge, and writes 1 where the reference has
2.

Bench case, ``edges`` run: twelve identical events in a row, so that
every tile sends its updates for the same voxels and each ratio bank receives
updates to one word in consecutive slots. The unloaded ratio image must equal
the reference model.

4.7 Forwarding of One Lane
--------------------------

Switch ``FORWARDING`` 1, in which only the lane of a matching update is
forwarded. Two updates reach lanes 1 and 0 of one word in consecutive slots.
The second writes back the whole word from the stale read, and lane 1 loses
the first update. The SRAM has no write mask, so the whole word must be
forwarded.

Bench case, ``edges`` run: six events on a line parallel to the y axis
at x = 3 and six on the same line at x = 19, alternating. The two lines meet
the same banks and addresses in different lanes. The unloaded ratio image
must equal the reference model.

5 Results
=========

The final runs gave the figures in the following table. The specified
designs ran on two threads and the variants on one.

========================== ================ ========= ============ ==========
Run                        Result           States    Rules fired  Time
========================== ================ ========= ============ ==========
``credit_barrier``         no error found   5,450,472 30,921,706   106 s
``ratio_rmw``              no error found   2,226,947 4,273,403    6 s
``unstretched_reset``      counterexample   199       349          below 1 s
``barrier_without_count``  counterexample   779,860   3,803,640    16 s
``unload_frees_input``     counterexample   1,968,640 10,903,610   41 s
``shared_credit``          counterexample   2,214     6,334        below 1 s
``rmw_no_forwarding``      counterexample   593       602          below 1 s
``rmw_lane_forwarding``    counterexample   632       641          below 1 s
========================== ================ ========= ============ ==========

A state takes 361 bits in ``credit_barrier`` and 146 bits in ``ratio_rmw``.
Symmetry reduction over tiles, banks, words and lanes is heuristic, so the
state counts move slightly when the state's layout changes. No liveness
property beyond deadlock was checked.
