# Abovyan-MPE

Abovyan-MPE is the graph message-passing tile of a wafer-scale GNN processor. Each cycle it takes one edge
message from its mesh router (a destination node, a BF16 edge coefficient and 16 BF16 neighbor features),
scales the features by the coefficient, and accumulates them in FP32 per destination node. When a node has
received all of its edges, the tile runs the node update (a 16x16 BF16 matrix-vector product with ReLU) and
sends the result back to the router. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, in two
levels: four copies of the aggregation partition `mpe_agg` (four 256x128 accumulator banks each) and the top
`mpe_tile` (ingress, edge counting, read-back, node update, egress and the register port, with four 128x64
count register files and one 128x64 weight RAM).

![Routed tile](doc/layout.png)

The routed tile of the third pass with its supply grid rebuilt (run "fourth pass, mpe_tile, variant grid" in
`runs/index.rst`, 316.8 x 316.8 um):
the four partitions are the dark squares, with the four count register files (west) and the weight RAM
(east) in the north strip. Colored cells are the top's units: update engine purple, ingress pink, ready
queue blue, egress orange, broadcast green, counting red, read-back brown, register block cyan and
register port olive; the picture is drawn by `make picture` (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`) from the top's final database.

## Targets and results

The RTL is frozen at commit fe59803 (`doc/plan.rst`, RTL freeze). Bench, mutant and coverage figures come
from commit 600f447, whose RTL differs from the frozen one only in a comment, and were measured again by
both sign-off runs below. The layout figures come from the fourth pass (`runs/fourth-pass.rst`): the
routed levels of the third pass (built from synthesis with the flow of commit 2ba732e,
`runs/third-pass.rst`) with their supply grids rebuilt by the grid stage of commit cd942e9 (variant
grid at both levels, the hand-off variants), read whole by `signoff run signoff/mpe_agg.toml` and
`signoff run signoff/mpe_tile.toml` and by the own checks. The SRAM views are abstract and typical-only,
so every figure that rests on them is an estimate.

| target (from the specification) | limit | measured | where it comes from |
|---|---|---|---|
| edge messages on evenly spread destinations | 1000 per 1,000 cycles | 1000.0, no link stall in 7,552 messages | bench run `workload` |
| node updates | one per 64 cycles | 64.00 | bench run `updates` |
| partition input to accumulator write | at most 8 cycles | 7 cycles | RTL stages P0 to P6 |
| read-back, top request to data at the top | at most 7 cycles | 5 cycles | RTL, checked by an assertion in every run |
| setup and hold, routed partition, every corner and mode, 5% OCV | no negative slack | setup +31.0 ps (SS), hold +8.7 ps | sign-off `slack`, partition |
| setup and hold, routed top, every corner and mode | no negative slack | setup met (+25.4 ps); hold -13.2 ps (SS, 2 endpoints), -48.2 ps (FF, 188 endpoints) | sign-off `slack`, top |
| flat tile, setup at SS, hold at SS and FF, both modes | no negative slack | setup +25.37 ps; hold -12.57 ps (SS), -44.09 ps (FF, 341 endpoints) | `make flat-timing` |
| insertion delay, skew, latency budgets (flat tile) | 595 ps, 100 ps, 30 ps | 578.3 ps; 172.1 ps (SS), 136.9 ps (FF); partition pins within 11 ps, register file 3 45.5 ps early | `make clock-checks` |
| partition utilization | 52% | 53.6% | `make check-layout-agg` |
| tile outline | square | 316.832 x 316.832 um | `doc/plan.rst`, Floorplan; `make check-layout-tile` |
| static IR drop | 0.8% partition, 2.2% top | partition passes; top 3.25% (VSS), 3.77% (VDD), was 8.94% and 10.39%; estimates | sign-off `ir` |
| power, workload | none | partition 26.8 mW, tile 145.1 mW (estimates) | sign-off `power` |
| hold buffers | under 10% of cell area | partition 7.43%, top 5.74% | `make check-layout-agg`, `make check-layout-tile` |
| SLVT share | at most 25% | 0% at both levels | `make check-layout-agg`, `make check-layout-tile` |
| reserved M6 tracks | one in three free | partition: no wire on them | `make check-layout-agg` |
| DRC, LVS, routing | clean | both levels clean (DRC on 42 of 208 and 205 of 1,024 sampled windows) | sign-off `drc`, `lvs`, `routing` |
| slew | 320 ps data, 60 ps clock at TT | partition 341 ps on one 113-pin net, clock 71.8 ps on 17 pins; top 825 ps, 116 pins | sign-off `electrical`, `clocks` |
| scan chains | at most 1,000 flops, one clock each | 25 chains, 19,379 scan flops, all shift through the routed tile (variant grid) | `make scan-shift` |
| mutants | 26 of 30 and 14 of 20 | both levels pass | sign-off `mutants` |
| coverage | 90% of lines and branches | above 99% on both levels | sign-off `coverage` |
| four-state run after reset | no unknown control output | pass | `make xcheck` |

## What is closed and what is open

Nothing is signed off: neither level has given SIGNOFF PASS. On the hand-off variants (grid), the
partition's run ended SIGNOFF OPEN with `electrical` and `clocks` open, and the top's SIGNOFF OPEN with
`ir`, `slack`, `clocks`, `electrical` and `levels` open; `signoff/pending` lists each open item with its figure.

The fourth pass did not build the levels again: the third pass's routed levels were still on the
machine, and the ECO and grid stages ran on them by hand (`runs/fourth-pass.rst`). `make signoff`, which
rebuilds every level from a clean checkout and then runs the same checks, has not run end to end.

Closed:

- The RTL of both levels, the bit-exact reference model and the bench (twelve runs), passing on RTL and on
  the final netlists of both levels (`gatesim`); both throughput goals; mutant and coverage bars; both
  Murphi models.
- The partition routed to GDS from the flow alone: every sign-off check but `electrical` and `clocks`
  passes, among them `rtl`, `equiv`, slack at every corner and mode, parasitics, DRC, LVS, routing,
  grid, IR drop and power.
- The top routed to GDS: setup met at every corner and mode; `drc` (the M5 bend markers came from the
  partition's strap vias, now placed only where the strap encloses them), `lvs`, `macros`, `rtl`,
  `equiv`, placement, grid, routing, parasitics, crossings, constraints, power, gate-level simulation,
  bench, coverage and mutants pass.
- The clock tree's insertion delay (578.3 ps against 595 ps) and the partition pins' budgets (within
  11 ps) in flat timing; the budget now places the partition's flops about the target (the mid-point
  of its view's clock tree paths).
- Own checks on the routed levels: layout checks of both levels (hold-buffer area, SLVT share,
  utilization, channels, outline, pin windows, clock pins, reserved M6 tracks, layers) and the
  floorplan checks of both placed levels, the scan shift through all 25 chains of the routed tile, and
  the four-state run. Each own check fails on its bad input in `tests/cases/`.

Open, largest first:

- Top hold: -48.2 ps at FF on 188 endpoints (-13.2 ps at SS on 2), worst from `scan_in[21]` into a
  read-back register's scan input, most from `u_agg3/rb_data` into read-back registers whose clock comes
  late behind a long-wire buffer; flat timing reads -44.09 ps at FF on 341. The top's ECO stage
  repaired them (601 endpoints) on the extracted parasitics, but its route stopped on a pin without
  access point (DRT-1231) in its third pass, after 1 h 30 min, and a retry routes everything again.
- Top data slew: 116 pins over 320 ps at SS, worst 825 ps on the `test_mode` port net (unbuffered; the
  tree stage now lifts its case analysis, not yet run), then long wires between repair buffers. The ECO
  stage's design repair on the extracted parasitics put 108 buffers on 139 nets, with the same route.
- Clock skew over the flat tile: 172.1 ps at SS and 136.9 ps at FF against 100 ps, the spread of the
  top's clock leaves (396 to 576 ps at SS, the late ones behind long-wire buffers on clock nets), on top
  of the partition's own 71 ps; port skew 99.5 ps at SS against 55.6 ps; register file 3 is 45.5 ps
  early. A clock balance on the routed parasitics (`flow/clock_balance.tcl`) brought the leaves to
  411 to 497 ps in a trial but cost 18 ps of setup on lane 3's adder, and is held back.
- Top IR drop: 3.25% on VSS and 3.77% on VDD against 2.2% (8.94% and 10.39% on the third pass, before
  the M8/M9 mesh was widened), worst at the count register files in the strip's north-west corner (26.4
  mV), then at the partitions' supply nodes (up to 19.4 mV). Denser M7 straps are the next step, and
  they need the top routed again.
- Partition slew: one 113-pin read-back select net at 341 ps (limit 320) and two clock leaves of lane 0's
  adder at 71.8 ps at TT (limit 60). The partition's ECO stage worked on both before routing (design
  repair on the nets over its margin, the clock leaves sized and twinned; not measured after routing),
  but its incremental route did not converge (1,265 markers after seven passes, two DRT-1231 retries)
  and was stopped.
- The ECO stage's route: on both levels it costs about a full route, and DRT-1231 makes it start again.
- Mutant survivors: 2 in the partition and 5 at the top in the third pass's runs, each traced through the
  RTL as unobservable at the tile's ports (`runs/second-pass.rst`, Bench, and `runs/third-pass.rst`,
  Mutants); that is an analysis, not a proof, and none has a test that kills it.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level bench `mpe_tile_tb`, its vector generator and the generated vectors |
| `model/` | bit-exact Python reference model and the two Murphi models |
| `constraints/` | SDC of each level, both modes (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level |
| `scripts/` | scan insertion and stitching, floorplan and scan target check, CI steps |
| `signoff/` | sign-off configuration of each level, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog, Python 3 with docutils, and rumur for the Murphi models (Debian package `rumur`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock comparison, the model's self-test, the document build, the bench, coverage and mutants on
both levels through `signoff run --only`, the partition flow through global placement with the floorplan, scan, macro and
supply check, and `signoff run --early` on both levels. It takes about 40 minutes on 15 cores.

Other targets:

    make bench          every bench run in Verilator, with the FIGURE lines
    make vectors        regenerate the bench vectors from the reference model
    make model          run both Murphi models (outside CI)
    make flow-agg-N     the partition flow up to ORFS step N (for example place, cts, finish)
    make flow-tile-N    the same for the top
    make flow-agg-eco   the ECO stage on the routed partition (variant eco): design and hold repair, and
                        slew mended by sizing and twin drivers, on its extracted parasitics, the supply grid
                        rebuilt, and an incremental route; not part of make signoff (its route did not finish)
    make flow-tile-eco  the same on the routed top, with setup sizing, against the partition's hand-off views
    make flow-agg-grid, make flow-tile-grid   the ECO stage's supply-grid rebuild alone (variant grid, the
                        hand-off variant), which routes nothing
    make flow-agg-views the partition's abstract and Liberty views, one session a corner
    make signoff        both levels to GDS from a clean checkout, the sign-off command on both, and the
                        own checks (several hours); SIGNOFF_REBUILD=0 judges the build that is there
    make handoff        GDS, netlist, SPEF, SDC and database of both levels' hand-off variants
                        (AGG_VARIANT, TILE_VARIANT: grid), with the partition's LEF and Liberty, in build/handoff

Own checks, each with a `-bad` target that passes only when the check fails on a spoiled input:

    make flat-timing    flat tile in OpenSTA, setup at SS and hold at SS and FF in both modes
    make clock-checks   insertion delay, skew and clock-pin budgets in flat timing
    make check-layout-agg, make check-layout-tile   hold-buffer area, SLVT share, utilization,
                        channels, outline, pin windows, reserved M6 tracks, layer use
    make check-floorplan-agg, make check-floorplan-tile   floorplan, macro, supply and scan targets
    make scan-shift     a pattern through all 25 chains of the final tile netlist in Icarus
    make xcheck         four-state Icarus run: no control output unknown after reset
    make flow-grid-bad  the grid stage's own check (nothing up to M7 added or moved) stops on a partition
                        grid script whose M5 straps are 0.2 um off
