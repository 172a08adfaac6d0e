Release 1.2
===========

Release 1.2 is commit ``a31e7b1``. Its release run was made in a fresh
clone of that commit with ``build/`` on an empty folder, in four steps, one
after the other:

1. ``make signoff``: both levels synthesized and laid out to GDS, the whole
   sign-off of the tile and then of the top with ``--record``, the
   project's own checks, the top's views, cell account, the tile's
   load-free check and the congestion map, and last the tile model check
   (56 minutes).
2. ``signoff run signoff/xbar_tile.toml -j 8 --release`` (11 minutes).
3. ``signoff run signoff/xbar_top.toml -j 8 --release`` (24 minutes).
4. ``make handoff`` (one minute).

``make signoff`` ended with an error, because its last step, the tile model
check, failed (below); every step before it passed. The other three steps
ended without error. At the end the clone's working tree held one change,
``runs/signoff.csv``, where ``make signoff`` recorded the release run's
figures in place of release 1.1's. That file is committed with this record,
and the ``--release`` runs compared their figures with it.

Against releases 1.0 and 1.1 and the README
-------------------------------------------

The README of the release commit still gave release 1.1's figures, and the
README now gives these. The release run rebuilt run 020's layout exactly:
the final DEF and GDS of both levels have the same checksums as those of
trial 020f and trial 019tf in the working build folder, and the slack of
both levels at sign-off is what their partial sign-offs gave.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 015)
     - release 1.1 (run 018)
     - release 1.2 (run 021)
   * - ``xbar_tile`` sign-off
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
   * - ``xbar_top`` sign-off
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
   * - setup / hold, tile
     - +41.9 / +8.9 ps
     - +61.2 / +8.4 ps
     - +64.9 / +10.0 ps
   * - setup / hold, top
     - +72.9 / +10.0 ps
     - +86.6 / +9.5 ps
     - +77.0 / +10.1 ps
   * - flat timing, setup / hold
     - +39.7 / +10.0 ps
     - +80.2 / +1.6 ps
     - +73.4 / +10.2 ps
   * - tile model against flat timing, loosest
     - not compared
     - not compared
     - +0.64 ps at SS, +0.49 ps at FF
   * - SLVT share (worst level, block)
     - 6.49%, 1.12%
     - 8.92%, 1.21%
     - 5.38%, 1.26%
   * - full load, block
     - 38.99 mW
     - 39.22 mW
     - 39.67 mW
   * - idle / full load
     - 7.1%
     - 7.1%
     - 7.1% (2.812 of 39.667 mW)
   * - partial / full load
     - 28.9%
     - 29.0%
     - 28.9% (11.448 of 39.667 mW)
   * - IR drop at full load, sign-off, top VDD / VSS
     - 0.91% / 1.28%
     - 1.11% / 1.28%
     - 1.06% / 1.36%
   * - IR drop at 1.25 times, VDD
     - 0.585% + 1.167% = 1.752%
     - 0.616% + 1.734% = 2.350%
     - 0.585% + 1.668% = 2.253%
   * - IR drop at 1.25 times, VSS
     - 0.574% + 1.224% = 1.797%
     - 0.581% + 1.457% = 2.038%
     - 0.561% + 1.628% = 2.189%
   * - top global route, overflowed gcells
     - 644, 763, 763
     - 14, 34, 34
     - 0, 0, 0
   * - tile global route, overflowed gcells
     - not counted
     - 29, 18, 18
     - 0, 0, 0
   * - long east-west wires in the spine at x = 125 to 145 um, first route
     - not counted
     - 808 (guides of the release 1.1 placement)
     - 556
   * - least R-to-E0 setup slack at SS
     - not measured
     - +127.3 ps
     - +110.6 ps
   * - top wire length at sign-off
     - not read
     - 386,620 um
     - 426,760 um
   * - placed cells, tile / top
     - 16,628 / 17,429
     - 16,154 / 17,489
     - 16,413 / 17,663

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
as in releases 1.0 and 1.1. The top's IR check at full load read VDD 1.06%
(7.43 mV at x = 127.1 um in the spine's lower half) and VSS 1.36% (9.54 mV
at x = 145.1 um on the spine's upper edge), against the top's 1.8%, and the
tile's 0.38% and 0.37% against 0.6%. The project's IR maps of the release
layout are runs/img/021_ir_xbar_tile_VDD.png, 021_ir_xbar_tile_VSS.png,
021_ir_xbar_top_VDD.png and 021_ir_xbar_top_VSS.png, and its congestion
map, runs/img/021_top_congestion.png, shows the placement density alone,
since no gcell overflows. The layout pictures in doc/img were drawn from
the same layouts.

Own checks
----------

From ``make signoff``::

    scan_shift xbar_tile: PASS, 4 chains of 1481 flops shift through in exactly their length (3090 cycles)
    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 5.38% (xbar_top), whole block 1.26%, limit 32%
    power idle/full PASS: 7.1% (2.812 of 39.667 mW, block), limit 18%
    power partial/full PASS: 28.9% (11.448 of 39.667 mW, block), limit 35%
    ir both levels VDD PASS: 0.585% + 1.668% = 2.253% at 1.25 times full load, limit 3.00%
    ir both levels VSS PASS: 0.561% + 1.628% = 2.189% at 1.25 times full load, limit 3.00%
    flat timing func SS PASS: setup +73.4 ps, hold +31.8 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +290.8 ps, hold +10.2 ps, 8 tiles, clocks propagated
    flat timing shift SS PASS: setup +705.0 ps, hold +31.8 ps, 8 tiles, clocks propagated
    flat timing shift FF PASS: setup +864.2 ps, hold +10.2 ps, 8 tiles, clocks propagated
    cell account: 17663 cells in 29 classes, build/layout/xbar_top/reports/cell_account.txt
    load-free cells: none among 94849 instances of build/layout/xbar_tile/9_eco.odb
    congestion map: 0 overflowed gcells (no report)
    tile model FAIL: stream_in func SS setup: the model is 0.64 ps more optimistic than flat timing
    tile model FAIL: rowbus_out func SS hold: the model is 0.64 ps more optimistic than flat timing
    tile model FAIL: scan_in func SS setup: the model is 0.56 ps more optimistic than flat timing

The four-state reset check also passed at RTL and on the synthesized
netlists. Flat hold at FF is back at +10.2 ps. Release 1.1's +1.6 ps came
from the flat check itself, which took the stream inputs' reference
register from a tile, 9.5 ps earlier than the top's own pick (integration
notes, section Hold inside the tile); the check now picks as the sign-off
does.

The tile model check failed on 16 of its 88 comparisons, all at SS (eight
port groups in each mode), where the model is 0.56 to 0.64 ps looser than
flat timing against the 0.5 ps that the check allows. At FF it is at most
0.49 ps looser, and everywhere else tighter. On release 1.1's layouts the
same check found at most 0.44 ps. The model lumps the wire from the tile's
clock pin to its first clock buffer into the pin's capacitance, and that
buffer now stands 33.2 um from the pin (26.7 um in release 1.1), since the
tile's placement changed. The check stays as it is and the miss is listed.

Hand-off
--------

``make handoff`` collected 36 files, all of stage ``9_eco`` and commit
``a31e7b1``, with the sign-off's own parasitics of each level, and read each
level back alone in both modes at SS, TT and FF, twelve sessions with the
hand-off netlist, Liberty, SPEF and SDC and no file of the sign-off
installation. None reported a missing object, an error or a gap in the
constraints.

.. list-table:: Worst slack of the read-back, ps
   :header-rows: 1

   * - level
     - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``xbar_tile``
     - ``func``
     - +40.6 / +22.7
     - +99.8 / +15.7
     - +131.9 / +10.0
   * - ``xbar_tile``
     - ``shift``
     - +4,782.9 / +22.7
     - +4,845.0 / +15.7
     - +4,877.8 / +10.0
   * - ``xbar_top``
     - ``func``
     - +76.0 / +34.5
     - +211.8 / +20.1
     - +289.9 / +7.2
   * - ``xbar_top``
     - ``shift``
     - +705.6 / +34.5
     - +807.5 / +20.1
     - +863.0 / +7.2

The comparison with the sign-off, port group by port group in both modes at
SS and FF, found every hand-off slack at most the sign-off's::

    handoff-slack: every port group of the read-back is at most the sign-off's slack (144 rows)

Of the 144 rows, 140 are tighter than the sign-off and 4 have no path on
either side (the top's resets on hold, whose hold checks are false paths).
The row with the least to spare is the top's stream inputs on setup at SS,
1.01 ps tighter than the sign-off. The whole table is
``build/handoff/port_slack.tsv``.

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
     - +113.2 / +114.4
     - +42.8 / +44.8
     - +297.8 / +299.4
     - +11.5 / +13.0
   * - ``xbar_tile``
     - ``stream_out``
     - +143.7 / +178.6
     - +111.6 / +145.6
     - +316.1 / +334.6
     - +43.9 / +62.4
   * - ``xbar_tile``
     - ``rowbus_in``
     - +91.6 / +92.8
     - +36.6 / +38.6
     - +229.5 / +231.2
     - +10.5 / +12.0
   * - ``xbar_tile``
     - ``rowbus_out``
     - +49.1 / +84.0
     - +52.8 / +86.8
     - +136.6 / +155.1
     - +22.7 / +41.2
   * - ``xbar_tile``
     - ``credit_in``
     - +62.5 / +64.9
     - +22.7 / +38.9
     - +181.4 / +183.0
     - +11.5 / +17.1
   * - ``xbar_tile``
     - ``credit_out``
     - +40.6 / +75.5
     - +60.5 / +94.5
     - +131.9 / +150.4
     - +24.4 / +42.8
   * - ``xbar_tile``
     - ``config``
     - +143.3 / +163.5
     - +43.2 / +45.2
     - +293.9 / +295.6
     - +15.4 / +17.0
   * - ``xbar_tile``
     - ``status``
     - +82.5 / +117.3
     - +94.8 / +128.8
     - +251.4 / +269.8
     - +36.4 / +54.9
   * - ``xbar_tile``
     - ``reset``
     - +292.4 / +293.6
     - +55.4 / +57.4
     - +380.1 / +381.7
     - +18.7 / +20.2
   * - ``xbar_tile``
     - ``scan_in``
     - +182.9 / +184.1
     - +52.1 / +54.0
     - +277.8 / +279.3
     - +15.3 / +16.8
   * - ``xbar_tile``
     - ``scan_out``
     - +45.4 / +80.2
     - +63.8 / +97.8
     - +132.5 / +150.9
     - +24.8 / +43.2
   * - ``xbar_top``
     - ``stream_in``
     - +76.0 / +77.0
     - +42.9 / +44.6
     - +289.9 / +291.8
     - +10.3 / +11.6
   * - ``xbar_top``
     - ``stream_out``
     - +128.0 / +188.1
     - +61.3 / +120.6
     - +342.9 / +378.9
     - +7.2 / +44.0
   * - ``xbar_top``
     - ``axil_in``
     - +433.1 / +562.1
     - +40.9 / +43.4
     - +705.5 / +769.6
     - +8.8 / +10.6
   * - ``xbar_top``
     - ``axil_out``
     - +564.5 / +620.2
     - +88.1 / +143.5
     - +777.2 / +809.1
     - +33.5 / +65.0
   * - ``xbar_top``
     - ``reset``
     - +705.6 / +707.5
     - no path
     - +863.0 / +865.0
     - no path
   * - ``xbar_top``
     - ``scan_in``
     - +163.6 / +164.6
     - +53.7 / +55.3
     - +407.4 / +409.4
     - +21.4 / +22.6
   * - ``xbar_top``
     - ``scan_out``
     - +103.5 / +163.4
     - +105.0 / +164.2
     - +351.8 / +388.1
     - +45.4 / +82.2

Not run
-------

The chip's own timer was not run on the hand-off views. The sign-off's DRC
judged a sample of windows, as above. The top's own hand-off Liberty was not
compared with flat timing, which needs a chip around the block. Releases 1.0
and 1.1 were not built again for this release.
