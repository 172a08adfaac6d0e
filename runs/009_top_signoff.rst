Top after the first sign-off's fixes
====================================

The top was laid out again with the fixes of run 008: M8 straps at
6.25 um, each root gate's enable register next to its gate, no
synchronizer first stage in front of a lockup latch or a tile chain, and
the ``scan_en`` tree free for repair. The tile is that of run 007, laid
out again with the same scripts and identical down to its GDS.

Moving the enable registers cost setup at the clock tree stage (+14.9 ps,
from +57.7 ps), because the idle logic now reaches across the spine into
them, but the global routes were better (-17.5 ps, from -75.7 ps) and the
routed top came out ahead of run 008.

.. list-table:: Top, flow's own timing, SS setup and FF hold
   :header-rows: 1

   * - stage
     - run 008
     - run 009
   * - clock tree
     - +57.7 / +10.1 ps
     - +14.9 / +10.0 ps
   * - global route, repaired
     - -32.5 / +10.3 ps
     - -3.8 / +10.6 ps
   * - detailed route, extracted
     - +23.8 / +9.7 ps
     - +26.8 / +11.7 ps
   * - ECO
     - +22.9 / +13.8 ps
     - +26.8 / +13.3 ps

The project's own checks on the final layouts (``make checks power ir-drop
flat-timing``) all passed::

    scan_shift xbar_top: PASS, 32 chains of 1547 to 1548 flops shift through in exactly their length (3224 cycles)
    reset_xstate layout: PASS, 10 control outputs known in all 499 cycles after reset, 18 flits and 7 register accesses
    slvt_share: PASS, worst 18.50% (xbar_top), whole block 3.26%, limit 32%
    power idle/full PASS: 7.1% (2.838 of 40.236 mW, block), limit 18%
    power partial/full PASS: 28.5% (11.458 of 40.236 mW, block), limit 35%
    ir xbar_top VDD PASS: 1.074% (7.51 mV) at full load, 1.342% at 1.25 times, limits 1.8% and 2.25% of 0.7 V
    ir xbar_top VSS PASS: 1.017% (7.12 mV) at full load, 1.272% at 1.25 times, limits 1.8% and 2.25% of 0.7 V
    flat timing func SS PASS: setup +27.2 ps, hold +36.9 ps, 8 tiles, clocks propagated
    flat timing func FF PASS: setup +247.1 ps, hold +10.0 ps, 8 tiles, clocks propagated

The flat sessions also give the clock at the registers. At SS in ``func``
each tile's registers sit 193 to 215 ps behind its clock pin, with 21 ps
of skew inside the tile, and the tiles' pins are reached at 258 to 273 ps,
so the tiles' registers lie at 451 to 487 ps. The top's own registers
spread from 201 to 489 ps, the early end being the root gates' enable
registers on the ungated trunk, and the ``axil_clk`` registers sit at 468
to 475 ps, inside the spread of the tiles' registers.

The SLVT share of the top's own cells rose from 0.5% when placed to 18.5%:
almost all are buffers that repair put on the global and detailed routes
(2,182 ``rebuffer`` and 1,446 ``load_slew`` cells). The whole block stays
at 3.3%.

The whole sign-off of this top passed 26 checks, among them slack (36
items, +30.1 ps setup and +13.1 ps hold extracted, worst over both modes
and three corners), clocks, electrical, crossings, gatesim (22 runs on the
synthesized and the final netlist), equiv, rtl, lvs, ir, mutants and
levels. Four failed::

    ERROR placement  error legal: check_placement gave no verdict
    ERROR routing    error rules: openroad had not finished after 30 minutes
    FAIL  drc        fail rule/V6.S.1-2-3: 14503 of 'Min. spacing between V6 : 45nm' at (77.07, 82.62) in xbar_top
    ERROR record     error run: runs/signoff.csv has no row for xbar_top

- ``placement``: OpenROAD's ``check_placement``, as the command runs it,
  stops with ``vector::_M_range_check: __n (which is 566) >= this->size()
  (which is 107)``. The top has rows only in the spine and the two edge
  strips, none under the tiles. In a scratch copy with rows added at every
  height under the tiles the same command reported no violation. The flow's
  own ``check_placement`` on the final database passes, and stands in. The
  item is listed as a fault of the command.
- ``routing``: the rule pass of the routing check did not end within 30
  minutes on a strip a quarter of the die wide. The same pass on a strip
  12 um wide did not end within 20 minutes either, so the time goes into
  reading the whole top, not into the strip. The top's configuration now
  triples every time-out (``patience = 3``).
- ``drc``: the spine's via stacks from M2 to the M7 straps used pdngen's
  own V6 pitch of 0.066 um, 34 nm between cuts against the rule's 45 nm.
  They now take a cut pitch of 0.078 um, as the tiles' M6 to M7 vias
  already did. Run 008 had the same stacks; its DRC was not read.
- ``record``: the top had no row in ``runs/signoff.csv``. The next run
  writes it.
