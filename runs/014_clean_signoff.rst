Clean sign-off of both levels
=============================

Run 014 is run 013 with one fix to the top's design repair, and the first
whole sign-off of both levels from a clean rebuild. ``make signoff`` ran in
a fresh clone of commit ``e2f5799`` with ``build/`` on an empty folder. It
synthesized both levels, laid out the tile and then the top to GDS, ran the
whole sign-off of the tile and then of the top with ``--record``, and then
the project's own checks, the top's views, its cell account and its
congestion map. The tile came out bit for bit as in run 007 (same DEF and
GDS), and the top with the same DEF as a layout of the same scripts made
beforehand.

The fix
-------

Run 013's sign-off failed on the slew of the ``scan_en`` tree in the spine
(332 ps against the 320 ps limit, 25 pins). The func SDC holds ``scan_en``
at 0 by case analysis, so the flow's timing gave its nets no slew and design
repair did not see them. Design repair in the top now takes the case
analysis off ``scan_en`` for its own run and puts it back after. The worst
slew of that tree at sign-off went to 259 ps. The floorplan, placement and
clock tree are those of run 013, and only the repairs from global route on
differ.

.. list-table:: Top, flow's own timing, SS setup and FF hold
   :header-rows: 1

   * - stage
     - run 013
     - run 014
   * - clock tree
     - +18.9 / +10.1 ps
     - +18.9 / +10.1 ps
   * - global route, repaired
     - +44.0 / +10.8 ps
     - +38.7 / +10.8 ps
   * - detailed route, extracted
     - +44.6 / +7.0 ps
     - +47.5 / +8.4 ps
   * - ECO
     - +44.6 / +10.4 ps
     - +47.5 / +10.2 ps

Global route overflowed on 987 gcell edges before repair and 1,087 after
it, against 1,326 and 1,525 in run 012 (see the run record "Top rows,
repair cells and global-route overflow" for the cause). The ECO stage
routed 22 nets again and stored no new overflow. Detailed routing ended
with no violation. The top holds 17,429 cells and 2,040 um2 of its own cell
area (run 012: 24,826 and 2,685 um2), 6.5% of them SLVT, besides 5,713 taps
and endcaps.

Sign-off
--------

The tile ended ``SIGNOFF PASS`` (27 passed) with the figures of run 007,
and the top ended ``SIGNOFF PASS`` for the first time. The top's lines::

    PASS  electrical   13 of 13 items passed, 190 s
    PASS  slack        36 of 36 items passed, 221 s
    PASS  placement    4 of 4 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 645 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  routing      6 of 6 items passed, 1886 s
    PASS  mutants      2 of 2 items passed, 2591 s
    PASS  drc          3 of 3 items passed, 2683 s
            note: the deck ran on 125 of the die's 624 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures, run 014
   :header-rows: 1

   * - figure
     - ``xbar_tile``
     - ``xbar_top``
   * - worst setup slack (``func``, SS)
     - +41.9 ps
     - +72.9 ps
   * - worst hold slack (FF, both modes)
     - +8.9 ps
     - +10.0 ps
   * - static IR drop at full load
     - 0.38%
     - 1.28%
   * - DRC violations (windows drawn)
     - 0 (36 of 70)
     - 0 (125 of 624)
   * - mutants caught (all, control)
     - 96.7%, 100%
     - 96.7%, 95%
   * - line and branch coverage
     - 100%, 100%
     - 100%, 99.3%
   * - die area (goal)
     - 5,536 um2 (5,536)
     - 60,197 um2 (60,198)

The record check wrote these figures into ``runs/signoff.csv``, which is
committed with this record. The mutant survivors are the two listed in
the README. The whole make run took 75 minutes.

Own checks
----------

``make checks power ir-drop ir-maps flat-timing`` in the same clone::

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

The reset check also passed at RTL and on the synthesized netlists. The
scan shift check follows the kit's clock inverters since this run, because
repair put one behind each of ``scan_in[16]`` and ``scan_in[17]``. Its run
on run 013's netlists had stopped there.

The bad inputs of the project's checks (``make power-bad-inputs
handoff-bad-inputs layout-cell-account-bad-input checks-bad-inputs``) ran
in the working tree on the same layouts (identical DEF files), not in the
clean clone. At first the IR check passed its bad input, the top's VDD
drop raised by 1% of the supply: run 014 drops so much less than run 012
that both levels together still stayed under 3%. The bad input now raises
it by 3%, which breaks the sum whatever the layout's own drop, and every
check failed on its bad input as it must.

Hand-off read-back
------------------

``make handoff`` in the same clone (50 s) collected both levels, extracted
their SPEF, wrote the SDC of each mode and corner with every port budget
as a plain number, and read each level back alone in OpenSTA, with the
hand-off netlist, Liberty, SPEF and SDC and no file of the sign-off
installation. No read reported a missing object, an unconstrained
endpoint or an error.

.. list-table:: Worst slack of the read-back against the sign-off's, ps
   :header-rows: 1

   * - level
     - mode and corner
     - read-back setup / hold
     - sign-off setup / hold
   * - ``xbar_tile``
     - ``func`` SS
     - +39.8 / +27.7
     - +41.9 / +28.7
   * - ``xbar_tile``
     - ``func`` FF
     - +142.2 / +10.0
     - +142.1 / +8.9
   * - ``xbar_tile``
     - ``shift`` SS
     - +4775.6 / +27.7
     - +4776.1 / +28.7
   * - ``xbar_tile``
     - ``shift`` FF
     - +4875.8 / +10.0
     - +4875.5 / +8.9
   * - ``xbar_top``
     - ``func`` SS
     - +74.0 / +29.4
     - +72.9 / +29.0
   * - ``xbar_top``
     - ``func`` FF
     - +295.3 / +10.4
     - +286.2 / +10.0
   * - ``xbar_top``
     - ``shift`` SS
     - +723.3 / +29.4
     - +733.6 / +29.0
   * - ``xbar_top``
     - ``shift`` FF
     - +870.0 / +10.4
     - +874.5 / +10.0

The read-back extracts its own SPEF, which differs a little from the
sign-off's, and times the tile inside the top by its Liberty model, as
the sign-off does. The manifest lists 35 files with their checksums, all
of stage ``9_eco``, and marks the commit dirty, because ``make signoff``
had written the recorded figures into ``runs/signoff.csv`` in that clone.
The manifest now leaves that file out of the comparison.

Power
-----

``make power`` at TT on the routed netlists, each tile with its own
activity from the testbench runs (``build/power/block_9_eco/report/``)::

    run       level   internal switching   leakage clock tree registers     logic     total  share
    workload  tiles     20.716    10.418    0.0497      7.126    18.343     5.714    31.184 100.0%
    workload  top        4.015     3.774    0.0154      1.729     2.723     3.353     7.805 100.0%
    workload  block     24.732    14.192    0.0651      8.855    21.067     9.067    38.989 100.0%
    partial   block      8.065     3.145    0.0721      3.675     6.720     0.887    11.282  28.9%
    idle      block      2.047     0.647    0.0744      0.925     1.768     0.075     2.768   7.1%

The clock tree group holds every cell that drives a clock net (the clock
gates and clock buffers), the registers group the rest of OpenSTA's
sequential group, and logic the rest of its combinational group. Idle
power is almost all the top's (2.69 of 2.77 mW), whose registers and
clock tree keep running while every tile is gated. The sign-off's own
power check reads 34.4 mW at full load, because it counts each tile at the
3.42 mW of the tile's own sign-off run.

IR-drop maps
------------

``make ir-maps`` draws the four maps at full load from the IR-drop check.
The worst spot of each, from ``maps/worst_spots.txt``:

.. list-table::
   :header-rows: 1

   * - map
     - full load
     - 1.25 times
     - worst spot
   * - tile VDD
     - 0.468%
     - 0.585%
     - E0 flop ``e0_flit[489]`` in the band, 18.5 um from the nearest M6 feed
   * - tile VSS
     - 0.459%
     - 0.574%
     - filler beside an input buffer in the band, 19 um from the nearest M6 feed
   * - top VDD
     - 0.934%
     - 1.167%
     - buffer in the spine beside tile 1, 30 um from the nearest bump
   * - top VSS
     - 0.979%
     - 1.224%
     - VSS pin of tile 0, 24 um from the nearest bump

Both levels together drop 1.75% on VDD and 1.80% on VSS at 1.25 times full
load, against 3%.

.. image:: img/014_ir_xbar_tile_VDD.png
.. image:: img/014_ir_xbar_tile_VSS.png
.. image:: img/014_ir_xbar_top_VDD.png
.. image:: img/014_ir_xbar_top_VSS.png

Release bars
------------

In the same clone, after ``make signoff`` and ``make handoff``, we ran
``signoff run --release`` on each level, the tile first. Both ended
``SIGNOFF PASS``: the tile with 28 checks passed and the top with 30, the
record check now comparing each run's figures with those that ``make
signoff`` had just written into ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These runs were made on commit ``e2f5799`` as a check of the release bars.
They are not release 1.0, which is to be made from a fresh clone of its own
release commit.
