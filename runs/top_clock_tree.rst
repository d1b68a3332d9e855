.. ===========================================================================
.. top_clock_tree.rst : first clock trees of the cluster top
.. ===========================================================================

===================================
Run: First Clock Tree of the Top
===================================

1 Trial on the Placed Top
=========================

The flow's clock-tree step (``do-4_1_cts`` with ``flow/proj_cluster/clock.tcl``
and ``eco.tcl``) first ran in a scratch folder on the placed top of record
(``top_rtl_timing.rst`` section 7, sources ``61979d6``) with the routed
tile's views of that time, on 4 threads. It took 1 min 42 s to the tree.
The first attempt stopped in ``eco.tcl``:

.. code-block:: text

   Error: cts.tcl, 90 can't read "::early_low": no such variable

The hook is sourced inside a procedure, and the SRAM tap search also
called an arrival command that does not exist. Both were fixed (commit
``8334bec``), and every SRAM then got a tap. A second trial stopped right
after the tree to read its timing. Its figures below are at SS with
placement parasitics and a propagated clock.

2 Tree as Built
===============

The tree builder split the clock into a macro tree and a register tree.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 206 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5806 sinks.

The macro tree holds the twelve tile clock pins and the clock gates whose
branches it builds first. The tiles' pins arrive at 444 to 533 ps, and the
tiles add their own insertion (about 350 ps). To match them, the register
tree starts behind twelve delay buffers (about 290 ps) and reaches its
registers at 840 to 990 ps. The following table gives the clock arrival
of some gates against the mean arrival of the registers that they clock,
with the worst setup slack at their enable.

============================================ ======== ======== ============
Clock gate                                   Gate ps  Sinks ps Enable slack
============================================ ======== ======== ============
``u_unload.u_gate``                          582.9    838.9    -514.7 ps
``u_stream_in.u_gate``                       716.1    914.9    -338.9 ps
``u_unload.u_skid_gate``                     753.3    918.7    -180.0 ps
``gen_bank[0].u_image_bank.u_gate``          635.3    853.1    -176.4 ps
``gen_bank[15].u_image_bank.u_gate``         687.0    887.7    -154.3 ps
============================================ ======== ======== ============

Across all 308 gates, the registers behind a gate arrive 75 to 300 ps
after it, and 201 of the gates lie between 125 and 150 ps. An enable that
is launched from the register tree therefore loses that time against the
gate's clock, as well as the gate's setup time of 82 to 123 ps at SS.
The two port gates are worst. Their enables are formed from
``s_axis_tvalid`` and ``m_axis_tready``, whose 420 ps budget counts from
the registers' mean arrival (930 ps), and their gates are clocked about
350 ps earlier.

The SRAM taps from ``eco.tcl`` put none of the 32 SRAMs inside the window
of 30 to 60 ps ahead of their bank registers. The earliest was 28.9 ps
ahead at SS (5.4 ps at FF), and image banks 0 to 2 were clocked 56 to
136 ps after their registers, because only nets of the bank's own gated
tree are candidates and the net nearest the gate is already late.

3 Conclusions
=============

The enable paths of the clock gates are the top's worst setup paths once
the tree is built, and placement on an ideal clock does not show them.
Timing repair after the tree left ``u_unload.u_gate`` at -271.0 ps. The
port gates need an enable from a register: the input holding register can
be clocked whenever ``s_axis_tready`` is high, with ``beat_valid`` taking
the transfer, and the unload output register needs a data hold on
``m_axis_tready`` under a gate enabled by its registered state. The bank
gates need their enable formed from registers in their own column or a
later clock tap. These are RTL and clock-tree changes for the next round,
and the full pass below ran without them.

4 Full Pass of the Top
======================

``make top-final`` then ran the top in the ``base`` variant on 8 threads,
from synthesis of sources ``68bade0`` with the rebuilt tile's routed views
(``tile_signoff.rst`` section 5). The tile is smaller than before
(94.056 x 85.223 um), so the die came out at 520.29 x 366.93 um. The
first attempt stopped at global routing:

.. code-block:: text

   [ERROR GRT-0209] Pin scan_out[59] is completely outside the die area and cannot bet routed.

The twelve scan outputs of the east tiles stand in a side margin of
5.04 um and were pushed past the die's edge at a pitch of 0.256 um. The
pin placement now pushes such a group back from the edge (commit
``3b438dc``), and the second attempt ran from the floorplan again.

The clock tree took 7 minutes, with 14,414 hold buffers from the flow's
repair after it. The following table gives the flow's report at SS with
placement parasitics and a propagated clock.

=========================== ==================================
Figure                      After the tree and repair
=========================== ==================================
setup WNS                   -159.5 ps
setup TNS                   -7,644.7 ps, 241 endpoints
hold WNS at SS              -221.2 ps
hold TNS at SS              -61,246.0 ps, 1,528 endpoints
hold buffers                14,414
=========================== ==================================

The worst setup paths are the tile scan inputs in the functional mode
(``scan_in`` to a tile, -159.5 ps, timed by the flow because it leaves
``scan_en`` free), the port gates of section 2 (-110.0 to -126.9 ps) and
the unload beat count (-77.6 ps). In the first attempt, whose tree was
the same, hold repair stalled at a scan input of a gated ingress entry
(``gen_tile[8].u_ingress.u_update_queue.gen_entry[1].entry_data[19]``,
-174.1 ps), and gated and free registers were clocked 125 to 300 ps apart
(section 2). The hold misses of this run were not broken down further.

Global routing then ran for more than 90 minutes without converging. The
congestion reports give the number of overflowing gcells every five of
its extra iterations.

========== ==========================
Iteration  Overflowing gcells
========== ==========================
5          8,431
10         3,161
15         1,156
20         1,071
25         412
========== ==========================

The remaining overflow lies in the north strip, where the event and
configuration words (``north_evt_data``, ``north_cfg_data``) run to the
north tiles beside the crossing bus, and in the middle of the bank band.
After the 30th iteration the router took the non-default rules off clock
nets to relieve congestion and began another 30 iterations:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_gen_tile\[6\].u_ingress.u_read_queue.gen_entry\[0\].entry_clk

The run was stopped there, after more than two hours of global routing,
so detailed routing, the GDS and sign-off of the top have not run.

5 Next Steps
============

The port gates are now enabled from registers (commit ``195bd57``). The
bank gates' enables from ``u_control.state`` and the spread between
gated and free registers need the tree's gates placed nearer their
registers' arrival, or enables registered in the bank columns. The north
strip needs more routing room for the event delivery before the top is
routed again. The tile's scan input paths in the functional mode need a
case-analysis-based exception with its proof, or a flow SDC that times
them as shift paths only.
