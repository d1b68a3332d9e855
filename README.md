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
on them; the top was rebuilt on the new tile and a 3:2 outline, routed and
run through sign-off, which it fails (`ir`) with timing, clocks and
electrical open. Rows name their run; `runs/runs.rst` lists every run with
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
- Top of record: the routed top of sources `573cd5a` and flow `eb25832`
  on the signed-off tile (`runs/top_closure.rst` section 14): detailed
  routing with 0 violations in 1 h 45 min, GDS written. Its whole sign-off
  run gave **SIGNOFF FAIL** with 25 groups passed: `ir` failed (VDD drop
  4.46% against 2.5%, in the rows beside the south tiles that the grid's
  straps do not reach, section 14.2), and `slack` (setup -83.6 ps at SS,
  hold -15.5 ps at FF), `clocks` (port skew 91.6 ps, clock slew 95.5 ps at
  TT) and `electrical` (200 slew pins at SS) stand open in
  `signoff/pending`, which now also lists `ir`. LVS, DRC, routing, power,
  equivalence, bench, coverage and mutants pass. The routed top of
  `833fcbb` (section 12.6, SIGNOFF OPEN, setup -37.4 ps) predates the entry
  voxel step and lies outside the outline window.
- Next build of the top (flow of commit `e7a7f8d`): the output stream's
  pins sit beside the unload (section 13.5) and the taps' rows stop 3 um
  from the macros (section 14.2). Built to its repair at global routing,
  not routed: -4.7 ps setup after the tree, +0.2 ps after the repair's
  incremental routes, but -98.1 ps after its closing whole global route,
  which lengthened the update queues' nets into the ratio banks; two more
  repair rounds in scratch reached -50.6 and -43.1 ps (section 14.3). The
  stage now repeats its repair up to twice; its second round read -34.0 ps
  (18 endpoints), and the run was stopped in the third for the session's
  end (section 14.4), so the next build must run that stage again.
- Not yet done for release 1.0: the top signed off (SIGNOFF PASS), `make signoff` end to end (its stages took about 7 h 50
  min in sequence on the previous sources, more than a working session),
  the views of a signed-off top, and the review table's covering runs on a
  release build. No commit is tagged.
- Scripts kept outside `make signoff`: `make top-eco` (repair of the routed
  top, which ran at commit `bd071aa` and stopped in its detailed route,
  `runs/top_closure.rst` section 11).

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.750 at TILES = 10; 99.22 M events/s, latency 547.7 cycles mean | `make workload` (2a2ba26, `runs/workload.rst` section 7) |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (e3f4019) |
| Bench on RTL | every run passes | 8 of 8, and 8 of 8 white-box runs | the top's whole sign-off run (6342dbd, bench group); `make sim` (6342dbd) |
| Mutants | sign-off's bars (85% of all, 70% of control) | top: PASS, 27 of 30 and 19 of 20, 26 of 30 (86.7%) by the design's own bench, which meets the release bar; tile: PASS, 29 of 30 (96.7%) and 20 of 20 by its own bench | the two levels' whole sign-off runs (6342dbd, `runs/top_closure.rst` section 14.1, `runs/tile_signoff.rst` section 9.3) |
| Coverage | 90% of lines and branches | top 99.9% and 99.6%, tile 100% and 100% | the same runs |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (522131b) |
| Scan shift | every chain shifts | routed tile 6 chains (573cd5a); routed top of record 20 + 60 tile chains (573cd5a, flow eb25832), PASS | `make scan-shift-tile`, `make scan-shift-top` on the 6_final databases |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (32,021 at 573cd5a) | `make tile-synth` |
| Top cells | 120,000 | 62,889 at synthesis, TILES = 10 (573cd5a), PASS in sign-off's size group | the top's whole sign-off run (573cd5a, flow eb25832) |
| Top outline | rectangle about 3:2 (1.4 to 1.6), long west to east; 210,000 um2 | 560.844 x 374.220 um, 1.499:1, 209,879 um2, PASS on the routed top of record | `make check-top` (573cd5a, flow eb25832, `runs/top_closure.rst` section 14.1) |
| Top setup at SS, next build (not routed) | 0 or more | -4.7 ps after the tree (placement parasitics), -116.4 ps at global route, -98.1 ps after the repair at global routing (85 endpoints; hold -24.3 ps), no overflow; -34.0 ps after a second repair round (18 endpoints; run stopped in its third) (open) | `make top-grt-repair` (573cd5a, flows e7a7f8d and 48a9c39, `runs/top_closure.rst` sections 14.3 and 14.4) |
| Tile setup at SS, routed | 0 or more | +23.7 ps | `signoff run signoff/proj_tile.toml --record`, SIGNOFF PASS (573cd5a, flow 185f3d6, `runs/tile_signoff.rst` section 9.2) |
| Tile hold at FF, routed | 0 or more | +4.9 ps | same run |
| Tile slew | 0.32 ns; clock 60 ps at TT | 0 pins over (electrical PASS, worst 0.285 ns at SS); clock slew 21.334 ps at TT | same run |
| Tile DRC | no class beyond a stock block's | PASS | same run |
| Tile IR drop | 0.5% (tile's share) | 0.177% on the worse rail | same run |
| Tile utilization | 58% within three points | 60.2% routed, 55.4% placed, PASS | `make check-tile`, `make flow-tile` (573cd5a) |
| Weight pipeline stage slack | spread 110 ps or less | 106.5 ps routed, PASS | `make stage-slack` (573cd5a) |
| Setup slack by unit and stage | table, no limit | tile worst +35.4 ps (axis setup); top worst -69.8 ps (read queues' offer), not generated again on the later tops | `make unit-slack-tile`, `make unit-slack-top` on the routed databases (833fcbb, top flow 3aceb74, `runs/unit_slack_tile.rst`, `runs/unit_slack_top.rst`) |
| SLVT share | 28% or less | tile 16.3% routed (573cd5a), top of record 7.5% routed (573cd5a, flow eb25832) | `make check-tile`, `make check-top` |
| Top clock skew, routed | tiles within 46.9 ps, SRAMs 30 to 60 ps early | registers 639.8 to 834.2 ps (skew 194.4 ps) at SS; tiles -40.3 to +25.8 ps at SS, -29.4 to -0.9 ps at FF (all within); 19 of 32 SRAMs outside at SS, 11 of 32 at FF (open) | `make check-top` on 6_final.odb (573cd5a, flow eb25832, `runs/top_closure.rst` section 14.1) |
| Top setup at SS, routed | 0 or more | -83.6 ps (87 endpoints, TNS -3,129.3 ps), worst `xbus_in` into stage 1 through a hold cell (open) | `signoff run signoff/proj_cluster.toml --record -j 7` (`runs/top_closure.rst` section 14.1, 573cd5a, flow eb25832) |
| Top hold, routed | 0 or more | -23.3 ps at SS (3), -8.3 ps at TT (4), -15.5 ps at FF (116) (open) | same run |
| Top slew | 0.32 ns | 200 pins over at SS, worst 0.490 ns; 107 at TT, 98 at FF (open) | same run |
| Top clocks | port skew 46.9 ps, clock slew 60 ps at TT | port skew 91.6 ps at SS (314 of 886 registers), 83.2 ps at TT, 79.9 ps at FF; clock slew 95.5 ps at TT (28 pins) (open) | same run |
| Top DRC | no class beyond a stock block's | PASS (258 rules run) | same run |
| Flat timing, both levels routed | 0 or more | setup -57.4 ps, hold -32.8 ps at SS; hold -34.4 ps at FF on the top's paths, -26.7 ps between the levels (open) | `make flat-timing` (573cd5a, top flow eb25832, `runs/top_closure.rst` section 14.1) |
| Top routing, GDS, sign-off | SIGNOFF PASS | detailed routing 0 violations in 1 h 45 min, GDS written; SIGNOFF FAIL, 25 groups passed, `ir` failed, slack, clocks and electrical open (open) | `make top-final`, then the sign-off run above |
| Top IR drop | 2.5% (top's share) | 4.46% VDD (FAIL), 1.96% VSS | the sign-off run above (section 14.2) |
| Tile and top IR drop | 3% | 4.637% VDD (FAIL, the top's 4.460%), 2.115% VSS (open) | `make ir-split` on the two sign-off runs above |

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
