Top rows, repair cells and global-route overflow
================================================

Run 013 is the top laid out again with three changes to its flow: rows at
every height of the core, a repair that no longer buffers for coupling
noise or pads hold at ends that already meet the margin, and overflow
reports of global route before and after repair. The tile is that of run
007, rebuilt bit for bit by the same scripts. The runs 013a to 013l in the
runs table are the layouts that led to it, each the whole top flow from the
floorplan or the stage that changed. All figures in this record are
the flow's own (SS setup and FF hold, extracted after detailed routing)
unless a line says it comes from the sign-off.

Rows at every height
--------------------

The sign-off's placement check stopped inside OpenROAD's
``check_placement`` on runs 011 and 012, because the top had rows only in
the spine and in the two edge strips. The floorplan now keeps the rows that
``tapcell`` used to drop, in the three channels and beside the outer tiles.
They are cut at the 1.08 um tile halos, so each is 3.02 um wide in a channel
and 2.70 um beside an outer tile. They get endcaps and taps like any other
row, 4,680 more than before (5,713 in all).

A first layout with hard blockages over these rows stopped at the clock
tree stage::

    [WARNING DPL-9532] 4520 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_14_5_Right_108.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockages are therefore soft. Global placement keeps the spine's
cells out of them, and fillers fill them after routing. A soft blockage
still lets legalization use its rows, and in run 013 (and 014) two of the
spine's inverters stand in the channel between tiles 1 and 2, one at the
spine's edge and one 16 um up the channel, near the clock trunk's midpoint
buffer; every other row there holds only taps and fillers. No M7 strap falls in a channel, so an M3
pair down the middle of each gap between tiles joins the rails of these
rows to those of the spine and the edge strips.

On the run 013 database the placement check passes (``signoff run --only
placement``, 49 s)::

    PASS  placement    4 of 4 items passed, 49 s

The ``tool:`` row of the pending list is removed.

Added cells
-----------

The top synthesizes to 9,332 cells and run 012 placed 24,826. The new cell
account (``make layout-cell-account``, which stops on any cell that no class
takes) sorts the final cells by class and by the stage where each first
stands.

.. list-table:: Top cells by class, final database (cells, SLVT share)
   :header-rows: 1

   * - class
     - run 012
     - run 013
   * - synthesized flops and logic
     - 9,305 (4.3%)
     - 9,209 (6.5%)
   * - scan lockup latches and ``scan_en`` tree
     - 97
     - 77
   * - placement buffers
     - 4,676 (42.5%)
     - 4,664 (5.6%)
   * - port buffers
     - 1,339 (1.3%)
     - 1,339 (1.1%)
   * - slew, load and long-wire buffers
     - 7,841 (23.9%)
     - 56 (21.4%)
   * - tie copies
     - 23
     - 23
   * - setup buffers and rebuilt logic
     - 316 (29.1%)
     - 1,612 (13.6%)
   * - hold buffers
     - 971
     - 189
   * - clock tree, trunk, ``axil_clk`` delay and enable clocks
     - 258
     - 261
   * - cells in all
     - 24,826 (17.6%)
     - 17,430 (6.4%)
   * - taps and endcaps (not counted as cells)
     - 1,033
     - 5,713

Two classes had no cause that the sign-off or the specification gives.

Slew, load and long-wire buffers. The layout tool's repair buffers nets into
and over hardened blocks for coupling noise unless told not to. Run 012's
logs name 596 such nets at the clock tree and 6,450 at global route, and
7,841 buffers came of it, while the real slew misses were one to three a
stage. No limit of the sign-off or of the specification is about coupling
noise, and the tiles' inputs are held to the Liberty slew limit, which
repair still meets. The repair hook of the top turns this buffering off.
Setup repair then adds about 1,500 buffers where timing needs them.

Hold buffers. Hold repair padded ends that already met its 10 ps margin.
In run 012 it found 20 ends below the margin at global route and added 522
buffers, and 28 in the ECO stage and added 268. After it, every one of the
177 output-port ends had 50 to 100 ps of hold slack at FF, the tile-pin ends
20 to 50 ps, and 142 of the 148 scan-in ends 30 to 100 ps, while a hold
buffer is worth about 15 ps at FF. Hold repair now mends only ends that miss
the margin. Of its 189
buffers, 112 are on scan links between flops of different clock subtrees,
50 on top logic into the AXI4-Lite and configuration flops, whose paths
carry the 33 ps of hold uncertainty between the two clocks, and 26 other.

Run 013 has 7,396 fewer cells and 643 um2 less cell area, and its SLVT
share falls from 17.6% to 6.4% of the top.

Kept, after trying. Global placement's own buffering (4,664 cells) was
dropped in 013e. Without the new rows that gave 15,837 cells at +60.6 ps,
but with them (013f) setup fell to +24.6 ps and the overflow rose, so the
placer keeps its buffers. A swap of
every cell to the highest threshold that its slack allows, at global route
with 40 ps in hand, took SLVT cells from 1,113 to 97 but setup to +27.0 ps,
and was not kept. The port buffers are required: the sign-off's electrical
check wants a cell between each stream port and the tile pin behind it.

Global-route overflow
---------------------

Run 012's global route had 1,326 gcell edges over their adjusted capacity
(25% of each layer kept for detailed routing), and 1,525 after the repair
at global route. Detailed routing still ended clean. The map of the repaired
route over the placement density shows where they are:

.. image:: img/012_top_congestion.png

Every horizontal overflow lies in the spine, in the gcell columns under the
M7 strap pairs, 10.8 um apart, and almost all of it in the west half of the
spine, from x = 60 to 200 um, where the placer packs the counters, the
AXI4-Lite side and the repeaters of sources 1 and 5 to the target density
of 0.6. In run 013's first global route, the overflow is on M6 (433
tracks), M4 (364) and M2 (181). Under each M7 strap the power grid's stacks from the M2 rails to M7
stand on every rail of that net, each with pads on M3 to M6, so the
horizontal capacity of those columns is about a third below that of the
others (15 to 19 tracks a gcell edge, against about 26 that the track
pitches give after the 25% kept back). Every east-west
wire of the spine must cross each of these columns.

Without the buffers of the noise cures (013a) the overflow fell by a
fifth.

.. list-table:: Overflowed gcell edges before detailed routing
   :header-rows: 1

   * - run
     - change
     - global route
     - after repair
     - setup / hold
   * - 012
     - before
     - 1,326
     - 1,525
     - +50.4 / +14.4 ps
   * - 013a
     - no noise cures
     - 1,067
     - 1,087
     - +58.6 / +13.7 ps
   * - 013b
     - rows at every height
     - 1,302
     - 1,183
     - +42.8 / +16.4 ps
   * - 013c
     - no noise cures, spine density 0.35
     - 182
     - 195
     - +17.3 / +16.9 ps
   * - 013
     - rows, no noise cures, hold of missed ends
     - 987
     - 1,078
     - +44.6 / +10.4 ps
   * - 013h
     - 013 with the M7 straps of each net apart
     - 1,536
     - 1,944
     - +50.2 / +10.3 ps
   * - 013i
     - 013 at spine density 0.35
     - 2,051
     - 2,066
     - +15.4 / +10.7 ps
   * - 013j
     - 013 at spine density 0.45
     - 2,078
     - 2,554
     - +11.0 / +10.4 ps

The ECO stage's re-route of run 013 stored no new overflow (8 nets routed
again).

.. image:: img/013_top_congestion.png

Lowering the density did not cure it. Without the new rows (013c) the
spine's cells spread and the overflow fell to 182 edges, but setup fell to
+17.3 ps, below the +40 ps that the top holds. With the rows (013i, 013j)
the cells spread over the whole spine, and every strap column along it
overflowed. Padding every cell by a site (013k) and a routability-driven
placement (013l, which placed exactly as 013) did no better. With the VDD
and VSS straps of M7 spread apart (013h), there were twice as many columns
with stacks, each still short of tracks. So the overflow is set by the
columns under the straps, and the cure lies in the spine's grid: stacks
from the rails only every few microns, through an M3 strap under each M7
strap and short M4 straps between them, which would leave M4 and M6 nearly
whole under M7. That change to the grid was not made in this run, and the
overflow of run 013 (987 edges, 1,078 after repair) stays a known weakness.
Detailed routing ends clean after its sixth iteration.

Timing
------

.. list-table:: Top, flow's own timing, SS setup and FF hold
   :header-rows: 1

   * - stage
     - run 012
     - run 013
   * - clock tree
     - -77.0 / +10.0 ps
     - +18.9 / +10.1 ps
   * - global route, repaired
     - +11.7 / +12.3 ps
     - +44.0 / +10.8 ps
   * - detailed route, extracted
     - +50.4 / +8.4 ps
     - +44.6 / +7.0 ps
   * - ECO
     - +50.4 / +14.4 ps
     - +44.6 / +10.4 ps

The worst setup path is from tile 0 to ``s_axis_tready[0]``, the gate in the
edge strip that holds the port low while the tile is stopped. Hold is at
the margin of 10 ps, as hold repair now leaves it.

Sign-off
--------

``make signoff`` from a fresh clone of commit ``5d877ea``, with ``build/``
on an empty folder, rebuilt both levels and ran the whole sign-off of each
with ``--record``. The tile ended ``SIGNOFF PASS`` (27 passed), as in run
007. The top ended ``SIGNOFF FAIL`` on one check, and the make run stopped
there, before the project's own checks::

    FAIL  electrical   11 of 13 items passed, 174 s
            fail slew/func/SS: 25 pins over; worst g_idle[7].u_idle_ctrl.idle_run[8]$_DFFE_PP_/SE 0.332 ns (at most 0.32)
            fail slew/shift/SS: 25 pins over; worst g_idle[7].u_idle_ctrl.idle_run[8]$_DFFE_PP_/SE 0.332 ns (at most 0.32)
    PASS  placement    4 of 4 items passed, 140 s
    PASS  slack        36 of 36 items passed, 177 s
    PASS  drc          3 of 3 items passed, 2638 s
    PASS  goals        3 of 3 items passed, 0 s
    setup_slack_ns=0.072398 hold_slack_ns=0.009617 ir_drop_pct=1.279 drc_violations=0
    SIGNOFF FAIL xbar_top (not signed off): 28 passed; failed: electrical

Every pin over the limit is on the ``scan_en`` tree in the spine (the
scan-enable pins of the idle controllers, the repeaters and two counter
flops, and one repair buffer on it). The func SDC holds ``scan_en`` at 0
by case analysis, so the flow's timing gave its nets no slew and design
repair never saw them, while the sign-off checks slew in both modes. In
run 012 the noise cures, which also treat nets into the tiles, had most
likely covered these nets. Run 014 repairs with ``scan_en`` free. The
placement check, DRC on the new rows and straps (125 windows), LVS and the
die-area goals passed.
