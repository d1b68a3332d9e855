# Siddon projector cluster

A time-of-flight list-mode Siddon projector cluster for a PET
reconstruction accelerator, built on ASAP7 at 1.0667 GHz (937.5 ps).
Events stream in on a 128-bit AXI4-Stream; ten hardened projector tiles
(`proj_tile`) trace each line forward through a 32 x 32 x 16-voxel image
subset held in 16 image SRAMs, form the event's ratio, and trace it back
into 16 ratio SRAMs; the host unloads the ratio image on a second stream.
The top level is `proj_cluster`.

![routed cluster top of sources 573cd5a: ten tiles, 32 SRAMs, the crossing bus stages in the north strip at an eighth and seven eighths of the width](runs/proj_cluster_routed.png)

## Status

The design is **not signed off**: the tile is (SIGNOFF PASS), the top is
not. The RTL sources are those of commit `573cd5a`: a first voxel that lags
the line's entry point now steps once, so that no voxel takes kernel weight
from before the entry (design specification, section 5.5), and the tile's
weight sum is kept whole in synthesis. The tile was rebuilt and signed off
on them; the top was rebuilt on the new tile and a 3:2 outline, laid out
again on the flow of commit `1068c6b`, routed and run through sign-off,
which leaves timing, clocks and electrical open. That routed top was then
repaired on its extraction and routed again (`make top-eco`, flow of
commit `4b0bd97`), which timed worse (setup -120.3 ps at SS) and was not
signed off. Rows name their run; `runs/runs.rst` lists every run with
its source hash.

- Closed: specification, interface, review table, reference model, Murphi
  models, full-size RTL of both levels, self-checking bench (8 runs and a
  white-box bench of 8 more), coverage, the four-state reset check, the
  designed floorplans of both levels, the sustained-workload record and the
  hand-off views target (`make views`, run on the earlier databases,
  `doc/integration.rst` section 10).
- RTL freeze: declared at sources `522131b`; later changes came from a
  failing stage-balance check (`428873b`), a reported data error (the entry
  voxel, `2a2ba26`) and a failing sign-off check (`573cd5a`).
- Tile: **signed off** on sources `573cd5a` and the flow of commit
  `185f3d6`: `signoff run signoff/proj_tile.toml --record` gave SIGNOFF PASS
  with 27 groups (`runs/tile_signoff.rst` section 9.2): setup +23.7 ps at
  SS, hold +4.9 ps at FF, clock slew 21.334 ps at TT. The run was repeated
  with the bench of commit `6342dbd` (section 9.3): SIGNOFF PASS, 27
  groups, the same figures, and mutants 29 of 30 and 20 of 20 (survivors
  21 and 93 are now caught, verification section 6.2), and its release
  bars (`--release`) give SIGNOFF PASS with 28 groups (section 9.4). Its
  four own checks and the scan shift of its 6 chains pass.
- Top outline: 560.844 x 374.220 um (1.499:1, 209,879 um2 against the
  210,000 um2 ceiling) from a tile core aspect of 0.81, with the crossing
  bus stages at an eighth and seven eighths of the width; the floorplan
  check's window is 1.4 to 1.6 again and passes the placed top of
  `573cd5a` (`runs/own_checks.rst` section 4.1).
- Top of record: the routed top of sources `573cd5a` on the flow of
  commit `1068c6b`, on the signed-off tile (`runs/top_closure.rst`
  section 15): the repair at global routing now starts each round with
  the slew repair, puts hold buffers ahead of scan inputs that cross clock
  branches, and takes the tile views' arcs as nominal; detailed routing
  with 0 violations in 1 h 53 min, GDS written. Its whole sign-off run
  gave **SIGNOFF FAIL** with 25 groups passed: `ir` failed only on its
  pending row, which its drop no longer needs (VDD 1.925%, VSS 1.895%
  against 2.5%, with the taps' rows cut 3 um from the macros), and the
  row is gone: `signoff run --only ir` with it removed passes (2 of 2
  items, 887 s). `slack`
  (setup -86.2 ps at SS, hold -4.5 ps at TT and -12.5 ps at FF), `clocks`
  (port skew 89.2 ps at SS, clock slew 63.6 ps at TT on 4 pins) and
  `electrical` (3 slew pins at SS, 0.326 ns) stand open in
  `signoff/pending`. Hold at SS, and slew at TT and FF, now pass. LVS,
  DRC, routing, power, equivalence, bench, coverage and mutants pass.
  Against the routed top of `833fcbb` (section 12.6), setup at SS and port
  skew are worse, and clock slew at TT and hold at TT fail where it
  passed (section 15.6 lists the causes).
- Views: the tile's timing views hold each output's late arc alone,
  without derates (`runs/top_closure.rst` section 16.1; an earlier record
  read this as a late derate of 1.05 in the views, which was wrong), so
  the top's sign-off, which times the tiles by these views, reads hold
  from a tile's outputs about 20 ps optimistic at SS and 12 ps at FF.
  The top's repair allows for it (`flow/proj_cluster/tile_view.tcl`), and
  `make flat-timing` checks those paths.
- Not yet done for release 1.0: the top signed off (SIGNOFF PASS), `make signoff` end to end (its stages took about 7 h 50
  min in sequence on the previous sources, more than a working session),
  the views of a signed-off top, and the review table's covering runs on a
  release build. No commit is tagged.
- Repair of the routed top (`make top-eco`, flow of commit `4b0bd97`,
  `runs/top_closure.rst` section 16): on the extraction of the top of
  record at SS, TT and FF, clock edits aimed at the register mean (the
  crossing bus rows evened and its spine delayed, delay buffers at the
  tile pins by the tile's measured insertion, buffers midway on the long
  clock nets of late port registers, 3 clock nets split), then slew,
  hold cells that failing setup paths no longer need swapped for BUFx2,
  setup, and hold at all three corners: setup +6.5 ps and hold +4.1 ps
  with no endpoint below zero before routing, on 399 changed cells.
  Routed with the old wires in place, it twice stopped in detailed
  routing on pins without access (section 16.3), so it routes every
  signal net again from a whole global route, which costs a whole
  detailed route: 0 violations in 2 h 0 min 19 s on 14 threads,
  1,862,768 um (section 16.4). The stage then stopped at the flow's final
  step on an SDC copy that its recipe missed (now mended), so it wrote no
  stamp and `make top-eco` runs it again from the start; that step and
  the project's final report were made by hand on its database. The whole
  route moved every net, and the repaired top times worse than the top it
  repaired: setup -120.3 ps at SS (ratio lanes into the unload), hold
  -2.7 ps at SS and -26.1 ps at FF on 287 endpoints. It was not signed
  off, is not the top of record, and stays outside `make signoff`; the
  table's figures are those of the top of record.

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.750 at TILES = 10; 99.22 M events/s, latency 547.7 cycles mean | `make workload` (2a2ba26, `runs/workload.rst` section 7) |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (e3f4019) |
| Bench on RTL | every run passes | 8 of 8, and 8 of 8 white-box runs | the top's whole sign-off run (6342dbd, bench group); `make sim` (6342dbd) |
| Mutants | sign-off's bars (85% of all, 70% of control) | top: PASS, 27 of 30 and 19 of 20, 26 of 30 (86.7%) by the design's own bench, which meets the release bar; tile: PASS, 29 of 30 (96.7%) and 20 of 20 by its own bench | the two levels' whole sign-off runs (the top's on flow 1068c6b, 27 of 30 and 19 of 20 again, `runs/top_closure.rst` section 15.3; the tile's at 6342dbd, `runs/tile_signoff.rst` section 9.3); the own bench's counts are those of 6342dbd |
| Coverage | 90% of lines and branches | top 99.9% and 99.6%, tile 100% and 100% | the same runs |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (522131b) |
| Scan shift | every chain shifts | routed tile 6 chains (573cd5a); routed top of record 20 + 60 tile chains (573cd5a, flow 1068c6b), PASS | `make scan-shift-tile`, `make scan-shift-top` on the 6_final databases |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (32,021 at 573cd5a) | `make tile-synth` |
| Top cells | 120,000 | 62,889 at synthesis, TILES = 10 (573cd5a), PASS in sign-off's size group | the top's whole sign-off run (573cd5a, flow 1068c6b) |
| Top outline | rectangle about 3:2 (1.4 to 1.6), long west to east; 210,000 um2 | 560.844 x 374.220 um, 1.499:1, 209,879 um2, PASS on the routed top of record | `make check-top` (573cd5a, flow 1068c6b, `runs/top_closure.rst` section 15.4) |
| Top setup at SS, repair at global routing | 0 or more | -31.2 ps (16 endpoints, TNS -209.8 ps), hold +20.0 ps, no overflow, 12 slew pins | `make top-final`, the project's report after the stage (573cd5a, flow 1068c6b, `runs/top_closure.rst` section 15.2) |
| Tile setup at SS, routed | 0 or more | +23.7 ps | `signoff run signoff/proj_tile.toml --record`, SIGNOFF PASS (573cd5a, flow 185f3d6, `runs/tile_signoff.rst` section 9.2) |
| Tile hold at FF, routed | 0 or more | +4.9 ps | same run |
| Tile slew | 0.32 ns; clock 60 ps at TT | 0 pins over (electrical PASS, worst 0.285 ns at SS); clock slew 21.334 ps at TT | same run |
| Tile DRC | no class beyond a stock block's | PASS | same run |
| Tile IR drop | 0.5% (tile's share) | 0.177% on the worse rail | same run |
| Tile utilization | 58% within three points | 60.2% routed, 55.4% placed, PASS | `make check-tile`, `make flow-tile` (573cd5a) |
| Weight pipeline stage slack | spread 110 ps or less | 106.5 ps routed, PASS | `make stage-slack` (573cd5a) |
| Setup slack by unit and stage | table, no limit | tile worst +35.4 ps (axis setup); top worst -69.8 ps (read queues' offer), not generated again on the later tops | `make unit-slack-tile`, `make unit-slack-top` on the routed databases (833fcbb, top flow 3aceb74, `runs/unit_slack_tile.rst`, `runs/unit_slack_top.rst`) |
| SLVT share | 28% or less | tile 16.3% routed (573cd5a), top of record 7.2% routed (573cd5a, flow 1068c6b) | `make check-tile`, `make check-top` |
| Top clock skew, routed | tiles within 46.9 ps, SRAMs 30 to 60 ps early | registers 606.9 to 773.8 ps (skew 166.8 ps) at SS; tiles -48.4 to -8.1 ps at SS (tiles 4 and 5 beyond), -40.7 to -15.9 ps at FF (all within); 24 of 32 SRAMs outside at SS, 19 of 32 at FF (open) | `make check-top` on 6_final.odb (573cd5a, flow 1068c6b, `runs/top_closure.rst` section 15.4) |
| Top setup at SS, routed | 0 or more | -86.2 ps (23 endpoints, TNS -643.7 ps), worst `xbus_in` into stage 1 through a hold cell (open) | `signoff run signoff/proj_cluster.toml --record -j 12` (`runs/top_closure.rst` section 15.3, 573cd5a, flow 1068c6b) |
| Top hold, routed | 0 or more | met at SS; -4.5 ps at TT (5), -12.5 ps at FF (11) (open) | same run |
| Top slew | 0.32 ns | 3 pins over at SS, worst 0.326 ns; TT and FF pass (open) | same run |
| Top clocks | port skew 46.9 ps, clock slew 60 ps at TT | port skew 89.2 ps at SS (448 of 884 registers), 55.2 ps at TT, 56.4 ps at FF; clock slew 63.6 ps at TT (4 pins) (open) | same run |
| Top DRC | no class beyond a stock block's | PASS (258 rules run) | same run |
| Flat timing, both levels routed | 0 or more | setup -42.9 ps, hold -12.2 ps at SS on the top's paths; hold -40.7 ps at FF on the top's paths; between the levels +6.2 ps at SS and +0.5 ps at FF (open) | `make flat-timing` (573cd5a, top flow 1068c6b, `runs/top_closure.rst` section 15.4) |
| Top routing, GDS, sign-off | SIGNOFF PASS | detailed routing 0 violations in 1 h 53 min, GDS written; SIGNOFF FAIL, 25 groups passed, `ir` failed on its stale pending row only, slack, clocks and electrical open (open) | `make top-final`, then the sign-off run above |
| Top IR drop | 2.5% (top's share) | 1.925% VDD, 1.895% VSS, PASS | the sign-off run above (section 15.3) |
| Tile and top IR drop | 3% | 2.103% VDD (the top's 1.925%), 2.054% VSS, PASS | `make ir-split` on the two sign-off runs above |

Open items stand in `signoff/pending`. The bench tests every copy of the
tile where it stands, at the cluster's ports.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus
Verilog, Python 3 and, for `make model`, rumur. Only SIGNOFF PASS from
`signoff run` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: lock, design, bench, coverage and mutant checks, tile flow to global placement, early sign-off of both levels, floorplan check |
| `make signoff` | every level to GDS with the top's repair at global routing, sign-off of both levels and every own check; not yet run end to end, so its wall time is not known |
| `make sim` | every run of the cluster bench in Verilator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make model-check` | regenerates the ROMs and test cases and compares them with the committed files |
| `make tiles-sweep` | the workload at TILES = 10 to 16 |
| `make workload` | the workload at TILES = 10 with trace probes: throughput, event latency, occupancies (`runs/workload.rst`) |
| `make reset-xcheck` | the four-state reset check in Icarus |
| `make flow-tile`, `make flow-top` | each level through placement, with timing reports |
| `make tile-final`, `make tile-abstract` | the tile through clock tree, routing and GDS, and its LEF and Liberty views |
| `make top-final` | the top through clock tree, routing and GDS |
| `make scan-shift-tile`, `make scan-shift-top` | a pattern through every scan chain of the gate netlist |
| `make check-tile`, `make check-top`, `make flat-timing`, `make ir-split` | the project's own checks of targets that sign-off does not judge |
| `make views` | the hand-off views of the routed top and tile in build/views, each read back |

`build/` is a link to a cache folder outside the checkout; every result is
rebuilt from committed files by make.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: units, arithmetic, floorplan, clocking, power |
| `doc/integration.rst` | datasheet for placing the cluster in a chip: outline, pins, clock, reset, scan, power, budgets, views, limits |
| `doc/interface.rst` | ports, packets, ordering, registers and reset |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/protocol_models.rst` | the Murphi models and their counterexamples |
| `doc/physical.rst` | floorplans, budgets between the levels, the flow |
| `doc/verification.rst` | bench runs, sweep and reset check |
