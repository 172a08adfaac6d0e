# Gyulani-XBAR

Gyulani-XBAR is the eight-port cut-through buffered crossbar of a low-latency
trading switch, in ASAP7 at 1.0 GHz. Each port takes one 64-bit AXI4-Stream
ingress and drives one egress, one flit per cycle. A flit that finds its
output idle cuts through in six cycles; one that loses arbitration waits in a
crosspoint buffer at its output, one buffer per source, so each source's
order holds. The block is eight hardened port tiles (`xbar_tile`) in two rows
either side of a spine (`xbar_top`) that holds the row-bus repeaters, the
counters, the AXI4-Lite configuration and the tiles' root clock gates.

![xbar_top placed: two rows of four tiles around the spine, lower row mirrored](doc/img/xbar_top_placed.png)

## Status

`xbar_tile` is routed and passes the whole sign-off (`SIGNOFF PASS`, run
006d). The top is placed with scan and its clock tree and routing are under
way, so the block as a whole is **not signed off**. The RTL is not frozen
yet. Figures come from the runs named, made with the scripts of commit
`@COMMIT@`.

| target | limit | measured | where | state |
|---|---|---|---|---|
| setup and hold, `func` and `shift`, SS and FF, 5% OCV | met | tile: setup +43.3 ps, hold +8.3 ps, worst over both modes and all corners, extracted; top: +18.7 ps setup at SS after global placement | tile sign-off (run 006d); top run 005b | tile met; top open |
| bypass latency | at most 7 cycles | 6 cycles | testbench `latency` run | met on the RTL |
| throughput, distinct outputs | 512 Gb/s | 512 Gb/s, also at depth 4 | testbench `permutation` run | met on the RTL |
| SLVT share | at most 32% | tile 0.23%, block 0.46% (placed top) | SLVT check | met so far; top not final |
| idle power | at most 18% of full load | not measured yet | | open |
| partial-load power | at most 35% of full load | not measured yet | | open |
| static IR drop at 1.25 x full load | 3% (0.6% tile, 1.8% top, at full load) | tile 0.53% at full load | tile sign-off | tile met; top open |
| tile size | about 23,000 placed instances | 16,427 placed (11,342 cells synthesized), depth 8 | tile sign-off | below plan; depth 8 is the nearest |
| top size | about 11,000 own cells | 8,790 synthesized, 19,289 placed with port and repair buffers | run 005b | |

The crosspoint depth is 8, the largest allowed, because every depth from 4 to
8 synthesizes well below the planned tile size (run record "First synthesis
cell counts").

## Building and testing

The sign-off command `signoff` is installed on the build machine and is the
project's sign-off; the limits it holds each level to are in `signoff/`.
The synthesis, layout, simulation and equivalence tools are named, with their
versions and the steps each runs, in [tools/README.rst](tools/README.rst).
Other tools: Verilator, OpenROAD, Python 3 with pytest, and rumur for the
protocol models.

The test command, which CI runs:

    make ci

It runs the sign-off's function checks (lock, design, testbench, mutants) at
both levels, the reference model against the RTL, the line-rate run at depth
4, the tile's flow through global placement with its floorplan check, the
equivalence of the placed tile netlist with the RTL, and the early sign-off
of the placed tile and of the synthesized top.

Other targets: `make bench` (the testbench in Verilator and in the
simulator), `make model` (protocol models), `make synth`, `make layout-tile`,
`make layout-top`, `make layout-pictures`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench of `xbar_top` |
| `model/` | reference model in Python, protocol models in Murphi |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in Tcl, floorplan check |
| `tools/` | tool invocations, synthesis script, make include |
| `designs/`, `signoff/` | sign-off configuration of each level |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tests/` | recorded stimuli and directed cases |
