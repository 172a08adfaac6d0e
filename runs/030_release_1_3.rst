Release 1.3
===========

Release 1.3 is commit ``7df8110``. It carries the line-rate full load and
the power grid of run record "Line-rate full load" (run 029) and rebuilds
run 029's layouts. Its release run was made in a fresh clone of that commit
with ``build/`` on an empty folder, in four steps, one after the other:

1. ``make signoff``: both levels synthesized and laid out to GDS, the whole
   sign-off of the tile and then of the top with ``--record``, the
   project's own checks, the top's views, cell account, the tile's
   load-free check and the congestion map, and last the tile model check
   (34 minutes on a build machine of 15 cores).
2. ``signoff run signoff/xbar_tile.toml -j 8 --release`` (9 minutes).
3. ``signoff run signoff/xbar_top.toml -j 8 --release`` (15 minutes).
4. ``make handoff`` (under a minute).

Every step ended without error. At the end the clone's working tree held
one change, ``runs/signoff.csv``, where ``make signoff`` recorded the
release run's figures in place of release 1.2.3's. That file is committed
with this record, and the ``--release`` runs compared their figures with
it. The final DEF of the tile has the checksum of run 029's (MD5
``c6ef8ebaecb3553a170f4918faded3d8``), and that of the top too
(``a29d49d1ece0d6b54f182f7ba4bfbc3f``).

Against release 1.2.3
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.3 (run 028)
     - release 1.3 (run 030)
   * - full load
     - ``workload`` at about 65% of line rate
     - ``workload`` at line rate, the most of the line-rate runs
   * - ``xbar_tile`` sign-off
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28
   * - ``xbar_top`` sign-off
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30
   * - setup / hold, tile
     - +77.5 / +8.8 ps
     - +59.8 / +10.2 ps
   * - setup / hold, top
     - +77.8 / +9.9 ps
     - +74.3 / +11.2 ps
   * - flat timing, setup / hold
     - +73.3 / +9.9 ps
     - +59.1 / +11.1 ps
   * - least R-to-E0 setup slack at SS (layout flow)
     - +73.4 ps
     - +73.9 ps
   * - band sources' long wires in the spine, x = 125 to 145 / 240 to 260 um (routed)
     - 40 / 33
     - 65 / 31
   * - overflowed gcells, top (first / after repair / ECO)
     - 0 / 0 / 0
     - 2,568 (2,679 tracks) / 0 / 0
   * - overflowed gcells, tile
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - SLVT share (worst level, block)
     - 9.59%, 2.30%
     - 8.84%, 1.21%
   * - full load, block / top
     - 40.26 mW / 8.52 mW
     - 52.74 mW / 11.63 mW
   * - idle / full load
     - 7.1%
     - 5.3% (2.821 of 52.740 mW)
   * - partial / full load
     - 28.8%
     - 21.0% (11.072 of 52.740 mW)
   * - IR drop at 1.25 times full load, both levels, VDD / VSS
     - 2.71% / 2.30%
     - 2.36% / 2.24%
   * - placed cells, tile / top
     - 17,120 / 18,020
     - 16,439 / 18,272

Both levels were laid out again, since the tile's band straps and the top's
M8, M9 and spine stacks changed (commit ``974ade7``). The tile's setup fell
by 17.7 ps, on its ``credit_in`` input paths, which cross the reserved band
under the wider M5 straps; the same flow with the straps at release 1.2.3's
0.216 um gave release 1.2.3's tile to the checksum (run 029). The tile's
ECO stage added 394 cells, and the tile ends with 681 fewer than release
1.2.3's. Flat timing is now bound inside the tiles, on the arbiter's path
from ``u_arbiter.buffer_ok_q[0]`` to ``bypass_ok_q[4]``, at +59.1 ps. The
top's worst setup paths at sign-off, in ns at SS, startpoint and endpoint::

    0.0743 s_axis_tvalid[0] g_tile[0].u_tile
    0.0763 s_axis_tvalid[1] g_tile[1].u_tile
    0.0794 m_axis_tready[5] g_tile[5].u_tile
    0.0795 m_axis_tready[0] g_tile[0].u_tile
    0.0805 s_axis_tvalid[5] g_tile[5].u_tile

Hold is least at FF on ``s_axil_araddr[2]`` and on an idle controller's
count, +11.2 ps. The top's first global route overflows in the spine,
1,698 gcells in its west half and 870 in its east half by
``runs/017/regions.py``, 2,669 of the 2,679 tracks on M6; the route after
repair and the ECO stage's overflow none.

Sign-off
--------

The last lines of each step::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    figures: ... setup_slack_ns=0.059817 hold_slack_ns=0.010176 ...   (xbar_tile)
    figures: ... setup_slack_ns=0.074272 hold_slack_ns=0.011172 ...   (xbar_top)

The testbench figures that the sign-off recorded show every input at line
rate in the workload run (``bench_accepted_flits_port0`` to ``port7`` all
3000, ``bench_throughput_gbps=512``, window ``bench_traffic_start_ns=32``
to ``bench_traffic_end_ns=3032``), and the sign-off's power took that
window. The DRC check ran on 36 of the tile's 70 windows and 125 of the
top's 624, as in earlier releases. The sign-off's IR check at full load
read 1.55% (10.86 mV) for the top and 0.40% (2.81 mV) for the tile. The
project's IR maps of the release layouts are runs/img/030_ir_xbar_top_VDD.png,
030_ir_xbar_top_VSS.png, 030_ir_xbar_tile_VDD.png and
030_ir_xbar_tile_VSS.png. The layout pictures in doc/img were drawn from the
release layouts.

Own checks
----------

From ``make signoff``::

    scan_shift xbar_tile: PASS, 4 chains of 1481 flops shift through in exactly their length (3090 cycles)
    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 8.84% (xbar_top), whole block 1.21%, limit 32%
    power idle/full PASS: 5.3% (2.821 of 52.740 mW, block), limit 18%
    power partial/full PASS: 21.0% (11.072 of 52.740 mW, block), limit 35%
    ir both levels VDD PASS: 0.547% + 1.811% = 2.358% at 1.25 times full load, limit 3.00%
    ir both levels VSS PASS: 0.545% + 1.696% = 2.241% at 1.25 times full load, limit 3.00%
    flat timing func SS PASS: setup +59.1 ps, hold +35.5 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +304.9 ps, hold +11.1 ps, 8 tiles, clocks propagated
    flat timing shift SS PASS: setup +743.2 ps, hold +35.5 ps, 8 tiles, clocks propagated
    flat timing shift FF PASS: setup +874.9 ps, hold +11.1 ps, 8 tiles, clocks propagated
    cell account: 18272 cells in 30 classes, build/layout/xbar_top/reports/cell_account.txt
    load-free cells: none among 95082 instances of build/layout/xbar_tile/9_eco.odb
    congestion map: 0 overflowed gcells (no report)
    tile model PASS: 88 rows, the model at most 0.5 ps more optimistic than flat timing

The four-state reset check also passed at RTL and on the synthesized
netlists. In the tile model check no port group is more than 0.05 ps
looser through the model than flat timing. The power check named the
``workload`` run as full load, 52.740 mW against 46.911 mW for
``permutation``. The top's layout has no ready gate delay cell, of which
release 1.2.3's had two.

Hand-off
--------

``make handoff`` collected 36 files, all of stage ``9_eco`` and commit
``7df8110``, with the sign-off's own parasitics of each level, and read each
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
     - +34.6 / +36.9
     - +93.9 / +22.7
     - +126.8 / +10.2
   * - ``xbar_top``
     - +72.3 / +35.6
     - +224.9 / +17.2
     - +303.6 / +0.7

The top's least hold in the read-back is +0.7 ps at FF, on its stream
outputs, which the sign-off reads at +35.0 ps: the hand-off constraints
count each output budget on the tighter side of the reference register's
clock arrival (integration notes, section Port budgets in the hand-off
constraints). In release 1.2.3 the top's read-back kept +7.5 ps of hold at
FF. The comparison with the sign-off, port group by port group in both
modes at SS and FF, found every hand-off slack at most the sign-off's::

    handoff-slack: every port group of the read-back is at most the sign-off's slack (144 rows)

Of the 144 rows, 140 are tighter than the sign-off and 4 have no path on
either side (the top's resets on hold). The rows with the least to spare
are the tile's resets and scan inputs on setup at FF, 1.15 and 1.16 ps
tighter than the sign-off. The whole table is
``build/handoff/port_slack.tsv``.

Further draws, and what was not run
-----------------------------------

The release run rebuilt run 029's layouts to the checksum, so no trial of
run 029 was built again for it. After the release run, the sign-off's DRC
check alone drew other windows of both release layouts (``--only drc --seed
6``, each in a folder of its own): both passed, 3 of 3 items,
with no marker outside the rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 279 s   (xbar_tile, seed 6)
            note: 24745 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 650 s   (xbar_top, seed 6)
            note: 172716 markers lie in 14 rules that stock blocks break too, and are not judged

The whole die of either level has not been checked.
