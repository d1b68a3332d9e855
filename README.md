# Siddon projector cluster

A time-of-flight list-mode Siddon projector cluster for a PET
reconstruction accelerator, built on ASAP7 at 1.0667 GHz (937.5 ps).
Events stream in on a 128-bit AXI4-Stream; ten hardened projector tiles
(`proj_tile`) trace each line forward through a 32 x 32 x 16-voxel image
subset held in 16 image SRAMs, form the event's ratio, and trace it back
into 16 ratio SRAMs; the host unloads the ratio image on a second stream.
The top level is `proj_cluster`.

![placed cluster top of sources 573cd5a: ten tiles, 32 SRAMs, the crossing bus stages in the north strip at an eighth and seven eighths of the width](runs/proj_cluster_placed.png)

## Status

The design is **not signed off**: the tile is (SIGNOFF PASS), the top is
not. The RTL sources are those of commit `573cd5a`: a first voxel that lags
the line's entry point now steps once, so that no voxel takes kernel weight
from before the entry (design specification, section 5.5), and the tile's
weight sum is kept whole in synthesis. The tile was rebuilt and signed off
on them; the top was rebuilt on the new tile and a 3:2 outline only as far
as its repair at global routing. Rows name their run; `runs/runs.rst` lists
every run with its source hash.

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
  SS, hold +4.9 ps at FF, clock slew 21.334 ps at TT. Its four own checks
  and the scan shift of its 6 chains pass. The release bars were not run
  on it. Its survivors 21 (the step's `+ 1`) and 93 are caught by tests
  added to the bench later (commit `2be0db8`, verification section 6.2),
  whose tile mutant check gives 29 of 30 and 20 of 20; the tile's whole
  sign-off run has not been repeated with them.
- Top outline: 560.844 x 374.220 um (1.499:1, 209,879 um2 against the
  210,000 um2 ceiling) from a tile core aspect of 0.81, with the crossing
  bus stages at an eighth and seven eighths of the width; the floorplan
  check's window is 1.4 to 1.6 again and passes the placed top of
  `573cd5a` (`runs/own_checks.rst` section 4.1).
- Top on the current sources: built through its repair at global routing,
  not routed and not signed off (`runs/top_closure.rst` section 13.3).
  After the tree it read -37.6 ps setup at SS on placement parasitics and
  -94.0 ps on the global route; the repair (`make top-grt-repair`, flow of
  commit `eb25832`, which ends with a whole global route: no overflow) left
  -69.5 ps setup at SS on 176 endpoints and -6.7 ps hold, worst
  `m_axis_tready` into the unload and the image banks' return data into the
  tiles. Not nearly met, so not routed. A trial of the flow on the tile of `2a2ba26`, with
  the crossing bus stages still at a third and two thirds, ended that
  repair at -63.8 ps, all ten worst groups port paths (section 13.2).
- Top of record: the routed top of sources `833fcbb` and flow `b125014`
  (527.850 x 381.780 um, 1.383:1, outside the outline window), whose whole
  sign-off run gave SIGNOFF OPEN with 26 groups passed: setup -37.4 ps at
  SS, hold -15.7 ps at FF, port skew 56.4 ps, 65 slew pins at SS
  (`runs/top_closure.rst` section 12.6). Its rows in the table below are on
  those sources, and `signoff/pending` holds them. It predates the entry
  voxel step, so it is not the product's layout.
- Not yet done for release 1.0: the top routed and signed off on the
  current sources, `make signoff` end to end (its stages took about 7 h 50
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
| Bench on RTL | every run passes | 8 of 8, and 8 of 8 white-box runs | `signoff run signoff/proj_cluster.toml --only lock,design,bench,coverage,mutants` (CI dry run on ed06264); `make sim` (573cd5a) |
| Mutants | sign-off's bars (85% of all, 70% of control) | top: PASS, 26 of 30 (86.7%) and 18 of 20 (90%) by the design's own bench, which meets the release bar; tile: PASS, 29 of 30 (96.7%) and 20 of 20 | `signoff run signoff/proj_cluster.toml --only mutants -j 2` and the same for `proj_tile.toml` (2be0db8, verification section 6.2) |
| Coverage | 90% of lines and branches | top 99.9% and 99.6%, tile 100% and 100% | same runs |
| Four-state reset | no control output unknown | XCHECK PASS | `make reset-xcheck` (522131b) |
| Scan shift | every chain shifts | routed tile 6 chains (573cd5a); routed top of record 20 + 60 tile chains (833fcbb, flow b125014), PASS | `make scan-shift-tile`, `make scan-shift-top` on the 6_final databases |
| Protocol models | no error | 5.45 M and 2.23 M states, no error | `make model` |
| Tile cells (first synthesis) | 24,000 planned, 72,000 bar | 32,209 (32,021 at 573cd5a) | `make tile-synth` |
| Top cells | 120,000 | 62,931 at synthesis, TILES = 10 (573cd5a); 58,385 in sign-off's count of the top of record, buffers and ties aside, PASS | `make top-yosys`; the top of record's sign-off run (833fcbb, flow b125014) |
| Top outline | rectangle about 3:2 (1.4 to 1.6), long west to east; 210,000 um2 | 560.844 x 374.220 um, 1.499:1, 209,879 um2, PASS on the placed top (573cd5a); the top of record is 527.850 x 381.780 um, 1.383:1 (outside) | `make top-check` (573cd5a, flow dcb1b7f) |
| Top setup at SS, current sources (not routed) | 0 or more | -37.6 ps after the tree (placement parasitics), -94.0 ps at global route, -69.5 ps after the repair at global routing (176 endpoints; hold -6.7 ps), no overflow (open) | `make top-grt-repair` (573cd5a, flow eb25832, `runs/top_closure.rst` section 13.3) |
| Tile setup at SS, routed | 0 or more | +23.7 ps | `signoff run signoff/proj_tile.toml --record`, SIGNOFF PASS (573cd5a, flow 185f3d6, `runs/tile_signoff.rst` section 9.2) |
| Tile hold at FF, routed | 0 or more | +4.9 ps | same run |
| Tile slew | 0.32 ns; clock 60 ps at TT | 0 pins over (electrical PASS, worst 0.285 ns at SS); clock slew 21.334 ps at TT | same run |
| Tile DRC | no class beyond a stock block's | PASS | same run |
| Tile IR drop | 0.5% (tile's share) | 0.177% on the worse rail | same run |
| Tile utilization | 58% within three points | 60.2% routed, 55.4% placed, PASS | `make check-tile`, `make flow-tile` (573cd5a) |
| Weight pipeline stage slack | spread 110 ps or less | 106.5 ps routed, PASS | `make stage-slack` (573cd5a) |
| Setup slack by unit and stage | table, no limit | tile worst +35.4 ps (axis setup); top worst -69.8 ps (read queues' offer), not yet generated again on the top of flow b125014 | `make unit-slack-tile`, `make unit-slack-top` on the routed databases (833fcbb, top flow 3aceb74, `runs/unit_slack_tile.rst`, `runs/unit_slack_top.rst`) |
| SLVT share | 28% or less | tile 16.3% routed (573cd5a), top of record 7.2% routed (833fcbb, flow b125014) | `make check-tile`, `make check-top` |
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
