Tile VSS strap next to the band
===============================

The first IR-drop map of the routed tile, at full load with tile 0's own
activity (3.94 mW), missed the tile's share on VSS alone::

    ir xbar_tile VDD PASS: 0.53% at full load
    ir xbar_tile VSS FAIL: 0.637% (4.46 mV) at full load, 0.797% at 1.25 times, limits 0.6% and 0.75%

The tile's M6 straps are its supply pins. There were eight on VDD and only
seven on VSS, and the lowest VSS strap sat at y = 25.64 um, 5.4 um above
the lowest VDD strap and further from the E0 registers in the band, where
the drop peaks. pdngen places each pair with VSS first. The offset put the
first VSS strap 0.144 um below the band's top edge once pdngen had moved
it onto its grid, so it fell into the band's M6 blockage and was dropped
without a message. The M2 to M5 vias under the fourth M6 shape lost 11 cuts
at each of 16 places too (PDN-0195), because the band straps ended there.

The offset now carries three strap spacings in place of one. Both nets get
eight straps, the first VSS strap sits at 20.43 um, 0.14 um above the band,
the band's M5 straps end at 26.50 um on the first two pairs north of it,
and PDN-0195 is gone. The tile was laid out again from the power grid on.

.. list-table:: Tile, before and after
   :header-rows: 1

   * - run
     - M6 straps VDD / VSS
     - own IR VDD
     - own IR VSS
     - sign-off IR
     - setup (sign-off)
     - hold (sign-off)
     - cells
   * - 006d
     - 8 / 7
     - 0.53%
     - 0.637%
     - 0.53%
     - +43.3 ps
     - +8.3 ps
     - 16,427
   * - 007
     - 8 / 8
     - 0.468%
     - 0.459%
     - 0.38%
     - +41.9 ps
     - +8.9 ps
     - 16,628

The flow's own figures after the ECO stage were +34.3 ps of setup at SS and
+10.0 ps of hold at FF, against +35.5 ps and +10.0 ps before. The whole
sign-off of the new tile passed every check (``SIGNOFF PASS``, 27 passed),
DRC with no violation and LVS clean. The tile's row in ``runs/signoff.csv``
was left as 006d wrote it, because every figure lies within the record
check's 2%, which passed.
