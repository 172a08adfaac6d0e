Top with a coarse tile abstract
===============================

Run 011 left one sign-off item failing: the routing check's rule pass, which
runs OpenROAD's ``drt::check_drc`` over the routed top, had not finished its
first quarter-die strip after 90 minutes. Run 012 finds the cause in the
tile's abstract view and fixes it there. The tile itself is still that of
run 007, down to its GDS and Liberty views.

Cause
-----

We timed the same check on 10 x 10 um boxes of the run 011 top, with 4
threads. A box in the spine took 49 s. A box over tile 0 had not finished
after five and a half minutes. The tile's abstract LEF kept every shape of
the tile as an obstruction, about 700,000 a tile (525,000 of them on M1),
and the checker works through all of them, eight tiles over.

The top never routes inside a tile below M6, except for the last micron
before an edge pin. In the run 011 top, every top wire on M2 to M5 that
enters a tile starts less than 1 um from its edge. The abstract now blocks
M1 to M5 with one rectangle a layer inside a 1 um margin and keeps the
shapes in the margin as drawn (``flow/abstract_lef.py``). M6 stays as
drawn, so the reserved band is still open. The LEF fell from 29 MB to
1.1 MB, and the quarter strip that did not finish checked in 206 s.

Run 012a, with that view alone, routed clean in the flow, but the check
then gave about 330 markers a strip. Nearly all were
``Lef58EolKeepOut`` on M5 at the tiles' spine-edge pins, for example::

    violation type: Lef58EolKeepOut
        srcs: net:net8307 inst:g_tile\[4\].u_tile
        bbox = (26.8560, 65.2090) - (26.8560, 65.2560) on Layer M5

Pin ``scan_in[0]`` is drawn 0.084 um deep, and the tile's own wire on the
same net continues it to 0.131 um. The abstract listed that continuation as
an obstruction, so a top wire ending on the pin faced what the checker took
as another net's metal. Shapes that touch a pin on its layer, directly or
through each other, now join the pin (896 of them on M3 and M5). Run 012 is
the top laid out again with that view.

Results
-------

.. list-table:: Top, flow's own timing, SS setup and FF hold
   :header-rows: 1

   * - stage
     - run 011
     - run 012
   * - placement
     - +37.1 / +19.1 ps
     - +81.1 / +19.2 ps
   * - clock tree
     - +34.2 / +10.0 ps
     - -77.0 / +10.0 ps
   * - global route, repaired
     - -8.5 / +10.1 ps
     - +11.7 / +12.3 ps
   * - detailed route, extracted
     - +38.4 / +9.0 ps
     - +50.4 / +8.4 ps
   * - ECO
     - +38.3 / +14.4 ps
     - +50.4 / +14.4 ps

The longer pins moved the top's placement. After the clock tree the worst
path ran from ``s_axis_tvalid[3]`` to the enable register of tile 3's root
gate (-77.0 ps), the wake path that has been closest in every top run,
and repair at global route closed it. The top holds 24,826 cells, 2,685 um2
of its own cell area besides the tiles, and the ECO stage routed 1,123 nets
again with no violation. Detailed routing took about a minute, where run
011's took several.

The routing check alone (``signoff run --only routing``) on run 012 passed
all six items in 1,311 s::

    PASS  routing      6 of 6 items passed, 1311 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The checker's raw reports still held markers, 21 distinct ones with the
command's first tiling of the die and 17 with its second, none of them at
the same place in both. The command leaves such markers out as false ones at
the checker's tile edges, and its list of violations was empty. The pending
row for this item is removed.

The project's own checks on run 012 (``make checks power ir-drop
flat-timing``) all passed::

    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 17.59% (xbar_top), whole block 3.12%, limit 32%
    power idle/full PASS: 7.1% (2.873 of 40.344 mW, block), limit 18%
    power partial/full PASS: 28.5% (11.511 of 40.344 mW, block), limit 35%
    ir xbar_top VDD PASS: 1.139% (7.97 mV) at full load, 1.424% at 1.25 times, limits 1.8% and 2.25% of 0.7 V
    ir xbar_top VSS PASS: 1.036% (7.25 mV) at full load, 1.296% at 1.25 times, limits 1.8% and 2.25% of 0.7 V
    flat timing func SS PASS: setup +36.9 ps, hold +37.1 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +255.6 ps, hold +10.0 ps, 8 tiles, clocks propagated

The tile's drop is unchanged (VDD 0.585%, VSS 0.574% at 1.25 times), so
both levels together drop 2.01% on VDD and 1.87% on VSS against 3%.

The placement check still stops inside OpenROAD's ``check_placement``, as
in run 011 (a row index of 563 against a table of 107). In a scratch copy
of the sign-off's database, a row one site wide at each height that has
none, at the core's west edge, was enough for the same command to report
no violation, so the fault lies in how it indexes rows that do not cover
the core. The row stays pending as a fault of the command.

Whole sign-off
--------------

The whole sign-off of the run 012 top, with ``--record`` and with the
routing row removed from the pending list, ended ``SIGNOFF OPEN``: 28
checks passed, and only the pending placement item stayed open::

    OPEN  placement    3 of 4 items passed, 62 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 658 s
    PASS  clocks       16 of 16 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1129 s
    PASS  routing      6 of 6 items passed, 1735 s
    PASS  mutants      2 of 2 items passed, 2546 s
    PASS  drc          3 of 3 items passed, 2747 s
    PASS  levels       1 of 1 items passed, 0 s
    setup_slack_ns=0.049038 hold_slack_ns=0.014413 ir_drop_pct=1.302 clock_slew_ps=36.0 port_skew_ns=0.0068
    drc_violations=0 power_mw=35.47 mutants_percent=96.7 control_mutants_percent=95 lines_percent=100 branches_percent=99.3
    SIGNOFF OPEN xbar_top (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

Setup is worst in ``func`` at SS (+49.0 ps, 8.5 ps more than run 011) and
hold in both modes at FF (+14.4 ps). DRC drew 125 of the die's 624
windows and found no violation. The mutant survivors are the two of run
011. The levels check read the tile's ``SIGNOFF PASS`` of run 007, and the
record check wrote the top's figures into ``runs/signoff.csv``.

Other DRC windows
-----------------

The DRC check draws a sample of windows. Other draws, run with
``--only drc --seed N``, also found no violation: on the run 012 top with
seed 2 (125 of 624 windows, 1,725 s), and on the run 007 tile with seeds 2
and 3 (36 of 70 windows each). We did not count how many windows the draws
share, so together they cover an unknown part of each die beyond one draw.
