Row buses in the reserved bands
===============================

Run 020 puts the row buses of six sources over the tiles' reserved bands,
as the specification (section Row-bus tracks) plans them, and the other two
in the spine. It was laid out on the tile of run 019, whose band keep-outs
clear the tile's own overflow. The top's trials are global routes of the
final placement, from commit ``4965b3f`` with the settings that each row
names, except where a row says otherwise. The scripts under runs/020/ made
the counts: ``row_bus_wires.py`` from the routing guides,
``routed_wires.py`` from the routed DEF and ``r_to_e0.tcl`` for the R-to-E0
slack. Overflow counts the gcells that the router's congestion report marks,
as in run 017.

Cause
-----

In release 1.1 the router put every row bus along the spine, because each
row-bus net has pins on both spine edges and its shortest tree runs
between them. At x = 125 to 145 um the first global route carried 808
wires longer than 20 um in the spine, 574 of them row-bus wires of all
eight sources, and 59 and 77 in the two bands (guides of the release 1.1
placement, routed without steering). That crowding was what limited the
top's overflow in run 018 (14, 34 and 34 gcells).

Fix
---

The route stage finds each source's nets by query, from its repeater flops
through the buffers and inverters in front of the tiles' ``rb_in`` pins,
and keeps those that span more than 40 um, or more than 10 um with a tile
pin (flow/row_bus.tcl). The band sources' nets (0, 1, 3 over the upper
band, 4, 5, 6 over the lower) may use only M5 to M7, so they have no
east-west layer but M6, and the spine sources' (2 and 7) only M2 to M5.
A quarter of the spine's M6 stays open to trunks, M6 keeps a reserve of 10%
elsewhere and M7 one of 5%. The route after repair is the router's
incremental one, and each route stage deletes its old congestion reports
first, since the router writes none when no gcell overflows.

The tile of run 019 has a clock tree about 25 ps longer at SS (its model's
``min_clock_tree_path`` at the smallest slew is 180.3 ps against 147.8 ps).
Laid out on it with one setup repair behind the tree (commit ``47f266c``),
the repair stopped at -73 ps on the idle controllers' enable registers,
which are clocked early from their gates' nets, and the stage ended at
-42.2 ps. A second call of the same repair from there reaches +15.9 ps, so
the tree stage now repairs twice (``TREE_REPAIR_PASSES``).

Trials
------

.. list-table:: Global routes of the final placement (stage 7_route), overflowed gcells and the slack after repair at global route
   :header-rows: 1

   * - trial
     - settings
     - first route
     - after repair
     - setup / hold after repair
     - what it showed
   * - 020a
     - ``ROW_BUS_STEERING=0``
     - 12
     - 13
     - +35.8 / +11.0 ps
     - no steering, as in release 1.1
   * - 020b
     - ``SPINE_M6_ADJUSTMENT=1.0 M7_ADJUSTMENT=0.25``
     - 98
     - 91
     - +13.1 / +10.9 ps
     - with the usual M7 reserve, 75 gcells of M7 at the tiles' pin edges
   * - 020c
     - ``SPINE_M6_ADJUSTMENT=1.0``
     - 1
     - 1
     - +33.8 / +10.9 ps
     - the spine's M6 closed whole leaves one gcell of M2 and M4 over
   * - 020d
     - ``SPINE_M6_ADJUSTMENT=0.5 REPAIRED_FULL_ROUTE=1``
     - 7
     - 1
     - +29.8 / -1.0 ps
     - half the spine's M6 open, the repaired design routed again in full
   * - 020e
     - ``ROW_BUS_BAND_LAYERS=M6-M7``
     - 2,986
     - 3,048
     - +33.5 / +10.4 ps
     - without M5 the band sources fill the open quarter of the spine's M6
   * - 020f
     - none (the design)
     - 0
     - 0
     - +30.3 / +10.3 ps
     - chosen
   * - 020g
     - ``SPINE_STACK_PITCH=2.7``, from the floorplan
     - 0
     - 1,872 (2,950 routed again in full)
     - +36.5 / +10.7 ps
     - stacks every 2.7 um do not converge after repair; stopped
   * - 020h
     - ``TOP_TREE_SETUP_MARGIN=90``, from the tree stage
     - 0
     - 1
     - +31.4 / +10.5 ps
     - tree stage +46.1 ps; at 80 and 100 it ended at -40.8 and -20.7 ps

The router's result swings widely with small changes, as trials 020e and
020g show, and so does the repair behind the tree (trial 020h and its
neighbours). Trial 020f is the design because every route is clean there
and its slack is the best of the clean ones. Trials 020g and 020h were
stopped before detailed routing.

Results
-------

The layout of trial 020f, taken through detailed routing and the ECO stage
(``make layout-top``), overflows no gcell at any global route, routes clean
and ends the ECO stage at +74.2 ps setup and +10.1 ps hold. The sign-off's
slack and electrical checks on it (``--only slack,electrical``) read::

    figures: period_ns=1 setup_slack_ns=0.077009 hold_slack_ns=0.010132

.. list-table:: Overflowed gcells of the top
   :header-rows: 1

   * - global route
     - release 1.1 (run 018)
     - run 020
   * - first
     - 14
     - 0
   * - after repair
     - 34
     - 0
   * - ECO stage
     - 34
     - 0

The long east-west wires at the cut of run 017 (x = 125 to 145 um) and at a
second one over the east half (x = 240 to 260 um), as upper band / spine /
lower band, mean over the 35 gcell columns or lines of each cut. Before is
the release 1.1 placement (guides of its first route without steering, and
run 018's routed DEF); after is run 020.

.. list-table:: Long east-west wires by source, x = 125 to 145 um
   :header-rows: 1

   * - source
     - plan
     - guides before
     - guides after
     - routed before
     - routed after
   * - 0
     - upper band
     - 7 / 74 / 3
     - 75 / 8 / 0
     - 7 / 65 / 1
     - 71 / 12 / 0
   * - 1
     - upper band
     - 6 / 68 / 0
     - 20 / 31 / 1
     - 5 / 69 / 0
     - 18 / 34 / 1
   * - 3
     - upper band
     - 7 / 71 / 6
     - 65 / 17 / 0
     - 5 / 77 / 3
     - 62 / 21 / 0
   * - 4
     - lower band
     - 0 / 61 / 22
     - 0 / 6 / 77
     - 0 / 57 / 21
     - 0 / 9 / 75
   * - 5
     - lower band
     - 0 / 78 / 4
     - 0 / 22 / 30
     - 0 / 78 / 3
     - 0 / 23 / 29
   * - 6
     - lower band
     - 1 / 79 / 4
     - 4 / 26 / 48
     - 0 / 80 / 3
     - 4 / 28 / 47
   * - 2
     - spine
     - 9 / 74 / 0
     - 0 / 84 / 0
     - 8 / 78 / 0
     - 0 / 86 / 0
   * - 7
     - spine
     - 0 / 69 / 15
     - 0 / 56 / 1
     - 0 / 70 / 13
     - 0 / 58 / 0
   * - other nets
     -
     - 29 / 235 / 23
     - 4 / 306 / 9
     - 28 / 255 / 21
     - 1 / 314 / 4
   * - all
     -
     - 59 / 808 / 77
     - 168 / 556 / 167
     - 53 / 828 / 64
     - 156 / 584 / 157

.. list-table:: Long east-west wires by source, x = 240 to 260 um
   :header-rows: 1

   * - source
     - plan
     - guides before
     - guides after
     - routed after
   * - 0
     - upper band
     - 1 / 67 / 16
     - 58 / 12 / 1
     - 55 / 15 / 1
   * - 1
     - upper band
     - 10 / 74 / 0
     - 60 / 16 / 4
     - 59 / 18 / 4
   * - 3
     - upper band
     - 1 / 83 / 0
     - 48 / 31 / 1
     - 46 / 33 / 1
   * - 4
     - lower band
     - 0 / 71 / 13
     - 0 / 6 / 77
     - 0 / 10 / 74
   * - 5
     - lower band
     - 0 / 77 / 4
     - 0 / 17 / 44
     - 0 / 21 / 40
   * - 6
     - lower band
     - 0 / 84 / 0
     - 0 / 50 / 24
     - 0 / 51 / 24
   * - 2
     - spine
     - 18 / 66 / 0
     - 3 / 79 / 0
     - 0 / 82 / 0
   * - 7
     - spine
     - 0 / 74 / 10
     - 0 / 59 / 1
     - 0 / 59 / 0
   * - all
     -
     - 45 / 690 / 59
     - 170 / 439 / 159
     - 160 / 465 / 146

The detailed route follows the guides to within a few wires at both cuts.
The plan is met in part. The spine sources stay in the spine, and the band
sources' wires in the spine fell to between a tenth and three fifths of
their release 1.1 count, with almost none in the other band. Near a source's own repeaters the
router keeps part of its nets in the spine: source 1 and 5 at x = 125 to
145 um, source 6 and 3 at x = 240 to 260 um, where their buffers lie tens
of micrometres apart in the spine and the layer range is a preference, not
a rule. The long wires of other nets in the spine rose from 235 to 306 at
the first cut, because a quarter of the spine's M6 is left to them.

R-to-E0 timing
--------------

.. list-table:: Worst R-to-E0 setup slack at SS, by destination row (runs/020/r_to_e0.tcl on the ECO stage)
   :header-rows: 1

   * - into
     - release 1.1 (run 018)
     - run 020
   * - upper tiles
     - +127.3 ps (source 2 to tile 0)
     - +113.4 ps (source 0 to tile 3)
   * - lower tiles
     - +129.7 ps (source 2 to tile 4)
     - +110.6 ps (source 0 to tile 7)

The band sources lost up to 54 ps on their longest paths (source 0 to tile
7, +164.7 to +110.6 ps; source 5 to tile 7, +169.9 to +117.0 ps), more than
the 10 ps that the specification estimated, because every buffer of their
trees stands in the spine, so each stretch rises to the band and comes back
down. The spine sources gained (source 2 to tile 0, +127.3 to +145.8 ps).
Every R-to-E0 path keeps more than 110 ps.

What was not met or not checked
-------------------------------

- The top's setup at sign-off is +77.0 ps against +86.6 ps in release 1.1.
  Its worst paths run from ``s_axis_tvalid`` into the idle controllers'
  enable registers and from ``m_axis_tready`` into the tiles, and both
  moved with the tile's longer clock tree of run 019.
- Stacks every 2.7 um in the spine (trial 020g) did not route, so the
  top's IR drop stays at release 1.1's level.
- The router chooses a band source's band itself, and keeps part of its
  nets in the spine near its repeaters, as counted above.
