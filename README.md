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
not. Figures come from RTL sources `522131b` (commits a082461 to 9a51fee)
unless a row names another run. `runs/runs.rst` lists every run with its
source hash. `TILES` is 10, the count nearest 305,000 cells among those
that meet the throughput target (`runs/synthesis_counts.rst`).

- Closed: specification, interface, review table, reference model, Murphi
  models, full-size RTL of both levels, self-checking bench (7 runs),
  mutants, coverage (lines and branches above 99% at both levels), the
  four-state reset check, the scan shift simulation of the final tile and
  top databases, and the designed floorplans of both levels.
- RTL freeze: declared at sources `522131b`. A later RTL change needs a
  reason from a report, a review or a failing test. The weight pipeline
  was rebalanced after the routed tile missed its stage balance (sources
  `428873b`, placed spread 57.6 ps, not yet routed;
  `runs/tile_stage_slack.rst` section 5).
- Tile: signed off. `signoff run signoff/proj_tile.toml --record` passed
  all 26 groups (`runs/tile_signoff.rst` section 6): setup +39.7 ps at SS,
  hold +7.8 ps at FF, no slew over the limit. The tile rebuilt from the
  same sources passed again with the same figures, 27 groups with
  `record` (section 7). Open in the project's own
  checks: the stage slack spread (204.6 ps against 110 ps) and the routed
  utilization (62.3% against 58% within three points).
- Top: routed, filled and streamed to GDS (`make top-final`, flow of
  commit 910bdb0), and its whole sign-off run has run once
  (`runs/top_route.rst` section 7): SIGNOFF FAIL. Every group ran;
  the misses were the cell count (58,385 against the limit of 51,000 then in force; the limit is now 120,000 and `--only size` passes), setup -99.5 ps
  and hold -150.5 ps at SS (-99.8 ps at FF), port skew 150.9 ps and clock
  slew 114.9 ps on the tree, 514 pins over the slew limit, and 792 DRC
  markers of two rules (M6 width, V7 enclosure), those read all at the
  grid's M5-to-M8 via stacks. The IR drop is in the
  table, and it misses too. Flat timing with both levels routed misses hold at the top and
  between the levels (-168.5 ps at SS); the clock skew check fails.
  Detailed routing ended with no violation after 3 h 12 min on 14
  threads, and the antenna check found none. The scan shift simulation
  passes on both final databases.
- Top flow after that run: the grid takes at most seven cuts a column
  from M5 to M8 and a second set of M8 and M9 straps (rebuilt alone on the
  same database, the drop reads 3.044% and 2.803%; `runs/top_route.rst`
  section 9.1). `make top-eco` repairs the routed top on its extraction;
  on this run it met slew and left setup -39.4 ps and hold -22.2 ps on the
  resizer's estimates with 4,187 hold buffers, but its routing walked the
  whole die and was stopped (section 8). Hold after the tree needs the
  tree itself mended: delay cells alone took 10,107 cells to reach
  -122.3 ps at FF (section 9.2). The top has not yet run through the new
  grid.
- Closure work on the routed top's databases (`runs/top_closure.rst`):
  the new lock's limits are in (top cells 120,000, IR shares 0.5% and
  2.5%, die-area goals), and the top's size group passes. The grid now has
  three M8 and M9 strap sets; rebuilt on the routed top, the drop is
  2.250% and 2.212% against 2.5%. With the tiles off the clock tree the
  registers' tree is 242 ps shorter (582 ps mean at SS), but tapping the
  tiles on existing tree nets failed, since only leaf nets pass near the
  tile pins, and a first buffered tile branch was not timed through its
  new buffers; the flow keeps the tiles on the tree. The tree step now
  repairs slew a second time at 35% margin (599 buffers on the placed top
  of record, no change of setup or hold on placement estimates). These
  flow changes have not yet run through a routed top.

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.755 at TILES = 10 | `signoff run ... --only bench` (522131b) |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (769a767) |
| Bench on RTL | every run passes | 7 of 7 | `signoff run signoff/proj_cluster.toml --only lock,design,bench,coverage,mutants` (522131b) |
| Mutants | sign-off's bars (85% of all) | top 86.7% (26 of 30), control 90% (18 of 20); tile 29 of 30, control 20 of 20; PASS | same run, and the tile's whole run (522131b) |
| Coverage | 90% of lines and branches | top 99.93% and 99.55%, tile 100% and 100% | same runs (522131b) |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (522131b) |
| Scan shift | every chain shifts | routed tile 6 chains; final top 20 + 60 tile chains, PASS | `make scan-shift-tile`, `make scan-shift-top` on the 6_final databases (522131b, flow 910bdb0) |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (31,152 at 522131b) | `make tile-synth` |
| Top cells | 120,000 | 62,931 at synthesis, TILES = 10; 58,385 in sign-off's count, buffers and ties aside | `make top-yosys`, `signoff run signoff/proj_cluster.toml --only size` (522131b) |
| Tile setup at SS, routed | 0 or more | +39.7 ps | `signoff run signoff/proj_tile.toml --record`, SIGNOFF PASS (522131b) |
| Tile hold at FF, routed | 0 or more | +7.8 ps | same run |
| Tile slew | 0.32 ns | 0 pins over, worst 0.2869 ns | same run |
| Tile DRC | no class beyond a stock block's | 0 violations | same run |
| Tile IR drop | 0.5% (tile's share) | 0.165% VDD, 0.182% VSS | same run |
| Tile utilization | 58% | 62.3% routed (open) | `make check-tile` (522131b) |
| Weight pipeline stage slack | spread 110 ps or less | 204.6 ps routed (open), 57.6 ps placed at 428873b | `make stage-slack` (`runs/tile_stage_slack.rst`, 522131b and 428873b) |
| SLVT share | 28% or less | tile 13.7% routed, top 7.0% routed | `make check-tile`, `make check-top` (522131b, flow 910bdb0) |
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
| `make sim` | every run of the cluster bench in Verilator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make model-check` | regenerates the ROMs and test cases and compares them with the committed files |
| `make tiles-sweep` | the workload at TILES = 10 to 16 |
| `make reset-xcheck` | the four-state reset check in Icarus |
| `make flow-tile`, `make flow-top` | each level through placement, with timing reports |
| `make tile-final`, `make tile-abstract` | the tile through clock tree, routing and GDS, and its LEF and Liberty views |
| `make top-final` | the top through clock tree, routing and GDS |
| `make scan-shift-tile`, `make scan-shift-top` | a pattern through every scan chain of the gate netlist |
| `make check-tile`, `make check-top`, `make flat-timing`, `make ir-split` | the project's own checks of targets that sign-off does not judge |

`build/` is a link to a cache folder outside the checkout; every result is
rebuilt from committed files by make.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: units, arithmetic, floorplan, clocking, power |
| `doc/interface.rst` | ports, packets, ordering, registers and reset |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/protocol_models.rst` | the Murphi models and their counterexamples |
| `doc/physical.rst` | floorplans, budgets between the levels, the flow |
| `doc/verification.rst` | bench runs, sweep and reset check |
