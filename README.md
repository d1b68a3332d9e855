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

The design is **not signed off**. Bench, mutant and coverage figures come
from commit 195bd57 (RTL sources `1252059`); the tile's routed figures
from commits 5da8e4b to de90353 (sources `68bade0`, which differ from
`1252059` only in the top's stream ports); the top's clock-tree and
routing figures from the same sources. `runs/runs.rst` lists every run with
its source hash. `TILES` is 10, the count nearest 305,000 cells among
those that meet the throughput target (`runs/synthesis_counts.rst`).

- Closed: specification, interface, review table, reference model, Murphi
  models, full-size RTL of both levels, self-checking bench (7 runs),
  mutants, coverage (lines and branches above 99% at both levels), the
  four-state reset check, the scan shift simulation on the placed netlists
  of both levels, and the designed floorplans of both levels.
- Tile: routed to GDS and run through the whole sign-off configuration
  (`runs/tile_signoff.rst` section 5). 24 checks pass, among them timing
  (+31.9 ps setup at SS, +1.8 ps hold at FF), equivalence, `rtl`, DRC, LVS
  and IR drop (0.148%). Open: `electrical` (13 input pins up to 0.3259 ns
  of slew against 0.32 ns), the weight pipeline's stage balance (spread
  122.3 ps against 110 ps, `runs/tile_stage_slack.rst`) and the routed
  utilization (62.8% against 58%; 57.4% placed).
- Top: placed, clock tree built, and global routing started, which had not
  converged after 25 of 30 extra iterations (412 overflowing gcells, in
  the north strip and the middle of the bank band). After the tree the top
  missed setup by 159.5 ps and hold by 221.2 ps at SS with 14,414 hold
  buffers (`runs/top_clock_tree.rst`). The clock gates on the stream ports
  have since been enabled from registers (commit 195bd57). Detailed
  routing, GDS, sign-off of the top, flat timing with the routed top and
  RTL freeze are not done.

The table gives the targets against what has been measured, with the run
that gave each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_event` | 12 or fewer | 10.755 at TILES = 10 | `make sim`, workload run (195bd57) |
| TILES sweep | 12 or fewer | 10.777 (10), 9.027 (12), 7.045 (16) | `make tiles-sweep` (769a767) |
| Bench on RTL | every run passes | 7 of 7 | `signoff run signoff/proj_cluster.toml --only lock,design,bench` (195bd57) |
| Mutants | sign-off's bars (85% of all) | 86.7% (26 of 30), control 90% (18 of 20), PASS | `signoff run ... --only mutants -j 4` (195bd57) |
| Coverage | 90% of lines and branches | top 99.93% and 99.55%, tile 100% and 100% | `signoff run ... --only coverage` (195bd57, tile 5da8e4b) |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (195bd57) |
| Scan shift | every chain shifts | tile 6 chains, top 18 + 60 tile chains, PASS | `make scan-shift-tile`, `make scan-shift-top` (placed, 18-chain top) |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (31,029 at 68bade0) | `make tile-synth` |
| Top cells | 51,000 bar (1.5 x 34,000) | 63,021 at TILES = 10 (open) | `make top-yosys` (3d89fa8) |
| Tile setup at SS, routed | 0 or more | +31.9 ps | `signoff run signoff/proj_tile.toml --record` (68bade0) |
| Tile hold at FF, routed | 0 or more | +1.8 ps | same run |
| Tile slew | 0.32 ns | 13 pins over, worst 0.3259 ns (open) | same run |
| Tile DRC | no class beyond a stock block's | 0 violations | same run |
| Tile IR drop | 1.0% (tile's share) | 0.148% | same run |
| Tile utilization | 58% | 57.4% placed, 62.8% routed (open) | `make check-tile` |
| Weight pipeline stage slack | spread 110 ps or less | 122.3 ps (open) | `make stage-slack` (`runs/tile_stage_slack.rst`) |
| SLVT share | 28% or less | tile 11.3% routed, top 7.9% placed | `make check-tile`, `make check-top PLACED=1` |
| Top setup at SS after the clock tree | 0 or more | -159.5 ps (open) | `make top-cts` (`runs/top_clock_tree.rst`) |
| Top routing, GDS, sign-off | SIGNOFF PASS | global routing not converged (open) | `make top-final` |
| Top IR drop | 2.0% (top's share) | not measured | open |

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
| `make top-final` | the top through clock tree, routing and GDS (global routing has not yet converged) |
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
