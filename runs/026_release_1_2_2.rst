Release 1.2.2
=============

Release 1.2.2 is commit ``33f5e24``. It carries the row-bus guides of run
record "Row-bus guides drawn from the plan" (run 025) and rebuilds trial
025n. Its release run was made in a fresh clone of that commit with
``build/`` on an empty folder, in four steps, one after the other:

1. ``make signoff``: both levels synthesized and laid out to GDS, the whole
   sign-off of the tile and then of the top with ``--record``, the
   project's own checks, the top's views, cell account, the tile's
   load-free check and the congestion map, and last the tile model check
   (69 minutes).
2. ``signoff run signoff/xbar_tile.toml -j 8 --release`` (14 minutes).
3. ``signoff run signoff/xbar_top.toml -j 8 --release`` (34 minutes).
4. ``make handoff`` (one minute).

The release run was made twice, each time from a fresh clone of the commit
with an empty build folder. The first passed every step, but its machine
was replaced before the hand-off's outputs had been read, and its build
went with it. The second, on the new machine, is the one recorded here. Its
``runs/signoff.csv`` came out identical to the first's, and so did every
line of the sign-off and own checks quoted below. Its ``make signoff`` took
69 minutes against the first's 61.

Every step ended without error. At the end the clone's working tree held
one change, ``runs/signoff.csv``, where ``make signoff`` recorded the
release run's figures in place of release 1.2.1's. That file is committed
with this record, and the ``--release`` runs compared their figures with
it. In the first run the final DEF of the top had the checksum of trial
025n's, and that of the tile the checksum of release 1.2.1's, whose flow it
shares. Those builds are gone, so the second run's DEFs (MD5
``fee82cb7cf3b4c0df0b493b69421dfaf`` for the top and
``a58b16fef3af65908d49875bbd656795`` for the tile) were compared with them
through their figures alone.

Against releases 1.2 and 1.2.1
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 021)
     - release 1.2.1 (run 024)
     - release 1.2.2 (run 026)
   * - ``xbar_tile`` sign-off
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
   * - ``xbar_top`` sign-off
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
   * - setup / hold, tile
     - +64.9 / +10.0 ps
     - +77.5 / +8.8 ps
     - +77.5 / +8.8 ps
   * - setup / hold, top
     - +77.0 / +10.1 ps
     - +61.2 / +8.0 ps
     - +61.1 / +7.9 ps
   * - flat timing, setup / hold
     - +73.4 / +10.2 ps
     - +61.9 / +8.9 ps
     - +61.9 / +9.5 ps
   * - band sources' long wires in the spine, x = 125 to 145 / 240 to 260 um (routed)
     - not counted
     - 135 / 161
     - 42 / 35
   * - least R-to-E0 setup slack at SS
     - +110.6 ps (run 020's layout)
     - +112.3 ps
     - +73.7 ps
   * - overflowed gcells, top (first / after repair / ECO)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - overflowed gcells, tile
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - SLVT share (worst level, block)
     - 5.38%, 1.26%
     - 9.62%, 2.30%
     - 9.61%, 2.30%
   * - full load, block / top
     - 39.67 mW / 7.92 mW
     - 40.07 mW / 8.32 mW
     - 40.26 mW / 8.52 mW
   * - idle / full load
     - 7.1%
     - 7.2%
     - 7.1% (2.878 of 40.262 mW)
   * - partial / full load
     - 28.9%
     - 28.9%
     - 28.8% (11.581 of 40.262 mW)
   * - IR drop at 1.25 times full load, both levels, VDD / VSS
     - 2.25% / 2.19%
     - 2.62% / 2.24%
     - 2.71% / 2.30%
   * - placed cells, tile / top
     - 16,413 / 17,663
     - 17,120 / 17,991
     - 17,120 / 17,994

The tile is release 1.2.1's, so its figures are too. The top changed in
its routing alone: its placement, tree and repairs up to the route stage
are release 1.2.1's, and its ECO stage moved ten cells to a faster
threshold voltage, resized two for hold and added ten hold cells. The
top's setup stays at +61.1 ps, on the same path as before, from
``m_axis_tready`` into the tiles behind a hold cell of the top's hold
repair. Its least hold, +7.9 ps at FF, is on ``m_axis_tready[4]`` into
tile 4, and the next are ``s_axis_tdata`` bits into tile 0 (+8.7 ps). These
are the stream inputs whose setup limits the top, so hold margin on them is
bought with setup on the same paths. The band sources' far paths lost up to
58 ps (run record "Row-bus guides drawn from the plan") and still keep at
least +73.7 ps.

Sign-off
--------

The last lines of each step::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    figures: ... setup_slack_ns=0.07749 hold_slack_ns=0.008841 ...   (xbar_tile)
    figures: ... setup_slack_ns=0.06109 hold_slack_ns=0.007928 ...   (xbar_top)

The DRC check ran on 36 of the tile's 70 windows and 125 of the top's
624, as in earlier releases. The sign-off's IR check at full load read
1.36% for the top (1.31% in release 1.2.1) and 0.42% for the tile. The
project's IR maps of the top's release layout are
runs/img/026_ir_xbar_top_VDD.png and 026_ir_xbar_top_VSS.png. The tile's
two maps and the top's congestion map came out byte for byte as release
1.2.1's (runs/img/024_ir_xbar_tile_VDD.png, 024_ir_xbar_tile_VSS.png and
024_top_congestion.png), since the tile is unchanged and the congestion map
is drawn from the global route after repair, which comes before the guides.
It shows the routing density alone, since no gcell overflows. The layout
pictures in doc/img were drawn from the release layouts.

Own checks
----------

From ``make signoff``::

    scan_shift xbar_tile: PASS, 4 chains of 1481 flops shift through in exactly their length (3090 cycles)
    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 9.61% (xbar_top), whole block 2.30%, limit 32%
    power idle/full PASS: 7.1% (2.878 of 40.262 mW, block), limit 18%
    power partial/full PASS: 28.8% (11.581 of 40.262 mW, block), limit 35%
    ir both levels VDD PASS: 0.651% + 2.055% = 2.705% at 1.25 times full load, limit 3.00%
    ir both levels VSS PASS: 0.645% + 1.654% = 2.299% at 1.25 times full load, limit 3.00%
    flat timing func SS PASS: setup +61.9 ps, hold +22.1 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +285.5 ps, hold +9.5 ps, 8 tiles, clocks propagated
    cell account: 17994 cells in 31 classes, build/layout/xbar_top/reports/cell_account.txt
    load-free cells: none among 93922 instances of build/layout/xbar_tile/9_eco.odb
    congestion map: 0 overflowed gcells (no report)
    tile model PASS: 88 rows, the model at most 0.5 ps more optimistic than flat timing

The four-state reset check also passed at RTL and on the synthesized
netlists.

The top's IR drop rose again, to 2.055% on VDD at 1.25 times full load
(1.965% in release 1.2.1), still within its 2.25% share. Its worst spot is
at the lower edge of the spine beside tile 5, as before, at the supply pin
of an INVx6 inverter of setup repair at (147.58, 66.69) um, 4.7 um from the
nearest M7 strap. The top draws 8.52 mW at full load, 0.20 mW more than in
release 1.2.1, since the band sources' wires are longer. Flat hold rose
from +8.9 to +9.5 ps.

Hand-off
--------

``make handoff`` collected 36 files, all of stage ``9_eco`` and commit
``33f5e24``, with the sign-off's own parasitics of each level, and read each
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
     - +59.9 / +26.2
     - +205.6 / +19.7
     - +282.7 / +6.7

The tile reads back exactly as in release 1.2.1. The top's read-back gives
+59.9 ps of setup against +61.1 ps at sign-off, and +6.7 ps of hold at FF
against +7.9 ps, on the hand-off constraints' tighter side of the reference
registers' clock arrival (integration notes, section Port budgets in the
hand-off constraints). The comparison with the sign-off, port group by port
group in both modes at SS and FF, found every hand-off slack at most the
sign-off's::

    handoff-slack: every port group of the read-back is at most the sign-off's slack (144 rows)

Of the 144 rows, 140 are tighter than the sign-off and 4 have no path on
either side (the top's resets on hold). The rows with the least to spare
are the tile's resets on setup at SS, 1.00 ps tighter than the sign-off, as
in release 1.2.1. The whole table is ``build/handoff/port_slack.tsv``.

Not run
-------

The spine's stack pitch was not derived again: the global route sees the
spine as before, since the guides replace its own only after it
(specification, section Top grid by region).

After the release run, the sign-off's DRC check alone drew other windows of
the same layouts (``--only drc``, in folders of their own): seed 3 on 125
of the top's 624 windows and seed 4 on 36 of the tile's 70. Both passed, 3
of 3 items each, with no marker outside the rules that stock blocks break
too. The whole die of either level has not been checked.
