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

Measured by the release run of release 1.2.3 (run 028): `make signoff`
from a fresh clone of commit `0da0004` with `build/` on an empty folder
(run record "Release 1.2.3"). The RTL is frozen at commit `59f02f7`, with
the outline below. Release 1.2.2's figures (run 026) stand beside them.

| target | limit | measured (release 1.2.3) | release 1.2.2 | where | state |
|---|---|---|---|---|---|
| setup and hold, `func` and `shift`, SS and FF, 5% OCV | met | tile: setup +77.5 ps, hold +8.8 ps; top: setup +77.8 ps, hold +9.9 ps; flat across the hierarchy: setup +73.3 ps, hold +9.9 ps | tile: +77.5 / +8.8 ps; top: +61.1 / +7.9 ps; flat: +61.9 / +9.5 ps | sign-off of each level; flat timing | met |
| tile model against flat timing | no looser than flat timing (0.5 ps allowed) | at most 0.03 ps looser, at every port group | 0.03 ps | tile model check, every port group, both modes, SS and FF | met |
| bypass latency | at most 7 cycles | 6 cycles | 6 cycles | testbench `latency` run, RTL and netlists | met |
| throughput, distinct outputs | 512 Gb/s | 512 Gb/s, also at depth 4 | 512 Gb/s | testbench `permutation` run | met |
| SLVT share | at most 32% | tile 1.34%, top 9.59%, whole block 2.30% | tile 1.34%, top 9.61%, block 2.30% | SLVT check, final layouts | met |
| idle power | at most 18% of full load | 7.1% (2.88 of 40.26 mW) | 7.1% | power check, TT, routed netlists | met |
| partial-load power | at most 35% of full load | 28.8% (11.58 of 40.26 mW) | 28.8% | power check | met |
| static IR drop at 1.25 x full load | 3% (0.75% tile, 2.25% top) | VDD 0.651% + 2.056% = 2.71%, VSS 0.645% + 1.655% = 2.30% | VDD 2.71%, VSS 2.30% | IR-drop check; sign-off at full load: tile 0.42%, top 1.36% | met |
| global route | no overflowed gcell | top 0, 0 and 0; tile 0, 0 and 0 | the same | congestion reports of the first route, after repair and in the ECO stage | met |
| row buses | three sources over each band, two in the spine | the band sources' long routed wires in the spine: 40 at x = 125 to 145 um and 33 at x = 240 to 260 um, of 504 each, and almost none in the other band; the global route still splits them in part | 42 and 35 | run records "Row-bus guides drawn from the plan" and "Hold surplus traded for setup in the top's ECO" | met in the detailed route but for 6 to 8% of the band sources' wires |
| die area | at most 5,536 um2 tile, 60,198 um2 top | 5,536 um2 (90.72 x 61.02 um), 60,197 um2 (387.072 x 155.52 um) | the same | sign-off goals | met |
| tile size | about 23,000 placed instances | 17,120 placed (11,342 cells synthesized), depth 8 | 17,120 | final tile | below plan; depth 8 is the nearest |
| top size | about 11,000 own cells | 9,332 synthesized, 18,020 placed with port, repair and hold buffers, besides 5,713 taps | 17,994 | cell account | |

The crosspoint depth is 8, the largest allowed, because every depth from 4 to
8 synthesizes well below the planned tile size (run record "First synthesis
cell counts").

| level | die | core |
|---|---|---|
| `xbar_tile` | 90.72 x 61.02 um | 89.64 x 59.94 um |
| `xbar_top` | 387.072 x 155.52 um | 385.992 x 154.44 um |

Power at TT on the routed netlists, with each tile's own activity from the
testbench runs, in mW (run 028; `build/power/block_9_eco/report/summary.txt`):

| run | tiles | top | block | internal | switching | leakage | clock tree | registers | logic | of full load |
|---|---|---|---|---|---|---|---|---|---|---|
| full load | 31.75 | 8.52 | 40.26 | 25.50 | 14.67 | 0.09 | 9.50 | 21.13 | 9.63 | 100% |
| partial (two ports at 25%) | 7.88 | 3.71 | 11.58 | 8.32 | 3.16 | 0.11 | 3.95 | 6.73 | 0.91 | 28.8% (limit 35%) |
| idle | 0.10 | 2.77 | 2.88 | 2.11 | 0.66 | 0.11 | 1.00 | 1.77 | 0.11 | 7.1% (limit 18%) |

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

Release 1.2.3 keeps the RTL of release 1.0 (frozen at `59f02f7`) and the
tile of release 1.2.1, whose layout its release run rebuilt exactly. The
top is release 1.2.2's up to its ECO stage, and its release layout is the
one of trial 027e to the checksum. Releases 1.0 to 1.2.2 were built from
their own commits in earlier release runs and were not built again for
release 1.2.3.

## Open items and known weaknesses

The pending list (`signoff/pending`) is empty and every own check passes
(release run of release 1.2.3, run 028).
Some of the release's aims are met only in part:

- The top's setup at sign-off is +77.8 ps and flat setup +73.3 ps,
  against about +85 and +80 ps aimed at, and hold is +9.9 ps in the top and
  flat and +8.8 ps in the tile. Release 1.2.3's ECO stage gave the hold
  cells in front of the tiles' `m_axis_tready` pins their least delay for
  the hold margin (run record "Hold surplus traded for setup in the top's
  ECO"). The tile's registers behind that pin need the hold at FF and end
  its longest paths, so each picosecond of hold there costs about two of
  setup. The top's worst paths now lie within 2 ps of each other:
  `m_axis_tready` into tiles 0, 1 and 3, `s_axis_tvalid[6]` into tile 6,
  and source 6's drop to the far tile 0, which flat timing reads at
  +73.3 ps and the sign-off at +79.4 ps. A higher setup aim in the ECO did
  not move them (trials 027d and 027h). Source 6's drop runs through
  `BUFx2` repeaters on about 20 fF of band wire each, which the ECO's
  repair swaps in threshold voltage but does not size. Sizing every buffer
  on a short path by a step of its own broke three slew limits and gained
  nothing at sign-off (trial 027i); a sizing that keeps the wires' slews
  and the hold margin in view would leave flat timing bound by
  `m_axis_tready` at about +77.5 ps (run record "Hold surplus traded for
  setup in the top's ECO"). A hold budget on the tile's side of the pin
  cost the tile more than the top gained (trial 023t3). Release 1.1's
  +86.6 ps came with a tile model that read hold at these pins about 9 ps
  looser than flat timing did (+10.3 against +1.6 ps, run 018), and we read
  the aim of about +85 ps as set from that model.
- The band sources' row buses run over their bands in the detailed route,
  but 6 to 8% of their wires at the two cuts of the run records still run
  along the spine (40 and 33 of 504). The detailed router's first rounds
  keep every band net inside the guides drawn from the plan. Its repair
  rounds, whose violations lie 93% in the bands, where the trunks take 80%
  of the M6 tracks, take about 5% of the wires off their guides and along
  the spine's open M6 (run record "Hold surplus traded for setup in the
  top's ECO"). Choosing the risers' columns to ease the bands' M7 put more
  of them into the spine (trials 027a and 027b). The global route itself
  still keeps about a quarter of the band sources' wires in the spine,
  since it takes their layers only as a preference, so its overflow count
  is that of a route the detailed route does not follow for these nets.
  Closing the spine's M6 to them by rows or whole, and placing their cells
  at the spine's edges, did not move them (trials 025a to 025f). The guides
  cost M7: by the guide script's count they fill about 3,500 gcells of M7
  beyond their tracks, which the detailed router spreads to a clean route.
  The band sources' far paths lost up to 58 ps, and the least R-to-E0 slack
  is +73.4 ps (source 6 to tile 0).
- The spine's supply stacks stay at 5.4 um. Stacks every 2.7 um did not
  route after repair (trial 020g), and the global route still sees the
  spine's east-west load of release 1.2, so the pitch was not derived
  again. The top's IR drop at 1.25 times full load is 2.056% on VDD by the
  project's check (2.055% in release 1.2.2, 1.965% in release 1.2.1, 1.668%
  in release 1.2, 1.17% in release 1.0), with the top drawing 8.52 mW at
  full load, 7.5% more than in release 1.2. The tile's worst spot is its
  root clock buffer, at the clock pin in the reserved band, 19.5 um from
  the nearest M6 strap (0.651%).
- The router's overflow swings widely with small changes upstream (trials
  020e, 020g, 022a-s65, 023c and 025m), and so does the setup repair behind
  the top's tree. The zero overflow holds for this layout, which the
  release run rebuilt exactly, and a change to either level's netlist,
  placement or row-bus guides must check it again.
- The layout flow reads output ports on the tighter side of their reference
  register's clock arrival and the sign-off on the looser one, so the
  flow's output slack is up to 30 ps below the sign-off's; at inputs the two
  agree within 2 ps. The hand-off's margin of 1 ps for differences between
  timers is a fixed figure, checked only between our timer and the
  sign-off's. The chip's own timer was not run on the views.
- The sign-off's DRC checks a sample of windows: 125 of the top's 624 and 36
  of the tile's 70. Further draws found nothing (top seed 3 and tile seed
  4 on the release 1.2.2 layouts, run 026, and top seed 5 on release
  1.2.3's, run 028), but chip DRC must cover the whole block.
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
check last. It took 61 and 69 minutes on two build machines (the two
runs of run 026) and 39 minutes on a third (run 028), and runs outside CI.
`make handoff` comes after it.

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
