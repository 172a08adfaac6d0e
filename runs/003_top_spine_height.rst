Top: spine height and the ready gates
=====================================

The spine is sized from the wires that run east to west in it on M4 and M6:
two sources' row buses (168), every tile's credits, events, reset and scan
ends (176), the shared configuration bus (8) and the clock trunk at three
tracks, 355 wires in all. M4 and M6 give 36.5 tracks per um together. At half
of them the spine is 19.98 um, and that is where we started, with the tile
of run 001c, whose row-bus and stream pins are now spread along its edges.
Spreading them cleared the die-edge pin clusters that the router had marked
as the worst spots in run 002c.

The global route of that top (003a) overflowed along the spine, by 1,566
tracks on 1,017 gcell edges, 84% of them horizontal. Every row-bus bit
reaches all eight tiles, and the router kept most of them in the spine
instead of the tiles' reserved M6 bands. At 35% of the tracks (003b, a
28.08 um spine) the overflow fell to 26 tracks, and at 40% (003c, 24.84 um,
next to the specification's estimate of about 25 um) to 46. We took 40%.

In 003c the worst path was a ready port whose gate the placer had left in
the spine, although its window in the edge strip was free::

    g_tile[3].u_tile/s_axis_tready (xbar_tile)   404.7   404.7 ^
    _09549_/Y (AND2x2_ASAP7_75t_R)               235.7   640.4 ^
                                                -147.9   slack (VIOLATED)

Each window is now a region that holds the gate driving its port (003d).
The figures below are at scan stitch, SS, func. The overflow is the sum over
the router's congestion report.

.. list-table:: Top at scan stitch, SS, func
   :header-rows: 1

   * - run
     - spine (track share)
     - ready gates
     - worst setup slack
     - TNS
     - global route over capacity
   * - 003a
     - 19.98 um (50%)
     - windows
     - -53.9 ps
     - -144 ps
     - 1,566 tracks on 1,017 edges
   * - 003b
     - 28.08 um (35%)
     - windows
     - -109.5 ps
     - -137 ps
     - 26 tracks on 24 edges
   * - 003c
     - 24.84 um (40%)
     - windows
     - -84.5 ps
     - -121 ps
     - 46 tracks on 48 edges
   * - 003d
     - 24.84 um (40%)
     - held in their windows
     - +45.6 ps
     - 0
     - 224 tracks on 192 edges

Run 003d is the kept top: a die of 350.784 x 143.640 um, 18,406 cells
besides the eight tiles, 978 taps, 32 chains of 62 or 63 spine flops ahead
of the tile chains, three lockup latches and a scan_en tree of 90 buffers.
Its worst paths are counter increments in the spine, and no endpoint misses::

    u_counters.count[740] -> u_counters.count[766]    45.6   slack (MET)
    s_axis_tvalid[1] -> g_tile[1].u_tile               56.1   slack (MET)

The slack moves by up to 150 ps between these runs while TNS stays small,
because one or two paths decide it each time. 003d's overflow is higher than
003c's and lies in the spine between x = 100 and 150 um, where the counters
sit. It should be judged again at the first real global route. Two endpoints
are reported unconstrained at the top, the first stages of the two reset
synchronizers, whose pins have a bound delay but no input delay. The early
sign-off run counts them as constrained, and the top's CI check fails on
them until the constraints or the check agree.
