First placed tile and the crosspoint columns
============================================

The first synthesized tile (9,605 cells, 4,740 flops, 1,902 um2) went through
floorplan, power grid, scan swap, global placement and scan stitching at the
SS corner with the functional constraints. Scan swap adds 345.5 um2, so the
core at 52% comes out at 80.5 x 53.7 um, and the die at 81.648 x 55.080 um
once it is snapped to the top's grid. That is well under the 100 x 67 um of
the specification's Floorplan section, because synthesis built the tile from
far fewer cells than it assumed. The reserved M6 band is the lowest
18.304 um.

Timing met with room to spare, so we used this run to decide whether the
crosspoint buffers need regions that hold them as eight columns in source
order, as the Floorplan section draws them. Left alone, the placer spread
every buffer over the whole width, bit by bit, because the egress select
takes bit ``b`` of all sixteen sources together::

    group   cells        x        y    x_10_90       y_10_90
    xp_0      455    41.47    27.80    5.85-71.81   13.28-46.87
    xp_7      455    45.40    23.84   11.94-78.07    8.41-36.75

For run 001b a copy of the floorplan stage put each buffer's cells in a
region of its own, an eighth of the width wide over the middle half of the
height. Each buffer then stayed in its column, but every 80-bit read bus
crossed the tile to the select, the wire length doubled and the global route
overflowed across the middle of the tile. The flow has no such regions, and
the pins and timing place the buffers. The E0 registers still sit in the southern band and the egress
registers along the north edge.

.. list-table:: Tile at scan stitch, SS, func
   :header-rows: 1

   * - run
     - crosspoint regions
     - worst setup slack
     - TNS
     - wire length (HPWL)
     - global route over capacity
   * - 001a
     - none
     - +68.8 ps
     - 0
     - 81,620 um
     - 21 tracks on 21 gcell edges
   * - 001b
     - eight columns
     - +10.6 ps
     - 0
     - 161,674 um
     - 7,821 tracks on 4,027 gcell edges
   * - 001c
     - none, row-bus and stream pins spread
     - +88.5 ps
     - 0
     - 82,337 um
     - 6 tracks on 6 gcell edges

Run 001c is the kept floorplan. Its row-bus and stream pins are spread evenly
in source and bit order along their edges, where 001a let the pin placer
cluster each group, which helped the top as well (see run 003). The worst
paths of 001c are port budgets and the arbitration loop::

    g_xp[0].u_xpbuf.credit_q -> credit_out[0]                 88.5   slack (MET)
    u_arbiter.bypass_ok_q[4] -> u_egress.spare_beat[50]     101.1   slack (MET)

Placed, the tile has 10,397 cells and 703 taps (11,100 instances, 53.2%
utilization), of which 210 are the scan_en tree. The four chains hold 1,185
flops each. Worst hold is -10.3 ps, on ``scan_in`` straight into the first
flop of each chain, and is left to hold repair after the clock tree. Timing
is estimated from placement with ideal clocks, so no clock tree, detailed
placement or routing is in these figures.
