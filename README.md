# Abovyan-MPE

Abovyan-MPE is the graph message-passing tile of a wafer-scale GNN processor. Each cycle it takes one edge
message from its mesh router (a destination node, a BF16 edge coefficient and 16 BF16 neighbor features),
scales the features by the coefficient, and accumulates them in FP32 per destination node. When a node has
received all of its edges, the tile runs the node update (a 16x16 BF16 matrix-vector product with ReLU) and
sends the result back to the router. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, in two
levels: four copies of the aggregation partition `mpe_agg` (four 256x128 accumulator banks each) and the top
`mpe_tile` (ingress, edge counting, read-back, node update, egress and the register port, with four 128x64
count register files and one 128x64 weight RAM).

![Placed tile](doc/layout.png)

The tile after placement (run "third placement, mpe_tile" in `runs/index.rst`, 316.8 x 316.8 um): the four
partitions are the dark squares, with the four count register files (west) and the weight RAM (east) in the
north strip. Colored cells are the top's units: update engine purple, ingress pink, ready queue blue, egress
orange, broadcast green, read-back red, counting brown, register block cyan and olive; the picture is drawn
by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`.

## Targets and results

Bench, mutant and coverage figures come from commit 600f447 (the RTL and bench have changed only in a
comment since). The placement figures come from the runs named in `runs/index.rst`, whose RTL is that of
commit 600f447. The SRAM views are abstract and typical-only,
so every figure that rests on them is an estimate.

| target (from the specification) | limit | measured | where it comes from |
|---|---|---|---|
| edge messages on evenly spread destinations | 1000 per 1,000 cycles | 1000.0, no link stall in 7,552 messages | bench run `workload` |
| node updates | one per 64 cycles | 64.00 | bench run `updates` |
| partition input to accumulator write | at most 8 cycles | 7 cycles | RTL stages P0 to P6 |
| read-back, top request to data at the top | at most 7 cycles | 5 cycles | RTL, checked by an assertion in every run |
| setup at SS, placed partition (trial netlist) | WNS no worse than -55 ps | +17.9 ps, TNS 0 | third placement, mpe_agg (LVT logic) |
| setup at SS, placed top (trial netlist) | WNS no worse than -55 ps | +10.8 ps, TNS 0 | third placement, mpe_tile (LVT logic) |
| hold at FF, placed, ideal clocks | no negative slack | partition -0.5 ps (31 bank inputs); top -13.5 ps (82 SRAM inputs) | third placements |
| partition utilization | 52% | 51% at placement | floorplan check |
| tile outline | square | 316.8 x 316.8 um | top floorplan |
| scan chains | at most 1,000 flops, one clock each | partition 4 x 788-789; top 8 x 831-832 (clk), 1 x 127 (reg_clk) | scan stitch report |
| mutants | 26 of 30 and 14 of 20 | both levels pass | `signoff run --only mutants` |
| coverage | 90% of lines and branches | above 99% on both levels | `signoff run --only coverage` |
| constraints (sdc, constrained, exceptions) | clean | pass on both levels | `signoff run --early` |
| setup and hold at every corner with parasitics, 5% OCV | no negative slack | not measured: no level is routed | |
| insertion delay, skew, latency budgets | 595 ps, 100 ps, 30 ps | not measured: no clock tree yet | |
| hold buffers, SLVT share | under 10%, at most 25% | not measured: no hold repair yet; no SLVT cell is used | |
| static IR drop | 0.8% partition, 2.2% top | not measured | |
| DRC and LVS | clean | not measured | |

## What is closed and what is open

Nothing is signed off: no `signoff run` at either level has given SIGNOFF PASS, and the whole runs fail on
every check that reads a routed database, since neither level is routed yet. `signoff/pending` lists each
open item with its reason.

Closed at this stage:

- The RTL of both levels, the bit-exact reference model, and the bench with twelve runs, all passing on RTL
  and on the partition's synthesized netlist from random starts; both throughput goals are met.
- Mutant and coverage bars on both levels; both Murphi models pass (`make model`).
- Setup at SS after placement at both levels, within the trial target (-55 ps).
- Constraints of both modes at both levels pass the early sign-off checks; the floorplan and scan target
  check passes on both placed levels and fails on the deliberately bad case in `tests/cases/`. Its supply
  check (every supply pin on a supply net of its kind) failed on a placed partition of the earlier flow,
  which tied no supply after the power grid (6,508 pins), and the scan stitch now ties them.

Open:

- Hold at the placed levels with ideal clocks (SRAM inputs, against the macros' 50 ps hold): the hold repair
  after the clock tree has not run yet.
- Clock tree, routing, hand-off views, IR drop, DRC and LVS: not started. `make signoff` is not written yet.
- The plan's floorplan section still derives the 144 x 122 um partition of the first plan; the flow uses
  150.768 x 129.6 um, from the first synthesis.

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
    make flow-agg-N     the partition flow up to ORFS step N (for example 3_place)
    make flow-tile-N    the same for the top
