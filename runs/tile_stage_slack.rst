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

3 Result and Open Item
----------------------

``tof_s8`` rose from 44.5 and 99.4 ps to 135.7 ps, but the spread is still
122.3 ps, now between ``tof_s9`` (203.0 ps, the carry-propagate add and
coarse shift) and ``tof_s1`` (80.7 ps, from ``u_stepper.boundary_last``).
The check fails. The next step is to move the fine shift from ``tof_s10``
into ``tof_s9`` and to shorten the ``tof_s1`` path from the stepper. Since
routing moved a stage by up to 54 ps from run to run, the stages should be
brought within about 60 ps of each other before the next routed run.
