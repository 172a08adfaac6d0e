Row-bus guides drawn from the plan
==================================

Release 1.2.1 kept the band sources' row buses on their bands only in part.
At x = 125 to 145 um its routed top still ran 135 long east-west wires of
the six band sources along the spine, and 161 at x = 240 to 260 um, over a
quarter of their wires at each cut. Run 025 tried three ways of keeping them
to the plan: capacity taken out of the spine's M6 by rows, the band
sources' cells moved to the spine's edges, and routing guides drawn from
the plan. The third is in the flow of commit ``f38efbd`` (release 1.2.2).

Every trial starts from release 1.2.1's layouts (run 024) and changes only
the top. Trials 025a, b and e to h are global routes from its tree stage,
025d also redoes the tree stage, 025g, i, k, m and n run the route, finish
and ECO stages, and 025j and l only the ECO stage of 025i and 025k.
``runs/020/row_bus_wires.py`` counted the long wires in the guides and
``runs/020/routed_wires.py`` in the routed DEF, both as in run 020 (wires of
nets longer than 20 um, mean over the 35 gcell columns of the cut).

Capacity by row and cells at the edges
--------------------------------------

The band sources' wires in the spine belong to nets between cells that
placement left deep in the spine. One of source 1's nets joins cells at
(127.7, 79.2) and (170.4, 80.4) um, 43 um apart and 10 um below the band,
and the router took the spine's open M6 between them rather than rising to
the band and back. Closing the spine's M6 along its edges (5 um each, trials
025a and 025b) left the count as it was and overflowed the middle rows.
Closing the spine's M6 whole (trial 025e) overflowed nothing after repair,
but the same wires moved to M2 and M4: the global router takes the nets'
layer range (M5 to M7) as a preference and pays for leaving it. With a
tenth of it open (trial 025f) the first route overflowed 7,316 gcells.
Moving the band sources' cells into the 4.32 um of the spine next to their
band before the tree (trial 025d) crowded those rows, overflowed 3,074
gcells after repair, and left almost as many wires in the spine.

.. list-table:: Band sources' long wires in the spine at x = 125 to 145 um, global route guides after repair
   :header-rows: 1

   * - trial
     - change
     - wires
     - overflowed gcells, first route / after repair
   * - run 024
     - release 1.2.1
     - 117
     - 0 / 0
   * - 025a
     - ``SPINE_EDGE_WIDTH=5``: the spine's M6 closed 5 um from each edge
     - 121
     - 598 / 690
   * - 025b
     - as 025a, the middle 40% open (``SPINE_M6_ADJUSTMENT=0.6``)
     - 134
     - 58 / 95
   * - 025d
     - ``ROW_BUS_STRIP=4.32``: band sources' cells at the spine's edges
     - 108
     - 3,192 / 3,074
   * - 025e
     - ``SPINE_M6_ADJUSTMENT=1.0``: the spine's M6 closed whole
     - 123
     - 28 / 0
   * - 025f
     - ``SPINE_M6_ADJUSTMENT=0.9``
     - 99
     - 7,316 / 0

Trial 025c was the same as 025d with 3.24 um and stopped when two trials
wrote the same build hash file. The edge settings of 025a, 025b and 025d
were trial code and are not in the flow.

Guides
------

The detailed router keeps each net inside its guides, so the route stage
now draws the band sources' guides from the plan after the repaired global
route (``flow/row_bus_guides.py``, called from ``flow/row_bus.tcl``). The
specification gives the rules (section Row-bus tracks, Guides drawn from
the plan). The first drawing (trial 025g) gave each net a trunk box over the
whole height of its band. The routed split was as planned, but the router
read each such box as many routes and ended with 545,001 violations. Drawn
as the global router draws them, one gcell row a trunk, with risers and
drops chosen by the free tracks of M5 and M7 (trial 025i), the first
detailed route stopped at 1,479 violations and the ECO stage's route
cleared them. The stage now calls the router a second time when the first
leaves violations.

Trials 025i and 025k drew different guides from the same route, because
nets of equal span came in hash order. The script now orders them by name.
In 025m the ECO's incremental global route overflowed 7 gcells of the
spine's M6 near source 1's repeaters, where the guides' jogs between
columns had taken more of the spine's M6 than the global route leaves open.
The script now gives a jog only the open quarter of the spine's M6.
Trial 025n is the flow of release 1.2.2, which rebuilt it exactly.

.. list-table:: Band sources' long wires in the routed top, upper band / spine / lower band
   :header-rows: 1

   * - source
     - plan
     - x = 125 to 145 um, run 024
     - x = 125 to 145 um, trial 025n
     - x = 240 to 260 um, run 024
     - x = 240 to 260 um, trial 025n
   * - 0
     - upper band
     - 64.8 / 17.1 / 0
     - 80.7 / 1.8 / 0
     - 63.7 / 9.8 / 10.0
     - 83.1 / 0.8 / 0
   * - 1
     - upper band
     - 17.5 / 36.8 / 0
     - 50.1 / 7.3 / 0
     - 49.7 / 30.5 / 3.3
     - 78.9 / 5.3 / 0
   * - 3
     - upper band
     - 65.5 / 14.8 / 7.2
     - 84.5 / 6.2 / 0.1
     - 50.6 / 35.0 / 0
     - 81.7 / 6.0 / 0
   * - 4
     - lower band
     - 0 / 3.4 / 78.7
     - 0 / 10.5 / 75.7
     - 0 / 14.3 / 71.8
     - 0.1 / 4.6 / 81.9
   * - 5
     - lower band
     - 0 / 24.5 / 37.7
     - 0 / 6.2 / 58.2
     - 0 / 23.8 / 58.0
     - 0 / 7.0 / 79.0
   * - 6
     - lower band
     - 10.3 / 38.7 / 34.8
     - 0 / 9.8 / 82.1
     - 0.7 / 48.0 / 19.2
     - 0 / 11.7 / 56.3
   * - 2
     - spine
     - 0.1 / 85.7 / 0.1
     - 0.9 / 84.5 / 0
     - 0 / 83.8 / 0
     - 0 / 83.8 / 0
   * - 7
     - spine
     - 0 / 79.9 / 0.9
     - 0 / 79.7 / 1.0
     - 0 / 78.7 / 0
     - 0 / 78.7 / 0
   * - other nets
     -
     - 0.3 / 299.9 / 1.7
     - 0.5 / 300.4 / 1.1
     - 0 / 148.9 / 1.4
     - 0 / 149.2 / 1.0
   * - all
     -
     - 158.6 / 600.9 / 161.0
     - 216.7 / 506.4 / 218.2
     - 164.7 / 472.8 / 163.7
     - 243.9 / 346.9 / 218.3

The band sources' wires in the spine fell from 135 to 42 at the first cut
and from 161 to 35 at the second, and none is left in the other band. Those
that remain belong to nets whose pins span less than 20 um, which keep the
global router's guides, and to the 42 nets that the ECO stage routes again.
Where a source's count over its band is under 84, as for source 1 at the
first cut, its repeaters lie inside the cut and part of its bits start east
or west of it. The spine sources and the other nets are as before, so the
spine's long wires fell by a sixth at the first cut (601 to 506) and by a
quarter at the second (473 to 347).

M7 is what the plan costs. By the script's count the guides of trial 025n
fill 1,582 gcells of M7 in the lower band, 1,520 in the upper band and 386
in the spine beyond their tracks, and 22 of M5 in the spine, against 27 of
M7 and 4 of M5 for the global router's own guides. Every buffer of a band
source stands in the spine, so each of its nets rises to the band and comes
back down, and about 3,400 risers and drops cross each band's edge. The
detailed route of trial 025n went from 11,875 violations in its first round
to none in its tenth.

Timing
------

The ECO stage's setup repair had ``-few_cells`` from the route stage's
options. On trial 025i it changed nine cells to faster threshold voltages
and left source 6's drops to tile 0 at +48.7 ps. Sizing freely (trial
025j), the same repair brought that path to +150.2 ps and the worst to
+64.2 ps. The ECO stage now has its own options, without ``-few_cells``.

.. list-table:: The top, release 1.2.1 and trial 025n
   :header-rows: 1

   * - figure
     - run 024
     - trial 025n
   * - overflowed gcells, first route / after repair / ECO stage
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - detailed route violations, route stage / ECO stage
     - 0 / 0
     - 0 / 0
   * - flow slack after the ECO, setup / hold
     - +63.1 / +10.2 ps
     - +61.3 / +10.6 ps
   * - sign-off slack (``--only slack,electrical``), setup / hold
     - +61.2 / +8.0 ps
     - +61.1 / +7.9 ps

The sign-off's slack and electrical checks passed on trial 025n::

    PASS  slack        36 of 36 items passed, 122 s
    figures: period_ns=1 setup_slack_ns=0.06109 hold_slack_ns=0.007928

.. list-table:: Worst R-to-E0 setup slack at SS by source, ps (runs/020/r_to_e0.tcl on the ECO stage)
   :header-rows: 1

   * - source
     - plan
     - run 024
     - trial 025n
   * - 0
     - upper band
     - +150.2 (tile 3)
     - +139.4 (tile 3)
   * - 1
     - upper band
     - +157.7 (tile 3)
     - +113.7 (tile 3)
   * - 3
     - upper band
     - +166.6 (tile 0)
     - +111.7 (tile 0)
   * - 4
     - lower band
     - +168.4 (tile 0)
     - +140.1 (tile 3)
   * - 5
     - lower band
     - +168.9 (tile 3)
     - +111.3 (tile 3)
   * - 6
     - lower band
     - +112.3 (tile 0)
     - +73.7 (tile 0)
   * - 2
     - spine
     - +171.8 (tile 0)
     - +197.0 (tile 0)
   * - 7
     - spine
     - +197.7 (tile 0)
     - +212.7 (tile 0)

Every band source lost slack to the far end of its band, up to 57.6 ps
(source 5 to tile 3), and the least slack is now source 6's to tile 0
(from +112.3 to +73.7 ps), whose far-row drop crosses
the spine about 150 um west of its repeaters. The least R-to-E0 slack is
still 12 ps above the top's worst path.

Not done
--------

The spine's supply stacks were not drawn again. The spine's long wires fell
by a sixth at the first cut, and most of what remains are the spine
sources and the other nets. Stacks every 2.7 um did not route in run 020
with about as many wires, and no trial of them was made in this run.
