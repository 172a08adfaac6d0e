Top grid by region
==================

Run 017 is the layout of release 1.1. Its top grid is drawn by region, the
scan stitch leaves no load-free cell, and the top's repairs were reworked
so that the routes stay as the first global route left them. Every trial
below was made from a commit with the settings that its row names, in a
folder of its own (``make LAYOUT_DIR=build/trials/NAME SETTING=VALUE
layout-top``). The scripts under runs/017/ made the other measures below.
Overflow is counted one way throughout: the gcells that the router's
congestion report marks (a gcell over its adjusted capacity in both
directions counts twice).

Cause
-----

In release 1.0 (run 015) every spine rail reached each M7 strap of its net
through a stack from M2 to M7. The stacks took 8 to 10 of the 26 horizontal
tracks that a gcell under a strap pair offers, and every overflowed gcell
lay in those columns, 616 of 644 in the west half of the spine.

.. list-table:: Release 1.0, overflow in tracks by layer (runs/017/route_by_layer.tcl on a rebuild of commit 74eb42a, which repeated run 015's figures)
   :header-rows: 1

   * - route
     - gcells
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - first global route
     - 644
     - 181
     - 64
     - 364
     - 1
     - 433
     - 0
   * - after repair
     - 763
     - 426
     - 83
     - 273
     - 21
     - 285
     - 4

The routing guides of trial 017c (runs/017/east_west_demand.py) show why
the spine is so full. At x = 125 to 145 um it carries 751 wires longer than
20 um, 553 of them row-bus wires of all eight sources (61 to 75 of each
bus's 84), and 895 wires with the local ones, against 1,040 tracks. The
tiles' reserved bands carry 73 and 89. The router puts every row bus where
its tree is shortest, along the spine, and not over the bands as the plan
split them.

Fix
---

The grid is drawn by region, as the specification (section Top grid by
region) derives it: the edge strips keep a stack on every rail, and in the
spine every rail keeps its V2 cuts, an M3 strap under each M7 strap joins
them, and a whole stack stands every 5.4 um, at the same heights under
every strap. Cells are kept from under the M3 straps and the channels' M3
pairs by soft blockages.

Two changes to the repairs were needed as well. Setup repair at global
route had sized every cell of the top together, and the incremental route
of the nets it touched overflowed 709 gcells after 40 before it (trial
017b). It now mends only failing paths (38 after 40, trial 017c). Behind
the clock tree the top's repair aims 70 ps beyond zero, because the
counters' carry chains, which the old repair had sized, were then the worst
paths at sign-off (+45.9 ps, trial 017i). The gates that hold
``s_axis_tready`` low take their enable from registers on the ungated
trunk, up to 140 ps ahead of the block's mean clock at FF. Hold repair put
delay for them behind the gate, on the tile's own ``s_axis_tready`` too,
which cost up to 60 ps of setup; delay cells now go on the enable's input
and the nets behind the gates are kept from repair.

Trials
------

.. list-table:: Top trials. Overflowed gcells at the first global route,
   after repair and in the ECO stage; flow slack (setup SS, hold FF) after
   the ECO stage, or after detailed routing where the trial stopped there
   :header-rows: 1

   * - trial
     - commit, settings
     - first
     - repaired
     - ECO
     - flow setup / hold (ps)
     - routing
   * - 017a
     - ``bbf6b87``, SPINE_STACK_PITCH=0 SPINE_STRAP_KEEPOUT=0 ROUTE_SETUP_OPTIONS= (release 1.0 grid and repair)
     - 820
     - 1,230
     - 1,230
     - +54.9 / +10.1
     - clean
   * - 017b
     - ``bbf6b87``, SPINE_STACK_PITCH=2.7 SPINE_STRAP_KEEPOUT=0 ROUTE_SETUP_OPTIONS=
     - 40
     - 709
     - 709
     - +5.6 / +6.2 (route)
     - 1 short on M2
   * - 017c
     - ``bbf6b87``, SPINE_STACK_PITCH=2.7 SPINE_STRAP_KEEPOUT=0
     - 40
     - 38
     - 38
     - +5.7 / +6.2 (route)
     - 1 short on M2
   * - 017d
     - ``bbf6b87``, SPINE_STACK_PITCH=2.7 SPINE_STACK_STAGGER=3 SPINE_STRAP_KEEPOUT=0
     - 407
     - 244
     -
     - not routed
     -
   * - 017e
     - ``bbf6b87``, SPINE_STACK_PITCH=2.7 SPINE_PLACE_DENSITY=0.45 SPINE_STRAP_KEEPOUT=0
     - 45
     - 39
     - 39
     - +29.7 / +10.1
     - clean
   * - 017f
     - ``bbf6b87``, SPINE_STRAP_KEEPOUT=0
     - 27
     - 26
     -
     - stopped
     - 2 on M2 after 20 minutes
   * - 017i
     - ``bbf6b87``
     - 39
     - 39
     - 39
     - +37.5 / +10.8
     - clean
   * - 017k
     - ``f35f61d``
     - 13
     - 24
     - 24
     - +23.5 / +12.1
     - clean
   * - 017l
     - ``f35f61d``, SPINE_STACK_PITCH=10.8
     - 17
     - 20
     - 20
     - +62.7 / +10.2
     - clean
   * - 017m
     - ``f35f61d``, TOP_TREE_SETUP_MARGIN=70
     - 16
     - 14
     - 14
     - +13.6 / +11.2
     - clean
   * - 017n
     - ``e2a3b4f``, TOP_TREE_SETUP_MARGIN=50
     - 18
     - 28
     - 28
     - +51.6 / +11.1
     - clean
   * - 017o
     - ``e2a3b4f``
     - 14
     - 21
     - 21
     - +84.7 / +11.8
     - clean
   * - 017
     - ``9d2a284`` (release 1.1)
     - 14
     - 34
     - 34
     - +84.6 / +11.1
     - clean

Three grid designs were tried against zero overflow: stacks every 2.7 um
at the same heights (017c), the same staggered from strap to strap (017d),
and every 5.4 um (017f, and with the keepouts 017i and 017). Staggering
left no gcell row free of stacks and overflowed ten times as many gcells.
None reached zero, and the east-west wires are what limits them: with the
spine's supply above M2 taken out (runs/017/spine_supply_removed.tcl),
trial 017c's placement overflowed 343 gcells, more than with it. At this
fill the count moves by hundreds with small changes, so the trials rank
only where they differ by more. The spine's placement density at 0.45
changed nothing (017e). Stacks every 10.8 um (017l) overflowed as many
gcells as every 5.4 um and would have left 0.3 mV of the top's IR share by
the specification's estimate, so 5.4 um stays.

On trial 017i the sign-off's slack and IR checks alone gave +45.9 ps setup
and +10.6 ps hold, and VDD 0.80% and VSS 0.91% at full load against the
top's 1.8% (run 015: 0.91% and 1.28%). On trial 017k slack alone gave
+63.6 ps and +11.2 ps, and on 017n +60.8 ps and +9.4 ps. A whole sign-off
of trial 017o (``make signoff``) passed the tile, and every check of the
top but one: the electrical check found ``scan_in[28]`` meeting a flop with
no buffer between, because the repair behind the clock tree had taken out
its port buffer::

    FAIL  electrical   12 of 13 items passed, 104 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[28]

Each repair of the top is now followed by a step that gives such a port
its buffer again. On run 017's layout the top's electrical, slack,
structure, placement, equivalence and LVS checks then passed, with +86.6
ps setup and +9.5 ps hold. The release run (run 018) made the whole
sign-off of this layout.

Before and after
----------------

Release 1.0 is run 015, and release 1.1 is the release run of this layout,
run 018. Overflow by region comes from runs/017/regions.py on the
congestion reports, and IR drop by region from the same script on the
sign-off's full-load maps (run 015's were read in the same way before its
folder was reused). Overflow by layer is the router's table of tracks over
the adjusted capacity.

.. list-table:: Top, release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (run 015)
     - release 1.1 (run 018)
   * - overflowed gcells, first global route
     - 644
     - 14
   * - after repair at global route
     - 763
     - 34
   * - in the ECO stage
     - 763
     - 34
   * - first route by region: spine west, spine east, over the tiles
     - 616, 15, 13
     - 11, 3, 0
   * - after repair by region: spine west, spine east, over the tiles, channel rows
     - 655, 64, 42, 2
     - 18, 14, 2, 0
   * - tracks over, first route: M2, M3, M4, M5, M6, M7
     - 181, 64, 364, 1, 433, 0
     - 7, 1, 2, 1, 4, 0
   * - tracks over, after repair: M2, M3, M4, M5, M6, M7
     - 426, 83, 273, 21, 285, 4
     - 18, 0, 6, 1, 10, 0
   * - worst VDD drop at full load: spine west, spine east
     - 5.40 mV (0.77%), 4.69 mV (0.67%)
     - 7.74 mV (1.11%), 6.45 mV (0.92%)
   * - worst VDD drop: edge strips, channel rows, tile pins
     - 5.01 mV (0.72%), 3.74 mV (0.53%), 6.34 mV (0.91%)
     - 5.05 mV (0.72%), 4.76 mV (0.68%), 6.41 mV (0.92%)
   * - worst VSS drop at full load: spine west, spine east
     - 7.41 mV (1.06%), 6.14 mV (0.88%)
     - 8.64 mV (1.23%), 7.85 mV (1.12%)
   * - worst VSS drop: edge strips, channel rows, tile pins
     - 6.92 mV (0.99%), 6.27 mV (0.90%), 8.95 mV (1.28%)
     - 6.90 mV (0.99%), 7.60 mV (1.09%), 8.94 mV (1.28%)
   * - top sign-off setup / hold
     - +72.9 / +10.0 ps
     - +86.6 / +9.5 ps

.. image:: img/018_top_congestion.png

The map shows the overflowed gcells after repair over the placement
density of run 018. Half of the 34 lie at x = 130 to 145 um, in the densest
stretch of the spine, and the rest are scattered between x = 66 and 315 um.
Release 1.0's 763 lay in the gcell columns under the strap pairs, 655 of
them in the west half of the spine.

The spine's worst drop rose by 2.3 mV on VDD and 1.2 mV on VSS, against the
specification's estimate of 2.2 mV for stacks every 5.4 um, and every region
stays within the top's 1.8% at full load. The project's own check, which
spreads the power by its own activity, reads the top's VDD at 1.73% at 1.25
times full load against 1.17% in release 1.0, and both levels together
2.35% on VDD and 2.04% on VSS, within 3%.

.. image:: img/018_ir_xbar_top_VDD.png
.. image:: img/018_ir_xbar_top_VSS.png
.. image:: img/018_ir_xbar_tile_VDD.png
.. image:: img/018_ir_xbar_tile_VSS.png

The four maps are the project's IR-drop check at 1.25 times full load, one
for each level and net, from run 018.

Load-free cells
---------------

The scan stitch now removes every cell none of whose outputs reaches a
load. In the tile it removed a tie cell and four buffers, the old drivers
of the scan outputs. In the top it removed 260 placement buffers in run
017, and 264 on release 1.0's grid (trial 017a): the 32 that release 1.0
listed as driving nothing, and the others that only drove them, on the nets
from the tiles' scan outputs and to the scan inputs. The
tile's check and the top's cell account find none in the final layouts,
and both stop on a buffer added with no load (``make
layout-load-free-bad-input``)::

    load-free cells: 1 in build/checks/load_free_bad/xbar_tile/9_eco.odb
    cell account: 1 cells drive no load: hold999999 BUFx2_ASAP7_75t_R

The tile was laid out again. Its clock tree reached its registers about
10 ps earlier at FF than in release 1.0 (the fast view's clock path, 85.8
against 95.3 ps), which is what made the top's output hold harder.

Not checked
-----------

The trials were judged by the flow's own timing, and only 017i, 017k, 017n
and the final layout by the sign-off's slack check. The trials ran at four
threads and the final layout at eight. The tile's own global route still
overflows 29 gcells in its E0 band, 18 after repair (run 018), which this
run did not take up. Flat timing was run only on the release run, where
its hold at FF fell to +1.6 ps (run record "Release 1.1").
