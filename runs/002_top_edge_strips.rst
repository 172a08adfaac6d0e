Top: the gate at each s_axis_tready port
========================================

The top places the eight tiles of run 001a in two rows about the spine, with
the upper row as drawn and the lower row mirrored, 5.184 um channels and the
top's cells in the spine. Each ``s_axis_tready`` port is the tile's ready
ANDed with its clock enable in the top, and the port sits on the die edge
outside the tile's north edge, a tile's height from the spine. These runs
decide where that gate goes. All are at scan stitch, SS, func, with the
tile's placed timing model.

In the first run (002a) the die margins outside the stream edges held open
rows for the gates. The placer also used them for spine cells where the
west end of the spine filled up: 18 of the 84 flops of source 0's repeater
landed in the north strip, 55 um from their tile pins. Without the strips
(002b) the gates sat in the spine and two ready ports missed::

    s_axis_tready[5] (output)   570.00  602.05  -32.05 (VIOLATED)
    s_axis_tready[1] (output)   570.00  594.55  -24.55 (VIOLATED)

We kept the strips but blocked them for placement except a 4.32 um window
at each ready pin (002c). The ready paths then met and the repeaters stayed
opposite their tiles. We also tried holding each idle controller opposite
its tile, as the specification places the root clock gates (002d). The wake
of every controller comes from the I2 registers of all eight sources, so the
controllers want the middle of the spine, and holding them at the ends cost
260 ps.

.. list-table:: Top at scan stitch, SS, func
   :header-rows: 1

   * - run
     - edge strips
     - idle controllers
     - worst setup slack
     - TNS
     - cells
   * - 002a
     - open rows
     - free
     - -194.6 ps
     - -6,039 ps
     - 18,679
   * - 002b
     - none
     - free
     - -153.8 ps
     - -3,441 ps
     - 18,203
   * - 002c
     - blocked but for a window at each ready pin
     - free
     - -85.0 ps
     - -1,626 ps
     - 18,705
   * - 002d
     - as 002c
     - held opposite their tiles
     - -343.8 ps
     - -6,966 ps
     - 18,829

We kept 002c. Its failing endpoints are all in the idle controllers, whose
wake and idle terms reach across the spine in one cycle::

    g_tile[4].u_tile/tile_idle (xbar_tile)        685.3   685.3 ^
    g_idle[4].u_idle_ctrl.idle_run[2]/D          1013.7   data arrival time
                                                  -85.0   slack (VIOLATED)

The tile's model gives ``tile_idle`` 685 ps into the 17 fF of top wire, while
the tile's own timing has it at 365 ps into the 4 fF that its constraints
assume. The model holds a second, slower arc for that pin (626 ps at no
load) that no path in the tile's own timing matches, and we have not found
its source. The top's slack on paths from tile pins is therefore an
estimate until the tile has a clock tree and its views are written again.
Run 003 follows on with the spine height, and the gate windows then became
regions that hold the gate itself.
