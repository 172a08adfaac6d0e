Both levels placed at crosspoint depth 8
========================================

Runs 001 to 003 used the depth-6 tile. The crosspoint depth has since been
set to 8, and the tile netlist grew to 11,342 cells (5,924 flops, 64 entry
clock gates, 2,334 um2). We ran both levels again with the settings that
those runs decided and nothing else changed. The top netlist is the one
synthesized with the depth-6 RTL. Its ports to the tiles are the same, and
only the depth field of the ``ID`` register differs.

Scan swap adds 431.9 um2, so the tile's core at 52% comes out at
89.3 x 59.5 um and the die at 90.720 x 61.020 um, with the reserved band up
to 20.288 um. The top grows with it to 387.072 x 155.520 um. The spine keeps
24.84 um, since its wire count does not depend on the depth.

.. list-table:: Scan stitch, SS, func
   :header-rows: 1

   * - level
     - depth
     - worst setup slack
     - TNS
     - worst hold
     - cells
     - global route over capacity
   * - tile (001c)
     - 6
     - +88.5 ps
     - 0
     - -10.3 ps
     - 10,397
     - 6 tracks
   * - tile (004a)
     - 8
     - +65.4 ps
     - 0
     - -10.4 ps
     - 12,249
     - 5 tracks
   * - top (003d)
     - 6
     - +45.6 ps
     - 0
     - +12.3 ps
     - 18,406
     - 224 tracks
   * - top (004b)
     - 8
     - +16.3 ps
     - 0
     - +18.4 ps
     - 18,796
     - 44 tracks

The tile's worst path is now the arbitration loop, from the E0 valid bits to
the first egress skid entry, through 17 cells (three of them buffers on the
grant's fan-out) with 65 ps to spare. The top's
is the idle controller's compare of its run counter with the threshold::

    e0_valid[1] -> u_egress.out_beat[28]                              65.4   slack (MET)
    g_idle[4].u_idle_ctrl.idle_run[2] -> ...clock_enable             16.3   slack (MET)

Both levels meet the target of -50 ps at this step. The top's idle paths are
the first to watch. Their margin moved between +16 and -85 ps over runs 002
to 004 with the placement of the controllers, and their inputs come through
the tile's timing model, which is written before the tile has a clock tree.
The tile's CI check passed on 004a, and the early sign-off run on the placed
DEF passed its lock, placement (taps), exceptions, constrained and sdc
checks at both levels. The tile has 12,249 cells and 780 taps (13,029
instances), its four chains hold 1,481 flops each, and its scan_en tree has
262 buffers.
