Release 1.0
===========

Release 1.0 is commit ``74eb42a``. Its release run was
made in a fresh clone of that commit with ``build/`` on an empty folder, in
four steps, one after the other:

1. ``make signoff``: both levels synthesized and laid out to GDS, the whole
   sign-off of the tile and then of the top with ``--record``, the
   project's own checks, the top's views, cell account and congestion map
   (64 minutes).
2. ``signoff run signoff/xbar_tile.toml -j 8 --release`` (12 minutes).
3. ``signoff run signoff/xbar_top.toml -j 8 --release`` (38 minutes).
4. ``make handoff`` (one minute).

Every step ended without error, and the clone's working tree was still
clean at the end: the figures that ``make signoff`` recorded in
``runs/signoff.csv`` were those already committed.

Against the README
------------------

The README of the release commit expected ``SIGNOFF PASS`` at both levels
in every step, with the figures of run 014. The release run gave exactly
that. Every figure below equals the run 014 figure that the README gives,
and the IR-drop maps are the same pictures, byte for byte, as those of run
014 in runs/. Run 014's DEF and GDS were not kept, so the layouts
themselves were not compared file by file.

.. list-table::
   :header-rows: 1

   * - figure
     - README (run 014)
     - release run
   * - ``xbar_tile`` sign-off
     - ``SIGNOFF PASS``, 27 passed
     - ``SIGNOFF PASS``, 27 passed; ``--release`` 28 passed
   * - ``xbar_top`` sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed; ``--release`` 30 passed
   * - setup / hold, tile
     - +41.9 / +8.9 ps
     - +41.9 / +8.9 ps
   * - setup / hold, top
     - +72.9 / +10.0 ps
     - +72.9 / +10.0 ps
   * - flat timing, setup / hold
     - +39.7 / +10.0 ps
     - +39.7 / +10.0 ps
   * - SLVT share (worst level, block)
     - 6.49%, 1.12%
     - 6.49%, 1.12%
   * - idle / full load
     - 7.1%
     - 7.1% (2.768 of 38.989 mW)
   * - partial / full load
     - 28.9%
     - 28.9% (11.282 of 38.989 mW)
   * - IR drop at 1.25 times, VDD
     - 0.585% + 1.167% = 1.75%
     - 0.585% + 1.167% = 1.752%
   * - IR drop at 1.25 times, VSS
     - 0.574% + 1.224% = 1.80%
     - 0.574% + 1.224% = 1.797%

Sign-off
--------

The last lines of each step::

    SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC check ran on 36 of the tile's 70 windows and 125 of the top's 624
in every run, as in run 014. After the release run, one more draw of each
(``signoff run --only drc --seed 4``, on the release clone's layouts) also
passed, on as many windows, some of which may repeat the first draw's.

Own checks
----------

From ``make signoff``::

    scan_shift xbar_tile: PASS, 4 chains of 1481 flops shift through in exactly their length (3090 cycles)
    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 6.49% (xbar_top), whole block 1.12%, limit 32%
    power idle/full PASS: 7.1% (2.768 of 38.989 mW, block), limit 18%
    power partial/full PASS: 28.9% (11.282 of 38.989 mW, block), limit 35%
    ir both levels VDD PASS: 0.585% + 1.167% = 1.752% at 1.25 times full load, limit 3.00%
    ir both levels VSS PASS: 0.574% + 1.224% = 1.797% at 1.25 times full load, limit 3.00%
    flat timing func SS PASS: setup +39.7 ps, hold +28.0 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +287.0 ps, hold +10.0 ps, 8 tiles, clocks propagated
    flat timing shift SS PASS: setup +723.3 ps, hold +28.0 ps, 8 tiles, clocks propagated
    flat timing shift FF PASS: setup +870.0 ps, hold +10.0 ps, 8 tiles, clocks propagated

The four-state reset check also passed at RTL and on the synthesized
netlists.

Hand-off
--------

``make handoff`` collected 35 files, all of stage ``9_eco`` and commit
``74eb42a``, which the manifest lists with their checksums, and read each
level back alone in both modes at SS, TT and FF, twelve sessions with the
hand-off netlist, Liberty, SPEF and SDC and no file of the sign-off
installation. None reported a missing object, an error or a gap in the
constraints.

.. list-table:: Worst slack of the read-back against the sign-off's, ps
   :header-rows: 1

   * - level
     - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - sign-off, SS setup / FF hold
   * - ``xbar_tile``
     - ``func``
     - +39.8 / +27.7
     - +115.6 / +17.9
     - +142.2 / +10.0
     - +41.9 / +8.9
   * - ``xbar_tile``
     - ``shift``
     - +4775.6 / +27.7
     - +4840.9 / +17.9
     - +4875.8 / +10.0
     - +4776.1 / +8.9
   * - ``xbar_top``
     - ``func``
     - +74.0 / +29.4
     - +219.2 / +18.5
     - +295.3 / +10.4
     - +72.9 / +10.0
   * - ``xbar_top``
     - ``shift``
     - +723.3 / +29.4
     - +818.6 / +18.5
     - +870.0 / +10.4
     - +733.6 / +10.0

The read-back extracts its own SPEF and times the tile inside the top by
its Liberty model. Its parasitic annotation names drivers without a
parasitic network: 13 in the tile and 32 in the top. We looked at them
after the run. Nine are full adders' carry outputs that nothing reads. The
other four in the tile and all 32 in the top are buffers that drive
nothing. They were buffers on the scan-out nets: in the tile, synthesis
drove the scan outputs, which the RTL ties low, through them, and in the
top the placer had buffered the nets from the tiles' scan outputs to the
top's ports. The scan stitch rewired those nets to the chain ends and left
these buffers without a load. They are 64 buffers in the whole block, 5.2
um2 of cell area, listed among the README's known weaknesses. No check of
the release run failed on them, and they were not removed from release
1.0.

Power
-----

``make power`` at TT on the routed netlists, each tile with its own
activity from the testbench runs (``build/power/block_9_eco/report/summary.txt``),
in mW::

    run       level   internal switching   leakage clock tree registers     logic     total  share
    workload  tiles     20.716    10.418    0.0497      7.126    18.343     5.714    31.184 100.0%
    workload  top        4.015     3.774    0.0154      1.729     2.723     3.353     7.805 100.0%
    workload  block     24.732    14.192    0.0651      8.855    21.067     9.067    38.989 100.0%
    partial   tiles      5.527     2.089    0.0537      2.477     4.692     0.501     7.670  24.6%
    partial   top        2.538     1.056    0.0183      1.198     2.028     0.386     3.612  46.3%
    partial   block      8.065     3.145    0.0721      3.675     6.720     0.887    11.282  28.9%
    idle      tiles      0.019     0.006    0.0552      0.028     0.031     0.021     0.080   0.3%
    idle      top        2.028     0.641    0.0192      0.897     1.737     0.054     2.688  34.4%
    idle      block      2.047     0.647    0.0744      0.925     1.768     0.075     2.768   7.1%

Idle power is 7.1% of full load (limit 18%) and partial load 28.9% (limit
35%).

IR-drop maps
------------

``make ir-maps`` drew the four maps at full load, TT. The worst spot of each, from
``build/power/ir_9_eco/maps/worst_spots.txt``:

.. list-table::
   :header-rows: 1

   * - map
     - full load
     - 1.25 times
     - worst spot
   * - tile VDD
     - 0.468%
     - 0.585%
     - pin VDD of E0 flop ``e0_flit[489]`` at (21.46, 2.43) um, 18.5 um from the nearest feed on the M6 supply pins
   * - tile VSS
     - 0.459%
     - 0.574%
     - filler beside input buffer ``input1321`` at (23.73, 1.62) um, 19.0 um from the nearest feed
   * - top VDD
     - 0.934%
     - 1.167%
     - buffer ``rebuffer12789`` in the spine beside tile 1, at (148.82, 88.83) um, 30.1 um from the nearest bump
   * - top VSS
     - 0.979%
     - 1.224%
     - VSS pin of tile 0 at (49.68, 129.66) um, 23.7 um from the nearest bump

Both levels together drop 1.752% on VDD and 1.797% on VSS at 1.25 times
full load, against 3%.

.. image:: img/015_ir_xbar_tile_VDD.png
.. image:: img/015_ir_xbar_tile_VSS.png
.. image:: img/015_ir_xbar_top_VDD.png
.. image:: img/015_ir_xbar_top_VSS.png

What was not run
----------------

The release run did not run CI's targets (``make ci``), the bad inputs of
the project's checks, or ``make model``, and the DRC deck saw only the
drawn windows named above. The known weaknesses that the README lists
stand for this release.
