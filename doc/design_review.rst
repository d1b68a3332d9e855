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
8   With a retimed reset tree, ``m_axis_tvalid`` and      medium   Both are cleared from the first retime stage    Bench runs ``reset_mid`` and ``reset_long``
    ``s_axis_tready`` stay high for up to three cycles             and released after the deepest leaf.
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
