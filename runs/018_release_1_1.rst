Release 1.1
===========

Release 1.1 is commit ``9d2a284``. Its release run was made in a fresh
clone of that commit with ``build/`` on an empty folder, in four steps, one
after the other:

1. ``make signoff``: both levels synthesized and laid out to GDS, the whole
   sign-off of the tile and then of the top with ``--record``, the
   project's own checks, the top's views, cell account, the tile's
   load-free check and the congestion map (53 minutes).
2. ``signoff run signoff/xbar_tile.toml -j 8 --release`` (13 minutes).
3. ``signoff run signoff/xbar_top.toml -j 8 --release`` (37 minutes).
4. ``make handoff`` (one minute).

Every step ended without error. At the end the clone's working tree held one
change, ``runs/signoff.csv``, where ``make signoff`` recorded the release
run's figures in place of release 1.0's. That file is committed with this
record, and the ``--release`` runs compared their figures with it.

Against release 1.0 and the README
----------------------------------

The README of the release commit still gave release 1.0's figures, and the
README now gives these. The release run rebuilt run 017's layout exactly:
the final DEF and GDS of both levels have the same checksums as those that
run 017 made in its own build folder, and the top's slack at sign-off is
the +86.6 ps and +9.5 ps that run 017's partial sign-off gave.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 015)
     - release 1.1 (run 018)
   * - ``xbar_tile`` sign-off
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
   * - ``xbar_top`` sign-off
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
   * - setup / hold, tile
     - +41.9 / +8.9 ps
     - +61.2 / +8.4 ps
   * - setup / hold, top
     - +72.9 / +10.0 ps
     - +86.6 / +9.5 ps
   * - flat timing, setup / hold
     - +39.7 / +10.0 ps
     - +80.2 / +1.6 ps
   * - SLVT share (worst level, block)
     - 6.49%, 1.12%
     - 8.92%, 1.21%
   * - full load, block
     - 38.99 mW
     - 39.22 mW
   * - idle / full load
     - 7.1%
     - 7.1% (2.803 of 39.215 mW)
   * - partial / full load
     - 28.9%
     - 29.0% (11.389 of 39.215 mW)
   * - IR drop at full load, sign-off, top VDD / VSS
     - 0.91% / 1.28%
     - 1.11% / 1.28%
   * - IR drop at 1.25 times, VDD
     - 0.585% + 1.167% = 1.752%
     - 0.616% + 1.734% = 2.350%
   * - IR drop at 1.25 times, VSS
     - 0.574% + 1.224% = 1.797%
     - 0.581% + 1.457% = 2.038%
   * - top global route, overflowed gcells
     - 644, 763, 763
     - 14, 34, 34
   * - load-free cells, tile / top
     - 4 / 32 (264 with the buffers that only drove them, trial 017a)
     - 0 / 0
   * - placed cells, tile / top
     - 16,628 / 17,429
     - 16,154 / 17,489

Sign-off
--------

The last lines of each step::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC check ran on 36 of the tile's 70 windows and 125 of the top's 624,
as in release 1.0. The top's IR check at full load read VDD 1.11% (7.74 mV
at x = 146.9 um on the spine's lower edge) and VSS 1.28% (8.94 mV at tile
0's supply pins), against the top's 1.8%.

Own checks
----------

From ``make signoff``::

    scan_shift xbar_tile: PASS, 4 chains of 1481 flops shift through in exactly their length (3090 cycles)
    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 8.92% (xbar_top), whole block 1.21%, limit 32%
    power idle/full PASS: 7.1% (2.803 of 39.215 mW, block), limit 18%
    power partial/full PASS: 29.0% (11.389 of 39.215 mW, block), limit 35%
    ir both levels VDD PASS: 0.616% + 1.734% = 2.350% at 1.25 times full load, limit 3.00%
    ir both levels VSS PASS: 0.581% + 1.457% = 2.038% at 1.25 times full load, limit 3.00%
    flat timing func SS PASS: setup +80.2 ps, hold +24.8 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +310.7 ps, hold +1.6 ps, 8 tiles, clocks propagated
    flat timing shift SS PASS: setup +726.9 ps, hold +24.8 ps, 8 tiles, clocks propagated
    flat timing shift FF PASS: setup +866.3 ps, hold +1.6 ps, 8 tiles, clocks propagated
    cell account: 17489 cells in 29 classes, build/layout/xbar_top/reports/cell_account.txt
    load-free cells: none among 95599 instances of build/layout/xbar_tile/9_eco.odb
    congestion map: 34 overflowed gcells

The four-state reset check also passed at RTL and on the synthesized
netlists. The cell account holds the top to having no load-free cell, and
the tile's check found none. Flat hold at FF fell from +10.0 ps to +1.6 ps.
Its worst path runs from ``s_axis_tdata[343]`` into tile 5's ingress skid,
and the top's sign-off, which sees the tile through its Liberty model, gives
the same path +10.3 ps. The tile laid out again clocks its registers about
10 ps earlier at FF than release 1.0's, and the model does not carry all of
that to the top. Hold is met everywhere, but release 1.0's flat margin is
not kept; a hold margin at the tiles' inputs in the top's repair that
covers the model's 8.7 ps would restore it.

Hand-off
--------

``make handoff`` collected 36 files, all of stage ``9_eco`` and commit
``9d2a284``, with the sign-off's own parasitics of each level, and read each
level back alone in both modes at SS, TT and FF, twelve sessions with the
hand-off netlist, Liberty, SPEF and SDC and no file of the sign-off
installation. None reported a missing object, an error or a gap in the
constraints. Each hand-off SDC writes every port budget on the side of its
reference register's clock arrival that makes its check tighter, from the
register that the sign-off used, rounded outward to a whole picosecond and
1 ps further.

.. list-table:: Worst slack of the read-back, ps
   :header-rows: 1

   * - level
     - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``xbar_tile``
     - ``func``
     - +39.9 / +33.4
     - +94.5 / +16.2
     - +125.3 / +6.9
   * - ``xbar_tile``
     - ``shift``
     - +4,793.5 / +33.4
     - +4,851.8 / +16.2
     - +4,881.5 / +6.9
   * - ``xbar_top``
     - ``func``
     - +84.9 / +33.7
     - +233.9 / +21.0
     - +297.8 / +8.2
   * - ``xbar_top``
     - ``shift``
     - +730.8 / +33.7
     - +818.7 / +21.0
     - +866.1 / +8.2

The comparison with the sign-off, port group by port group in both modes at
SS and FF, found every hand-off slack at most the sign-off's::

    handoff-slack: every port group of the read-back is at most the sign-off's slack (144 rows)

Of the 144 rows, 140 are tighter than the sign-off and 4 have no path on
either side (the top's resets on hold, whose hold checks are false paths).
In ``shift`` the slacks are larger by the longer period, and the
differences are those of ``func`` within 0.01 ps, but for the top's
AXI4-Lite inputs on setup (2.4 ps tighter at SS and 2.0 ps at FF, against
31.4 and 24.0 ps in ``func``). The whole table is ``build/handoff/port_slack.tsv``.

.. list-table:: Read-back against sign-off by port group, ``func``, hand-off / sign-off slack in ps
   :header-rows: 1

   * - level
     - group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``xbar_tile``
     - ``stream_in``
     - +97.1 / +98.8
     - +43.1 / +45.0
     - +296.9 / +299.0
     - +10.4 / +12.0
   * - ``xbar_tile``
     - ``stream_out``
     - +145.1 / +177.9
     - +96.4 / +128.8
     - +322.3 / +340.3
     - +37.1 / +55.6
   * - ``xbar_tile``
     - ``rowbus_in``
     - +66.3 / +67.7
     - +33.4 / +34.9
     - +222.7 / +224.6
     - +6.9 / +8.4
   * - ``xbar_tile``
     - ``rowbus_out``
     - +39.9 / +72.6
     - +70.2 / +102.6
     - +125.3 / +143.3
     - +28.9 / +47.3
   * - ``xbar_tile``
     - ``credit_in``
     - +53.5 / +61.2
     - +37.5 / +46.1
     - +174.9 / +178.4
     - +11.9 / +15.7
   * - ``xbar_tile``
     - ``credit_out``
     - +43.2 / +75.9
     - +67.5 / +100.0
     - +133.7 / +151.7
     - +27.0 / +45.5
   * - ``xbar_tile``
     - ``config``
     - +109.5 / +128.7
     - +87.3 / +88.9
     - +278.3 / +280.4
     - +31.7 / +33.2
   * - ``xbar_tile``
     - ``status``
     - +75.2 / +108.0
     - +89.7 / +122.1
     - +260.7 / +278.8
     - +33.9 / +52.3
   * - ``xbar_tile``
     - ``reset``
     - +290.3 / +291.7
     - +43.9 / +45.5
     - +383.9 / +385.8
     - +12.7 / +14.2
   * - ``xbar_tile``
     - ``scan_in``
     - +193.5 / +194.8
     - +48.8 / +50.3
     - +281.5 / +283.5
     - +11.6 / +13.2
   * - ``xbar_tile``
     - ``scan_out``
     - +45.2 / +77.9
     - +65.1 / +97.5
     - +138.0 / +156.0
     - +22.9 / +41.4
   * - ``xbar_top``
     - ``stream_in``
     - +84.9 / +86.6
     - +38.1 / +39.8
     - +297.8 / +299.4
     - +8.2 / +9.8
   * - ``xbar_top``
     - ``stream_out``
     - +131.4 / +189.8
     - +88.9 / +147.2
     - +356.6 / +392.0
     - +14.9 / +50.4
   * - ``xbar_top``
     - ``axil_in``
     - +521.5 / +552.9
     - +42.0 / +43.7
     - +745.4 / +769.4
     - +8.4 / +9.5
   * - ``xbar_top``
     - ``axil_out``
     - +621.6 / +676.9
     - +86.4 / +141.9
     - +804.4 / +835.7
     - +32.1 / +64.0
   * - ``xbar_top``
     - ``reset``
     - +730.8 / +732.8
     - no path
     - +866.1 / +868.2
     - no path
   * - ``xbar_top``
     - ``scan_in``
     - +209.2 / +210.5
     - +36.5 / +38.0
     - +391.9 / +393.5
     - +12.8 / +14.4
   * - ``xbar_top``
     - ``scan_out``
     - +121.4 / +180.1
     - +109.9 / +168.4
     - +369.0 / +404.4
     - +39.6 / +75.1

Not run
-------

The chip's own timer was not run on the hand-off views. The sign-off's DRC
judged a sample of windows, as above. Flat timing, whose hold at FF fell
to +1.6 ps, is the project's own check and ran once, in ``make signoff``.
