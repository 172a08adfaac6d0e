Spine supply stacks and global-route overflow
=============================================

Run 016 tries the cure for the top's global-route overflow that the run
record "Top rows, repair cells and global-route overflow" proposed: stacks
from the rails to M7 only every few microns, so that M4 and M6 stay nearly
whole under the M7 straps. It was made after the release commit had been
fixed, on a working copy of that commit, and its scripts are not committed.
The released design keeps the grid of run 014. All figures are the flow's
own (SS setup and FF hold) unless a line says they come from the sign-off.

The change
----------

In the top's grid, the rails were joined to M7 by a stack on every rail
under each M7 strap. The trial joined them instead through an M3 pair under
each M7 pair, short M4 straps (0.12 um wide, one pair every 2.7 um) that
were trimmed to pieces under the M7 straps of their own net, and vias from
M4 to M7 where these cross. The M3 straps stop at the tile rows and the M4
pieces keep 1 um from every tile. This left 860 M4 pieces and took out
3,113 stack shapes on M4 to M6. The top's placement density went from 0.6
to 0.5, and the route stage ran one whole global route after the repair at
global route, in place of the incremental one alone.

Overflow and timing
-------------------

Runs 016a to 016i were made on the same working copy and are listed in the
runs table. Their logs went with the build folder when the machine was
replaced, so only the two rows below were rebuilt and read for this record:
run 014 in the release clone, and run 016 (the last trial) again in the
working copy, where it gave the same figures as before.

.. list-table:: Top, overflowed gcell edges and flow timing
   :header-rows: 1

   * - run
     - global route
     - after repair
     - after a full re-route
     - ECO setup / hold
     - sign-off setup / hold
   * - 014 (release grid)
     - 987
     - 1,087
     - (1,225 in trial 016a)
     - +47.5 / +10.2 ps
     - +72.9 / +10.0 ps
   * - 016 (sparse stacks, density 0.5)
     - 661
     - 854
     - 49
     - +20.9 / +10.3 ps
     - +54.4 / +6.1 ps

The sparse stacks cured the cause: a full global route after repair found
49 edges over capacity, against 1,225 when the release grid was routed the
same way. Detailed routing ended clean in both. The overflow before the
full re-route moved with the placement density in no steady way (the
trials at 0.35 to 0.6 gave 203 to 2,008 edges after repair), so the density
of 0.5 is not an optimum, only the setting that was carried through.
Setup slack fell by 27 ps in the flow and 18 ps at sign-off, and the worst
hold by 4 ps.

Sign-off
--------

A partial sign-off of the top (placement, grid, IR, slack, corners,
electrical, parasitics, LVS, routing, DRC, macros, clocks and power) on the
trial layout failed the IR-drop check::

    FAIL  ir           1 of 2 items passed, 1419 s
            fail drop/VDD: 2.5077 % (at most 1.8), 17.6 mV at output10736 (245.943, 0.81)

The worst spots lie on the rails of the lower edge strip, which hold the
stream ports' output buffers, and in the channel rows between the lower
tiles (11.8 mV at x = 192 um, y = 20.25 um). With the stacks only under the
spine's M7 pairs and the M4 pieces kept clear of the tiles, those rows are
fed along their M1 and M2 rails from the M3 pairs in the channels, one tile
pitch apart. The release grid's worst drop on the same strip is 4.4 mV.
VSS dropped 0.76%, within its share. The other twelve checks that were
run passed, DRC on 125 of the die's 624 windows. The sign-off's function,
equivalence, constraint and level checks were not run on the trial.

The trial is not taken into the design. A grid that keeps the stacks on
every rail of the edge strips and channel rows, and the sparse scheme in
the spine alone, would be the next step, with its IR drop and timing
judged at sign-off. Until then the overflow of run 014 stays a known
weakness of release 1.0.

.. image:: img/016_top_congestion.png
