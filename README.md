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

The design is **not signed off**. Bench, mutant and check figures come from
commit 3d89fa8 unless the table says otherwise; flow figures come from the runs that `runs/runs.rst` lists,
each with its source hash. `TILES` is 10, the count nearest 305,000 cells
among those that meet the throughput target (`runs/synthesis_counts.rst`).

- Closed: specification, interface, review table, reference model, Murphi
  models, full-size RTL of both levels, self-checking bench (7 runs),
  mutants, coverage (lines and branches above 99% at both levels), the
  four-state reset check, the scan shift simulation on the placed netlists
  of both levels, and the designed floorplans of both levels.
- Tile: routed to GDS. Setup and hold are met at every corner in sign-off's
  timing run (+34.7 ps setup at SS, +3.0 ps hold at FF), and sign-off's DRC
  run found no violation beyond the kit's stock markers. Open at the tile:
  sign-off's `rtl` check (243 of 4,849 registers' next states differ from
  the RTL after Yosys recoded the state machines; the flow now keeps the
  RTL's encoding, and the routed figures here come from the build before
  that change), the weight pipeline's stage balance (spread 140.4 ps
  against 110 ps) and the routed utilization (62.3% against 58%).
- Top: placed with the RTL path changes of `runs/top_rtl_timing.rst`, at
  -66.6 ps at SS, and -6.9 ps after the flow's repair at placement. The top's clock tree, routing,
  GDS and sign-off run, flat timing with the routed top, and RTL freeze are
  not done yet.

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.755 at TILES = 10 | `make sim`, workload run (3d89fa8) |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (769a767) |
| Bench on RTL | every run passes | 7 of 7 | `signoff run signoff/proj_cluster.toml --only lock,design,bench` (3d89fa8) |
| Mutants | 26 of 30 and 14 of 20 caught | PASS (both items) | `signoff run ... --only mutants -j 4` (3d89fa8) |
| Coverage | 90% of lines and branches | top 100% and 99.85%, tile 100% and 100% | `signoff run ... --only coverage` (before 3d89fa8) |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (3d89fa8) |
| Scan shift | every chain shifts | tile 6 chains, top 18 + 60 tile chains, PASS | `make scan-shift-tile`, `make scan-shift-top` (placed, 18-chain top) |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 | `make tile-synth` |
| Top cells | 51,000 bar (1.5 x 34,000) | 63,021 at TILES = 10 (open) | `make top-yosys` (3d89fa8) |
| Tile setup at SS, routed | 0 or more | +34.7 ps | `signoff run signoff/proj_tile.toml --only timing` |
| Tile hold at FF, routed | 0 or more | +3.0 ps | same run |
| Tile DRC | no class beyond a stock block's | 0 violations | `signoff run ... --only drc` |
| Tile utilization | 58% | 57.4% placed, 62.3% routed (open) | `make check-tile` |
| Weight pipeline stage slack | spread 110 ps or less | 140.4 ps (open) | `make stage-slack` (`runs/tile_stage_slack.rst`) |
| SLVT share | 28% or less | tile 9.7%, top 7.9% placed | `make check-tile`, `make check-top PLACED=1` |
| Top placed setup at SS | within about 5% of 937.5 ps | -66.6 ps WNS placed, -6.9 ps after the flow's repair at placement | `runs/top_rtl_timing.rst` |
| Top clock tree, routing, GDS, sign-off | SIGNOFF PASS | not run | open |
| IR drop | 1.0% tile, 2.0% top | not measured | open |

Open items stand in `signoff/pending`. Mutants are judged at the top only,
where the bench tests every copy of the tile.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus
Verilog, Python 3 and, for `make model`, rumur. Only SIGNOFF PASS from
`signoff run` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: lock, design, bench and mutant checks, tile flow to global placement, early sign-off of both levels, floorplan check |
| `make sim` | every run of the cluster bench in Verilator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make model-check` | regenerates the ROMs and test cases and compares them with the committed files |
| `make tiles-sweep` | the workload at TILES = 10 to 16 |
| `make reset-xcheck` | the four-state reset check in Icarus |
| `make flow-tile`, `make flow-top` | each level through placement, with timing reports |
| `make tile-final`, `make tile-abstract` | the tile through clock tree, routing and GDS, and its LEF and Liberty views |
| `make top-final` | the top through clock tree, routing and GDS (not yet run to its end) |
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
