Release 1.2.3
=============

Release 1.2.3 is commit ``0da0004``. It carries the top's ECO stage of run
record "Hold surplus traded for setup in the top's ECO" (run 027) and
rebuilds trial 027e. Its release run was made in a fresh clone of that
commit with ``build/`` on an empty folder, in four steps, one after the
other:

1. ``make signoff``: both levels synthesized and laid out to GDS, the whole
   sign-off of the tile and then of the top with ``--record``, the
   project's own checks, the top's views, cell account, the tile's
   load-free check and the congestion map, and last the tile model check
   (39 minutes).
2. ``signoff run signoff/xbar_tile.toml -j 8 --release`` (8 minutes).
3. ``signoff run signoff/xbar_top.toml -j 8 --release`` (20 minutes).
4. ``make handoff`` (under a minute).

Every step ended without error. At the end the clone's working tree held
one change, ``runs/signoff.csv``, where ``make signoff`` recorded the
release run's figures in place of release 1.2.2's. That file is committed
with this record, and the ``--release`` runs compared their figures with
it. The final DEF of the tile has the checksum of release 1.2.2's (MD5
``a58b16fef3af65908d49875bbd656795``), and that of the top the checksum of
trial 027e's (``2ac992fc04b0771d87e61a202ff28945``).

Against releases 1.2.1 and 1.2.2
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (run 024)
     - release 1.2.2 (run 026)
     - release 1.2.3 (run 028)
   * - ``xbar_tile`` sign-off
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
   * - ``xbar_top`` sign-off
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
   * - setup / hold, tile
     - +77.5 / +8.8 ps
     - +77.5 / +8.8 ps
     - +77.5 / +8.8 ps
   * - setup / hold, top
     - +61.2 / +8.0 ps
     - +61.1 / +7.9 ps
     - +77.8 / +9.9 ps
   * - flat timing, setup / hold
     - +61.9 / +8.9 ps
     - +61.9 / +9.5 ps
     - +73.3 / +9.9 ps
   * - band sources' long wires in the spine, x = 125 to 145 / 240 to 260 um (routed)
     - 135 / 161
     - 42 / 35
     - 40 / 33
   * - least R-to-E0 setup slack at SS (layout flow)
     - +112.3 ps
     - +73.7 ps
     - +73.4 ps
   * - overflowed gcells, top (first / after repair / ECO)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - overflowed gcells, tile
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - SLVT share (worst level, block)
     - 9.62%, 2.30%
     - 9.61%, 2.30%
     - 9.59%, 2.30%
   * - full load, block / top
     - 40.07 mW / 8.32 mW
     - 40.26 mW / 8.52 mW
     - 40.26 mW / 8.52 mW
   * - idle / full load
     - 7.2%
     - 7.1%
     - 7.1% (2.878 of 40.263 mW)
   * - partial / full load
     - 28.9%
     - 28.8%
     - 28.8% (11.581 of 40.263 mW)
   * - IR drop at 1.25 times full load, both levels, VDD / VSS
     - 2.62% / 2.24%
     - 2.71% / 2.30%
     - 2.71% / 2.30%
   * - placed cells, tile / top
     - 17,120 / 17,991
     - 17,120 / 17,994
     - 17,120 / 18,020

The tile is release 1.2.1's, so its figures are too. The top is release
1.2.2's up to its ECO stage. That stage now reads the port budgets again on
extracted wires, repairs hold to 12 ps, which resized 67 cells and added 36
hold buffers, and traded seven cells in front of the tiles'
``m_axis_tready`` pins for faster variants that keep the hold margin. Its
setup repair moved ten cells to a faster threshold voltage, and its
incremental global route overflowed nothing. The top's setup rose by
16.7 ps and its hold by 2.0 ps. Its worst setup paths now lie within 2 ps
of each other::

    0.0778 m_axis_tready[0] g_tile[0].u_tile
    0.0785 m_axis_tready[1] g_tile[1].u_tile
    0.0785 m_axis_tready[3] g_tile[3].u_tile
    0.0790 s_axis_tvalid[6] g_tile[6].u_tile
    0.0794 g_rep[6].u_repeater.out_flit[68]$_DFF_P_ g_tile[0].u_tile

(slack in ns, startpoint and endpoint, from the sign-off's setup report at
SS). Hold is least on ``s_axis_tkeep[34]`` and ``s_axis_tdata`` bits into
tile 4, +9.9 to +10.1 ps at FF. Flat timing is limited by source 6's drop to
tile 0, which it reads at +73.3 ps, as the layout flow does, and the
sign-off at +79.4 ps.

Sign-off
--------

The last lines of each step::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    figures: ... setup_slack_ns=0.07749 hold_slack_ns=0.008841 ...   (xbar_tile)
    figures: ... setup_slack_ns=0.077768 hold_slack_ns=0.009945 ...   (xbar_top)

The DRC check ran on 36 of the tile's 70 windows and 125 of the top's
624, as in earlier releases. The sign-off's IR check at full load read
1.36% for the top and 0.42% for the tile. The project's IR maps of the
top's release layout are runs/img/028_ir_xbar_top_VDD.png and
028_ir_xbar_top_VSS.png. The tile's two maps and the top's congestion map
are those of release 1.2.1 (runs/img/024_ir_xbar_tile_VDD.png,
024_ir_xbar_tile_VSS.png and 024_top_congestion.png), since the tile is
unchanged and the congestion map is drawn from the global route after
repair, which release 1.2.3 did not change. The layout pictures in doc/img
were drawn from the release layouts.

Own checks
----------

From ``make signoff``::

    scan_shift xbar_tile: PASS, 4 chains of 1481 flops shift through in exactly their length (3090 cycles)
    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 9.59% (xbar_top), whole block 2.30%, limit 32%
    power idle/full PASS: 7.1% (2.878 of 40.263 mW, block), limit 18%
    power partial/full PASS: 28.8% (11.581 of 40.263 mW, block), limit 35%
    ir both levels VDD PASS: 0.651% + 2.056% = 2.706% at 1.25 times full load, limit 3.00%
    ir both levels VSS PASS: 0.645% + 1.655% = 2.300% at 1.25 times full load, limit 3.00%
    flat timing func SS PASS: setup +73.3 ps, hold +22.1 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +290.5 ps, hold +9.9 ps, 8 tiles, clocks propagated
    cell account: 18020 cells in 31 classes, build/layout/xbar_top/reports/cell_account.txt
    load-free cells: none among 93922 instances of build/layout/xbar_tile/9_eco.odb
    congestion map: 0 overflowed gcells (no report)
    tile model PASS: 88 rows, the model at most 0.5 ps more optimistic than flat timing

The four-state reset check also passed at RTL and on the synthesized
netlists. In the tile model check no port group is more than 0.03 ps
looser through the model than flat timing, as in release 1.2.2.

The top's IR drop is release 1.2.2's to the shown digits, 2.056% on VDD at
1.25 times full load, and its worst spot is the same INVx6 inverter of
setup repair at (147.58, 66.69) um, beside tile 5.

Hand-off
--------

``make handoff`` collected 36 files, all of stage ``9_eco`` and commit
``0da0004``, with the sign-off's own parasitics of each level, and read each
level back alone in both modes at SS, TT and FF, twelve sessions with the
hand-off netlist, Liberty, SPEF and SDC and no file of the sign-off
installation. None reported a missing object or an error, and the only
unmatched path searches were those of the top's resets on hold.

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
     - +76.6 / +26.2
     - +214.5 / +22.0
     - +287.7 / +7.5

The tile reads back exactly as in releases 1.2.1 and 1.2.2. The top's
read-back gives +76.6 ps of setup against +77.8 ps at sign-off, and +7.5 ps
of hold at FF against +9.9 ps, on the hand-off constraints' tighter side of
the reference registers' clock arrival (integration notes, section Port
budgets in the hand-off constraints). The comparison with the sign-off,
port group by port group in both modes at SS and FF, found every hand-off
slack at most the sign-off's::

    handoff-slack: every port group of the read-back is at most the sign-off's slack (144 rows)

Of the 144 rows, 140 are tighter than the sign-off and 4 have no path on
either side (the top's resets on hold). The rows with the least to spare
are the tile's resets on setup at SS, 1.00 ps tighter than the sign-off, as
in releases 1.2.1 and 1.2.2. The whole table is
``build/handoff/port_slack.tsv``.

Not run
-------

The spine's stack pitch was not derived again: the global route sees the
spine as before, since the guides replace its own only after it
(specification, section Top grid by region). The routed top of release
1.2.3 differs from release 1.2.2's only in the cells and nets of its ECO
stage, and no other part of the flow was run in a trial for this release.

After the release run, the sign-off's DRC check alone drew other windows of
the top's release layout (``--only drc --seed 5``, in a folder of its
own), 125 of its 624. It passed, 3 of 3 items, with no marker outside the
rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 758 s
            note: 123604 markers lie in 15 rules that stock blocks break too, and are not judged

The tile's layout is release 1.2.2's, whose seed 4 was drawn in run 026.
The whole die of either level has not been checked.
