# Siddon projector cluster

A time-of-flight list-mode Siddon projector cluster for a PET
reconstruction accelerator, built on ASAP7 at 1.0667 GHz (937.5 ps).
Events stream in on a 128-bit AXI4-Stream; ten hardened projector tiles
(`proj_tile`) trace each line forward through a 32 x 32 x 16-voxel image
subset held in 16 image SRAMs, form the event's ratio, and trace it back
into 16 ratio SRAMs; the host unloads the ratio image on a second stream.
The top level is `proj_cluster`.

![placed cluster top with ten tiles and 32 SRAMs](runs/proj_cluster_placed.png)

## Status

The design is **not signed off**: the tile is (SIGNOFF PASS), the top is
not. Figures come from RTL sources `833fcbb`
(the tile's weight pipeline rebalanced at `428873b`) and the flow of
commit `609314d` unless a row names another run; rows marked 522131b
are from the sources before the rebalance. `runs/runs.rst` lists every run
with its source hash. `TILES` is 10, the count nearest 305,000 cells
among those that meet the throughput target (`runs/synthesis_counts.rst`).

- Closed: specification, interface, review table, reference model, Murphi
  models, full-size RTL of both levels, self-checking bench (7 runs and a
  white-box bench of 7 more), mutants, coverage, the four-state reset
  check, the scan shift simulation of the tile and top databases of
  522131b, the designed floorplans of both levels, the sustained-workload
  record (`runs/workload.rst`) and the hand-off views target
  (`make views`, tested on the routed databases of 522131b).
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
  55.5% placed).
- Top: the tiles, the SRAMs and the crossing-bus stages leave the clock
  tree, and the tree step gives each its own branch: chains of buffers to
  the tile pins, a spine for the stages, and a buffer of its own for each
  SRAM on its bank's gated net; clock gates are first moved to the
  registers' mean (`doc/physical.rst` section 3.3, reviewed in
  `doc/design_review.rst` section 3). On the current flow the tree step
  puts the stages at -26.6 to -17.5 ps from the registers' mean at SS (were
  up to +108.3 ps) and every tile within -22.9 to +28.2 ps, and its repair
  ends clean; the project's report reads -4.8 ps setup and +11.2 ps hold at
  SS after the tree, and global routing ends with no overflow at -39.9 ps
  setup and -39.7 ps hold at SS (were -92.0 and -52.4 ps; flow of commit
  609314d, `runs/top_closure.rst` sections 8.1 to 8.4). The SRAM windows (46 SRAM and corner pairs
  outside), the tree step's 10,984 hold buffers (mostly on scan inputs)
  and the paths from `m_axis_tready` and into the return ports remain
  open. The top with this flow has not been routed yet.
- Top of record for routing and sign-off: the run of 522131b (flow of
  commit 910bdb0, `runs/top_route.rst` section 7), SIGNOFF FAIL on setup,
  hold, port skew, clock slew, slew, DRC at the grid's via stacks and IR.
  The flow's grid, tree and repair have changed since, and a routed top
  with them has not been made: the current top has reached global
  routing only.

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.755 at TILES = 10; 99.18 M events/s, latency 548.5 cycles mean | `signoff run ... --only bench`, `make workload` (833fcbb, `runs/workload.rst`) |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (769a767) |
| Bench on RTL | every run passes | 7 of 7, and 7 of 7 white-box runs | `signoff run signoff/proj_cluster.toml --only lock,design,bench,coverage,mutants` (833fcbb, CI dry run on 1f35f97) |
| Mutants | sign-off's bars (85% of all) | top 86.7% (26 of 30), control 90% (18 of 20); tile 29 of 30, control 20 of 20; PASS | same run, and the tile's whole run (833fcbb) |
| Coverage | 90% of lines and branches | top 99.9% and 99.6%, tile 100% and 100% | same runs (833fcbb) |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (522131b) |
| Scan shift | every chain shifts | routed tile 6 chains; final top 20 + 60 tile chains, PASS | `make scan-shift-tile`, `make scan-shift-top` on the 6_final databases (522131b, flow 910bdb0) |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (30,999 at 833fcbb) | `make tile-synth` |
| Top cells | 120,000 | 62,931 at synthesis, TILES = 10; 58,385 in sign-off's count, buffers and ties aside | `make top-yosys`, `signoff run signoff/proj_cluster.toml --only size` (522131b) |
| Tile setup at SS, routed | 0 or more | +35.4 ps | `signoff run signoff/proj_tile.toml --record`, SIGNOFF PASS (833fcbb, flow e8c9e36, `runs/tile_signoff.rst` section 8.2) |
| Tile hold at FF, routed | 0 or more | +6.3 ps | same run |
| Tile slew | 0.32 ns; clock 60 ps at TT | 0 pins over (electrical PASS); clock slew 58.887 ps at TT | same run |
| Tile DRC | no class beyond a stock block's | PASS | same run |
| Tile IR drop | 0.5% (tile's share) | 0.148% on the worse rail | same run |
| Tile utilization | 58% within three points | 60.2% routed, 55.5% placed, PASS | `make check-tile` (833fcbb) |
| Weight pipeline stage slack | spread 110 ps or less | 56.2 ps routed, PASS | `make stage-slack` (833fcbb, `runs/tile_stage_slack.rst` section 6) |
| SLVT share | 28% or less | tile 10.4% routed (833fcbb), top 7.0% routed (522131b) | `make check-tile`, `make check-top` (flow 910bdb0 for the top) |
| Top clock skew after the tree step | tiles within 46.9 ps, SRAMs 30 to 60 ps early | tiles -47.8 to +15.0 ps at SS (1 of 10 beyond), -32.1 to +4.5 ps at FF; 24 of 32 SRAMs outside at SS, 31 of 32 at FF (open) | `make clock-skew-top` on 4_cts.odb, placement estimates (833fcbb, flow 88e31de) |
| Top clock skew, routed | tiles within 46.9 ps, SRAMs 30 to 60 ps early | registers 677.9 to 920.5 ps, 6 of 10 tiles and 28 of 32 SRAMs outside at SS (open) | `make check-top` on 6_final.odb (522131b, flow 910bdb0) |
| Top setup at SS, routed | 0 or more | -99.5 ps (94 endpoints), outputs -69.9 ps (open) | `signoff run signoff/proj_cluster.toml --record` (`runs/top_route.rst` section 7, 522131b, flow 910bdb0) |
| Top hold, routed | 0 or more | -150.5 ps at SS, -99.8 ps at FF (open) | same run |
| Top slew | 0.32 ns | 514 pins over at SS, worst 0.516 ns (open) | same run |
| Top DRC | no class beyond a stock block's | 634 M6.W.2, 158 V7.M7.EN.1 (open) | same run |
| Flat timing, both levels routed | 0 or more | setup -147.0 ps, hold -168.5 ps at SS; hold -129.6 ps at FF (open) | `make flat-timing` (522131b, flow 910bdb0) |
| Top routing, GDS, sign-off | SIGNOFF PASS | detailed routing 0 violations, 0 antenna violations, GDS written; SIGNOFF FAIL (open) | `make top-final`, then the sign-off run above |
| Top IR drop | 2.5% (top's share) | 4.373% VDD, 4.557% VSS at the end SRAMs on the routed top of record (open); 2.250% and 2.212% with the flow's current grid rebuilt on that database | `signoff run signoff/proj_cluster.toml --only ir` (522131b, flow 910bdb0; the rebuild: `runs/top_closure.rst` section 3) |
| Tile and top IR drop | 3% | 4.539%, 4.739% on the routed top of record (open); 2.416%, 2.394% with the current grid, PASS | `make ir-split` on the runs above |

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
