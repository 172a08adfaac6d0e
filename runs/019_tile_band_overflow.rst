Tile band overflow
==================

Run 019 clears the tile's own global-route overflow, which release 1.1 left
at 29 gcells at the first global route and 18 after repair and in the ECO
stage (run 018). Every trial below is ``make layout-tile LAYOUT_THREADS=4``
from the commit and with the settings that its row names, from the
placement stage on (the floorplan and grid are those of release 1.1). The
scripts under runs/019/ made the measures. Overflow counts the gcells that
the router's congestion report marks, as in run 017. Setup (SS) and hold
(FF) are the flow's own figures after the ECO stage unless a line says they
come from the sign-off (``--only slack,electrical``).

Cause
-----

All 29 gcells lie in the E0 band below 11.4 um, at x = 21.7 to 60.4 um, and
each is a column that holds an M5 strap pair. Nearly all overflow is east
to west, on M2 and M4, the only horizontal layers that the band has under
its reserved M6. From trial 019ta, which repeats run 018::

    violation type: Horizontal congestion
        comment: capacity:10 usage:12 congestion:2
        bbox = (30.2100, 1.7100) - (30.7800, 2.2800) on Layer -

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              104830         29259           27.91%             1 /  0 / 11
    M3              184242         76799           41.68%             0 /  1 /  1
    M4              140438         67112           47.79%             1 /  0 / 18

Two kinds of shape take the tracks of these gcells. Every M5 strap joins
each rail of its net through a stack of V2 to V4, whose M4 pad takes an M4
track, and the band has a strap pair every 2.7 um. Each flop carries its own
M2 wiring across most of its 1.35 um width. Where the two gcells of an
overflowed edge held no flop, its capacity was 15 to 17 tracks, and where
they held two to four flops, 7 to 15 (22 edges). The measures below take
shapes out of run 018's placed tile, which trial 019ta repeats, and route it
once more. That is no design, but it shows what each kind of shape costs.

.. list-table:: First global route of run 018's placement with shapes taken out (runs/019/band_measures.tcl), overflowed gcell edges
   :header-rows: 1

   * - shapes taken out
     - M2
     - M4
     - all layers
   * - none
     - 11
     - 18
     - 30
   * - stacks of the band pairs, below 20.29 um
     - 9
     - 11
     - 20
   * - stacks of the stock pairs, below 20.29 um
     - 5
     - 15
     - 20
   * - all stacks below 20.29 um
     - 1
     - 0
     - 1
   * - the M6 band blockage
     - 0
     - 0
     - 0

The demand comes from the row-bus inputs. Their pins are in source order,
but global placement puts each E0 register near the crosspoint entries and
the egress select that read its bit, which are in bit order. In run 018
the 592 E0 registers lie 14.6 um from their pins in x on average (179 over
20 um, runs/019/e0_distance.tcl), and 223 of them below 4 um. The wires from
the port buffers to the registers' reset gates then run along the lowest
rows: at x = 20 to 60 um, 73% of the M2 and M4 use of the lowest four gcell
rows is on nets that port buffers drive, many of them 40 um long. The rows
fill from the bottom.

.. list-table:: Mean east-west use of a gcell edge at x = 20 to 70 um, first global route (runs/019/row_use.py)
   :header-rows: 1

   * - gcell row
     - run 018
     - trial 019tf
   * - 0.00 to 0.57 um
     - 16.0
     - 2.1
   * - 0.57 to 1.14 um
     - 14.5
     - 0.1
   * - 1.14 to 1.71 um
     - 13.3
     - 0.1
   * - 1.71 to 2.28 um
     - 12.6
     - 2.8
   * - 2.28 to 2.85 um
     - 11.5
     - 7.0
   * - 2.85 to 3.42 um
     - 10.2
     - 8.1
   * - 3.42 to 3.99 um
     - 11.8
     - 10.6
   * - 3.99 to 4.56 um
     - 11.0
     - 10.8

The router's resources average 6.2 tracks of M2 and 8.3 of M4 per gcell
edge after its 25% reserve, 14.5 in the band, so the lowest rows of trial
019ta were full before a strap column took its share.

.. image:: img/019_tile_congestion.png

The picture shows trial 019ta's first global route over its placement
density: the row of bins along the south edge is the densest of the tile,
and the marks stand in the strap columns above it.

Fix
---

Global placement keeps two soft keep-outs in the band (``flow/tile/4_place.tcl``,
settings ``BAND_PORT_ROWS_TOP`` and ``BAND_STRAP_KEEPOUT_TOP``, 0 to leave
one out). The first covers the core's width up to 3 um, a little above the
four gcell rows (to 2.28 um) whose use passed 12.5 tracks in trial 019ta.
It leaves these rows
to the port buffers, which are added after placement, and lifts the E0
registers off them. The second covers each M5 strap and 0.1 um on either
side up to 11.4 um, the top of the highest gcell that overflowed in run
018, so that fewer flops share a gcell with the stacks. Neither is a hard
blockage: a partial blockage (``-max_density``) over the lowest rows, tried
first, stopped the clock-tree stage because taps and endcaps lay under it::

    [WARNING DPL-9532] 75 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_0_Right_0.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

With both keep-outs the E0 registers lie 6.7 um from their pins on
average after the clock tree (51 over 20 um), 476 of them between 4 and 12
um, and the wires from the pins run at 2 to 7 um. Flops that touch a strap
keep-out fell from 864 to 368 in the final layout. Cells still go into the
port rows (278 in the final layout, 213 of them input buffers).

The new placement cost setup on the tile's worst path at sign-off, from a
credit input on the south edge to the ingress counters at the north: +47.6
ps in trial 019td, against +61.2 ps in release 1.1, where the repairs had
given that path SLVT cells. The repairs aim 10 ps and
leave such paths wherever that aim is met. The tile's ECO repair, which
works on extracted wires, now aims 65 ps (``TILE_ECO_SETUP_MARGIN``). At 55
ps (trial 019te) the hold repair behind it put a delay cell on
``credit_in[3]`` and left that path at +53.1 ps at sign-off.

The route stages now delete their old congestion reports first, since the
router writes none when no gcell overflows.

Trials
------

.. list-table:: Trials, the flow's figures after the ECO stage
   :header-rows: 1

   * - trial
     - commit
     - settings
     - overflow first / repaired / ECO
     - DRC
     - setup / hold (ps)
     - learned
   * - 019ta
     - ``74ab9c3``
     - ``BAND_PORT_ROWS_TOP=0 BAND_STRAP_KEEPOUT_TOP=0``
     - 29 / 18 / 18
     - 0
     - +48.9 / +10.0
     - repeats run 018 to the figure
   * - 019tb
     - ``74ab9c3``
     - ``BAND_PORT_ROWS_TOP=0``
     - 4 / 3 / 3
     - 0
     - +36.9 / +10.0
     - strap keep-outs alone leave gcells next to the strap columns over,
       at y under 4 um
   * - 019tc
     - ``74ab9c3``
     - ``BAND_STRAP_KEEPOUT_TOP=0``
     - 1 / 1 / 1
     - 0
     - +22.1 / +10.0
     - port rows alone clear the lowest rows, and one strap column at y =
       10.3 um overflows
   * - 019td
     - ``74ab9c3``
     - none
     - 0 / 0 / 0
     - 0
     - +42.2 / +10.1
     - sign-off +47.6 / +10.0 ps, the credit input path
   * - 019te
     - ``ea6da74``
     - none (ECO aim 55 ps)
     - 0 / 0 / 0
     - 0
     - +45.2 / +9.9
     - sign-off +53.1 / +9.4 ps, hold delay on ``credit_in[3]``
   * - 019tf
     - ``0955608``
     - none (ECO aim 65 ps)
     - 0 / 0 / 0
     - 0
     - +45.0 / +10.2
     - sign-off +64.9 / +10.0 ps, the chosen layout

The flow's setup figure after the ECO stage is an output path in 019te and
019tf (``credit_out[5]``), which the sign-off reads at +75.5 ps in 019tf.

Before these trials the keep-outs were tried from a scratch copy of the
placement script, which was not committed. Strap keep-outs alone cleared
every route when they reached 8 um, left 2 gcells over at 20.29 um, and
left 7 at the first route without the 0.1 um margin (to 8 um and to 11.4
um). Port rows to 1.35 um alone, the room that the port buffers need at the
placement density, left 9. Setup lay between +30.7 and +41.3 ps in these
runs. At this fill a small change of the keep-outs moves the count by a few
gcells, so we kept 11.4 um, the height that run 018's report gives, rather
than the 8 um that happened to clear the routes alone.

Result
------

.. list-table:: Release 1.1 against trial 019tf
   :header-rows: 1

   * - figure
     - run 018
     - trial 019tf
   * - overflowed gcells, first / repaired / ECO
     - 29 / 18 / 18
     - 0 / 0 / 0
   * - detailed-route violations, route / ECO
     - 0 / 0
     - 0 / 0
   * - sign-off setup / hold
     - +61.2 / +8.4 ps
     - +64.9 / +10.0 ps
   * - worst setup path at sign-off
     - ``credit_in[1]`` to ``u_ingress.credit[7]``
     - ``credit_in[3]`` to ``u_ingress.credit[14]``
   * - sign-off electrical
     - pass
     - pass, 13 of 13
   * - placed cells, cell area
     - 16,154, 3,138.7 um2
     - 16,413, 3,168.9 um2
   * - nets routed again in the ECO stage
     - 768
     - 1,971

Commit ``fb477bd``, which changes only comments after ``0955608``, rebuilt
the same final DEF (sha256 ``f2b702cb``) that the sign-off judged. The pins
are those of release 1.1 (954 pins, the same in the final DEF),
the M6 band holds no tile wire or strap (``make layout-ci-tile`` passes),
and the outline is unchanged. The router's tightest area at the first
global route of trial 019tf's placement is 81% of what detailed routing can
fill, at (22.8, 37.6) um outside the band, against 101% at (22.8, 10.3) um
in the band for run 018.

Not checked and worse
---------------------

The tile has 259 more cells and 30 um2 more cell area: 184 cells come with
the new placement (trial 019td) and 75 with the ECO aim. Only the sign-off's slack and electrical
checks ran. Its IR, power, DRC, LVS and equivalence checks, the project's own
checks, the whole sign-off and the top laid out on the new tile views did
not. The grid is unchanged, but cells moved within the band, which draws
the most current, so the tile's IR drop must be read again before a
release.
