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
(the tile's weight pipeline rebalanced at `428873b`) and the flow of
commit `3aceb74` unless a row names another run; rows marked 522131b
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
- Top of record: routed on the current flow (`make top-final`, detailed
  routing with no violation in 3 h 9 min) and signed off in one whole run
  (`runs/top_closure.rst` section 10): SIGNOFF FAIL with 24 groups passed,
  where `ir` and `drc` failed only on their obsolete pending rows (both
  removed) and `slack`, `clocks` and `electrical` stay open. The new grid
  passes DRC and IR drop (2.309%). Setup is -69.8 ps at SS (13 endpoints,
  the read queues' offer), hold -26.9 ps at SS and -47.9 ps at FF (994
  endpoints), port skew 68.0 ps (the crossing bus's stages early), clock
  slew 114.7 ps at TT on 210 pins, and 448 slew pins at SS. The run of
  522131b had -99.5 ps setup, -150.5 ps hold, 150.9 ps port skew, DRC
  markers at the grid's via stacks and 4.4% IR drop. Of the own checks on
  this top, `floorplan`, `slvt_share`, `ir_split` (2.440%) and the scan
  shift pass, while `clock_skew` (tiles 15 to 51 ps early, SRAM windows)
  and `flat_timing` (hold -73.9 ps at SS, -65.7 ps at FF) fail
  (`runs/top_closure.rst` sections 10.2 and 10.6).
- Routed repair (`make top-eco`): it now edits the clock tree first
  (delay buffers on the crossing bus spine and beside each tile pin, and
  the 44 clock nets over 57 ps at TT moved or split), then repairs slew,
  setup and hold on the extraction: +11.7 ps setup and +12.0 ps hold
  before routing, with 1,637 hold buffers. Its detailed routing routes the
  whole die again (first pass 1 h 1 min, 48,984 violations) and stopped
  twice on `DRT-1231`, a pin without access on a register beside the
  repair, so no repaired top exists and the top of record is still the
  one above (`runs/top_closure.rst` section 11). The repair moves ahead of
  detailed routing next (section 11.4). Most hold misses at FF (650 of
  994) are the ingress queue entries, whose gated branch lies 83 to 97 ps
  after the port registers that feed them (section 11.5): the balance
  step's next change.
- Not yet done for release 1.0: `make signoff` end to end (its wall time
  is unknown; the top's detailed routing alone takes over three hours,
  and the routed repair's detailed routing about as long), the views of
  a signed-off top, and the covering runs of the review table on a
  release build. No commit is tagged.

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
| Scan shift | every chain shifts | routed tile 6 chains; routed top 20 + 60 tile chains, PASS | `make scan-shift-tile`, `make scan-shift-top` on the 6_final databases (833fcbb, flow 3aceb74) |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (30,999 at 833fcbb) | `make tile-synth` |
| Top cells | 120,000 | 62,889 at synthesis, TILES = 10; 58,385 in sign-off's count, buffers and ties aside, PASS | the sign-off run above (833fcbb) |
| Tile setup at SS, routed | 0 or more | +35.4 ps | `signoff run signoff/proj_tile.toml --record`, SIGNOFF PASS (833fcbb, flow e8c9e36, `runs/tile_signoff.rst` section 8.2) |
| Tile hold at FF, routed | 0 or more | +6.3 ps | same run |
| Tile slew | 0.32 ns; clock 60 ps at TT | 0 pins over (electrical PASS); clock slew 58.887 ps at TT | same run |
| Tile DRC | no class beyond a stock block's | PASS | same run |
| Tile IR drop | 0.5% (tile's share) | 0.148% on the worse rail | same run |
| Tile utilization | 58% within three points | 60.2% routed, 55.5% placed, PASS | `make check-tile` (833fcbb) |
| Weight pipeline stage slack | spread 110 ps or less | 56.2 ps routed, PASS | `make stage-slack` (833fcbb, `runs/tile_stage_slack.rst` section 6) |
| Setup slack by unit and stage | table, no limit | tile worst +35.4 ps (axis setup); top worst -69.8 ps (read queues' offer) | `make unit-slack-tile`, `make unit-slack-top` on the routed databases (833fcbb, `runs/unit_slack_tile.rst`, `runs/unit_slack_top.rst`) |
| SLVT share | 28% or less | tile 10.4% routed, top 7.2% routed | `make check-tile`, `make check-top` (833fcbb) |
| Top clock skew, routed | tiles within 46.9 ps, SRAMs 30 to 60 ps early | registers 584.7 to 713.4 ps (skew 128.7 ps) at SS; tiles -51.0 to -15.4 ps at SS (2 of 10 beyond), -41.9 to -19.7 ps at FF; 26 of 32 SRAMs outside at SS, 31 of 32 at FF (open) | `make check-top` on 6_final.odb (833fcbb, `runs/top_closure.rst` section 10.2) |
| Top setup at SS, routed | 0 or more | -69.8 ps (13 endpoints), outputs +80.3 ps (open) | `signoff run signoff/proj_cluster.toml --record` (`runs/top_closure.rst` section 10.3, 833fcbb) |
| Top hold, routed | 0 or more | -26.9 ps at SS, -47.9 ps at FF (994 endpoints) (open) | same run |
| Top slew | 0.32 ns | 448 pins over at SS, worst 0.538 ns (open) | same run |
| Top clocks | port skew 46.9 ps, clock slew 60 ps at TT | port skew 68.0 ps, clock slew 114.7 ps on 210 pins (open) | same run |
| Top DRC | no class beyond a stock block's | PASS (414 of 2,067 windows) | same run |
| Flat timing, both levels routed | 0 or more | setup -69.8 ps, hold -73.9 ps at SS; hold -65.7 ps at FF, -57.5 ps between the levels (open) | `make flat-timing` (833fcbb, `runs/top_closure.rst` section 10.6) |
| Top routing, GDS, sign-off | SIGNOFF PASS | detailed routing 0 violations in 3 h 9 min, GDS written; SIGNOFF FAIL, 24 groups passed (open) | `make top-final`, then the sign-off run above |
| Top IR drop | 2.5% (top's share) | 2.309% VDD, 1.81% VSS, PASS | the sign-off run above |
| Tile and top IR drop | 3% | 2.440% VDD, 1.954% VSS, PASS | `make ir-split` on the two sign-off runs above |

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
