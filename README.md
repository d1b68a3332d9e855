# Siddon projector cluster

A time-of-flight list-mode Siddon projector cluster for a PET
reconstruction accelerator, built on ASAP7 at 1.0667 GHz (937.5 ps).
Events stream in on a 128-bit AXI4-Stream; ten hardened projector tiles
(`proj_tile`) trace each line forward through a 32 x 32 x 16-voxel image
subset held in 16 image SRAMs, form the event's ratio, and trace it back
into 16 ratio SRAMs; the host unloads the ratio image on a second stream.
The top level is `proj_cluster`.

![routed cluster top with ten tiles and 32 SRAMs](runs/proj_cluster_routed.png)

## Status

The design is **not signed off**: the tile is (SIGNOFF PASS), the top is
not. Figures come from RTL sources `833fcbb`
(the tile's weight pipeline rebalanced at `428873b`), the top's flow of
commit `b125014` and the tile's of `e8c9e36`, unless a row names another
run; rows marked 522131b
are from the sources before the rebalance. `runs/runs.rst` lists every run
with its source hash. `TILES` is 10, the count nearest 305,000 cells
among those that meet the throughput target (`runs/synthesis_counts.rst`).

- Closed: specification, interface, review table, reference model, Murphi
  models, full-size RTL of both levels, self-checking bench (7 runs and a
  white-box bench of 7 more), mutants, coverage, the four-state reset
  check, the scan shift simulation of the routed tile and top databases
  of 833fcbb, the designed floorplans of both levels, the sustained-workload
  record (`runs/workload.rst`) and the hand-off views target
  (`make views`: every view of the signed-off tile and of the routed top
  of record read back, PASS at commit bd071aa; `doc/integration.rst`
  section 10).
- RTL freeze: declared at sources `522131b`. The weight pipeline was
  rebalanced after the routed tile missed its stage balance
  (`runs/tile_stage_slack.rst`); the routed tile of `833fcbb` now passes
  that check with a spread of 56.2 ps.
- Tile: **signed off** on the current sources. `signoff run
  signoff/proj_tile.toml --record` gave SIGNOFF PASS with 27 groups
  (`runs/tile_signoff.rst` section 8.2, flow of commit e8c9e36): setup
  +35.4 ps at SS, hold +6.3 ps at FF, clock slew 58.887 ps at TT after
  the final stage swapped one clock buffer for its SLVT twin. Five
  register bits that synthesis removes are listed as retimed, so 40 of
  14,441 points of the RTL comparison rest on random cycles.
  `make check-tile` passes all four own checks (utilization 60.2% routed,
  55.5% placed). The release bars (`signoff run signoff/proj_tile.toml
  --release`) pass on the same database: SIGNOFF PASS with 28 groups
  (`runs/tile_signoff.rst` section 8.3).
- Top: the tiles, the SRAMs and the crossing-bus stages leave the clock
  tree, and the tree step gives each its own branch: chains of buffers to
  the tile pins, a spine for the stages, and a buffer of its own for each
  SRAM on its bank's gated net; clock gates are first moved to the
  registers' mean (`doc/physical.rst` section 3.3, reviewed in
  `doc/design_review.rst` section 3).
- Top of record: the repair now runs at global routing, ahead of
  detailed routing (`make top-grt-repair`): clock edits (delay buffers on
  the crossing bus spine and beside each tile pin, the clock nets over
  57 ps at TT moved or split), then slew, setup and hold at both corners
  on global-route parasitics (`runs/top_closure.rst` section 12). Routed
  with 0 violations in 2 h 50 min on 14 threads and signed off in one
  whole run (flow of commit `b125014`): SIGNOFF OPEN with 26 groups
  passed. Clock slew (57.402 ps at TT), IR drop (2.32%), DRC, LVS and
  routing pass. Open: setup -37.4 ps at SS (10 endpoints, a weak scan flop
  driving the read queues' offer), hold -15.7 ps at FF (12 endpoints, the
  stream input behind its early clock gate), port skew 56.4 ps (129 of
  877 port registers) and 65 slew pins at SS (worst 0.370 ns). The top of
  flow `3aceb74` before it had -69.8 ps setup, -47.9 ps hold at FF on 994
  endpoints, 68.0 ps port skew, 114.7 ps clock slew and 448 slew pins. Of
  the own checks on this top, `floorplan`, `slvt_share`, `ir_split`
  (2.447%) and the scan shift of all 80 chains pass, while `clock_skew`
  (tiles 2 and 8 at +50.3 and +46.9 ps at SS, SRAM windows) and
  `flat_timing` (hold -7.2 ps at SS, -15.8 ps at FF) fail.
- Repair of the routed top (`make top-eco`) stays as a target but is not
  part of `make signoff`: on this top the router's first pass routes the
  whole die again and stopped twice on a pin without access
  (`runs/top_closure.rst` section 11).
- Committed for the next rebuild of the top, whose run from the tree step
  had not finished when these figures were written (`runs/top_closure.rst`
  sections 12.7 and 12.8): the top's scan chains stitched
  again by clock leaf after the tree (a scratch trial cut the SI pins
  below the hold margin at FF from 5,378 to 1,115), M2 to M4 derated
  further for global routing (detailed routing violations were mostly at
  pins on M2 and M3), and the scan flops SDFHx2 to SDFHx4 free to the
  repair at global routing.
- Not yet done for release 1.0: `make signoff` end to end. Its stages
  took about 7 h 50 min in sequence on this machine (tile 1 h and its
  sign-off 30 min, top to placement 35 min, tree 24 min, global route and
  its repair 50 min, detailed routing 2 h 50 min, final 20 min, top
  sign-off 1 h 1 min, own checks about 20 min), more than one working
  session, so it has not run from a clean checkout and its wall time is
  not measured. The views of a signed-off top and the covering runs of the
  review table on a release build wait for it. No commit is tagged.

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.750 at TILES = 10; 99.22 M events/s, latency 547.7 cycles mean | `make workload` (2a2ba26, `runs/workload.rst` section 7) |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (e3f4019) |
| Bench on RTL | every run passes | 7 of 7, and 7 of 7 white-box runs | `signoff run signoff/proj_cluster.toml --only lock,design,bench,coverage,mutants` (833fcbb, CI dry run on 1f35f97) |
| Mutants | sign-off's bars (85% of all) | top 86.7% (26 of 30), control 90% (18 of 20); tile 29 of 30, control 20 of 20; PASS | same run, and the tile's whole run (833fcbb) |
| Coverage | 90% of lines and branches | top 99.9% and 99.6%, tile 100% and 100% | same runs (833fcbb) |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (522131b) |
| Scan shift | every chain shifts | routed tile 6 chains; routed top 20 + 60 tile chains, PASS | `make scan-shift-tile`, `make scan-shift-top` on the 6_final databases (833fcbb; top flow b125014) |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (30,999 at 833fcbb) | `make tile-synth` |
| Top cells | 120,000 | 62,889 at synthesis, TILES = 10; 58,385 in sign-off's count, buffers and ties aside, PASS | the top's sign-off run below (833fcbb, flow b125014) |
| Tile setup at SS, routed | 0 or more | +35.4 ps | `signoff run signoff/proj_tile.toml --record`, SIGNOFF PASS (833fcbb, flow e8c9e36, `runs/tile_signoff.rst` section 8.2) |
| Tile hold at FF, routed | 0 or more | +6.3 ps | same run |
| Tile slew | 0.32 ns; clock 60 ps at TT | 0 pins over (electrical PASS); clock slew 58.887 ps at TT | same run |
| Tile DRC | no class beyond a stock block's | PASS | same run |
| Tile IR drop | 0.5% (tile's share) | 0.148% on the worse rail | same run |
| Tile utilization | 58% within three points | 60.2% routed, 55.5% placed, PASS | `make check-tile` (833fcbb) |
| Weight pipeline stage slack | spread 110 ps or less | 56.2 ps routed, PASS | `make stage-slack` (833fcbb, `runs/tile_stage_slack.rst` section 6) |
| Setup slack by unit and stage | table, no limit | tile worst +35.4 ps (axis setup); top worst -69.8 ps (read queues' offer), not yet generated again on the top of flow b125014 | `make unit-slack-tile`, `make unit-slack-top` on the routed databases (833fcbb, top flow 3aceb74, `runs/unit_slack_tile.rst`, `runs/unit_slack_top.rst`) |
| SLVT share | 28% or less | tile 10.4% routed, top 7.2% routed | `make check-tile`, `make check-top` (833fcbb; top flow b125014) |
| Top clock skew, routed | tiles within 46.9 ps, SRAMs 30 to 60 ps early | registers 597.6 to 747.5 ps (skew 150.0 ps) at SS; tiles -2.4 to +50.3 ps at SS (tiles 2 and 8 at +50.3 and +46.9 ps), -13.3 to +14.6 ps at FF; 27 of 32 SRAMs outside at SS, 21 of 32 at FF (open) | `make check-top` on 6_final.odb (833fcbb, flow b125014, `runs/top_closure.rst` section 12.6) |
| Top setup at SS, routed | 0 or more | -37.4 ps (10 endpoints, TNS -110.5 ps), outputs met (open) | `signoff run signoff/proj_cluster.toml --record -j 13` (`runs/top_closure.rst` section 12.6, 833fcbb, flow b125014) |
| Top hold, routed | 0 or more | +2.0 ps at SS, +1.9 ps at TT, -15.7 ps at FF (12 endpoints) (open) | same run |
| Top slew | 0.32 ns | 65 pins over at SS, worst 0.370 ns; TT and FF pass (open) | same run |
| Top clocks | port skew 46.9 ps, clock slew 60 ps at TT | port skew 56.4 ps at SS (129 of 877 registers), 41.3 ps at TT, 32.8 ps at FF; clock slew 57.402 ps, PASS (port skew open) | same run |
| Top DRC | no class beyond a stock block's | PASS (258 rules run) | same run |
| Flat timing, both levels routed | 0 or more | setup -37.4 ps, hold -7.2 ps at SS; hold -15.7 ps at FF on the top's paths, -15.8 ps between the levels (open) | `make flat-timing` (833fcbb, top flow b125014, `runs/top_closure.rst` section 12.6) |
| Top routing, GDS, sign-off | SIGNOFF PASS | detailed routing 0 violations in 2 h 50 min, GDS written; SIGNOFF OPEN, 26 groups passed, open slack, clocks and electrical (open) | `make top-grt-repair`, `make top-final`, then the sign-off run above |
| Top IR drop | 2.5% (top's share) | 2.32% VDD, 1.80% VSS, PASS | the sign-off run above |
| Tile and top IR drop | 3% | 2.447% VDD, 1.950% VSS, PASS | `make ir-split` on the two sign-off runs above |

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
| `make signoff` | every level to GDS with the routed top's repair, sign-off of both levels and every own check; not yet run end to end, so its wall time is not known |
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
