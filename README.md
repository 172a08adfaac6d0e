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

## Targets

Measured by the release run of release 1.1 (run 018): `make signoff` from
a fresh clone of commit `9d2a284` with `build/` on an empty folder (run
record "Release 1.1"). The RTL is frozen at commit `59f02f7`, with the
outline below. Release 1.0's figures (run 015) stand beside them.

| target | limit | measured (release 1.1) | release 1.0 | where | state |
|---|---|---|---|---|---|
| setup and hold, `func` and `shift`, SS and FF, 5% OCV | met | tile: setup +61.2 ps, hold +8.4 ps; top: setup +86.6 ps, hold +9.5 ps; flat across the hierarchy: setup +80.2 ps, hold +1.6 ps | tile: +41.9 / +8.9 ps; top: +72.9 / +10.0 ps; flat: +39.7 / +10.0 ps | sign-off of each level; flat timing | met (flat hold below release 1.0) |
| bypass latency | at most 7 cycles | 6 cycles | 6 cycles | testbench `latency` run, RTL and netlists | met |
| throughput, distinct outputs | 512 Gb/s | 512 Gb/s, also at depth 4 | 512 Gb/s | testbench `permutation` run | met |
| SLVT share | at most 32% | tile 0.17%, top 8.92%, whole block 1.21% | tile 0.41%, top 6.49%, block 1.12% | SLVT check, final layouts | met |
| idle power | at most 18% of full load | 7.1% (2.80 of 39.22 mW) | 7.1% | power check, TT, routed netlists | met |
| partial-load power | at most 35% of full load | 29.0% (11.39 of 39.22 mW) | 28.9% | power check | met |
| static IR drop at 1.25 x full load | 3% (0.75% tile, 2.25% top) | VDD 0.616% + 1.734% = 2.35%, VSS 0.581% + 1.457% = 2.04% | VDD 1.75%, VSS 1.80% | IR-drop check; sign-off at full load: tile 0.39%, top 1.28% | met |
| top global route | no overflowed gcell | 14, 34 and 34 gcells | 644, 763 and 763 | congestion reports of the first route, after repair and in the ECO stage | not met |
| die area | at most 5,536 um2 tile, 60,198 um2 top | 5,536 um2 (90.72 x 61.02 um), 60,197 um2 (387.072 x 155.52 um) | the same | sign-off goals | met |
| tile size | about 23,000 placed instances | 16,154 placed (11,342 cells synthesized), depth 8 | 16,628 | final tile | below plan; depth 8 is the nearest |
| top size | about 11,000 own cells | 9,332 synthesized, 17,489 placed with port, repair and hold buffers, besides 5,713 taps | 17,429 | cell account | |

The crosspoint depth is 8, the largest allowed, because every depth from 4 to
8 synthesizes well below the planned tile size (run record "First synthesis
cell counts").

| level | die | core |
|---|---|---|
| `xbar_tile` | 90.72 x 61.02 um | 89.64 x 59.94 um |
| `xbar_top` | 387.072 x 155.52 um | 385.992 x 154.44 um |

Power at TT on the routed netlists, with each tile's own activity from the
testbench runs, in mW (run 018; `build/power/block_9_eco/report/summary.txt`):

| run | tiles | top | block | internal | switching | leakage | clock tree | registers | logic | of full load |
|---|---|---|---|---|---|---|---|---|---|---|
| full load | 31.53 | 7.68 | 39.22 | 24.93 | 14.22 | 0.06 | 9.12 | 21.08 | 9.02 | 100% |
| partial (two ports at 25%) | 7.78 | 3.61 | 11.39 | 8.16 | 3.16 | 0.07 | 3.79 | 6.72 | 0.88 | 29.0% (limit 35%) |
| idle | 0.07 | 2.73 | 2.80 | 2.08 | 0.66 | 0.07 | 0.96 | 1.77 | 0.08 | 7.1% (limit 18%) |

## Hand-off views

`make handoff` collects the views of both levels from their final databases
(`9_eco`) into `build/handoff/`. The database, DEF, GDS and netlist are
copies of the final stage, and the LEF and Liberty of the abstract views.
The SPEF of each corner is a copy of the parasitics that the sign-off
extracted from the same database, so `make handoff` needs the output of
`make signoff` and stops with a message where it is missing or belongs to
another layout. The SDC is written from the final database for each mode
and corner, with every port delay as a plain number, so that it reads
without the sign-off installation. Each number counts the budget from the
reference register that the sign-off used for that clock, mode and corner,
on the side of its clock arrival that makes the check tighter. It is then
rounded outward to a whole picosecond and moved 1 ps further to its tight
side, and the resets' maximum delay comes down by 1 ps. This fixed margin
of 1 ps covers differences between timers, which left our read-back up to
0.56 ps looser than the sign-off with our timer's own reference registers
and up to 0.08 ps with the sign-off's (run 015). The integration notes,
sections Which view to use and Port budgets in the hand-off constraints,
describe the views.

Before the manifest is written, each level is read back alone (netlist, the
kit's Liberty, the tile's hand-off Liberty for the top, SPEF and SDC) and
timed in both modes at SS, TT and FF, one session each. A read that names a
missing object, an error, an unconstrained endpoint or any other gap that
`check_setup` reports, and a negative slack all fail the target.
`make handoff-bad-inputs` shows it failing on a late output delay removed
and on a misspelt port, and the constraints failing on sign-off timing
facts that name no reference register or one that the database lacks.

Each session also gives the worst setup and hold slack of every port group,
and the target compares them with the sign-off's own figures in both modes
at SS and FF. A group whose read-back slack is larger than the sign-off's,
or that has a figure on one side only, fails it (integration notes, section
Hand-off against sign-off). `make handoff-bad-budgets` shows the comparison
failing on the tile's `func` constraints at SS with every output delay moved
to its optimistic side and 2 ps beyond it, past the rounding and the
margin.

| view | built by | file |
|---|---|---|
| database, DEF, GDS, netlist | `make handoff` | `build/handoff/LEVEL/LEVEL.odb`, `.def`, `.gds`, `.v` |
| abstract LEF, Liberty (SS, TT, FF) | `make handoff` | `build/handoff/LEVEL/LEVEL.lef`, `LEVEL_CORNER.lib` |
| SPEF (SS, TT, FF), the sign-off's | `make signoff`, copied by `make handoff` | `build/handoff/LEVEL/LEVEL_CORNER.spef` |
| SDC, each mode and corner | `make handoff` | `build/handoff/LEVEL/LEVEL_MODE_CORNER.sdc` |
| checksums, stage and commit of each file | `make handoff` | `build/handoff/manifest.tsv` |
| worst slack of the read-back | `make handoff` | `build/handoff/readback.txt` |
| worst slack of each port group, read-back against sign-off | `make handoff` | `build/handoff/port_slack.tsv` |
| power reports by workload, level and cell group | `make power` | `build/power/block_9_eco/report/` |
| IR-drop maps and their worst spots | `make ir-maps` | `build/power/ir_9_eco/maps/` |

## Status

Both levels are signed off. Each release is the commit from which one
release run, from a fresh clone with `build/` on an empty folder, ran `make
signoff`, then `signoff run --release` at each level, then `make handoff`.

| release | commit | run record | verdicts | what changed |
|---|---|---|---|---|
| 1.0 | `74eb42a` | "Release 1.0" (run 015) | `SIGNOFF PASS` at both levels, also with `--release`; own checks and hand-off read-back pass | first release |
| 1.1 | `9d2a284` | "Release 1.1" (run 018) | `SIGNOFF PASS` at both levels, also with `--release`; own checks pass; hand-off read-back and its comparison with the sign-off pass | top grid by region, no load-free cells, hand-off budgets no looser than the sign-off's (run record "Top grid by region") |

Release 1.1 keeps the RTL of release 1.0 (frozen at `59f02f7`). The tile
was laid out again, because the scan stitch now removes the cells that it
leaves without a load, and the top was laid out on the new tile's views.
Release 1.0 still builds from its own commit: its layouts were rebuilt from
`74eb42a` during this work and gave run 015's routes and slack again.

## Open items and known weaknesses

No item is open: the pending list (`signoff/pending`) is empty. Known
weaknesses:

- Global-route overflow. The top's global routes still overflow a few tens
  of gcells: 14, 34 and 34 at the first route, after the repair at global
  route and in the ECO stage (run 018), against 644, 763 and 763 in release
  1.0. Detailed routing ends clean. They lie in the spine, half of them
  at x = 130 to 145 um, where about 750 east-west wires cross it against
  1,040 tracks,
  because the router takes every row bus along the spine and not over the
  tiles' bands. Three grid designs and a lower placement density did not
  reach zero (run record "Top grid by region").
- The spine's sparse supply stacks cost IR margin: the top drops 1.73% on
  VDD at 1.25 times full load by the project's check (1.17% in release
  1.0, limit 2.25%), and both levels together 2.35% (limit 3%).
- The tile's own global route overflowed 29 gcells in its E0 band in
  release 1.1, and 18 after repair (run 018). Two soft keep-outs of global
  placement in the band and a wider setup aim of the tile's ECO repair clear
  every route of the tile (trial 019tf, run record "Tile band overflow").
  That layout has passed only the sign-off's slack and electrical checks
  (setup +64.9 ps, hold +10.0 ps), and the top has not been laid out on it.
- The sign-off's DRC checks a sample of windows: 125 of the top's 624 and 36
  of the tile's 70. Further draws on earlier layouts found nothing, but chip
  DRC must cover the whole block.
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
- Flat timing across the hierarchy holds +1.6 ps of hold at FF (run 018),
  against +10.0 ps in release 1.0. The worst path runs from a stream input
  (`s_axis_tdata[343]`) into tile 5's ingress skid. The top's hold repair
  and sign-off see the tile through its Liberty model, where the same path
  holds +10.3 ps, and the tile laid out again reaches its registers about
  10 ps earlier at FF than release 1.0's did. Hold is met at both levels'
  sign-off (+8.4 and +9.5 ps) and in flat timing, but with less margin than
  release 1.0 had. A hold margin at the tiles' inputs that covers the
  model's 8.7 ps would mend it.
- The flow times the output ports on the tighter side of their reference
  register's clock arrival, as the hand-off constraints do, and the
  sign-off on the looser one, so the flow's output slack is about 30 to 60
  ps below the sign-off's. The hand-off's margin of 1 ps for differences
  between timers is a fixed figure, checked only between our timer and the
  sign-off's. The chip's own timer was not run on the views.
- The block is smaller than planned: 100,023 cells by the sign-off's count
  (buffers and ties aside) against about 195,000, because every crosspoint
  depth from 4 to 8 synthesizes well below the planned tile size.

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
whole sign-off of the tile and then of the top with their figures recorded
in `runs/signoff.csv`, and runs the project's own checks. It took 53
minutes on the build machine (run 018) and runs outside CI. `make handoff`
comes after it.

Other targets: `make bench` (the testbench in Verilator and in the
simulator), `make model` (protocol models), `make synth`, `make layout-tile`,
`make layout-top`, `make layout-pictures`, `make checks`, `make power`,
`make ir-drop`, `make ir-maps`, `make flat-timing`, `make handoff`.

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
| `runs/` | run table, run records and the scripts behind their measures |
| `tests/` | recorded stimuli and directed cases |
