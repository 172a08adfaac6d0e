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

Measured by the release run of release 1.3 (run 030): `make signoff`
from a fresh clone of commit `7df8110` with `build/` on an empty folder
(run record "Release 1.3"). The RTL is frozen at commit `59f02f7`, with
the outline below. Full load is the testbench's `workload` run, in which
every input takes a flit on every edge and every source sends to every
output in eight-to-one bursts (run record "Line-rate full load").

| target | limit | measured (release 1.3) | where | state |
|---|---|---|---|---|
| setup and hold, `func` and `shift`, SS and FF, 5% OCV | met | tile: setup +59.8 ps, hold +10.2 ps; top: setup +74.3 ps, hold +11.2 ps; flat across the hierarchy: setup +59.1 ps, hold +11.1 ps | sign-off of each level; flat timing | met |
| tile model against flat timing | no looser than flat timing (0.5 ps allowed) | at most 0.05 ps looser, at every port group | tile model check, every port group, both modes, SS and FF | met |
| bypass latency | at most 7 cycles | 6 cycles | testbench `latency` run, RTL and netlists | met |
| throughput | 512 Gb/s, every input at line rate | 512 Gb/s in the full-load run (3,000 of 3,000 flits at every input) and with distinct outputs, also at depth 4 | testbench `workload` and `permutation` runs | met |
| SLVT share | at most 32% | tile 0.15%, top 8.84%, whole block 1.21% | SLVT check, final layouts | met |
| idle power | at most 18% of full load | 5.3% (2.82 of 52.74 mW) | power check, TT, routed netlists | met |
| partial-load power | at most 35% of full load | 21.0% (11.07 of 52.74 mW) | power check | met |
| static IR drop at 1.25 x full load | 3% (0.75% tile, 2.25% top) | VDD 0.547% + 1.811% = 2.36%, VSS 0.545% + 1.696% = 2.24% | IR-drop check; sign-off at full load: tile 0.40%, top 1.55% | met |
| global route | no overflowed gcell | top 2,568 (2,679 tracks over capacity), 0 and 0; tile 0, 0 and 0 | congestion reports of the first route, after repair and in the ECO stage | met after repair; the top's first route overflows |
| row buses | three sources over each band, two in the spine | the band sources' long routed wires in the spine: 65 at x = 125 to 145 um and 31 at x = 240 to 260 um, of 504 each | run records "Row-bus guides drawn from the plan" and "Line-rate full load" | met in the detailed route but for 6 to 13% of the band sources' wires |
| die area | at most 5,536 um2 tile, 60,198 um2 top | 5,536 um2 (90.72 x 61.02 um), 60,197 um2 (387.072 x 155.52 um) | sign-off goals | met |
| tile size | about 23,000 placed instances | 16,439 placed (11,342 cells synthesized), depth 8 | final tile | below plan; depth 8 is the nearest |
| top size | about 11,000 own cells | 9,332 synthesized, 18,272 placed with port, repair and hold buffers, besides 5,713 taps | cell account | |

The crosspoint depth is 8, the largest allowed, because every depth from 4 to
8 synthesizes well below the planned tile size (run record "First synthesis
cell counts").

| level | die | core |
|---|---|---|
| `xbar_tile` | 90.72 x 61.02 um | 89.64 x 59.94 um |
| `xbar_top` | 387.072 x 155.52 um | 385.992 x 154.44 um |

Power at TT on the routed netlists, with each tile's own activity from the
testbench runs, over each run's traffic window, in mW (run 030;
`build/power/block_9_eco/report/summary.txt`). Full load is the line-rate
run that draws the most:

| run | tiles | top | block | internal | switching | leakage | clock tree | registers | logic | of full load |
|---|---|---|---|---|---|---|---|---|---|---|
| full load (`workload`) | 41.12 | 11.63 | 52.74 | 30.80 | 21.87 | 0.07 | 8.33 | 26.53 | 17.88 | 100% |
| `permutation` | 36.64 | 10.27 | 46.91 | 28.35 | 18.49 | 0.07 | 8.33 | 24.72 | 13.86 | 88.9% |
| partial (two ports at 25%) | 7.41 | 3.66 | 11.07 | 7.92 | 3.07 | 0.08 | 3.45 | 6.73 | 0.90 | 21.0% (limit 35%) |
| idle | 0.07 | 2.75 | 2.82 | 2.08 | 0.66 | 0.08 | 0.96 | 1.77 | 0.09 | 5.3% (limit 18%) |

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
| 1.2 | `a31e7b1` | "Release 1.2" (run 021) | `SIGNOFF PASS` at both levels, also with `--release`; own checks pass but the tile model check; hand-off read-back and its comparison with the sign-off pass | row buses over the reserved bands, no global-route overflow at either level, flat timing's reference register mended, the tile model compared with flat timing (run records "Tile band overflow" and "Row buses in the reserved bands") |
| 1.2.1 | `8b1d41c` | "Release 1.2.1" (run 024) | `SIGNOFF PASS` at both levels, also with `--release`; every own check passes, the tile model check too; hand-off read-back and its comparison with the sign-off pass | the tile's root clock buffer at its pin and an output load limit in its model, the flow's port budgets counted from the registers that the sign-off picks, higher ECO aims (run record "Tile model, port budgets in the flow, and both levels laid out again") |
| 1.2.2 | `33f5e24` | "Release 1.2.2" (run 026) | `SIGNOFF PASS` at both levels, also with `--release`; every own check passes; hand-off read-back and its comparison with the sign-off pass | the band sources' row buses routed over their bands by guides drawn from the plan, and the ECO's setup repair free to size any cell (run record "Row-bus guides drawn from the plan") |
| 1.2.3 | `0da0004` | "Release 1.2.3" (run 028) | `SIGNOFF PASS` at both levels, also with `--release`; every own check passes; hand-off read-back and its comparison with the sign-off pass | the top's ECO stage counts the port budgets on extracted wires, repairs hold to 12 ps, trades the surplus of hold cells on short paths for setup, and routes its repaired band nets on guides drawn from the plan (run record "Hold surplus traded for setup in the top's ECO") |
| 1.3 | `7df8110` | "Release 1.3" (run 030) | `SIGNOFF PASS` at both levels, also with `--release`; every own check passes; hand-off read-back and its comparison with the sign-off pass | full load at line rate in the testbench's `workload` run, the power check's full load the line-rate run that draws the most, and both levels laid out again with a stronger grid: M8 at 2.0 um, M9 every 12.5 um, whole stacks next to the tiles and wider band straps in the tile (run record "Line-rate full load") |

Release 1.3 keeps the RTL of release 1.0 (frozen at `59f02f7`). Releases
1.0 to 1.2.3 were built from their own commits in earlier release runs and
were not built again for release 1.3.

## Open items and known weaknesses

The pending list (`signoff/pending`) is empty and every own check passes
(release run of release 1.3, run 030).
Some of the release's aims are met only in part:

- The tile signs off at +59.8 ps of setup, the top at +74.3 ps and flat
  timing at +59.1 ps, against about +85 and +80 ps aimed at for the top
  and flat timing; hold is +10.2 ps in the tile, +11.2 ps in the top and
  +11.1 ps flat. The tile's least slack lies on its `credit_in` input
  paths, which cross the reserved band. Its M5 straps there are 0.36 um
  wide for the IR drop at line rate, and at 0.216 um the same flow gave
  +77.5 ps. Flat timing is bound inside the tiles, on the arbiter's
  `buffer_ok_q` to `bypass_ok_q` paths, and the top's own worst paths are
  `s_axis_tvalid` into tiles 0 and 1 (+74.3 and +76.3 ps) and
  `m_axis_tready` into tiles 5 and 0 (run record "Line-rate full load").
- The top's first global route overflows 2,568 gcells, all in the spine,
  by 2,679 tracks, 2,669 of them on M6. Repair and the ECO stage route
  with none at either level. Release 1.2.3's top grid with the new tile
  overflowed by 2,776 tracks at its first route (trial 029q), so the count
  moved with the tile's new timing models, which steer the top's
  placement, and not with the top's grid. The router's overflow swings
  widely with small changes upstream (trials 020e, 020g, 022a-s65, 023c and 025m), so a change to
  either level's netlist, placement or row-bus guides must check it again.
- The band sources' row buses run over their bands in the detailed route,
  but 6 to 13% of their wires at the two cuts of the run records still run
  along the spine (65 and 31 of 504, run 030). The detailed router's
  repair rounds take them off the guides drawn from the plan, and in runs
  025 to 027 the global route kept about a quarter of them in the spine,
  since it takes their layers only as a preference (run records "Row-bus guides drawn
  from the plan" and "Hold surplus traded for setup in the top's ECO").
  The least R-to-E0 slack is +73.9 ps, source 6 to tile 0.
- The IR drop at 1.25 times full load is 2.36% on VDD against 3%, 0.547%
  in the tile and 1.811% in the top against their 0.75% and 2.25%. The
  top's worst spot is a setup buffer in the spine's row next to tile 5,
  and the tile's a leaf clock buffer in the reserved band, 15 um from the
  nearest M6 strap.
- The layout flow reads output ports on the tighter side of their reference
  register's clock arrival and the sign-off on the looser one, so the
  flow's output slack lies below the sign-off's; at inputs the two agree
  within 2 ps. The hand-off constraints count the same way, and their
  read-back lies up to 57 ps below the sign-off at the top's scan outputs
  in `shift` and 34 ps at its stream outputs, which keep +0.7 ps of hold at
  FF where the sign-off reads +35.0 ps (run 030). The hand-off's margin of
  1 ps for differences between timers is a fixed figure, checked only
  between our timer and the sign-off's. The chip's own timer was not run on
  the views.
- The sign-off's DRC checks a sample of windows: 125 of the top's 624 and 36
  of the tile's 70. A further draw on each release layout (seed 6, run
  030) found nothing, nor did draws on earlier layouts, but chip DRC must
  cover the whole block.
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
- The block is smaller than planned: 100,023 cells by the sign-off's count
  (buffers and ties aside) against about 195,000, because every crosspoint
  depth from 4 to 8 synthesizes well below the planned tile size.
- The die and core outline is not in the locked limits files.

## Building and testing

The sign-off command `signoff` is installed on the build machine and is the
project's sign-off; the limits it holds each level to are in `signoff/`.
The synthesis, layout, simulation and equivalence tools are named, with their
versions and the steps each runs, in [tools/README.rst](tools/README.rst).
Other tools: Verilator, OpenROAD, KLayout and its Python module (for the
IR-drop maps), Python 3 with pytest and NumPy (the row-bus guides), and
rumur for the protocol models.

The test command, which CI runs:

    make ci

It runs the sign-off's function checks (lock, design, testbench, coverage,
mutants) at both levels, the reference model against the RTL, the line-rate
run at depth 4, the tile's flow through global placement with its floorplan
check, the equivalence of the placed tile netlist with the RTL, and the early
sign-off of the placed tile and of the synthesized top.

`make signoff` builds every level from a clean checkout to GDS, runs the
whole sign-off of the tile and then of the top with their figures recorded
in `runs/signoff.csv`, and runs the project's own checks, the tile model
check last. It took 34 minutes on a build machine of 15 cores (run 030) and runs
outside CI. `make handoff` comes after it.

Other targets: `make bench` (the testbench in Verilator and in the
simulator), `make model` (protocol models), `make synth`, `make layout-tile`,
`make layout-top`, `make layout-pictures`, `make checks`, `make power`,
`make ir-drop`, `make ir-maps`, `make flat-timing`, `make tile-model`,
`make handoff`.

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
