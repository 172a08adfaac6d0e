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

Measured by the release run of release 1.0 (run 015): `make signoff` from
a fresh clone of commit `74eb42a`, with `build/` on an
empty folder (run record "Release 1.0"). Run 014, from a fresh clone of
commit `e2f5799`, had given the same verdicts and figures (run record
"Clean sign-off of both levels"). The RTL is frozen at commit `59f02f7`,
with the outline below.

| target | limit | measured | where | state |
|---|---|---|---|---|
| setup and hold, `func` and `shift`, SS and FF, 5% OCV | met | tile: setup +41.9 ps, hold +8.9 ps; top: setup +72.9 ps, hold +10.0 ps; flat across the hierarchy: setup +39.7 ps, hold +10.0 ps | sign-off of each level; flat timing | met |
| bypass latency | at most 7 cycles | 6 cycles | testbench `latency` run, RTL and netlists | met |
| throughput, distinct outputs | 512 Gb/s | 512 Gb/s, also at depth 4 | testbench `permutation` run | met |
| SLVT share | at most 32% | tile 0.41%, top 6.49%, whole block 1.12% | SLVT check, final layouts | met |
| idle power | at most 18% of full load | 7.1% (2.77 of 38.99 mW) | power check, TT, routed netlists | met |
| partial-load power | at most 35% of full load | 28.9% (11.28 of 38.99 mW) | power check | met |
| static IR drop at 1.25 x full load | 3% (0.75% tile, 2.25% top) | VDD 0.585% + 1.167% = 1.75%, VSS 0.574% + 1.224% = 1.80% | IR-drop check; sign-off at full load: tile 0.38%, top 1.28% | met |
| die area | at most 5,536 um2 tile, 60,198 um2 top | 5,536 um2 (90.72 x 61.02 um), 60,197 um2 (387.072 x 155.52 um) | sign-off goals | met |
| tile size | about 23,000 placed instances | 16,628 placed (11,342 cells synthesized), depth 8 | run 007, rebuilt bit for bit | below plan; depth 8 is the nearest |
| top size | about 11,000 own cells | 9,332 synthesized, 17,429 placed with port, repair and hold buffers, besides 5,713 taps | cell account | |

The crosspoint depth is 8, the largest allowed, because every depth from 4 to
8 synthesizes well below the planned tile size (run record "First synthesis
cell counts").

| level | die | core |
|---|---|---|
| `xbar_tile` | 90.72 x 61.02 um | 89.64 x 59.94 um |
| `xbar_top` | 387.072 x 155.52 um | 385.992 x 154.44 um |

Power at TT on the routed netlists, with each tile's own activity from the
testbench runs, in mW (run 014, and the same in the release run;
`build/power/block_9_eco/report/summary.txt`):

| run | tiles | top | block | internal | switching | leakage | clock tree | registers | logic | of full load |
|---|---|---|---|---|---|---|---|---|---|---|
| full load | 31.18 | 7.81 | 38.99 | 24.73 | 14.19 | 0.07 | 8.86 | 21.07 | 9.07 | 100% |
| partial (two ports at 25%) | 7.67 | 3.61 | 11.28 | 8.07 | 3.15 | 0.07 | 3.68 | 6.72 | 0.89 | 28.9% (limit 35%) |
| idle | 0.08 | 2.69 | 2.77 | 2.05 | 0.65 | 0.07 | 0.93 | 1.77 | 0.08 | 7.1% (limit 18%) |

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

Both levels are signed off. Run 014, one `make signoff` from a fresh clone
of commit `e2f5799`, gave `SIGNOFF PASS` for `xbar_tile` (27 checks passed)
and for `xbar_top` (29 checks passed), with the outline goals in force, and
the project's own checks passed: scan shift through all 32 chains,
four-state reset at RTL, synthesis and layout, SLVT share, power ratios, IR
drop and flat timing.

Release 1.0 is commit `74eb42a`. Its release run started
from a fresh clone of that commit with `build/` on an empty folder, and ran
`make signoff`, then `signoff run --release` at each level, then `make
handoff`. Every step passed: `SIGNOFF PASS` for `xbar_tile` (27 checks, 28
with `--release`) and for `xbar_top` (29 checks, 30 with `--release`), the
project's own checks, and the hand-off read-back at SS, TT and FF, with the
figures of run 014 (run record "Release 1.0").

## Open items and known weaknesses

No item is open: the pending list (`signoff/pending`) is empty. Known
weaknesses:

- Global-route overflow. The top's global route still finds 987 gcell edges
  over their adjusted capacity, and 1,087 after repair, though detailed
  routing ends clean. They lie in the spine under the M7 strap pairs, where
  the power grid's stacks from every rail take M4 and M6 tracks (run record
  "Top rows, repair cells and global-route overflow"). A trial grid with
  stacks only every few microns left 49 edges after a full global route,
  but dropped 2.5% on VDD in the lower edge strip, over the top's 1.8%
  share, and is not in the design (run record "Spine supply stacks and
  global-route overflow").
- The sign-off's DRC checks a sample of windows: 125 of the top's 624 and 36
  of the tile's 70. Further draws on earlier layouts, and one more on the
  release layouts (seed 4), found nothing, but chip DRC must cover the
  whole block.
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
- For an output budget, the layout tool takes the early arrival at its
  reference register and the sign-off the late one, so the flow times the
  output ports about 30 ps tighter than the sign-off does (top in run 014:
  +47.5 ps in the flow, +72.9 ps at sign-off). The hand-off SDC writes each
  budget on the side that makes its check tighter, from the sign-off's own
  reference register, with the 1 ps margin, and the hand-off ships the
  sign-off's own parasitics. In a read-back of the release 1.0 databases
  (run 015), every output group is 19.8 to 59.4 ps tighter than at
  sign-off, mostly by the reference register's early-to-late spread (33.4
  ps on the tile at SS), and every timed input row is at least 0.92 ps
  tighter. The margin is a fixed figure, checked only between our timer
  and the sign-off's. The chip's own timer was not run on the views.
- 64 buffers drive nothing, 32 in the top and four in each tile (5.2 um2
  in all). They were buffers on the scan-out nets: in the tile, synthesis
  drove the scan outputs, which the RTL ties low, through them, and in the
  top the placer had buffered the nets from the tiles' scan outputs to the
  top's ports. The scan stitch rewired those nets to the chain ends and
  left these buffers without a load. They were found after the release
  run, from its hand-off read-back, whose parasitic annotation lists them.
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
in `runs/signoff.csv`, and runs the project's own checks. It took 75
minutes on the build machine (run 014) and runs outside CI.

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
| `runs/` | run table and run records |
| `tests/` | recorded stimuli and directed cases |
