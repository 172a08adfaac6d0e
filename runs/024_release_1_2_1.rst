Release 1.2.1
=============

Release 1.2.1 is commit ``8b1d41c``. It carries the flow of run record
"Tile model, port budgets in the flow, and both levels laid out again"
(runs 022 and 023) and rebuilds trials 023t2 and 023b. Its release run was
made in a fresh clone of that commit with ``build/`` on an empty folder, in
four steps, one after the other:

1. ``make signoff``: both levels synthesized and laid out to GDS, the whole
   sign-off of the tile and then of the top with ``--record``, the
   project's own checks, the top's views, cell account, the tile's
   load-free check and the congestion map, and last the tile model check
   (64 minutes).
2. ``signoff run signoff/xbar_tile.toml -j 8 --release`` (13 minutes).
3. ``signoff run signoff/xbar_top.toml -j 8 --release`` (29 minutes).
4. ``make handoff`` (one minute).

Every step ended without error. At the end the clone's working tree held
one change, ``runs/signoff.csv``, where ``make signoff`` recorded the
release run's figures in place of release 1.2's. That file is committed
with this record, and the ``--release`` runs compared their figures with
it. The final DEF of both levels has the checksum of trial 023t2's and
trial 023b's.

A first release run, of an earlier release commit without commit
``158d05f``, stopped in ``make signoff`` at the top's cell account, after
both levels had passed their whole sign-off and every own check before it.
The cell account found 18 cells in no class: the buffers that design repair
put behind the tiles' outputs for the tile model's load limit
(``max_cap*``) and the enable registers' new clock buffers. Commit
``158d05f`` gave them classes. In the first run's build the remaining steps
of ``make signoff`` then passed, and the release was made again from the
present commit, so that one ``make signoff`` ran clean. The first run's
layouts had the same checksums.

Against releases 1.1 and 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 018)
     - release 1.2 (run 021)
     - release 1.2.1 (run 024)
   * - ``xbar_tile`` sign-off
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
   * - ``xbar_top`` sign-off
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
   * - setup / hold, tile
     - +61.2 / +8.4 ps
     - +64.9 / +10.0 ps
     - +77.5 / +8.8 ps
   * - setup / hold, top
     - +86.6 / +9.5 ps
     - +77.0 / +10.1 ps
     - +61.2 / +8.0 ps
   * - flat timing, setup / hold
     - +80.2 / +1.6 ps
     - +73.4 / +10.2 ps
     - +61.9 / +8.9 ps
   * - tile model against flat timing, loosest
     - not compared
     - +0.64 ps at SS, +0.49 ps at FF
     - +0.04 ps
   * - overflowed gcells, top (first / after repair / ECO)
     - 14 / 34 / 34
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - overflowed gcells, tile
     - 29 / 18 / 18
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - SLVT share (worst level, block)
     - 8.92%, 1.21%
     - 5.38%, 1.26%
     - 9.62%, 2.30%
   * - full load, block
     - 39.22 mW
     - 39.67 mW
     - 40.07 mW
   * - idle / full load
     - 7.1%
     - 7.1%
     - 7.2% (2.887 of 40.065 mW)
   * - partial / full load
     - 29.0%
     - 28.9%
     - 28.9% (11.582 of 40.065 mW)
   * - IR drop at 1.25 times full load, both levels, VDD / VSS
     - 2.35% / 2.04%
     - 2.25% / 2.19%
     - 2.62% / 2.24%
   * - placed cells, tile / top
     - 16,154 / 17,489
     - 16,413 / 17,663
     - 17,120 / 17,991

Timing
------

The tile gained 12.6 ps of setup and the top lost 15.8 ps against release
1.2. The layout flow now counts every port budget from the register that
the sign-off picks at that corner, so the tile's repairs aim at the
sign-off's own budgets, and with the ECO stage's area trade they took the
tile's credit inputs from +50 to +77.5 ps. At the top the same view shows
the stream inputs' hold as the sign-off does, and hold repair put 68 ps
cells in front of each tile's ``m_axis_tready`` pin, which is now the top's
worst path::

    Startpoint: m_axis_tready[3] (input port clocked by clk)
    Endpoint: g_tile[3].u_tile (rising edge-triggered flip-flop clocked by clk)
       400.0  889.1 ^ input external delay
        14.4  905.7 ^ input10565/Y (BUFx6f_ASAP7_75t_SL)
        68.4  974.0 ^ hold15663/Y (HB3xp67_ASAP7_75t_R)
      -171.2 1037.3   library setup time
                63.1   slack (MET)

(the layout flow's report of the ECO stage; the sign-off reads the top at
+61.2 ps). The input from ``s_axis_tvalid`` into the enable registers,
release 1.2's worst path at +77.0 ps, no longer limits the top.

Sign-off
--------

The last lines of each step::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC check ran on 36 of the tile's 70 windows and 125 of the top's
624, as in earlier releases. The sign-off's IR check at full load read
1.31% for the top and 0.42% for the tile. The project's IR maps of the release layout are
runs/img/024_ir_xbar_tile_VDD.png, 024_ir_xbar_tile_VSS.png,
024_ir_xbar_top_VDD.png and 024_ir_xbar_top_VSS.png, and its congestion
map, runs/img/024_top_congestion.png, shows the routing density alone,
since no gcell overflows. The layout pictures in doc/img were drawn from
the same layouts.

Own checks
----------

From ``make signoff``::

    scan_shift xbar_tile: PASS, 4 chains of 1481 flops shift through in exactly their length (3090 cycles)
    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 9.62% (xbar_top), whole block 2.30%, limit 32%
    power idle/full PASS: 7.2% (2.887 of 40.065 mW, block), limit 18%
    power partial/full PASS: 28.9% (11.582 of 40.065 mW, block), limit 35%
    ir both levels VDD PASS: 0.651% + 1.965% = 2.615% at 1.25 times full load, limit 3.00%
    ir both levels VSS PASS: 0.645% + 1.597% = 2.242% at 1.25 times full load, limit 3.00%
    flat timing func SS PASS: setup +61.9 ps, hold +32.5 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +286.7 ps, hold +8.9 ps, 8 tiles, clocks propagated
    cell account: 17991 cells in 31 classes, build/layout/xbar_top/reports/cell_account.txt
    load-free cells: none among 93922 instances of build/layout/xbar_tile/9_eco.odb
    congestion map: 0 overflowed gcells (no report)
    tile model PASS: 88 rows, the model at most 0.5 ps more optimistic than flat timing

The four-state reset check also passed at RTL and on the synthesized
netlists. The tile model check's loosest rows are the tile's ``scan_out``
and ``reset`` setup at SS, 0.04 ps looser through the model than flat; every
tile output drives less than 6 fF of the top's net, and the loosest output
pin is 0.16 ps looser (``runs/022/output_load_error.py`` on the release
run's files).

The top's IR drop rose: 1.965% on VDD at 1.25 times full load, against
1.668% in release 1.2, at the lower edge of the spine beside tile 5 under
an inverter of setup repair. The top draws 8.32 mW at full load, 5% more
than in release 1.2, with its added buffers. The tile's worst spot moved to
its root clock buffer at the clock pin, in the reserved band 19.5 um from
the nearest M6 strap (0.651% against 0.585%). Both stay within their shares.

Hand-off
--------

``make handoff`` collected 36 files, all of stage ``9_eco`` and commit
``8b1d41c``, with the sign-off's own parasitics of each level, and read each
level back alone in both modes at SS, TT and FF, twelve sessions with the
hand-off netlist, Liberty, SPEF and SDC and no file of the sign-off
installation. None reported a missing object, an error or a gap in the
constraints.

.. list-table:: Worst slack of the read-back in ``func``, ps
   :header-rows: 1

   * - level
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``xbar_tile``
     - +43.1 / +24.0
     - +98.2 / +14.5
     - +128.7 / +8.8
   * - ``xbar_top``
     - +59.6 / +37.4
     - +206.3 / +17.8
     - +283.4 / +5.5

The comparison with the sign-off, port group by port group
in both modes at SS and FF, found every hand-off slack at most the
sign-off's::

    handoff-slack: every port group of the read-back is at most the sign-off's slack (144 rows)

Of the 144 rows, 140 are tighter than the sign-off and 4 have no path on
either side (the top's resets on hold). The rows with the least to spare are
the tile's resets on setup at SS, 1.00 ps tighter than the sign-off. The
top's hold at FF reads +5.5 ps in the read-back against +8.0 ps at sign-off,
on the hand-off constraints' tighter side of the reference registers' clock
arrival (integration notes, section Port budgets in the hand-off
constraints). The whole table is ``build/handoff/port_slack.tsv``.

Not run
-------

The spine's stack pitch was not derived again, since the spine's long
east-west wires did not fall below release 1.2's (601 routed at x = 125 to
145 um against 584). The R-to-E0 slack of the far row's drops was not
measured again on these layouts. The first release run's partial results
are not kept.

