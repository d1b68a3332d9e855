.. ===========================================================================
.. tile_stage_slack.rst : weight pipeline slack by stage, from scripts/stage_slack.tcl
.. ===========================================================================

=======================================
Run: Weight Pipeline Slack by Stage
=======================================

The worst setup slack at the data inputs of each weight pipeline stage of
``proj_tile`` is measured by ``make stage-slack`` on ``6_final.odb`` at SS
with the sign-off SDC, ``6_final.spef`` and a propagated clock. The limit
is a spread of at most 110 ps between the stages.

1 First Routed Tiles
--------------------

Two routed tiles of the same RTL (sources ``61979d6``) gave the first two
columns of the table in section 2. The second differs only in its flow
settings (hold margin 12 ps, scan chains grouped by clock domain). In both,
``tof_s8`` was lowest. Its worst path ran from ``tof_s7_weight`` through
the Booth encoder into the partial-product rows, and the first three cells
(the register's QN with ten loads, an inverter with 33 and a buffer)
took 314 ps of it. ``tof_s6`` and ``tof_s7`` were highest, and the stages
also moved by up to 54 ps between the two runs (``tof_s9``).

2 Rebalance
-----------

The clamp of E moved from the start of ``tof_s7`` to the end of ``tof_s6``,
and the Booth digits of w are now formed in ``tof_s7`` and registered
(``tof_s7_digits``), so ``tof_s8`` starts at the partial-product rows. The
latency and the function are unchanged (sources ``68bade0``, bench and
mutants pass at both levels). The following table gives the stage slacks
in ps of the three routed tiles.

======== ============== ============== ==============
Stage    61979d6, run 1 61979d6, run 2 68bade0
======== ============== ============== ==============
tof_s1            133.2          114.7           80.7
tof_s2            114.2          150.9          132.1
tof_s3            113.0          141.9          163.9
tof_s4             85.1          105.3           95.0
tof_s5            140.8          154.6          173.5
tof_s6            181.4          217.2          170.3
tof_s7            184.9          173.7          183.2
tof_s8             44.5           99.4          135.7
tof_s9            137.3          191.2          203.0
tof_s10           132.4          154.6          108.9
spread            140.4          117.9          122.3
======== ============== ============== ==============

3 Second Rebalance
------------------

Two changes followed the table above (sources ``522131b``). In
``tof_s1`` the select of the last boundary's exit time now comes after the
subtraction from the TOF centre, since ``boundary_last`` fans out across the
word and started the stage's worst path. The fine shift by 0 to 7 moved from
``tof_s10`` into ``tof_s9``, which now registers the 17 shifted bits. The
latency and the function are unchanged: bench, coverage and mutants pass at
the tile (``signoff run signoff/proj_tile.toml --only
lock,design,bench,coverage,mutants``). The tile was routed twice from these
sources, the second time from the clock tree on, after the flow mended a
clock gate that the tree builder had left unclocked (``runs/tile_signoff.rst``
section 6). The table gives the stage slacks in ps of both routed tiles.

======== ============== ==============
Stage    522131b, run 1 522131b, run 2
======== ============== ==============
tof_s1            116.4          116.6
tof_s2            161.0          161.1
tof_s3            196.7          195.5
tof_s4            106.7          110.4
tof_s5            200.9          202.2
tof_s6            211.6          214.3
tof_s7            218.2          220.6
tof_s8            156.4          157.9
tof_s9            194.8          196.0
tof_s10           316.1          315.0
spread            209.4          204.6
======== ============== ==============

4 Result and Open Item
----------------------

``tof_s1`` rose from 80.7 ps to 116.6 ps. Moving the fine shift cost
``tof_s9`` only 7 ps, because its worst path runs through the product's
add into the sticky and overflow terms, while it relieved ``tof_s10`` by
206 ps. The spread is therefore 204.6 ps, now between ``tof_s10``
(315.0 ps) and ``tof_s4`` (110.4 ps). The check fails. Every other stage
lies between 110.4 and 220.6 ps, so the next step is to give ``tof_s10``
work from ``tof_s9``, the sticky and overflow terms with the product's low
bits registered, and to shorten ``tof_s4`` (from ``tof_s3_u``) and
``tof_s1``.
