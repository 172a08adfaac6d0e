# Gyulani-XBAR

Gyulani-XBAR is the eight-port cut-through buffered crossbar of a low-latency
trading switch, in ASAP7 at 1.0 GHz. Each port takes one 64-bit AXI4-Stream
ingress and drives one egress, one flit per cycle. A flit that finds its
output idle cuts through in six cycles; one that loses arbitration waits in a
crosspoint buffer at its output, one buffer per source, so each source's
order holds. The block is eight hardened port tiles (`xbar_tile`) in two rows
either side of a spine (`xbar_top`) that holds the row-bus repeaters, the
counters, the AXI4-Lite configuration and the tiles' root clock gates.

![xbar_top routed: two rows of four tiles around the spine, lower row mirrored](doc/img/xbar_top_routed.png)

## Status

Both levels are routed to GDS. `xbar_tile` passes the whole sign-off
(`SIGNOFF PASS`, run 007). `xbar_top` passes 28 checks of its whole
sign-off (run 012) and ends `SIGNOFF OPEN` on one item: the placement
check stops inside OpenROAD on this top and gives no verdict. That item
stands in `signoff/pending` as a fault of the command, with the project's
stand-in. The block is therefore **not signed off**. The project's own
checks (scan shift, four-state reset, SLVT share, power ratios, IR drop and
flat timing) all pass on the final layouts. The RTL is frozen at commit
`59f02f7`, with the outline below; the freeze was declared at commit
`f48a68f`. Figures come from the runs named; run 012 was made with the
scripts of commit `a685608`.

| target | limit | measured | where | state |
|---|---|---|---|---|
| setup and hold, `func` and `shift`, SS and FF, 5% OCV | met | tile: setup +41.9 ps, hold +8.9 ps; top: setup +49.0 ps, hold +14.4 ps; flat across the hierarchy: setup +36.9 ps, hold +10.0 ps | sign-off of each level (runs 007, 012); flat timing (run 012) | met |
| bypass latency | at most 7 cycles | 6 cycles | testbench `latency` run, RTL and netlists | met |
| throughput, distinct outputs | 512 Gb/s | 512 Gb/s, also at depth 4 | testbench `permutation` run | met |
| SLVT share | at most 32% | tile 0.41%, top 17.59%, whole block 3.12% | SLVT check, final layouts (run 012) | met |
| idle power | at most 18% of full load | 7.1% (2.87 of 40.34 mW) | power check, TT, routed netlists (run 012) | met |
| partial-load power | at most 35% of full load | 28.5% (11.51 of 40.34 mW) | power check (run 012) | met |
| static IR drop at 1.25 x full load | 3% (0.75% tile, 2.25% top) | VDD 0.585% + 1.424% = 2.01%, VSS 0.574% + 1.296% = 1.87% | IR-drop check (run 012); sign-off at full load: tile 0.38%, top 1.30% | met |
| tile size | about 23,000 placed instances | 16,628 placed (11,342 cells synthesized), depth 8 | run 007 | below plan; depth 8 is the nearest |
| top size | about 11,000 own cells | 9,332 synthesized, 24,826 placed with port, hold and repair buffers | run 012 | |

The crosspoint depth is 8, the largest allowed, because every depth from 4 to
8 synthesizes well below the planned tile size (run record "First synthesis
cell counts").

| level | die | core |
|---|---|---|
| `xbar_tile` | 90.72 x 61.02 um | 89.64 x 59.94 um |
| `xbar_top` | 387.072 x 155.52 um | 385.992 x 154.44 um |

## Open items and known weaknesses

The pending list (`signoff/pending`) holds one item of the top's sign-off,
a fault of the command rather than of the design: `placement`, item
`legal`. OpenROAD's `check_placement`, as the command runs it, stops with a
vector range error and no verdict. The top has rows only in the spine and
the edge strips, and the command fails on rows that do not cover every
height of the core: in a scratch copy with one row a single site wide at
each missing height, the same command found no violation. The flow's own
`check_placement` on the final database stands in.

The routing check's rule pass, pending until run 011 because it did not
finish in 90 minutes, now passes. The tile's abstract view had kept every
tile shape as an obstruction; it now blocks M1 to M5 whole inside a 1 um
margin (run record "Top with a coarse tile abstract").

Known weaknesses:

- Mutant survivors. Three that the sign-off's mutant runs left alive
  cannot be told apart from the design by any test, because the four-cycle
  minimum idle threshold or the reset length hides them: the tile's idle
  status without its E0 term (`xbar_tile.sv`, line 165) and the egress idle
  flag without its counter event (`xbar_egress.sv`, line 109), since a flit
  in E0 or an event was in the repeater or in the skid the cycle before and
  restarts the idle count, and a credit pulse register without its reset
  (`xbar_xpbuf.sv`, line 89), which loads 0 from the idle arbiter within a
  cycle of any reset. A fourth, the I0 load enable without its empty term
  (`xbar_ingress.sv`, line 86), survived the tile's run 007 and led to the
  exact intake count in the testbench's credit audit. The testbench on a
  copy of the RTL with that one line changed now fails, and the RTL passes.
- The design's assertions are checked from the end of the first reset. A
  netlist simulation starts its flops at random, and the tiles, which run as
  RTL there, would see that state before the reset reaches them.
- The SLVT cells of the top (18% of its own cells) are almost all repair
  buffers added on the global and detailed routes. The share is within the
  limit, and no Vt swap by slack has been tried to lower it.

## Building and testing

The sign-off command `signoff` is installed on the build machine and is the
project's sign-off; the limits it holds each level to are in `signoff/`.
The synthesis, layout, simulation and equivalence tools are named, with their
versions and the steps each runs, in [tools/README.rst](tools/README.rst).
Other tools: Verilator, OpenROAD, KLayout and its Python module (for the
IR-drop maps), Python 3 with pytest, and rumur for the protocol models.

The test command, which CI runs:

    make ci

It runs the sign-off's function checks (lock, design, testbench, coverage,
mutants) at both levels, the reference model against the RTL, the line-rate
run at depth 4, the tile's flow through global placement with its floorplan
check, the equivalence of the placed tile netlist with the RTL, and the early
sign-off of the placed tile and of the synthesized top.

`make signoff` builds every level from a clean checkout to GDS, runs the
whole sign-off of the tile and then of the top, and runs the project's own
checks. It takes a few hours of machine time and runs outside CI.

Other targets: `make bench` (the testbench in Verilator and in the
simulator), `make model` (protocol models), `make synth`, `make layout-tile`,
`make layout-top`, `make layout-pictures`, `make checks`, `make power`,
`make ir-drop`, `make ir-maps`, `make flat-timing`, `make handoff`.

## Hand-off views

`make handoff` collects the views of both levels from their final databases
(`9_eco`) into `build/handoff/`, and runs after `make signoff`. The database,
DEF, GDS and netlist are copies of the final stage, and the LEF and Liberty
of the abstract views. The SPEF is extracted afresh, and the SDC is written
from the final database for each mode and corner, with every port delay as
a plain number, so that it reads without the sign-off installation. The
integration notes, section Which view to use, describe the views.

Before the manifest is written, each level is read back alone (netlist, the
kit's Liberty, the tile's hand-off Liberty for the top, SPEF and SDC) and
timed in both modes at SS and FF, one session each. A read that names a
missing object, an error, an unconstrained endpoint or any other gap that
`check_setup` reports, and a negative slack all fail the target.
`make handoff-bad-inputs` shows it failing on a late output delay removed
and on a misspelt port.

| view | built by | file |
|---|---|---|
| database, DEF, GDS, netlist | `make handoff` | `build/handoff/LEVEL/LEVEL.odb`, `.def`, `.gds`, `.v` |
| abstract LEF, Liberty (SS, TT, FF) | `make handoff` | `build/handoff/LEVEL/LEVEL.lef`, `LEVEL_CORNER.lib` |
| SPEF (SS, TT, FF) | `make handoff` | `build/handoff/LEVEL/LEVEL_CORNER.spef` |
| SDC, each mode and corner | `make handoff` | `build/handoff/LEVEL/LEVEL_MODE_CORNER.sdc` |
| checksums, stage and commit of each file | `make handoff` | `build/handoff/manifest.tsv` |
| worst slack of the read-back | `make handoff` | `build/handoff/readback.txt` |
| power reports by workload, level and cell group | `make power` | `build/power/block_9_eco/report/` |
| IR-drop maps and their worst spots | `make ir-maps` | `build/power/ir_9_eco/maps/` |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench of `xbar_top` |
| `model/` | reference model in Python, protocol models in Murphi |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages in Tcl, floorplan check |
| `checks/` | the project's own checks |
| `tools/` | tool invocations, synthesis script, make include |
| `designs/`, `signoff/` | sign-off configuration of each level, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tests/` | recorded stimuli and directed cases |
