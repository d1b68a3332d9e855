.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

=================================
Siddon Projector Cluster: Review
=================================

1 Findings
==========

The plan was reviewed twice before design work, each time against the
requirements and the plan alone. Each finding below gives its failing case,
its severity, the change it caused and the test or run that covers it. Bench
runs are runs of the cluster testbench (``+test=NAME``). Protocol models are
described in the protocol model document.

The findings of the first review are listed in the following table.

=== ===================================================== ======== =============================================== ==========================================
No. Failing case                                          Severity Fix                                             Cover
=== ===================================================== ======== =============================================== ==========================================
1   A tile's last ratio update still waits in an          high     The barrier also waits for every link credit    Protocol model ``credit_barrier``; bench
    ingress queue while ``tile_busy`` is already low,              and for a zero outstanding-request count; the   run ``config`` (CLEAR and UNLOAD right
    so a CLEAR or UNLOAD starts and the write lands                credit counters run on the free clock.          behind a burst of events)
    after the clear or is missed by the unload.
2   An event waiting for setup reads an origin or         high     Every configuration packet waits on the         Bench run ``config`` (origin and kernel
    kernel scale that arrived after it.                            barrier.                                        scale changed with events queued in every
                                                                                                                   tile)
3   Registered ports on both sides make a five-cycle      high     Ingress queues of eight entries, separate for   Bench run ``workload``
    credit loop against four queue entries, so a tile              reads and updates; a stepper credit pool of 20. (``FIGURE cycles_per_event``); TILES sweep
    issues at most 0.8 requests a cycle.                                                                           outside the sign-off bench
4   The throughput budget ignored bank conflicts, and     medium   Budget rewritten with the conflict figure;      Bench run ``workload``; TILES sweep
    the ratio banks run at 72% to 96% of capacity.                 TILES chosen only among values that meet the
                                                                   target.
5   The top cannot hold 17,000 cells, and rounding to     medium   TILES is chosen nearest 305,000 cells among     First-synthesis cell count in the runs
    305,000 would pick 11 tiles, which misses the                  values that meet the throughput target.         record
    throughput target.
6   3,392 SRAM inputs need 50 ps of hold each.            medium   Clock the SRAMs apart from their bank           Hold at FF in the top's sign-off run and in
                                                                   registers (see finding 14).                     flat timing
7   A bank gated for lack of requests misses a load       medium   Bank gate enable includes the load, clear and   Bench run ``config`` (LOAD as the first
    beat right after reset; a gated tile misses a                  unload engines; tile enable includes            access after reset); bench runs
    configuration write.                                           ``evt_valid`` and ``cfg_valid``; port, credit   ``reset_mid`` and ``reset_long``
                                                                   and configuration registers on the free clock.
8   With a retimed reset tree, ``m_axis_tvalid`` and      medium   Both sample ``rst_n`` with the first retime     Bench runs ``reset_mid`` and ``reset_long``
    ``s_axis_tready`` stay high for up to three cycles             stage and are released after the deepest leaf.
    after ``rst_n`` falls.
9   A line through zero-valued voxels has a zero          medium   A zero forward sum or an empty line gives a     Bench run ``edges`` (zero sum and grazing
    forward sum and no defined ratio.                              ratio of 0 and no back pass.                    lines with nonzero weights)
=== ===================================================== ======== =============================================== ==========================================

The findings of the second review are listed in the following table.

=== ===================================================== ======== =============================================== ==========================================
No. Failing case                                          Severity Fix                                             Cover
=== ===================================================== ======== =============================================== ==========================================
10  UNLOAD then CLEAR, with ``m_axis_tready`` low after   high     A packet ends when its operation completes; an  Bench runs ``config`` and
    100 beats: the barrier is met at once and the                  UNLOAD completes with its last accepted output  ``backpressure`` (UNLOAD then CLEAR then
    CLEAR zeroes sums that the host has not read.                  beat. Every later input beat waits.             UNLOAD under random back-pressure);
                                                                                                                   protocol model ``credit_barrier``
11  A gated clock stays off during reset, so gated        high     Every tile and bank clock-gate enable includes  Four-state reset simulation (Icarus); bench
    control state keeps its power-up value and the                 the local reset, and reset lasts at least 16    run ``reset_long``
    first event meets stale valid bits.                            cycles.
12  A one-cycle ``rst_n`` pulse puts the crossbar and     high     The first retime stage stretches any sampled    Bench run ``reset_mid`` (one-cycle pulse in
    the tile in reset in different cycles, so an old               reset to at least 16 cycles, longer than the    mid-traffic); protocol model
    update crosses after reset and a credit returns                longest link latency, so all leaves are in      ``credit_barrier`` with an unstretched
    twice.                                                         reset together.                                 reset variant
13  One request credit serves two ingress queues, so a    high     Separate read and update credits                Protocol model ``credit_barrier``; bench
    ninth read can overflow the read queue, or two                 (``req_credit[1:0]``), one tile counter for     runs ``workload`` (contention) and
    credits freed in one cycle return as one.                      each, each starting at 8.                       ``edges`` (twelve identical events)
14  Delaying the SRAM clock behind its bank registers     medium   The SRAM clock pins are clocked 30 to 60 ps     Hold at FF and setup at SS in the top's
    makes input hold worse by the delay and takes it               earlier than their bank registers, which        sign-off run and in flat timing
    from the read path's setup.                                    eases input hold and the read path.
=== ===================================================== ======== =============================================== ==========================================

2 Review of the Top's Clock Taps
================================

The top's clock structure was changed after the first routed top
(``runs/top_route.rst`` sections 6.1 and 9.3): the tile clock pins leave
the tree before it is built, as the SRAM pins already did, so the tree
builder balances only the top's registers and clock gates and no longer
holds them back behind a delay chain to meet the tiles. After the tree,
each tile pin joins the ungated tree net within 40 um whose arrival plus
the tile's insertion delay lies nearest the mean of the top's registers at
SS and FF. The change was reviewed once before its first run in the flow,
against the specification and the run records alone. The fixes below were
written into the tap step, and its first trial on the placed top then
stopped at finding 15 (``runs/top_closure.rst`` section 2): only leaf
nets lie within 40 um of the tile pins, and the best of them left a tile's
registers 356.8 ps late. The change is therefore not in the flow, and the
findings stand for its next form, a buffered branch from an early tree net
to each tile pin. The findings are listed in the following table.

=== ===================================================== ======== =============================================== ==========================================
No. Failing case                                          Severity Fix                                             Cover
=== ===================================================== ======== =============================================== ==========================================
15  With no net near the right arrival, a tile is tapped  high     The tap step stops (``FLW-0959``) when the best ``make clock-skew-top`` on the tree and
    on the best net in reach and its registers land far           net leaves a tile beyond the check's 46.9 ps    on ``6_final.odb``
    from the mean without any error.                              at either corner.
16  The tap is aimed with the constraints' derates and   high/    Arrivals are read with the derates removed, as  The tap step's ``FLW-0958`` lines against
    the view's largest insertion, while the clock skew   medium   the check reads them; the view's                ``make clock-skew-top``
    check reads undrated arrivals and the tile's                  ``max_clock_tree_path`` stays the insertion,
    measured mean, so the step can call a tile                    about 2.6 ps above the measured mean at SS and
    balanced that the check fails.                                15 ps at FF (open: both should read one figure)
17  Upper trunk nets carry mostly wire delay, so a tap's  medium   The tap is scored at both corners at once       ``make clock-skew-top`` at FF, flat timing
    fast-to-slow ratio differs from the tile's and FF                                                              hold between the levels at FF
    lands late.
18  A tap adds a stub and a pin to a clock net that no    medium   One tile a net at most; the tap step reports    Sign-off clock slew and electrical groups
    repair touches, and its slew is not the one the               the slew at each tile pin                       
    tile's view was built at.
19  The net is scored at its driver, not where the tile  low/     The net is scored at its input pin nearest the  ``FLW-0958`` lines
    joins, on long trunks 10 to 20 ps apart.             medium   tile
20  The choice uses placement estimates and is not        medium   None in the flow; the margin must hold          ``make clock-skew-top`` on ``6_final.odb``
    revisited after routing.                                                                                       with ``6_final.spef``
21  A tile far from any tree net stops the tree step,     low      The stop stands; CI ends at global placement,   The tree step's log
    with no fallback.                                              so it shows first in the flow
22  The insertion read from a placed tile's view (9.7 ns) low      The step rejects an insertion outside 100 to    ``FLW-0955``
    would give a wrong tap without an error.                       600 ps
23  The crossing bus and the SRAM windows are not         medium   Open, with the crossing bus's registers 80 ps   Sign-off clocks and slack groups
    addressed by this change.                                      after the register mean on the trial tree
=== ===================================================== ======== =============================================== ==========================================

The repair step's second slew repair (35% margin) was reviewed with it: it
acts on signal nets only and can add buffers in the crossbar strips, which
the next global route must show. It was tried apart from the taps
(``runs/top_closure.rst`` section 4).

3 Review of the Stage Spine, Gate Balance and SRAM Buffers
==========================================================

After the top of ``runs/top_closure.rst`` section 7, the tree step was
changed again: the crossing-bus stages leave the tree and hang on a spine
of their own from the split net, every clock gate whose registers lie more
than 15 ps from the mean is moved (delay buffers ahead of early gates, late
gates up a level), and each SRAM joins its bank's gated net through a
buffer of its own with delay buffers ahead of it. The change was reviewed
once before its first run in the flow, against the requirements, the
specification and the run records, with the scripts of the change and the
databases of the run of section 7. Findings 24, 26 and 27 were fixed in
the scripts before the trial of section 8 of that record. The findings are
listed in the following table.

=== ===================================================== ======== =============================================== ==========================================
No. Failing case                                          Severity Fix                                             Cover
=== ===================================================== ======== =============================================== ==========================================
24  The SRAM's buffer beside its pin leaves the ICGx1     high     The SRAM's buffer stands beside the gate, with  The tree step's ``FLW-0976`` and
    gate driving 18 to 109 um of wire (6 to 22 fF), 28             a second one beside the pin where the two lie   ``FLW-0977`` lines, now printed after the
    to 128 ps slower at SS, and every register behind             more than 50 um apart; the SRAM step runs       SRAM step; ``make clock-skew-top``
    the bank gates with it; bank 1's return-port path             ahead of the balance, and the registers and
    would fall from -92 to about -214 ps.                         stages are reported after both.
25  No count of delay buffers puts image banks 4 to 11    medium   Open. Cell delay scales by about 0.62 from SS   ``make clock-skew-top`` at FF; hold at FF in
    inside 30 to 60 ps at both corners: FF needs SS                to FF, so the window holds at both corners      sign-off
    between 48 and 60 ps, a band narrower than the                only between 48 and 60 ps at SS; finer steps
    26 ps step of one delay buffer.                               or a window for each corner, derived from the
                                                                   50 ps input hold, are the candidates.
26  The flow aimed each SRAM at the registers of its      medium   The SRAM step takes every register in the       ``FLW-0952`` lines against
    gated tree only (10), while the check averages                 SRAM's fan-in, through gates and on the free    ``make clock-skew-top``
    every register in its fan-in (74 or 138), so the              clock, as the check does.
    two disagree.
27  A late gate moved up a level takes the tree           medium   A gate moves up only with at least 60 ps of     Gate enable endpoints in the global-route
    buffer's delay from its enable's setup slack; two             setup slack on its enable; the step counts the  report
    bank gate enables were already at -9.3 and                     gates kept for it.
    -2.3 ps at global routing.
28  The records behind the change were missing: the       low      ``runs/top_closure.rst`` section 8, this        None (documents)
    scripts cited a section not yet written, and                   table, and the clock tree section of the
    neither the physical notes nor the specification              physical notes and the specification.
    described the spine or the SRAM buffers.
=== ===================================================== ======== =============================================== ==========================================

The review found no fault in the stages' input path with the spine (about
308 ps left for a path of about 110 ps once the hold buffers go), between
the stages (one spine, 9 ps of spread) or in the row leaves' slew (about
45 ps at TT), and no register or SRAM loses its gate. It did not check
shift-mode hold where chains cross between the spine and the tree, where
the spine's buffers land, the balance at FF, derates away from the port
paths or clock slew at TT after the change.

The routed top of sources ``833fcbb`` adds two facts to finding 25
(``runs/top_closure.rst`` sections 9 and 10). Every SRAM input keeps more
than 130 ps of setup at SS, so the window's upper edge binds nothing, and
the image SRAMs' hold at FF is missed against the load engine's registers,
which launch into all sixteen image banks from the free clock, not against
the mean of the launchers that the window is measured from. The run also
showed where the change's unchecked items stand after routing: the
crossing bus stages came out 68 ps ahead of the mean at SS and every tile
15 to 51 ps ahead, against the tree step's own estimates of -26.6 to
-17.5 ps and -22.9 to +6.0 ps, and 210 register clock pins exceed 60 ps
of slew at TT.
