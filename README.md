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

This is the trial netlist. Bench and check figures come from commit 769a767
or later, and placement figures from the RTL that the run records in `runs/`
identify by hash (`runs/runs.rst` is the table of runs). The RTL of both levels is complete at full size and passes its
bench, the protocol models and the mutant check. Both levels are placed on their
designed floorplans; the tile meets setup at SS there and the top misses by
780.7 ps, on ratio-pair and unload paths spread over the bank band. Nothing is routed, no
clock tree is built, and the design is **not signed off**. `TILES` is 10,
the count nearest 305,000 cells among those that meet the throughput target
(`runs/synthesis_counts.rst`).

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.790 at TILES = 10 | `make sim`, workload run |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (`doc/verification.rst`) |
| Bench on RTL | every run passes | 7 of 7 | `signoff run signoff/proj_cluster.toml --only lock,design,bench` |
| Mutants | 85% and 70% caught | PASS (both items), on b56a5df at TILES = 12 | `signoff run ... --only mutants -j 6` |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 | `make tile-synth` |
| Top cells (first synthesis) | 51,000 bar without buffers (1.5 x 34,000) | 55,393 with buffers at TILES = 10; 56,413 without buffers at TILES = 12 | `make top-yosys` (open) |
| Tile placed setup at SS, OCV 5%, 30 ps | within about 5% of 937.5 ps | +49.4 ps WNS | `make tile-report` |
| Tile utilization | 58% | 58% (95 x 86 um) | `make tile-place` |
| Top placed setup at SS | within about 5% of 937.5 ps | -780.7 ps WNS, 66% utilization (open) | `make top-report` (`runs/top_placement.rst`) |
| Clock tree, routing, GDS, sign-off | SIGNOFF PASS | not run | open |

Open items stand in `signoff/pending`. Mutants are judged at the top only,
where the bench tests every copy of the tile; the tile's own configuration
runs lock, design and bench.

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
