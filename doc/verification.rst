.. ===========================================================================
.. verification.rst : verification plan and results of the cluster
.. ===========================================================================

=============================================
Siddon Projector Cluster: Verification
=============================================

1 Design Under Test
===================

The cluster ``proj_cluster`` is verified from its ports by one self-checking
testbench, in which every copy of the projector tile is tested where it
stands. The testbench compares every UNLOAD beat with the ratio image of the
reference model, so a run passes only if the final memory contents are
bit-exact. A second build of the same testbench binds white-box checks into
the design's clock gates, arbiters, request ports and schedulers (section
2.5). Three scripts add what the testbench does not cover: a sweep of
the tile count ``TILES`` with the sustained workload, a four-state simulation
from power-up in Icarus, and a scan shift simulation of the placed netlists.
Section 7 identifies the sources on which the figures of this document were
measured.

2 Cluster Testbench
===================

2.1 Method
----------

The testbench ``proj_cluster_tb`` is built with Verilator (``--binary
--timing``, ``--x-initial unique``) and runs once for each run named in the
design description, at a clock period of 0.9375 ns and seed 1. It drives inputs and samples outputs at the falling edge of
``clk``. Each run reads a case from ``tests/cases``: the input stream, and
the expected words of every UNLOAD, both written by the reference model's
case generator. A run passes when its last line is ``BENCH PASS``.
``make sim`` builds and runs both the testbench of the design description
and the white-box testbench of section 2.5, which runs the same eight runs.

2.2 Checks in Every Run
-----------------------

The following checks run in every cycle of every run, from the first reset
on.

===================== ==============================================================
Check                 Rule
===================== ==============================================================
registered outputs    no output changes in the quarter cycle after the inputs
                      change at the falling edge
crossing bus          ``xbus_in`` is random in every cycle, and ``xbus_out`` equals
                      it two cycles later, also in reset
ports in reset        ``m_axis_tvalid`` and ``s_axis_tready`` are low while
                      ``rst_n`` is sampled low; ``s_axis_tready`` rises 16 to 24
                      cycles after ``rst_n`` is sampled high, and ``m_axis_tvalid``
                      stays low until then
stalled output beat   ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` hold
                      while ``m_axis_tready`` is low
UNLOAD framing        ``m_axis_tvalid`` is high only in an UNLOAD, and
                      ``m_axis_tlast`` is high on beat 4095 only
UNLOAD end            no input beat is accepted while an UNLOAD is in progress
results               every UNLOAD beat of the checked stream equals the model's word
completion            every beat of the stream is accepted, the event count and
                      the number of compared words match the case, and a beat is
                      accepted in the first ready cycle after every reset
watchdog              20,000 cycles without a transfer while work is pending, or
                      150,000 cycles in all, fail the run
===================== ==============================================================

2.3 Runs
--------

Every run starts with a reset of 20 cycles. The runs and what each adds are
listed in the following table.

================ ============================================================ =================
Run              Stimulus                                                     ``m_axis_tready``
================ ============================================================ =================
``workload``     LOAD, CLEAR, KERNEL, ORIGIN, 400 scanner events, UNLOAD;     always high
                 prints ``FIGURE cycles_per_event``
``config``       324 events with ORIGIN and KERNEL changes behind queued      high 3 cycles
                 events, codes 0x0, 0x7 and 0xF, CLEAR and UNLOAD right       in 4, random
                 behind bursts, a burst whose lines all end in bank 9 right
                 ahead of a CLEAR; random bits in every field that is not
                 read
``edges``        axis-parallel lines, lines on the faces of the box, in a     always high
                 voxel plane, missing the subset, grazing an edge or a
                 corner, ties between axes, equal endpoints, zero weight,
                 zero forward sum, saturation, full-range endpoints and
                 origins, kernel scales 0, 1 and 0xFFFF, per-event scales
                 of 2^20 to 2^24 below saturation, twelve identical
                 events and lines sharing ratio words, zero forward sums
                 in every line context of every tile, four bursts of 20
                 lines that each keep to one group of four ratio banks,
                 and 120 short lines mixed at random with lines that miss
                 the subset
``entry_voxel``  LOAD of an image of ones, then three lines whose first      always high
                 voxel lags the entry point by one voxel on an axis, each
                 with its own KERNEL, CLEAR and UNLOAD; besides the model's
                 words, the run checks the three named ratio words against
                 fixed sums (16959, 29403, 20040) worked from the rule that
                 a voxel's weight covers only its own segment inside the
                 subset; a last UNLOAD holds 16 lines that step every bit
                 of each axis's first voxel index to 0 and to 1, 10 of
                 them with d < 0 on the stepped axis and 6 with d > 0
``load_unload``  UNLOAD of a cleared memory, two LOADs of different images,   always high
                 three UNLOADs
``backpressure`` 200 events and three UNLOADs, one of them followed by a      high 1 to 48
                 CLEAR; input valid dropped in one cycle of four              cycles, low 1 to
                                                                              6 or 50 to 299
``reset_mid``    a one-cycle ``rst_n`` pulse in the cycle of an input         high 3 cycles
                 transfer, after 100 events of a prefix, then the checked     in 4, random
                 stream (CLEAR, UNLOAD of zeros, LOAD, events with the reset
                 values of the kernel scale and the origin, UNLOAD)
``reset_long``   resets of 40 cycles in a LOAD with the beat held valid, 64   high 3 cycles
                 cycles in an UNLOAD with a beat taken in the first reset     in 4, random
                 cycle, and 30 cycles among events, then the checked stream
================ ============================================================ =================

2.4 Results
-----------

The seven runs were made with ``make -f tb/bench.mk sim`` on commit
``e3f4019`` (section 7), whose RTL had ``TILES`` = 12, so the cycle counts
are those of 12 tiles. The results are listed in the following table.

================ ======== ====== ============ ======= ==========
Run              Cycles   Events Output beats UNLOADs Verdict
                                              checked
================ ======== ====== ============ ======= ==========
``workload``     10,150   400    4,096        1       BENCH PASS
``config``       18,009   324    8,192        2       BENCH PASS
``edges``        9,392    116    4,096        1       BENCH PASS
``load_unload``  17,451   40     12,288       3       BENCH PASS
``backpressure`` 29,392   200    12,288       3       BENCH PASS
``reset_mid``    18,041   160    8,192        2       BENCH PASS
``reset_long``   21,957   160    9,692        2       BENCH PASS
================ ======== ====== ============ ======= ==========

In every reset, ``s_axis_tready`` rose 20 cycles after ``rst_n`` was sampled
high.

2.5 White-Box Checks
--------------------

Some rules of the design specification concern state that the ports do not
show: the order of arbitration, the clock gates and the tile's link credit
counters. ``tb/proj_cluster_checks.sv`` binds one check module into each
module that holds such state, and each check fails through the testbench's
own ``BENCH FAIL`` line. The checks are listed in the following table.

=============== ================================ ==================================================
Check           Bound to                         Rule
=============== ================================ ==================================================
scan enable     every ICG cell (682)             SE equals ``scan_en`` from the first reset on
                                                 (design specification, section 7.3).
idle clocks     the tile datapath gates and the  The gated clock has no edge while the testbench
                bank gates (42), found by        marks the cluster idle, which is from 16 cycles
                instance name                    after the last beat of an UNLOAD until the next
                                                 input beat is accepted or ``rst_n`` falls
                                                 (design specification, section 7.3, and
                                                 interface specification, section 4.4).
round robin     every ``cluster_arbiter`` (33,   In a cycle with ``advance`` and a request,
                for 16 image banks, 16 ratio     exactly one requester is granted. Once a winner
                banks and the dispatcher)        is known, it is the first requester counting up,
                                                 cyclically, from the one after the last winner.
                                                 No grant is given in other cycles (design
                                                 specification, sections 3.1 and 3.3).
link credits    every tile's request port (10)   The reads and updates out are counted from the
                                                 request port register and the credit port
                                                 register. Each counter equals 8 minus its count,
                                                 and ``credits_home`` is high exactly when both
                                                 counts are 0 (design specification, sections
                                                 3.2 and 3.4).
stepper         every tile's stepper (10)        After B_0 = t_enter, every boundary of a pass
                                                 lies in [t_enter, t_exit], the last one taken
                                                 as the exit time that the weight pipeline reads
                                                 (design specification, section 5.5).
ratio jobs      every tile's scheduler (10)      The ratio busy flag is high exactly from the
                                                 cycle after the setup engine accepts a ratio job
                                                 until the cycle after its result is taken, and no
                                                 job is accepted while one runs (design
                                                 specification, section 4.5).
=============== ================================ ==================================================

The idle window is formed by the testbench from its own view of the ports.
After the last beat of an UNLOAD the cluster holds no work until the next
input beat is accepted, because every operation waits on the barrier and
the UNLOAD accepts no beat before it has completed. The 16 cycles are a
margin for the last bank reads to drain. In the seven runs no tile or bank
clock passed an edge after the last beat of an UNLOAD. The input holding
register's gate is left out, since it is enabled by ``s_axis_tready`` and
runs while the port is open. A round-robin check takes the last winner from
the grants it has seen, so it assumes no priority after reset.

The design description's testbench also runs on netlists, and the sign-off
design check does not allow it to reach inside the design. The white-box
testbench is therefore the extra bench of both sign-off configurations
(``[[extra_bench]]``, with the tile's configuration adding the rest of the
cluster's RTL), where it counts for coverage and mutants but not at a
release. A netlist keeps the ICG cells and their instance names but none of
the RTL modules, so on a netlist only the scan enable and idle clock checks
are bound and the other checks find no instance. This is also true of the
flattened netlist on which sign-off runs its mutants (section 6.2).

2.6 Sensitivity of the White-Box Checks
---------------------------------------

``make bench-faults`` (``scripts/bench_faults.sh``) applies each patch of
``tests/cases/bench_faults`` to its own copy of the sources, builds the
white-box testbench and runs the workload. A patch passes when the run ends
in ``BENCH FAIL`` and that line names the check it was planted for. Four
patches reproduce a sign-off mutant in its own instance, and the fifth
holds a bank gate enable high, which only the idle clock check can see. The
patches are listed in the following table.

==================== ======================================================= ==============
Patch                Change                                                  Check
==================== ======================================================= ==============
``round_robin``      bit 7 of the arbiter mask of ratio bank 4 held at 1     round robin
                     (top mutant 9)
``scan_enable``      SE of the bank gate of ratio bank 3 held at 1 (top      scan enable
                     mutant 16)
``bank_gate_enable`` enable of the bank gate of ratio bank 3 held at 1       idle clocks
``ratio_busy``       ``ratio_busy`` of tile 4 set to ``~(ratio_accept |      ratio jobs
                     ratio_busy)`` unless a job finishes (top mutant 105)
``credits_home``     read term of ``credits_home`` held at 1 in every tile   link credits
                     (tile mutant 23)
==================== ======================================================= ==============

Every patch failed on its own check, and the script ended in ``BENCH
FAULTS PASS``. Its lines were as follows.

.. code-block:: text

   round_robin        caught   BENCH FAIL workload: proj_cluster_tb.dut.gen_ratio[2].u_ratio_pair.u_even_arbiter.u_round_robin_check: grant 0010000000 for requests 0010010000 after requester 7 won, round robin gives 0000010000 (cycle 3204, 3005.821 ns)
   scan_enable        caught   BENCH FAIL workload: proj_cluster_tb.dut.gen_ratio[1].u_ratio_pair.u_odd.u_gate.u_icg.u_clock_gate_check: SE is 1 with scan_en 0 (cycle 1, 1.407 ns)
   bank_gate_enable   caught   BENCH FAIL workload: proj_cluster_tb.dut.gen_ratio[1].u_ratio_pair.u_odd.u_gate.u_icg.u_clock_gate_check: gated clock ran 16 cycles after the last beat of an UNLOAD, with no input beat accepted since (cycle 10794, 10125.241 ns)
   ratio_busy         caught   BENCH FAIL workload: proj_cluster_tb.dut.gen_tile[4].u_tile.u_scheduler.u_ratio_job_check: ratio busy flag 1 while no job runs (cycle 2376, 2229.157 ns)
   credits_home       caught   BENCH FAIL workload: proj_cluster_tb.dut.gen_tile[1].u_tile.u_request_port.u_link_credit_check: credits_home 1 with 1 read and 0 update credits out (cycle 2451, 2299.507 ns)
   BENCH FAULTS PASS: 5 of 5 planted faults fail their check

2.7 Results of Both Testbenches
-------------------------------

Both testbenches were run with ``make sim`` (section 7). The runs of the
white-box testbench drive the same stimulus and took the same number of
cycles as those of the testbench of the design description, both before
and after the idle window was added to it. The results are listed in the
following table, with the wall time of each run before the change and of
each testbench after it.

================ ======== ========== =========== =========== ===========
Run              Cycles   Verdict    Before      After       White-box
================ ======== ========== =========== =========== ===========
``workload``     10,842   BENCH PASS 0.7 s       1.1 s       0.8 s
``config``       18,554   BENCH PASS 0.9 s       1.3 s       0.9 s
``edges``        10,414   BENCH PASS 0.6 s       0.7 s       0.8 s
``load_unload``  17,461   BENCH PASS 0.7 s       0.9 s       1.4 s
``backpressure`` 29,597   BENCH PASS 1.9 s       1.5 s       1.7 s
``reset_mid``    18,339   BENCH PASS 0.7 s       1.3 s       3.0 s
``reset_long``   22,440   BENCH PASS 0.8 s       1.9 s       1.1 s
================ ======== ========== =========== =========== ===========

Every run of both testbenches ended in ``BENCH PASS`` on the unchanged RTL.
The workload run gave the same throughput figure as the run of the design
specification, section 1. The wall times vary with the load of the shared
machine more than with the checks. The white-box testbench takes 141 s to
build against 71 s for the testbench alone.

3 Tile Count Sweep
==================

3.1 Method
----------

``make tiles-sweep`` (``scripts/tiles_sweep.sh``) builds the testbench once
for each tile count and runs the workload. The testbench sets no parameter
of the cluster, so the script copies it into ``build/verif/tiles`` with its
``TILES`` constant, which also sets the scan port width, changed to the
count and with ``#(.TILES(TILES))`` on ``dut``. The copy is built with the
same Verilator options as the sign-off runs, from one snapshot of the sources
for all counts. The workload's expected image does not depend on the tile
count, because results are independent of the order of service, so every run
must still end in ``BENCH PASS``.

``cycles_per_event`` is defined in the design specification, section 1.
The table also gives the event interval at the input (first to last accepted
event, divided by the events) and the drain from the last accepted event to
the first beat of the final UNLOAD.

3.2 Results
-----------

The sweep ran on the sources of commit ``e3f4019`` (section 7). The
current figure at 10 tiles is that of the design specification, section 1.
The workload results by tile count are listed in the following table.

====== ========== ==================== ============== ======== ======== =======
TILES  Verdict    ``cycles_per_event`` At most 12     Input    Drain    Cycles
                                                      interval
====== ========== ==================== ============== ======== ======== =======
10     BENCH PASS 10.777               yes            9.12     662      10,850
11     BENCH PASS 9.830                yes            8.22     643      10,471
12     BENCH PASS 9.027                yes            7.44     636      10,150
13     BENCH PASS 8.412                yes            6.78     655      9,904
14     BENCH PASS 7.732                yes            6.29     577      9,632
16     BENCH PASS 7.045                yes            5.37     671      9,357
====== ========== ==================== ============== ======== ======== =======

Every count from 10 to 16 meets the target of 12 cycles an event, and every
run passes. The input interval times the tile count, the tile time of one
event, lies between 86 and 91 cycles at every count, so throughput scales
almost linearly up to 16 tiles in this workload and the ratio banks do not
limit it. The drain of 577 to 671 cycles adds 1.4 to 1.7 cycles an event to
the figure over the 400 events of the workload.

4 Four-State Reset Check
========================

4.1 Method
----------

``make reset-xcheck`` (``scripts/reset_xcheck.sh``) runs the testbench
``reset_xcheck_tb`` in Icarus Verilog (``iverilog -g2012``). Every input is
known from time 0: ``rst_n`` is low, the stream inputs are 0,
``m_axis_tready`` is 1, and ``xbus_in``, ``scan_en`` and ``scan_in`` are 0.
Registers and memory arrays start unknown. ``rst_n`` is held low for 30
cycles (``--reset-cycles N`` changes this). The testbench then waits for
``s_axis_tready``, stays idle for 200 cycles, sends a LOAD header and 16 data
beats, and stays idle for 50 cycles. Edge n below is the n-th rising edge of
``clk``.

The clock gate cell is simulated by its own four-state model in
``tb/xcheck_models``. The cell model of the sign-off runs computes ``CLK &
enable``, so with an unknown enable the gated clock goes from 0 to X at every
rising edge of ``clk``. Verilog treats that as a rising edge, and the gated
registers are reset although the cell might never pass an edge. The
four-state model holds the gated clock at X while the latched enable is
unknown, so a gated register sees no edge until its enable is known. The
SRAM models are used as they are.

The script first lists every clock gate of the elaborated design and writes
a probe of each gate's enable and of its module's reset (``rst_n``, or
``reset_n`` in ``proj_tile``) into ``build/verif/xcheck``. It fails if it
finds no gate, and exits non-zero unless the run ends in ``XCHECK PASS``.

4.2 Checks
----------

The reset reaches a module at the first rising edge that samples its reset
low. Edge R is the first rising edge at which all 49 reset leaves are
sampled low: the tree's outputs to the tiles, the image banks, the ratio
bank pairs and the control units, and the reset register inside each tile.
The checks are listed in the following table.

=========================== ===========================================================
Signals                     Rule
=========================== ===========================================================
``s_axis_tready``,          low after every edge from edge 1 until every leaf has left
``m_axis_tvalid``           reset (interface specification, section 8.2)
``s_axis_tready``,          0 or 1 at every falling edge after edge R, to the end
``m_axis_tvalid``,
``m_axis_tlast``,
``scan_out``
tile boundary controls      0 or 1 from the release of reset to the end:
                            ``evt_valid``, ``evt_credit``, ``tile_busy``,
                            ``req_valid``, ``req_credit``, ``ret_valid``, ingress
                            arrivals, configuration write, held beat and event valid,
                            outstanding count idle
bank controls               0 or 1 from the release of reset to the end: image and
                            ratio grants, read and update offers, return valids,
                            ratio writes
every clock gate enable     0 or 1 at every edge after the one at which the reset
                            reaches the gate's module
tile datapath and bank      1 at every edge at which the gate's module is in reset
gate enables (44)           (design specification, section 7.3)
=========================== ===========================================================

An entry or load gate may be unknown at the edge at which the reset reaches
its module, because its enable is formed from registers that this edge
resets. It clocks only registers without reset.

4.3 Results
-----------

With ``rst_n`` low for edges 1 to 30, every leaf was low at edge R = 6 and
``s_axis_tready`` was high after edge 51. The results are listed in the
following table.

=========================== ================== ================ ======
Signals                     Checked after edge Known after edge Result
=========================== ================== ================ ======
``s_axis_tready``           6                  1                ok
``m_axis_tvalid``           6                  1                ok
``m_axis_tlast``            6                  5                ok
``scan_out``                6                  1                ok
tile boundary controls      51                 6                ok
bank controls               51                 8                ok
=========================== ================== ================ ======

The reset reached the 682 clock gates at edges 5 (top) and 6 (tiles), and
no enable was unknown after edge 6. The 44 tile datapath and bank gates were
open at every edge in reset. The bank controls are unknown until edge 8
because an image bank's return valid is its valid bit shifted by the tile
number in its word register, which has no reset. This resolves while reset
is held, since the bank gate is open in reset. The same results were
obtained with a one-cycle ``rst_n`` pulse from power-up
(``--reset-cycles 1``), with ``s_axis_tready`` high after edge 22.

The run ends in ``XCHECK PASS`` and the script exits with 0. These results
were measured on commit ``cc45f27``, after the two faults of section 4.4
were fixed.

4.4 Faults Found and Fixed
--------------------------

``m_axis_tlast`` is loaded only through the output clock gate of the unload
engine, whose enable is the beat take, and has no reset. After power-up it
is unknown until the first UNLOAD beat reaches the output register. In the
failing case, the cluster is reset from power-up for 30 cycles, or for one,
and ``m_axis_tlast`` is still X at edge 320, after 200 idle cycles and a
LOAD header with 16 data beats, while ``m_axis_tvalid`` is 0.

The fix moves ``m_axis_tlast`` out of the gated block to ``clk``, cleared
by the unload engine's reset and loaded when a beat is taken. With it,
``m_axis_tlast`` is known after edge 5, for 30 cycles and for one cycle of
reset.

The second fault was in the request offer queues. An empty queue shifted
its valid bit by the target of an entry that had never been written, which
is 0 in gates but unknown in four-state simulation, and made every bank's
clock-gate enable unknown from edge 53. The offer is now formed only when
the queue holds an entry.

4.5 Sensitivity of the Check
----------------------------

A second copy in ``build/verif/bad_rtl`` adds to the change of section 4.4
the removal of ``~reset_n`` from the datapath clock gate enable of
``proj_tile``. It was run with ``scripts/reset_xcheck.sh --rtl
build/verif/bad_rtl --out build/verif/xcheck_bad``, which exited with 1. The
key lines were as follows.

.. code-block:: text

   XCHECK FAULT edge 6: enable of the datapath gate of tile 0 is x in reset
   XCHECK FAULT edge 7: enable of dut.gen_tile[0].u_tile.u_clock_gate is x, reset reached it at edge 6
   tile boundary controls   51                  never             FAIL
   XCHECK FAIL: 2 output faults, 124520 unknown gate enables, 552 tile or bank gates closed in reset

The same copy was also run with the sign-off clock gate model in place of
the four-state one. Every enable, port and boundary signal was then known
after edge 8, and only the rule that tile and bank gates are open in reset
failed. The X edges of that model reset the gated registers, which shows why
the four-state model and the explicit rule are both used.

5 Scan Shift Simulation
=======================

5.1 Method
----------

``make scan-shift-tile`` and ``make scan-shift-top`` (``scripts/scan_shift.sh``)
shift a pattern through every scan chain of a level's gate netlist. The
databases are named by ``SCAN_TILE_DATABASE`` and ``SCAN_TOP_DATABASE``, which
default to the placed ``3_place.odb`` of each level and are set to
``6_final.odb`` once the routed databases exist. The script copies each
database and records its hash, so that a flow run in progress cannot change
it under the check.

``scripts/scan_shift.tcl`` traces every chain in OpenROAD from its
``scan_out`` port back to a ``scan_in`` port, through the QN and SI pins of
the SDFH flops, through buffers and inverters, and at the top through each
tile instance by the tile's own chain table. The trace gives each chain's
length and its number of inverting stages, and writes the netlist. It fails
in the following cases:

* a chain starts at a ``scan_in`` bit of another index, holds no flop, or
  meets a cell that is not a scan flop, buffer, inverter or tile,
* a scan flop is on no chain or on two, or a tile chain is not on exactly one
  chain of the top,
* the SE pin of a scan flop or clock gate, or the ``scan_en`` pin of a tile,
  is not driven from ``scan_en`` through buffers.

The netlist is then simulated in Verilator by ``scan_shift_tb``
(``tb/scan``). Cell models are read by Yosys from the kit's SS Liberty files.
The ICG cell has its own model, whose latch is open while CLK is low and
gives GCLK = CLK & (ENA | SE). Each SRAM macro is a port stub that reports
every clock edge with its chip enable on. At the top the tile instances are
the tile's netlist, so the tile chains are shifted through the top's port
buffers and the tiles. ``scan_en`` is 1 throughout, the clock period is
10 ns, and every other input, ``rst_n`` included, is random in every cycle.

Each chain gets its own random pattern, 320 bits longer than the longest
chain. The testbench searches for the delay and polarity at which
``scan_out`` repeats the pattern over at least 256 bits. A chain passes when
the delay equals its traced length and the polarity equals the parity of its
inverting stages. The script prints one line for each chain and ends in
``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``. It exits with 1 when a chain is
faulty and with 2, also after ``SCAN SHIFT FAIL``, when it cannot run: a
missing database or library, a trace that stops, a failed build or a
simulation without a verdict.

5.2 Results
-----------

The results on the placed databases are listed in the following table.

============ =========== ====== ============ ================= ===========
Level        Database    Chains Length       Result            Time
============ =========== ====== ============ ================= ===========
proj_tile    3_place.odb 6      786 to 787   SCAN SHIFT PASS   40 s
proj_cluster 3_place.odb 78     786 to 911   SCAN SHIFT PASS   231 s
============ =========== ====== ============ ================= ===========

The tile's 4,717 scan flops are on chains of 786 and 787 flops. The top's 78
chains are the 60 tile chains and 18 top chains of 910 and 911 flops, which
hold all 16,387 of the top's scan flops. Every chain has as many inverting
stages as flops, so the chains hold no inverter, and a chain of odd length
returns the pattern inverted. Every scan enable pin was driven from
``scan_en``: 4,747 in the tile (flops and 30 clock gates) and 16,703 at the
top (flops, 306 clock gates and 10 tiles). No SRAM chip enable was on during
the shift. The top was placed with an earlier build of the tile, of
2026-12-22 23:48, with which both levels also passed. A pass at the placed
stage does not cover the scan paths that the clock tree and routing stages
change, so the check is repeated on the final databases.

5.3 Sensitivity of the Check
----------------------------

``make scan-shift-fault`` runs the tile twice on damaged copies of its
database and passes only when both runs exit with 1, with a failure in the
trace and in the simulation. In the first copy the SI pins of the middle
flops of chains 0 and 1 exchange their nets. In the second the SE pin of the
middle flop of chain 0 is driven by a new tie-low cell. The key lines were
as follows.

.. code-block:: text

   fault: SI of u_request_port.g_entry[17].entry[14]$_DFF_P_ (chain 0) and u_weight.tof_s7_ratio[2]$_DFF_P_ (chain 1) swapped
   FAIL chain 0: scan_out[0] is reached from scan_in[1]
   FAIL chain 1: scan_out[1] is reached from scan_in[0]
   SCAN CHAIN proj_tile chain 0                length 786   pattern not seen at scan_out  FAIL
   SCAN CHAIN proj_tile chain 1                length 786   pattern not seen at scan_out  FAIL
   SCAN SHIFT FAIL: proj_tile, 2 trace faults, SCAN SIM FAIL: 2 of 6 chains
   fault: SE of u_request_port.g_entry[17].entry[14]$_DFF_P_ (chain 0) tied low
   FAIL u_request_port.g_entry[17].entry[14]$_DFF_P_ (SDFHx1_ASAP7_75t_L): SE is not driven from scan_en
   SCAN CHAIN proj_tile chain 0                length 786   pattern not seen at scan_out  FAIL
   SCAN SHIFT FAIL: proj_tile, 1 trace faults, SCAN SIM FAIL: 1 of 6 chains
   SCAN SHIFT FAULT PASS: both damaged netlists fail

6 Coverage and Mutants
======================

6.1 Coverage
------------

Coverage was measured with ``signoff run CONFIG --only coverage`` for both
levels. The tile is tested where it stands, so its coverage counts the tile's
modules over the runs that its design description names. That description
named the workload alone, and now names all seven runs. The figures before
and after these changes and the exclusion below are listed in the following
table.

============ ====== ======================== ========================
Level        Stage  Lines                    Branches
============ ====== ======================== ========================
proj_cluster before 99.93 % (1,442 of 1,443) 99.53 % (634 of 637)
proj_cluster after  100 % (1,441 of 1,441)   99.84 % (632 of 633)
proj_tile    before 99.61 % (1,015 of 1,019) 96.96 % (479 of 494)
proj_tile    after  100 % (1,017 of 1,017)   100 % (490 of 490)
============ ====== ======================== ========================

The limit is 90 % of lines and of branches. The clamp of E in ``tof_s6`` of
``tile_weight`` is excluded, because the erf ROM gives E between 2 and 65,534
before the clamp for all 32 segments and 1,024 fractions. The pipeline
registers ahead of it hold ROM outputs once reset has flushed them, so the
clamp never acts. The exclusion matches two lines and their four arms.

One branch of the top stays uncovered: the saturation of a ratio sum at
0xFFFFFFFF in ``cluster_ratio_pair``. An update is at most 65,535 and a line
crosses a voxel once, so a sum saturates only after more than 65,537 events
with the largest update through one voxel since the last CLEAR. That is more
than 160 times the events of the workload run, and no run of the testbench
reaches it.

6.2 Mutants
-----------

Mutants were drawn and run for both levels with ``signoff run
signoff/proj_tile.toml --only mutants -j 2`` and ``signoff run
signoff/proj_cluster.toml --only mutants -j 2``, with the default draw. The
first runs left two survivors in the tile and seven at the top. Two groups
of lines were then added to the ``edges`` run. Four lines under ``kscale`` =
0xFFFF have per-event scales S of 0x1D4BE2, 0x3056CF, 0x5A3BA5 and 0xAAE555,
so each of the bits 20 to 23 of S is set below saturation, and the model's
image changes when any one of them is cleared. A burst of 60 lines that
cross only zero voxels follows a KERNEL packet, so every tile drops a zero
forward sum in each of its three line contexts. Twelve lines under
``kscale`` = 3200 were added later, each centred on a zero voxel that takes
most of the kernel beside voxels of the random image. Their updates
saturate with h from 26 to 30 and bit 47 of q as the only bit above the
kept ones, which tests the overflow term of that bit. With these lines the
top still left four survivors that no port shows, and the tile one. The
white-box testbench of section 2.5 was written for them. The survivors of
the first runs and their outcome are listed in the following table.

============ ====== ============================================= ==========================================
Level        Number Mutant                                        Outcome
============ ====== ============================================= ==========================================
proj_tile    4      ``u_weight.tof_s1_scale[20]`` stuck at 0      caught by ``edges``
proj_tile    23     ``read_credit == LINK_CREDITS`` stuck at 1 in caught on the RTL by the link credit
                    ``credits_home``                              check; survives in the sign-off count
proj_tile    25     ``tof_s9_bytes[4]`` stuck at 0 in the         caught by ``edges``
                    overflow term for a coarse shift by 8
proj_cluster 97     ``here_ratio & ratio_dropped`` stuck at 0 in  caught by ``edges``, which hangs
                    context 2 of tile 7
proj_cluster 0      ``step_next >= 6'd2`` becomes ``>= 6'd0`` in  equivalent, survives
                    ``op_normalize`` of tile 4
proj_cluster 7      ``~load_write`` stuck at 1 in                 equivalent, survives
                    ``pending_read`` of image bank 14
proj_cluster 93     ``~reset_n`` inverted in the datapath gate    caught by the idle clock check
                    enable of tile 2                              (white-box ``edges``), and by the
                                                                  four-state reset check
proj_cluster 9      bit 7 of the arbiter mask of ratio bank 4     caught on the RTL by the round-robin
                    stuck at 1                                    check; survives in the sign-off count
proj_cluster 16     SE of the bank gate of ratio bank 3 stuck at  caught by the scan enable check
                    1                                             (white-box ``edges``)
proj_cluster 105    ``ratio_busy`` of tile 4 cleared when a ratio caught on the RTL by the ratio job
                    job is accepted and inverted while none is    check; survives in the sign-off count
                    accepted or finished
============ ====== ============================================= ==========================================

Mutant 0 adds normalize steps at step 0, where ``op_active`` is low, and at
step 1, whose axis number 3 matches no axis. Mutant 7 matters only when a
load write and a read grant fall in one cycle, and a LOAD starts behind the
barrier and holds every later beat until it is written.

Mutant 93 opens the datapath gate of tile 2 whenever the tile is out of
reset, so the gate stays open while the cluster is idle and the idle clock
check fails at the end of the first run that reaches it. Mutant 16 holds SE
of one bank gate high, which the scan enable check finds in the first cycle
of reset. Both checks are bound to the ICG cells, which the flattened
netlist of the mutant check keeps, so both kills count in sign-off.

Mutants 9, 105 and 23 are caught only on the RTL. Sign-off runs its mutants
on a flattened netlist of the level, in which the RTL modules are gone and
the internal nets renamed, so the round-robin, link credit and ratio job
checks have no instance to bind to. At the ports they cannot be told apart
from the design. Mutants 9 and 105 change only the cycle in which an update
is granted or a ratio job starts and ends. Results do not depend on that
order (interface specification, section 7), and no latency is specified, so
a port check has nothing to hold them to. With each of them the final image
was unchanged and the run lengths moved by at most 47 cycles. The read term
of ``credits_home`` is covered by ``sums_pending``, which is also a term of
``tile_busy``. A read counts as pending from the cycle after it enters the
request FIFO, before it takes its link credit. The top returns the credit
when the read enters its offer stage in cycle c, and the tile counts it home
in c + 3, but the voxel reaches the forward sum in c + 8 at the earliest.
``tile_busy`` is therefore the same in every cycle. A probe in a copy of the
testbench found read credits out in 64,550 tile cycles of the seven runs,
with ``sums_pending`` high in all of them. The planted-fault runs of section
2.6 reproduce all three in their own instances, and each run fails on its
check.

The runs before and after the white-box testbench are listed in the
following table. A mutant counts as caught when a run of either testbench
fails, and the figure in parentheses counts the design description's
testbench alone, which is what a release holds to. The limits are 26 of 30
over all modules and 14 of 20 in control logic.

============ ====== ======================== ====================== ==================
Level        Stage  All modules              Control logic          Survivors
============ ====== ======================== ====================== ==================
proj_cluster before 26 of 30                 18 of 20               0, 7, 9, 16, and
                                                                    93, 105 in control
proj_cluster after  27 of 30 (26 alone)      19 of 20 (18 alone)    0, 7, 9, and 105
                                                                    in control
proj_tile    before 28 of 30                 20 of 20               6, 23
proj_tile    after  29 of 30 (29 alone)      20 of 20 (20 alone)    23
============ ====== ======================== ====================== ==================

Tile mutant 6 (bit 2 of ``partial_sum ^ partial_carry`` stuck at 1 in the
last compression level of the setup multiplier) was still undecided when
the proof's time ran out in the run before, and was proved equivalent and
replaced in the run after. Whether such a proof finishes depends on the
load of the machine. The runs were repeated on commit ``e86faa3``, whose
check file differs only in comments, at a load average near 9. The top gave
the same survivors and figures, with the mutant check in 1,057 s. The tile
left mutant 6 undecided again and gave 28 of 30, with the mutant check in
355 s.

On the sources of ``573cd5a`` the draw changed with the RTL. The CI run of
``signoff run signoff/proj_cluster.toml --only lock,design,bench,coverage,mutants``
on commit ``6aa5bef`` passed with 25 of 30 over all modules and 18 of 20 in
control logic by the design description's testbench alone, one short of the
26 that a release holds to. Its survivors were 0, 7, 9 and 18, and 104 in
control. The tile's whole sign-off run on the same sources (Run: Routed
Tile under Sign-off, section 9.2) gave 28 of 30 and 19 of 20, with
survivors 21 and 23, and 93 in control. Three of them were then given
tests in the runs of the design description, as listed in the following
table. The RTL did not change, so the draw stayed the same.

============ ====== ========================================= ========================================= ================
Level        Number Mutant                                    Test                                      Failing run
============ ====== ========================================= ========================================= ================
proj_tile    21     bit 3 of ``line_ix + 5'd1`` stuck at 1 in six built lines whose first voxel lags    ``entry_voxel``
                    the entry step of ``tile_setup``          its entry point on an axis with d > 0
proj_tile    93     ``longest[1]`` inverted on the hold input 120 short lines, longest in x, mixed at   ``edges``
                    of the line length register               random with lines that miss the subset
proj_cluster 18     ``odd_credits[1]`` of ratio pair 5 stuck  four bursts of 20 lines, each burst on    ``edges``, which
                    at 1                                      one group of four ratio banks             hangs
============ ====== ========================================= ========================================= ================

Mutant 21 steps the first voxel on x with d > 0 to the wrong voxel when
bit 3 of the stepped index should be 0. The earlier search held that only
an axis with d < 0 can lag, and that is not so. The reciprocal is rounded
down, so T(c) of the next plane can fall one LSB below the exact crossing
at q 2^23 / abs(d). If another axis enters the box at exactly the one T
value in between, the truncated position lies in the voxel before the
plane and the crossing lies before t_enter. Random lines almost never meet
both conditions. Of 200,000 random choices of abs(d), start and plane on one
axis, 17 left such a gap, and the entering axis must then hit one value of
T exactly. The case generator therefore builds each line. It draws the
lagging axis until a gap appears, then tries the entering axis's abs(d)
until its T(0) equals the value in the gap, and holds the third axis inside
the box. Six lines lag on x and y at planes 15 and 16 and on z at planes 7
and 8, so every bit of each stepped index is seen at 0 and at 1 with d > 0.
With the mutant, the line that lags on x at plane 16 starts in voxel 24.

Mutant 93 inverts bit 1 of ``longest`` in every cycle in which the register
holds. From the first to the last step of the line length (sequencer steps
2 to 6) it holds only while steps 3 to 5, the first Newton round, yield the
multiplier to a ratio job. An odd number of held cycles then changes M by
2 when x is the longest axis, and with it L and the per-event scale S. A
line setup waits there only when it starts within a ratio job. That is
rare in the earlier runs, where a setup mostly starts as a back pass frees
a context, before the next forward sum is complete. A probe in a copy
of the RTL (not committed) counted the held cycles of each line setup. It
found an odd count in 1 of the 400 line setups of ``workload``, 5 of 324
in ``config`` and 2 of 198 in ``edges``, and the mutant survived every
run. In the new lines of ``edges``, the setups of the lines that miss the
subset keep the setup engine busy while ratio jobs of earlier lines run,
so later setups start at every phase of a ratio job. The probe found odd
counts in 8 of the 398 line setups of the new ``edges``.

Mutant 18 keeps the odd bank's credit count of ratio pair 5 (bank 11) at 2
or more, so its arbiter grants an update in every cycle in which one is
offered, while the bank takes one in every second cycle. The earlier runs
did not show it. The twelve identical events of ``edges`` do not cross bank
11, and the burst of ``config`` gathers its last updates on bank 9. A line
of direction (3, 0, -1) steps x three times and then z, which moves the
bank by 1, 1, 1 and -3, so it visits the same four banks in turn, each of
them every fourth voxel. Twenty such lines right after a KERNEL packet
keep the back passes of all tiles on one group of four banks together, so
each bank is offered up to 2.5 updates a cycle against the 0.5 that it
takes. Each line has its own row and weight, so an update written over in
an overfull queue changes the sums. Four bursts cover the 16 banks. With
the mutant, ``edges`` stops on the watchdog with no transfer for 20,001
cycles.

The mutant checks were repeated with ``signoff run signoff/proj_tile.toml
--only mutants -j 2`` and ``signoff run signoff/proj_cluster.toml --only
mutants -j 2`` on commit ``2be0db8``. The figures before and after are
listed in the following table. Both count the design description's
testbench alone.

============ ======================== ========= ============== ===========================
Level        Sources                  All       Control logic  Survivors
============ ======================== ========= ============== ===========================
proj_cluster ``6aa5bef``, CI run      25 of 30  18 of 20       0, 7, 9, 18, and 104 in
                                                               control
proj_cluster ``2be0db8``              26 of 30  18 of 20       0, 7, 9, and 104 in control
proj_tile    ``573cd5a``, sign-off    28 of 30  19 of 20       21, 23, and 93 in control
proj_tile    ``2be0db8``              29 of 30  20 of 20       23
============ ======================== ========= ============== ===========================

The limits are 85 % of all mutants and 70 % of those in control logic, so
the top now meets the bar of a release (86.7 % and 90 %), and the tile
gives 96.7 % and 100 %. With the white-box testbench of section 2.5 the top
catches 27 of 30 and 19 of 20, since top mutants 16 and 93 fail only its
scan enable and idle clock checks. The mutant check took 243 s in the tile
and 1,297 s at the top, where the hang of mutant 18 runs to the watchdog.
The new lines lengthen ``edges`` from 10,624 to 14,212 cycles and
``entry_voxel`` from 20,469 to 20,497 cycles.

Mutants 0, 7 and 9 stay as argued above. Mutant 104 is the former mutant
105 under a new number: ``ratio_busy`` of tile 4 is cleared when a ratio
job is accepted and inverted in every other cycle in which no job is
accepted or finished. The flag is read in three places, as
``ratio_done_ready``, in ``ratio_finished`` and in the condition that
raises ``ratio_valid``. The setup engine accepts a job only while no job
runs and no result waits (``ratio_ready``), so whatever the flag does, no
job is accepted twice or while another runs. A waiting result is taken at
most one cycle later, and a ``ratio_valid`` raised while a job runs is
accepted in the first cycle that ``ratio_ready`` allows. The mutant
therefore moves only the cycles in which a ratio job ends and the next one
starts. No result depends on them (interface specification, section 7) and
no latency at the ports is specified, so a port-level check has nothing to
hold them to. With the mutant every run passed with unchanged images, and
only two runs changed length, by one cycle each (``edges`` 14,211 cycles
against 14,212, ``load_unload`` 17,472 against 17,471). This rests on the
reading above and on these runs. It was not proved, and sign-off's own
proof cannot replace the mutant, because ``s_axis_tready`` moves by a
cycle. The ratio job check of section 2.5 catches it on the RTL. Tile
mutant 23 stays as argued above.

The whole sign-off runs of both levels on commit ``6342dbd``
(``runs/top_closure.rst`` section 14.1, ``runs/tile_signoff.rst`` section
9.3) drew the same mutants and gave the same figures: 27 of 30 and 19 of
20 at the top, 26 of 30 by its own testbench, with survivors 0, 7 and 9,
and 104 in control;
29 of 30 and 20 of 20 in the tile, with survivor 23.

6.3 Run Times
-------------

The run times before and after the white-box testbench are listed in the
following table. The machine was shared with flow runs throughout.

=============================================== ============== ==============
Run                                             Before         After
=============================================== ============== ==============
``make sim``, builds and runs                   1 min 11 s     3 min 57 s
``make sim``, the runs alone                    6.3 s          18.4 s
sign-off ``bench`` group, proj_cluster          49 s           65 s
sign-off ``bench`` group, proj_tile             80 s           128 s
sign-off ``mutants`` group, proj_cluster        917 s          1,060 s
sign-off ``mutants`` group, proj_tile           209 s          255 s
``lock,design,bench,mutants``, proj_cluster     15 min 21 s    17 min 44 s
``lock,design,bench,mutants``, proj_tile        3 min 32 s     4 min 18 s
``make bench-faults`` (outside CI)              none           11 min 37 s
=============================================== ============== ==============

The ``bench`` group runs the same seven runs of the same testbench before
and after, since the extra bench is not part of it, so its change is the
machine's load. The mutant check also builds the white-box testbench
against the mutated netlist and runs it, which added 143 s at the top and
46 s in the tile.

7 Run Identification
====================

The figures of sections 2 and 3, and the faults of section 4.4, were
measured on commit ``e3f4019``,
exported with ``git archive`` into ``build/verif/head`` with the two scripts,
their make fragment, the four-state testbench and its clock gate model added.
The exported sources had no uncommitted changes. The checkout itself had
uncommitted changes in several RTL files at the time, and these are not part
of the figures. The tools are listed in the following table.

============ =============================
Tool         Version
============ =============================
Verilator    5.046
Icarus       13.0 (stable)
============ =============================

The commands were as follows, from the exported folder.

.. code-block:: text

   make -f tb/bench.mk sim
   scripts/tiles_sweep.sh
   scripts/reset_xcheck.sh
   scripts/reset_xcheck.sh --reset-cycles 1 --out build/verif/xcheck_pulse
   scripts/reset_xcheck.sh --rtl build/verif/fixed_rtl --out build/verif/xcheck_fixed
   scripts/reset_xcheck.sh --rtl build/verif/fixed_rtl --out build/verif/xcheck_fixed_pulse --reset-cycles 1
   scripts/reset_xcheck.sh --rtl build/verif/bad_rtl --out build/verif/xcheck_bad

The figures of sections 2.5 to 2.7, 6.2 and 6.3 for the white-box
testbench were measured in the checkout. The runs before it used commit
``a991bd5`` for sign-off and an export of commit ``20bc276`` with ``git
archive`` for ``make sim``, whose RTL and testbench are the same. The runs
after it used the sources of commit ``e6c6680``, and ``make bench-faults``
those of commit ``c3ee6b6``. The sign-off runs before failed the lock
check, since their checkout predated the limits of commit ``20bc276``. The
commands were as follows, each sign-off run with its own ``--out`` folder
(``mut_top_before``, ``mut_tile_before``, ``mut_top_after``,
``mut_tile_after``, and ``mut_top_final`` and ``mut_tile_final`` for the
repeated runs of section 6.2).

.. code-block:: text

   signoff run signoff/proj_cluster.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_top_after
   signoff run signoff/proj_tile.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut_tile_after
   make sim
   make bench-faults

The scan shift results of section 5 were measured in the checkout at commit
``9b6227c`` with the scan shift script, its testbench and its make targets
added. The databases were the placed tile of 2026-12-23 01:20 (sha256
``8b8e668489dd0b5c``) and the placed top of 2026-12-22 23:58 (sha256
``c478039cb82d5e96``). The coverage of section 6 was measured on an export of
commit ``9b6227c`` with ``git archive``, before and after the tile's run list
and the exclusion were added, because the checkout then held uncommitted RTL
changes. The commands were as follows, from the checkout and the exported
folder.

.. code-block:: text

   make scan-shift-tile
   make scan-shift-top
   make scan-shift-fault
   signoff run signoff/proj_cluster.toml --only coverage
   signoff run signoff/proj_tile.toml --only coverage

The mutant figures of section 6.2 for commit ``2be0db8`` were measured in
a separate worktree of that commit with no uncommitted changes, beside a
detailed route of the top in the main checkout. The mutant check also runs
every run of both testbenches with no mutant on, and all of them passed.
The commands were as follows.

.. code-block:: text

   signoff run signoff/proj_tile.toml --only mutants -j 2 --out build/signoff/mut_tile
   signoff run signoff/proj_cluster.toml --only mutants -j 2 --out build/signoff/mut_top
