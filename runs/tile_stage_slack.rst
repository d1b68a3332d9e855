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

5 Third Rebalance, Placed
-------------------------

The worst paths of the placed tile of the unchanged sources (``a991bd5``,
the RTL of ``20bc276``) showed three causes. ``tof_s10`` held only the
rounding. ``tof_s4`` started at the segment index register, whose output
drove 15 loads (122 ps from clock to output), ahead of the c2 lookup, the
Booth select and a carry-save tree of four levels. In ``tof_s1`` synthesis
had turned the two subtractions behind the last boundary's select into one
subtraction behind an operand multiplexer, so ``boundary_last`` (40 loads
through one buffer) led the carry chain.

The changes of sources ``428873b`` follow. The select of the last boundary
is written as AND-OR, so the two subtractions stay apart and
``boundary_last`` only drives the select. ``tof_s3`` registers an inverted
copy of the segment index, from which ``tof_s4`` looks up c2 alone.
``tof_s4`` encodes f as a signed operand in five Booth digits, and the erf
ROM gives c1 and c1 + c2 with the rows' sign constant added, chosen by the
top bit of f, so its carry-save tree takes six rows in three levels.
``tof_s9`` registers the masked bits on either side of the kept ones and
each byte of q above bit 14 as one bit, and leaves the last step of the
fine shift, by one, to ``tof_s10``, which now forms sticky and overflow.
The latency is unchanged. The function is unchanged: ``tof_s4`` to
``tof_s6`` gave the same E as before for all 32,768 values of U,
``tof_s9`` and ``tof_s10`` were proved equal to the former ones for every
product and shift by a Yosys SAT proof of a miter over four cycles, and
the old and new modules ran side by side for four million cycles of random
inputs with equal outputs. Those checks ran on scratch copies outside the
repository.

An earlier version (sources ``7d1fc8e``) registered D and the Booth digits
of S in ``tof_s1`` instead. It left a mutant at the top that no run can
catch: S is at most 0xDFFE20, so bits 21 to 23 of S never form the digit
that the mutant changes, and mutants at the top fell to 25 of 30. The
digits of D came back once the AND-OR select had left ``tof_s1`` with room.
Its placed figures are given for comparison.

A mutant of the tile survived these sources, the overflow term of bit 47
of q for a coarse shift by 8, and the ``edges`` run got twelve lines that
reach it (sources ``6731cf9``). With them, ``signoff run
signoff/proj_tile.toml --only lock,design,bench,coverage,mutants`` and
``signoff run signoff/proj_cluster.toml --only lock,design,bench,mutants``
pass. The tile's coverage is 100% of 1,088 lines and 492 branches, its
mutants 29 of 30 and 20 of 20 in control, and the top's mutants 26 of 30
and 18 of 20 with the survivors of the verification plan. Synthesis
counts 30,999 cells and 4,739 registers, against 31,152 and 4,713 for the
unchanged sources, and the placed tile holds 29,699 cells besides taps,
against 29,795.

Each of the sources was placed by ``make tile-place NUM_CORES=4``, the
unchanged ones in a scratch checkout, and measured by ``make stage-slack
PLACED=1``, which times the placed database with placement estimates on an
ideal clock. The following table gives the stage slacks in ps.

======== ======= ======= =======
Stage    a991bd5 7d1fc8e 428873b
======== ======= ======= =======
tof_s1     142.7   218.6   169.1
tof_s2     170.2   138.7   135.3
tof_s3     218.2   126.7   159.4
tof_s4     125.3   108.2   141.4
tof_s5     214.0   166.3   165.7
tof_s6     229.1   141.5   149.9
tof_s7     235.3   196.7   192.9
tof_s8     187.4   158.2   155.0
tof_s9     217.6   173.6   155.2
tof_s10    335.8   217.1   162.8
spread     210.5   110.3    57.6
======== ======= ======= =======

Stages whose logic did not change also moved between the placements, by
up to 88 ps (``tof_s6``), because synthesis chose another mix of threshold
voltages (4,417 SLVT cells in the tile of ``a991bd5``, 2,771 in a trial of
the same changes before the AND-OR select). The spread is therefore the
figure to compare. Two routed runs of one source have moved a stage by
up to 54 ps (section 1).


6 Third Rebalance, Routed
-------------------------

The sources of ``833fcbb`` (the tile RTL of ``428873b``) were built twice
by ``make flow-tile`` (8 threads), first with the core at 54% (commit
``5fd2b62``) and then at 56% (commit ``4568722``), and each routed tile
was measured by ``make stage-slack``, which times ``6_final.odb`` with its
SPEF at SS. The following table gives the stage slacks in ps.

======== =========== ===========
Stage    Core at 54% Core at 56%
======== =========== ===========
tof_s1         123.4       124.2
tof_s2         114.8       111.6
tof_s3         150.3       150.0
tof_s4         129.9       130.3
tof_s5         139.7       136.9
tof_s6         129.1       141.4
tof_s7         160.1       167.8
tof_s8         127.2       126.1
tof_s9         153.9       148.8
tof_s10        240.7       152.3
spread         125.8        56.2
======== =========== ===========

The tile of record, at 56%, passes with a spread of 56.2 ps against 110.
The tile at 54% missed by 15.8 ps on ``tof_s10`` alone, whose 35
endpoints took 88 ps more slack there than at 56% from the same sources.
That stage's worst path was not read in either run, so the cause of the
difference is not known, and a later routed run may move it again.

