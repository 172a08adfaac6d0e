Integration notes
=================

Gyulani-XBAR reaches the chip as one hard block, ``xbar_top``, in ASAP7. It
holds the eight port tiles (``xbar_tile``) and the spine between them. These
notes give the conditions that the chip around the block must meet for it to
work as its interface document says, and the figures needed to place, supply,
clock, test and time it. Chip integration checks each condition. What the
ports carry is given in the interface document and is not repeated here.

Figures come from the release run of release 1.3 (run 030), which built
and signed off both levels from a fresh clone of commit ``7df8110``. A figure
that this run did not measure again names the run it comes from, and each
table names the run behind it. Tables that name run 018 or run 021
describe the layouts of release 1.1 or 1.2 and were not measured again on
release 1.3's. The state of the block's sign-off is given under Open items
and known weaknesses.

Changes since release 1.2.3
---------------------------

Release 1.3 keeps the RTL, the outline and the floorplan scripts of release
1.2.3, and the tile's pins as placed in its floorplan, which a floorplan
built from commit ``0da0004`` gave to the checksum. It lays out both levels
again with a stronger power grid, for a full load that carries every input
at line rate. What chip integration sees change is
below (run record "Release 1.3").

.. list-table:: Release 1.3
   :header-rows: 1

   * - item
     - release 1.3
   * - full load
     - the testbench's ``workload`` run carries every input at line rate,
       and full load is the line-rate run that draws the most: 52.74 mW at
       TT for the block, 11.63 mW of it in the top (section Power by
       workload)
   * - power grid
     - M8 straps of 2.0 um every 6.0 um, M9 every 12.5 um, a stack on every
       spine rail within 2.7 um of the tiles, and the tile's M5 straps over
       the reserved band 0.36 um wide (section Supply)
   * - IR drop at 1.25 times full load
     - 2.36% on VDD and 2.24% on VSS across both levels (section IR-drop
       budget)
   * - timing
     - the tile signs off at +59.8 ps of setup and +10.2 ps of hold, the top
       at +74.3 and +11.2 ps, and flat timing reads +59.1 and +11.1 ps
       (section Timing views)
   * - cells
     - 16,439 placed cells in each tile and 18,272 in the top (section Cell
       make-up of the top)

Outline and pins
----------------

The die runs from (0, 0) to (387.072, 155.52) um, and the core lies 0.54 um
inside every edge. The upper row of tiles (ports 0 to 3) is placed as drawn
at y = 90.18 um, and the lower row (ports 4 to 7) at y = 4.32 um, mirrored
about the x axis. The spine runs between them, from y = 65.34 to 90.18 um.
The tile columns start at x = 4.32, 100.224, 196.128 and 292.032 um.

.. list-table:: Pins of ``xbar_top``, from the final layouts of runs 024, 026 and 028
   :header-rows: 1

   * - ports
     - dir
     - side
     - layer
     - count
     - timing
   * - ``clk``
     - in
     - west
     - M6
     - 1
     - clock, 1.000 ns in ``func``, 10 ns in ``shift``
   * - ``axil_clk``
     - in
     - west
     - M4
     - 1
     - clock, 2.000 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - west
     - M6
     - 1
     - asynchronous, at most 1000 ps inside to its synchronizer
   * - ``axil_rst_n``
     - in
     - west
     - M4
     - 1
     - asynchronous, at most 1000 ps inside to its synchronizer
   * - ``s_axil_*`` inputs
     - in
     - west
     - 36 on M4, 29 on M6
     - 65
     - 1000 ps against ``axil_clk``
   * - ``s_axil_*`` outputs
     - out
     - west
     - 25 on M4, 16 on M6
     - 41
     - 1000 ps against ``axil_clk``, 10 fF load
   * - ``s_axis_*`` except ``tready``
     - in
     - north (ports 0 to 3), south (ports 4 to 7)
     - M3
     - 616
     - 400 ps against ``clk``
   * - ``s_axis_tready``
     - out
     - north, south
     - M3
     - 8
     - 400 ps against ``clk``, 4 fF load
   * - ``m_axis_*`` except ``tready``
     - out
     - north, south
     - M3
     - 592
     - 400 ps against ``clk``, 4 fF load
   * - ``m_axis_tready``
     - in
     - north, south
     - M3
     - 8
     - 400 ps against ``clk``
   * - ``scan_en``
     - in
     - east
     - M4
     - 1
     - none, held constant in each mode (see Test)
   * - ``scan_in``
     - in
     - east
     - 18 on M4, 14 on M6
     - 32
     - 300 ps against ``clk`` in ``func``, 3000 ps in ``shift``
   * - ``scan_out``
     - out
     - east
     - 18 on M4, 14 on M6
     - 32
     - as ``scan_in``, 10 fF load
   * - ``VDD``, ``VSS``
     - supply
     - over the die
     - M9
     - 8 straps each
     - see Supply

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers (see Clocks), with 0 ps as the earliest arrival.
Inputs are timed as driven by a ``BUFx4`` of the LVT library.
The stream ports are timed for the MAC beside the block, and the AXI4-Lite
ports for management logic across the die.

The west and east pins lie within the height of the spine, between y = 66.4
and 89.1 um. Their order and layers are left to the pin placer in the
floorplan, so they can differ from one layout to the next, and the chip must
route to them as the abstract view of its release gives them. Each port's
stream pins are fixed on the die edge straight outside its tile's stream
edge, and the MAC of a port belongs directly north or south of it.

.. list-table:: Stream pins by port, run 018
   :header-rows: 1

   * - ports
     - edge
     - x (um)
   * - 0, 4
     - north, south
     - 5.16 to 94.19
   * - 1, 5
     - north, south
     - 101.06 to 190.09
   * - 2, 6
     - north, south
     - 196.97 to 285.99
   * - 3, 7
     - north, south
     - 292.87 to 381.90

Port tile
~~~~~~~~~

A design that reuses the tile takes its abstract view and its Liberty models
(see Timing views). The tile is 90.72 x 61.02 um with its core 0.54 um inside
the edges. As drawn, its spine edge is the south edge, and every signal pin
sits on the south or the north edge.

.. list-table:: Pins of ``xbar_tile`` by edge, abstract view of the tile of run 018
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - south
     - M3
     - ``rb_in_valid``, ``rb_in_dest``, ``rb_in_flit``, ``credit_in``,
       ``credit_out``
     - 688
   * - south
     - M5
     - ``clk``, ``rst_n``, ``port_id``, ``cfg_port_enable``,
       ``rb_out_valid``, ``rb_out_dest``, ``rb_out_flit``, ``stat_*``,
       ``tile_idle``, ``scan_en``, ``scan_in``, ``scan_out``
     - 111
   * - north
     - M3
     - ``s_axis_*``, ``m_axis_*``
     - 153
   * - supply
     - M6
     - ``VDD`` and ``VSS``, eight straps each, 0.288 um wide across the
       core, between y = 20.43 and 58.90 um
     - 16

The tile routes on M1 to M6. Its abstract blocks M1 to M5 whole inside a
1 um margin and keeps the shapes within that margin as drawn. M6 is kept as
drawn, and the reserved band (the southern 20.29 um) stays open for the
parent's row buses. The tile's partition budgets are in the specification,
section Partition budgets.

Clocks
------

``axil_clk`` must be ``clk`` divided by two, with every rising edge of
``axil_clk`` at a rising edge of ``clk``. The two clocks reach the block on
separate pins, and the block's own trees are balanced only from those pins
inward. The arrival of the two clocks at the block's pins may differ by at
most 25 ps, in either direction, at every corner and with on-chip variation
included. This holds in ``shift`` too, where both pins carry the same shift
clock.

The block's timing carries this skew on every path between the two clocks, on
top of the normal uncertainty: 55 ps of setup uncertainty and 33 ps of hold
uncertainty from ``clk`` to ``axil_clk`` and from ``axil_clk`` to ``clk``.
Without it, a configuration path closed at zero slack could miss hold by the
full skew, and neither block timing nor simulation would show it, because
both assume aligned pins. Chip timing must therefore check the pin-to-pin
skew against 25 ps.

Both clocks must run while either reset is low, because the resets act
synchronously.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pins. The chip's registers that talk to the block (the
MACs and the management logic) must therefore see the clock when the block's
registers do, which is the insertion delay in the table below, counted
from the block's pins.

We read the propagated clock arrival on the flat block of run 018, from the
netlists and extracted parasitics of both levels that its flat timing check
writes, with the ``func`` constraints at SS, TT and FF. Each figure is
midway between the early and the late arrival under the 5% derates, as
sign-off takes it, and a tile's registers count from that tile's clock pin
in the top. On run 018 the sign-off's clocks check, with its own extraction,
gave mean arrivals of 425, 321 and 260 ps for ``clk`` at SS, TT and FF, 6
to 7 ps above ours, and of 443, 327 and 257 ps for ``axil_clk``, within
0.5 ps of ours.

.. list-table:: Clock latency in ps, run 018
   :header-rows: 1

   * - from, to
     - SS
     - TT
     - FF
   * - ``clk`` pin to the spine's registers (2,028)
     - 411 to 430, mean 418
     - 310 to 325, mean 314
     - 250 to 267, mean 255
   * - ``axil_clk`` pin to its flops (104)
     - 443 to 444
     - 326 to 328
     - 257 to 259
   * - ``clk`` pin to the root gates' enable registers (8)
     - 204 to 221
     - 159 to 174
     - 132 to 147
   * - ``clk`` pin to the tiles' clock pins (8)
     - 226 to 239, mean 231
     - 174 to 186, mean 178
     - 143 to 155, mean 148
   * - tile clock pin to the tile's registers (5,924 in each tile)
     - 159 to 196, mean 180
     - 116 to 144, mean 132
     - 91 to 115, mean 104

The enable registers of the root clock gates are clocked early from the
ungated trunk by design, as the specification describes in its section Clock
gating. They are the only registers far from the mean. ``axil_clk`` is
delayed at its port by a chain of buffers until its registers sit with
those of ``clk``, taken over SS and FF together. In run 018 its flops are
25 ps after ``clk``'s mean at SS, 13 ps after it at TT and 3 ps after it at
FF, and its three scan lockup latches 3 to 7 ps before its flops.

The tile's tree spreads wider than in release 1.0. Measured the same way on
the flat views of release 1.0 (run 015) at SS, the tile's registers lay 178
to 198 ps after its clock pin, and in run 018 they lie 159 to 196 ps after
it. The E0, ingress, egress and arbiter registers lie between 159 and
178 ps, and those of the crosspoint buffers between 160 and 196 ps. The
spine's mean moved from 423 to 418 ps at SS.

Tile latency in the top
~~~~~~~~~~~~~~~~~~~~~~~

The top sees each tile through its Liberty model, whose ``clk`` pin carries
the tile's clock tree as minimum and maximum clock-tree-path arcs. At the
slew that the top gives the tile pins in run 018 (17 ps at the outer tiles
and 25 ps at the inner ones at SS, 12 to 17 ps at TT and 9 to 13 ps at FF),
the model reads about 153 and 200 ps at SS, 112 and 147 ps at TT, and 88
and 117 ps at FF. The top's clock tree builder reads these arcs and drives
each tile's clock pin early by that latency. At SS the tile pins are reached
at 226 to 239 ps, and the tiles' trees add 159 to 196 ps, which puts the
tiles' registers at 388 to 433 ps, around the spine's 411 to 430 ps.

The Liberty model of the top is built the same way for the chip, and it has
the same kind of arcs on ``clk``. In the models of run 018, at a pin slew of
20 ps, their minimum (about 202 ps at SS and 133 ps at FF) comes from the
early enable registers and their maximum (about 444 ps at SS and 277 ps at
FF) from the latest register. A chip tree that balances the block to the
middle of the two would clock its registers about 95 ps late at SS. Balance
it to the mean arrival of the table instead (418 ps at SS, 255 ps at FF).

Resets
------

Both resets are asynchronous at the pins and synchronized inside, each by
two flops on the reset's clock. Inside the block each pin is bounded at one
core period to its synchronizer's first stage, with no hold check, and the
chip needs to give the pins no timing relation to the clocks. A reset pulse
must be low for at least four edges of its own clock.

The MACs on both sides of every stream port must be reset together with
``rst_n`` and must abandon any frame that is open when the reset starts. After
the reset they start at a frame boundary. The block drops every flit inside
it and restarts its ingress ports at a packet boundary, and an egress packet
that was open ends without ``tlast``. A MAC that kept sending the rest of an
open frame after the reset would have that rest taken as a new packet, which
could join another fragment into one apparently valid frame at the receiver.

The AXI4-Lite manager must be reset with ``axil_rst_n``, since a request in
flight at the reset may get no response. The latencies of both resets are in
the interface document, section Resets.

Supply
------

The block takes VDD and VSS from 24 bumps at 50 um pitch over its area,
VDD and VSS in a checkerboard. Its supply pins are M9 straps across the full
die height, a VDD and a VSS strap 1.6 um wide every 12.5 um, one pair under
each bump column and three pairs between, and each bump lands on the strap
of its net under it. The chip's bump array must put
a bump of the right net at every point of the map below. The feed point of a
VDD bump lies 0.5 um east of the bump centre and that of a VSS bump 2.1 um
west.

.. list-table:: Bump map, centres in um from the die's corner, run 018
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
     - 375
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The nominal supply is 0.70 V, with the kit's corners at 0.63 V and 0.77 V
(see Timing views). There is one supply domain and no power switch.

.. list-table:: Power grid as built, run 030
   :header-rows: 1

   * - layer
     - level
     - width (um)
     - spacing (um)
     - pitch of the pair (um)
     - use
   * - M1, M2
     - both
     - 0.018
     -
     - with the rows
     - rails, in the top in every row, those of the channels and beside the
       outer tiles included
   * - M3
     - top
     - 0.09
     - 0.072
     - 95.904
     - one pair down the middle of each gap between tiles and one beside
       each outer tile, joining the rails there to those of the spine and
       the edge strips
   * - M3
     - top
     - 0.496
     - 0.208
     - 10.8
     - in the spine only, one strap under each M7 strap, joining the V2
       cuts of every rail to the stacks
   * - M5
     - tile
     - 0.12
     - 0.072
     - 5.4
     - vertical straps, and a second pair 0.36 um wide between them over
       the reserved band
   * - M6
     - tile
     - 0.288
     - 0.096
     - 5.4
     - eight pairs north of the band, the tile's supply pins
   * - M7
     - top
     - 0.544
     - 0.16
     - 10.8
     - vertical straps down to the tiles' M6, to every rail of the edge
       strips and of the spine's rows within 2.7 um of the tiles, and to the
       spine's M3 straps through a stack every 5.4 um
   * - M8
     - top
     - 2.0
     - 1.0
     - 6.0
     - horizontal straps, power only
   * - M9
     - top
     - 1.6
     - 1.0
     - 12.5
     - one pair under each bump column and three between, the block's
       supply pins

The V6 cuts of the spine's stacks and from the tiles' M6 straps to M7 are
drawn at a cut pitch of 0.078 um, and the V8 cuts at 0.114 um.

The spine's rails meet an M3 strap under each M7 strap, and that strap
reaches M7 through a stack every 5.4 um, because a stack on every rail takes
the horizontal tracks that the spine's east-west wires need. The rails
within 2.7 um of the tiles, where the drivers of the tiles' inputs sit, have
a stack each. The specification derives both (section Top grid by region).
The spine's cells are kept from under its M3 straps and the channels' M3
pairs, which cover the M3 above them.

At full load the block draws 52.740 mW at TT (run 030), which is 75.3 mA at
0.70 V. The eight tiles take 41.12 mW of it (5.14 to 5.15 mW each) and the
top's cells 11.63 mW. At 1.25 times full load, the load at which the IR
budget is set, the block draws 65.9 mW or 94.2 mA.

IR-drop budget
~~~~~~~~~~~~~~

The specification's limit is a static drop of 3% of 0.70 V (21 mV) at 1.25
times full-load power, counted from the bumps to the cells. The drop in the
package and the bumps is therefore the chip's. At full load the 3% becomes
2.4%, and the specification splits it between the levels, because their
drops add. Each level's sign-off limit holds it to its share at full load.

.. list-table:: Static IR drop, percent of 0.70 V, run 030
   :header-rows: 1

   * - level
     - limit at full load
     - limit at 1.25 x
     - VDD at 1.25 x
     - VSS at 1.25 x
   * - ``xbar_tile``, inside the tile
     - 0.6
     - 0.75
     - 0.547
     - 0.545
   * - ``xbar_top``, bumps to the tile pins
     - 1.8
     - 2.25
     - 1.811
     - 1.696
   * - both
     - 2.4
     - 3
     - 2.358
     - 2.241

These figures come from the project's IR-drop check on run 030, at the
power of the testbench's ``workload`` run, in which every input takes a
flit on every edge. At full load the top drops 10.14 mV on VDD and 9.50 mV
on VSS, and the tile 3.06 and 3.05 mV. The top's worst spot lies in the
spine's row next to tile 5, at a setup buffer at (146.7, 66.7) um. The
tile's worst spot is a clock buffer in the reserved band, 15 um south of
the nearest M6 strap. The IR check of the sign-off at full load read
1.55% for the top and 0.40% for the tile, in run 030.

Power by workload
-----------------

.. list-table:: Block power at TT, routed netlists, run 030
   :header-rows: 1

   * - testbench run
     - power
     - share of full load
     - specification's limit
   * - ``workload`` (full load)
     - 52.740 mW
     - 100%
     -
   * - ``permutation``
     - 46.911 mW
     - 88.9%
     -
   * - ``partial``
     - 11.072 mW
     - 21.0%
     - 35%
   * - ``idle``
     - 2.821 mW
     - 5.3%
     - 18%

The power check takes the activity of each testbench run on the routed
netlists of both levels, with extracted wires, over the run's traffic
window. Full load is whichever of the two runs that carry every input at
line rate draws more. In ``workload`` every input takes a flit on every
edge of a 3,000-edge window, and every source sends to every output in
eight-to-one bursts, so most flits wait in a crosspoint buffer and are read
from it. In ``permutation`` every input sends to a distinct output and most
flits cut through. At full load the power splits as below. The clock tree
is every cell that drives a clock net, clock gates included, and registers
are the other flops and latches.

.. list-table:: Full-load power at TT in mW, by level and part, run 030
   :header-rows: 1

   * - level
     - internal
     - switching
     - leakage
     - clock tree
     - registers
     - logic
     - total
   * - top
     - 4.777
     - 6.823
     - 0.024
     - 1.675
     - 2.897
     - 7.052
     - 11.625
   * - eight tiles
     - 26.027
     - 15.046
     - 0.042
     - 6.657
     - 23.636
     - 10.823
     - 41.115
   * - block
     - 30.804
     - 21.870
     - 0.066
     - 8.332
     - 26.533
     - 17.875
     - 52.740

The tiles' registers take 23.6 mW, almost half of the full load, and the
top's logic 7.1 mW, most of it the buffers that drive the row buses into the
tiles. In ``idle`` the root clock gates stop the tiles, which draw 0.073 mW
together, while the top's clock tree and registers keep running and draw
2.68 of the top's 2.748 mW. In ``partial`` tiles 2 and 5 draw 2.17 and
2.10 mW and the other six 0.43 to 0.62 mW each. Leakage stays below 0.08 mW
in every run.

Test
----

The block has 32 scan chains of muxed scan flops. In ``shift`` mode
``scan_en`` is 1, both clock pins carry the same 10 ns shift clock, and every
clock gate is held open. ``scan_en`` must be 0 in functional operation.

Chain ``k`` runs from ``scan_in[k]`` through a segment of the top's flops in
the spine, then through chain ``k mod 4`` of tile ``k div 4``, and ends at
``scan_out[k]``. Each segment takes the ``axil_clk`` flops first and the
``clk`` flops after them, in order of place from the east edge towards its
tile.

.. list-table:: Chain lengths, run 018
   :header-rows: 1

   * - chains
     - top segment
     - tile chain
     - total
     - data at ``scan_out``
   * - 0 to 27
     - 67 flops
     - 1,481 flops
     - 1,548
     - true
   * - 28 to 31
     - 66 flops
     - 1,481 flops
     - 1,547
     - inverted

Each scan flop shifts from its inverting output, and a chain of odd length
returns its data inverted. The project's scan shift check passes on
run 018: its simulation shifts all 32 chains, of 1,547 to 1,548 flops,
through in exactly their length (3,224 cycles), with the polarity above. Its
trace of the netlist follows the pairs of inverters that repair put behind
16 of the 32 scan inputs, a ``CKINVDCx16`` among them behind
``scan_in[17]``.

Three chains pass from the ``axil_clk`` tree to the ``clk`` tree, chain 1
(41 ``axil_clk`` flops), chain 16 (55) and chain 17 (8). Each has one lockup
latch on ``axil_clk``, open while that clock is low, placed at its last
``axil_clk`` flop. Release 1.0 had two such chains, 1 (49) and 16 (55), and
the chains keep their lengths.

Neither mode times ``scan_en``. Both hold it constant by case analysis, and
it has no budget, nor does the block bound the delay of its tree, which has
69 buffers of its own in the top (run 018). The top's design repair runs
with the case analysis lifted, so that it repairs the slew of that tree,
and 8 of its slew and load buffers and 49 placement buffers stand in it. We
measured the tree on the flat views of run 018, with the case analysis left
out. At SS ``scan_en`` reaches the last load in the spine 0.81 ns after the
pin, a tile's ``scan_en`` pin after up to 0.81 ns, and the last flop in a
tile 0.48 ns after that, about 1.3 ns in all (about 1.1 ns in run 014). The
tester should therefore switch ``scan_en`` only with the clocks stopped or
at a falling edge of the shift clock, which leaves 5 ns before the next
rising edge.

In ``func`` the scan ports stay timed at the core clock, because
``scan_out`` follows the last flop of its chain and toggles in normal
operation.

Timing views
------------

.. list-table:: Corners, the kit's Liberty values
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup at 1 GHz, the specification's corner
   * - TT
     - 0.70 V
     - 25 C
     - power, IR drop, clock slew
   * - FF
     - 0.77 V
     - 0 C
     - hold

Every corner carries 5% on-chip variation, early and late, on cells and
nets. The kit has one set of extraction rules, and one extraction serves all
three corners. Sign-off checks setup and hold at all three, in both modes.

.. list-table:: Worst slack in ``func`` in ps, sign-off, layout flow and flat timing check, run 030
   :header-rows: 1

   * - view
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``xbar_tile`` alone (sign-off)
     - +59.8
     - +118.9
     - +146.7
     - +38.5
     - +22.7
     - +10.2
   * - ``xbar_top`` with tile models (sign-off)
     - +74.3
     - +226.8
     - +305.8
     - +35.5
     - +22.2
     - +11.2
   * - ``xbar_top`` with tile models (layout flow)
     - +71.8
     -
     - +305.1
     - +36.2
     -
     - +12.1
   * - flat across the hierarchy
     - +59.1
     -
     - +304.9
     - +35.5
     -
     - +11.1

For the top the table gives both the sign-off and the layout flow's own
timing after the ECO stage, which checks SS and FF only. The flow counts
each port budget from the register that the sign-off picks at that corner
(specification, section Partition budgets), so at the inputs the two agree
within about 2 ps. Its ECO stage picks those registers again on extracted
wires and repairs hold to 12 ps. The flow times the output ports on the
tighter side of their reference register's clock arrival, as the hand-off
constraints do (section Port budgets in the hand-off constraints), and the
sign-off on the looser one. The tile's least setup slack lies on its
``credit_in`` input paths, which cross the reserved band, and the top's on
``s_axis_tvalid`` into tiles 0 and 1 (+74.3 and +76.3 ps). Flat timing is
bound inside the tiles, by the arbiter's path from ``buffer_ok_q[0]`` to
``bypass_ok_q[4]``, which it reads at +59.1 ps, below the tile's own
worst slack at sign-off. In ``shift`` flat
timing keeps +743.2 ps of setup at SS and +11.1 ps of hold at FF. The
shortfall against the aims is under Open items and known weaknesses.

Which view to use
~~~~~~~~~~~~~~~~~

In this repository the top is laid out and timed with the tile's
abstract LEF and its Liberty models at SS, TT and FF. The models are
extracted from the routed tile with its clock tree propagated and the
``func`` constraints. They hold the tile's pin timing and clock latency but
none of its internal paths. The top's LEF and Liberty models are built the
same way from the routed top, and they serve the chip's floorplan and early
timing. Because both sets of models come from ``func``, timing in ``shift``
must use the netlists.

For chip sign-off, ``make handoff`` collects the views of each level from
its final database into ``build/handoff/<level>/``:

- the abstract LEF and the Liberty models at SS, TT and FF,
- the final netlist, and the sign-off's SPEF for each corner,
- the constraints of each mode,
- the database, DEF and GDS (the top's GDS holds the tiles).

A manifest beside the two folders lists every file with its checksum, the
stage it comes from and the commit. Before writing it, the target reads the
views back alone, times both levels in both modes at SS, TT and FF, and
compares the worst slack of each port group with the sign-off's (section
Hand-off against sign-off).

The SPEF files are the parasitics that the sign-off extracted from the same
final database, copied from its output folder. The chip then times each
block with the parasitics it was signed off with. Up to release 1.0 the
hand-off shipped a second extraction by the layout tool, with the same
rules but not set up as the sign-off's (in the tile it found 133,712
coupling capacitors, the sign-off 284,784). It read the clock and some
paths several picoseconds away from the sign-off, by up to 9.1 ps on setup
from the top's stream inputs at FF (run 015). The hand-off therefore needs the
output of ``make signoff`` for both levels, and ``make handoff`` must run
after it. Before copying, the target checks three things, and it stops on
any other outcome, a missing file included:

.. list-table:: Checks on the sign-off's parasitics, run 018
   :header-rows: 1

   * - check
     - ``xbar_tile``
     - ``xbar_top``
   * - the sign-off's report gives the digest of our ``9_eco`` DEF as its layout
     - ``42fd9e74e92d``
     - ``8f7737036741``
   * - each corner's SPEF adds up to the wire capacitance that the sign-off timed that corner with
     - 22.687 pF
     - 69.115 pF
   * - the SPEF's nets are exactly the nets of the final database that have a load
     - 16,898
     - 19,601

The nets without a load have no wires and no SPEF entry. Besides the
supplies they are 65 in the tile (56 row-bus input bits that it does not
read and nine unused full-adder outputs) and 22 in the top (AXI4-Lite
inputs that it does not read). ``make handoff-bad-inputs`` shows the copy
failing on a sign-off folder without parasitics, on a sign-off report of
another layout and on a SPEF with one net renamed.

The hand-off constraints are written from the final database, and the chip
should take them rather than the committed ones, which need the sign-off
installation to find the mean clock arrival at the registers. In the
hand-off files each port delay is a whole number of picoseconds against the
clock edge at the clock pin, which is the budget plus the clock arrival at
the sign-off's reference register at that corner. Since that arrival
differs by corner, the constraints are written for each mode at each corner.
They name only ports and clocks, which lets the same files apply to the
Liberty models and to the netlists, and each exception carries its reason as
a comment.

Port budgets in the hand-off constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A committed budget counts from the clock arrival at one reference register,
the register nearest the mean arrival of its clock at that corner. Many
registers lie within a few femtoseconds of that mean, and two timers need
not pick the same one. The hand-off takes the register that the sign-off
used, which the sign-off's timing facts name for each clock
(``timing/<mode>/<corner>/sta.tsv`` in the level's sign-off folder), and
times that register's arrivals on the shipped SPEF. ``make handoff`` stops
if the facts of a mode and corner name no register for a clock with port
budgets, or name one that the final database lacks, and
``make handoff-bad-inputs`` shows both. The sign-off takes the same
registers in both modes:

.. list-table:: Reference registers of the sign-off, run 018
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``xbar_tile``
     - ``clk``
     - ``g_xp[4].u_xpbuf.u_mem.g_entry[1].stored[51]``
     - ``g_xp[4].u_xpbuf.u_mem.g_entry[5].stored[4]``
     - ``g_xp[3].u_xpbuf.u_mem.g_entry[6].stored[50]``
   * - ``xbar_top``
     - ``clk``
     - ``g_idle[2].u_idle_ctrl.idle_run[15]``
     - ``u_counters.count[932]``
     - ``u_counters.count[972]``
   * - ``xbar_top``
     - ``axil_clk``
     - ``u_axil_slave.s_axil_rdata[4]``
     - ``u_axil_slave.s_axil_rdata[30]``
     - ``u_regs.idle_threshold[7]``

Each register is picked again for every layout, so the names change from
one release to the next.

Under the 5% derates that register has an early and a late arrival, and a
plain number can carry only one of them. Each hand-off delay takes the one
that makes its own check tighter, and is then rounded outward to a whole
picosecond and moved 1 ps further on the same side.

.. list-table:: Reference arrival and margin of each kind of port delay
   :header-rows: 1

   * - delay
     - the timer uses it as
     - arrival taken
     - plain number
     - rounded, then moved 1 ps
   * - input, ``-max``
     - data arrival for setup
     - late
     - budget + late arrival
     - up
   * - input, ``-min``
     - data arrival for hold
     - early
     - budget + early arrival
     - down
   * - output, ``-max``
     - setup requirement
     - early
     - budget - early arrival
     - up
   * - output, ``-min``
     - hold requirement
     - late
     - budget - late arrival
     - down

An input delay is a data arrival, so a later one is harder on setup and an
earlier one on hold. An output delay is counted back from the reference
arrival, which stands for the clock at the capturing register outside the
block. The setup requirement is that arrival plus the period less the
``-max`` delay, and the early arrival or a larger delay brings it forward.
The hold requirement is that arrival less the ``-min`` delay, and the late
arrival or a smaller delay pushes it back.
When the timer reads the committed constraints, it also credits clock
reconvergence between the launching register and the reference register
(6.2 ps on the ``tile_idle`` path below, run 018, where our timer picks
its own reference register), and a plain number gets no such credit. Up to
release 1.0 the output delays took the late arrival for ``-max`` and the early
one for ``-min``, which made every output budget optimistic by the reference
register's early-to-late spread.

The hand-off has a fixed margin of 1 ps for differences between timers.
Two timers never agree to the last tenth of a picosecond on the same
parasitics. Our read-back of the release 1.0 databases came out looser than
the sign-off by up to 0.56 ps with our timer's own reference registers, and
by up to 0.08 ps with the sign-off's registers and rounding alone (run 015,
section Hand-off against sign-off). Rounding alone gains almost nothing on a
delay just above a whole picosecond. In run 015 the tile's ``-min`` input
delays at SS were 177.01 ps before rounding and would have gained 0.01 ps,
and with the margin they were 176 ps. The margin applies to every plain
number that bounds a port. The top's resets have no reference register and
a 0 ps input delay, which becomes 1 ps for ``-max`` and -1 ps for ``-min``,
and their ``set_max_delay`` bound of 1000 ps becomes 999 ps. A
``set_min_delay`` bound would go up by 1 ps, but the constraints have none.

Each hand-off SDC lists its reference registers with both arrivals in its
header. On the tile at SS the reference is
``g_xp[4].u_xpbuf.u_mem.g_entry[1].stored[51]``, which the clock reaches at
169.54 ps early and 200.67 ps late (run 018). The ``tile_idle`` output has a
budget of 500 ps, and its worst setup path, from ``u_ingress.credit[6]``,
reaches the port at 562.8 ps. With 30 ps of setup uncertainty the slack
works out as follows.

.. list-table:: ``tile_idle`` setup at SS in ``func``, run 018
   :header-rows: 1

   * - constraints
     - output delay
     - required time
     - slack
   * - hand-off, the sign-off's register, early arrival, rounded up, 1 ps margin (read back)
     - 500 - 169.54 = 330.46, so 331 + 1 = 332 ps
     - 1000 - 30 - 332 = 638.0 ps
     - +75.2 ps
   * - release 1.0's rule, late arrival, no rounding (worked by hand)
     - 500 - 200.67 = 299.33 ps
     - 1000 - 30 - 299.33 = 670.7 ps
     - +107.9 ps
   * - sign-off, committed constraints
     -
     -
     - +108.0 ps

The rule of release 1.0 gives about the sign-off's figure, which is
optimistic by the reference register's early-to-late spread (31.1 ps). On
the hold side the ``-min`` delay of 0 ps counts back from the late arrival,
0 - 200.67 rounded down to -201 ps and lowered to -202 ps, and the worst
hold path to the status outputs, to ``stat_drop``, has +89.7 ps against
+122.1 ps at sign-off. The ``credit_in`` ports take 650 + 200.67, rounded up
to 851 ps and raised to 852 ps, for setup and 0 + 169.54, rounded down to
169 ps and lowered to 168 ps, for hold.

Hand-off against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back reports the worst setup and hold slack of every port group, on
the paths from the group's inputs or to its outputs. ``make handoff``
compares them with the sign-off's own figures in both modes at SS and FF, and
it fails where the read-back's slack is larger than the sign-off's, or where
a group has a figure on one side only. The groups follow from the port names
as below, and every port but the clocks must fall in exactly one.

.. list-table:: Port groups of the comparison
   :header-rows: 1

   * - level
     - group
     - ports
   * - both
     - ``stream_in``, ``stream_out``
     - inputs and outputs named ``s_axis_*`` or ``m_axis_*``
   * - both
     - ``scan_in``, ``scan_out``
     - ``scan_in*`` and ``scan_en``, and ``scan_out*``
   * - both
     - ``reset``
     - ``rst_n``, and at the top ``axil_rst_n``
   * - ``xbar_tile``
     - ``rowbus_in``, ``rowbus_out``
     - ``rb_in_*``, ``rb_out_*``
   * - ``xbar_tile``
     - ``credit_in``, ``credit_out``
     - ``credit_in*``, ``credit_out*``
   * - ``xbar_tile``
     - ``config``
     - ``cfg_*`` and ``port_id*``
   * - ``xbar_tile``
     - ``status``
     - ``stat_*`` and ``tile_idle``
   * - ``xbar_top``
     - ``axil_in``, ``axil_out``
     - inputs and outputs named ``s_axil_*``

The sign-off lists the worst path of each endpoint with its startpoint. For
an output group that gives the ports' own slack. For an input group it gives
the worst of the endpoints whose worst path starts in the group, so a path
from the group that ends where a worse path from a register also ends is not
counted, and the sign-off's figure can be looser than the group's true worst.
A group with no path on either side is listed as "no path" if the sign-off's
audit of that mode, which it runs at SS, also times none of its ports. Only
the top's resets on hold are such a group, because their hold checks are
false paths.

.. list-table:: Read-back less sign-off in ``func``, in ps, run 018, with the 1 ps margin
   :header-rows: 1

   * - level
     - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``xbar_tile``
     - ``stream_in``
     - -1.71
     - -1.85
     - -2.05
     - -1.61
   * - ``xbar_tile``
     - ``stream_out``
     - -32.76
     - -32.42
     - -18.04
     - -18.44
   * - ``xbar_tile``
     - ``rowbus_in``
     - -1.41
     - -1.59
     - -1.90
     - -1.52
   * - ``xbar_tile``
     - ``rowbus_out``
     - -32.69
     - -32.43
     - -18.00
     - -18.45
   * - ``xbar_tile``
     - ``credit_in``
     - -7.69
     - -8.60
     - -3.50
     - -3.74
   * - ``xbar_tile``
     - ``credit_out``
     - -32.72
     - -32.43
     - -18.01
     - -18.45
   * - ``xbar_tile``
     - ``config``
     - -19.19
     - -1.56
     - -2.03
     - -1.52
   * - ``xbar_tile``
     - ``status``
     - -32.75
     - -32.42
     - -18.08
     - -18.45
   * - ``xbar_tile``
     - ``reset``
     - -1.33
     - -1.55
     - -1.96
     - -1.50
   * - ``xbar_tile``
     - ``scan_in``
     - -1.29
     - -1.52
     - -1.95
     - -1.55
   * - ``xbar_tile``
     - ``scan_out``
     - -32.70
     - -32.43
     - -18.03
     - -18.43
   * - ``xbar_top``
     - ``stream_in``
     - -1.69
     - -1.70
     - -1.60
     - -1.58
   * - ``xbar_top``
     - ``stream_out``
     - -58.36
     - -58.36
     - -35.43
     - -35.47
   * - ``xbar_top``
     - ``axil_in``
     - -31.35
     - -1.71
     - -23.98
     - -1.16
   * - ``xbar_top``
     - ``axil_out``
     - -55.29
     - -55.51
     - -31.27
     - -31.90
   * - ``xbar_top``
     - ``reset``
     - -2.02
     - no path
     - -2.10
     - no path
   * - ``xbar_top``
     - ``scan_in``
     - -1.34
     - -1.42
     - -1.66
     - -1.60
   * - ``xbar_top``
     - ``scan_out``
     - -58.68
     - -58.43
     - -35.42
     - -35.43

In ``shift`` the differences are the same to 0.01 ps, except on setup from
the top's AXI4-Lite inputs (-2.43 ps at SS, -2.03 ps at FF). ``make
handoff`` prints every row with both slacks, and once the comparison passes
it keeps them in ``build/handoff/port_slack.tsv``.

Every output group is tighter than the sign-off, by 18.0 to 58.7 ps, mostly
the reference register's spread (31.1 ps on the tile, 56.7 ps on the top's
``clk`` and 53.8 ps on its ``axil_clk`` at SS). Most input rows are 1.16 to
2.4 ps tighter, which is the margin, the rounding and the small differences
between the timers. The tile's credit inputs (7.7 and 8.6 ps at SS, 3.5 and
3.7 ps at FF), its configuration inputs on setup at SS (19.2 ps) and the
top's AXI4-Lite inputs on setup in ``func`` (31.4 ps at SS, 24.0 ps at FF)
are tighter by more, where the sign-off's figure for an input group is
looser than the group's true worst. Of the 144 rows of both modes, 140 are
tighter and 4 have no path, none is equal or looser, and ``make handoff``
passes on run 018. The tightest row is hold from the top's AXI4-Lite inputs
at FF, 1.16 ps below the sign-off.

The read-back also gives the worst slack of each level alone, with the
hand-off constraints on their tight side:

.. list-table:: Worst slack of the read-back in ps, run 018
   :header-rows: 1

   * - level
     - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - sign-off, SS setup / FF hold
   * - ``xbar_tile``
     - ``func``
     - +39.9 / +33.4
     - +94.5 / +16.2
     - +125.3 / +6.9
     - +61.2 / +8.4
   * - ``xbar_tile``
     - ``shift``
     - +4793.5 / +33.4
     - +4851.8 / +16.2
     - +4881.5 / +6.9
     - +4794.8 / +8.4
   * - ``xbar_top``
     - ``func``
     - +84.9 / +33.7
     - +233.9 / +21.0
     - +297.8 / +8.2
     - +86.6 / +9.5
   * - ``xbar_top``
     - ``shift``
     - +730.8 / +33.7
     - +818.7 / +21.0
     - +866.1 / +8.2
     - +732.8 / +9.5

The tile's worst setup in the read-back, +39.9 ps at SS, is on its row-bus
outputs, whose budget the hand-off counts from the early arrival.

The hand-off's rules were worked out on the release 1.0 databases (run
015), and the figures from here to the end of this section are theirs. With
the 1 ps margin every row of that comparison was tighter as well, by 0.92 to
83.4 ps. With rounding alone, six rows were still looser, the same three in
both modes, and the margin made each of them tighter:

.. list-table:: Rows that rounding alone left looser, both modes, release 1.0 databases (run 015)
   :header-rows: 1

   * - level
     - group
     - check
     - sign-off
     - read-back, rounding alone
     - read-back, 1 ps margin
   * - ``xbar_tile``
     - ``stream_in``
     - hold at SS
     - 55.35 ps
     - 55.37 ps (+0.02)
     - 54.37 ps (-0.98)
   * - ``xbar_tile``
     - ``scan_in``
     - hold at SS
     - 55.52 ps
     - 55.60 ps (+0.08)
     - 54.60 ps (-0.92)
   * - ``xbar_top``
     - ``reset``
     - setup at SS
     - 733.59 ps
     - 733.65 ps (+0.06)
     - 731.65 ps (-1.94)

The reset row gains 2 ps, 1 ps from its input delay and 1 ps from its
``set_max_delay`` bound.

Two changes to the constraints brought the input groups this close. Up to
release 1.0 our timer found the reference register for itself, and at FF it
took another register than the sign-off. The tile's 5,924 clock sinks
averaged 111.458 ps there. The sign-off took ``u_ingress.i2_flit[17]``, at
111.458 ps, and our timer took
``g_xp[0].u_xpbuf.u_mem.g_entry[6].stored[34]``, which the sign-off put at
111.427 ps. Under the 5% derates the two registers are not alike, and on
the same parasitics our timer gave them these arrivals:

.. list-table:: Reference registers of the tile's ``clk`` at FF in ``func``, on the sign-off's parasitics (run 015)
   :header-rows: 1

   * - register
     - taken by
     - early
     - late
   * - ``u_ingress.i2_flit[17]``
     - sign-off, and the hand-off since
     - 102.16 ps
     - 120.81 ps
   * - ``g_xp[0].u_xpbuf.u_mem.g_entry[6].stored[34]``
     - our timer's own pick
     - 102.62 ps
     - 120.34 ps

Every input delay of the tile at FF was therefore 0.46 ps later for hold and
0.47 ps earlier for setup than the sign-off's, and all its input rows at FF
came out looser by 0.36 to 0.48 ps. With the sign-off's register they were
within 0.03 ps, and setup from the top's AXI4-Lite inputs in ``shift`` at SS
went from 0.56 ps looser to 0.46 ps tighter. At SS our timer's own pick had
happened to lie on the safe side, and with the sign-off's register the
small differences between the two timers showed there instead. The
rounding to whole picoseconds then took back all but six rows, and the
margin of 1 ps the rest.

.. list-table:: Port-group comparison of the release 1.0 databases (run 015), 144 rows
   :header-rows: 1

   * - hand-off constraints
     - tighter
     - equal
     - looser
     - no path
     - looser by
   * - our timer's own reference register
     - 115
     - 0
     - 25
     - 4
     - 0.06 to 0.56 ps
   * - the sign-off's reference register
     - 110
     - 6
     - 24
     - 4
     - 0.01 to 0.11 ps
   * - the sign-off's register, rounded to whole picoseconds
     - 130
     - 4
     - 6
     - 4
     - 0.02 to 0.08 ps
   * - the sign-off's register, rounded, 1 ps margin
     - 140
     - 0
     - 0
     - 4
     -

The six rows that rounding alone left looser were differences between the
two timers on the same parasitics, where the rounding gained little or
nothing, and they are the reason for the margin:

- Hold from the tile's stream and scan inputs at SS. The reference
  register's early arrival was 177.01 ps, so the ``-min`` delays gained
  only 0.01 ps from the rounding. The worst paths ran from
  ``m_axis_tready`` to ``u_egress.stat_flit_q``, and from ``scan_in[0]``
  through ``input1925`` and the hold buffer ``hold2180`` to
  ``e0_flit[99]``. The sign-off's list of clock sinks put the reference
  register and both capturing registers 0.07 to 0.08 ps later than our
  timer did, midway between early and late (193.78 against 193.71 ps at the
  reference register), which nearly cancels in a hold check. The 0.02 and
  0.08 ps therefore lay in the data path or the library hold time. The
  sign-off's reports give only its five worst hold paths, all from the row
  bus, so they could not be split further.
- Setup from the top's resets at SS. The path from ``rst_n`` to its
  synchronizer is bounded by a 1000 ps maximum delay without clock latency
  and has no reference register, so its input delay is 0 ps before and
  after rounding. The two timers split the first stage differently. The
  sign-off put 9.3 ps on the port's driving cell and 57.9 ps on
  ``rebuffer1``, and the hand-off's timer 7.1 and 60.0 ps, so the data
  arrival ended 0.06 ps earlier in the read-back.

The margin took them up with 0.92 ps to spare on the tightest row, hold
from the tile's scan inputs at SS, and in run 018 the tightest row has
1.16 ps to spare. The comparison itself allows no tolerance.

Hold inside the tile
~~~~~~~~~~~~~~~~~~~~

The tile's models hide its internal paths, and timing the block through them
relies on the tile's sign-off for those. The tile's sign-off meets hold by
+10.2 ps at FF (run 030). Hold repair in both levels works to a 10 ps margin
at FF on top of the 5% derates, and the top's ECO stage to 12 ps, so that
sign-off extraction and the few picoseconds that flat timing loses inside a
block leave hold met.

Flat timing reads the parasitics first and picks the reference register of
the port budgets among the top's own registers, as the top's sign-off and
the hand-off constraints do; where the session of the top through the tile
models is at hand, it takes that session's registers, which are the
sign-off's. It reads +11.1 ps of hold at FF (run 030). Picking among every
register of the block had once taken a crosspoint register of tile 2 that
is clocked 9.5 ps earlier at FF, and read hold at the stream inputs 8.7 ps
too low (run 018).

The project's tile model check times the top through the tile's Liberty
models and compares the worst setup and hold slack at every port group of
the tile, in both modes at SS and FF, with flat timing at the same pins of
all eight tiles. The tile's root clock buffer stands at its clock pin, so
that the model does not lump the wire to it into the pin's capacitance, and
every output of the model carries a load limit of 8 fF, since beyond about
10 fF of the top's wire the top read an output up to 4 ps looser through the
model than flat timing did (run 022). In run 030 no port group is more than
0.05 ps looser through the model than flat.
The top's own hand-off Liberty is written the same way, one corner a
session, from constraints without driving cells. It was not compared with
flat timing, since that needs a chip around the block.

A chip flow that derates more than 5% or adds clock uncertainty inside the
block must therefore time the block flat, from the netlists and SPEF of
both levels, and it may have to add hold delay on the stream inputs.

Cell make-up of the top
-----------------------

The logic of the top synthesizes to 9,332 cells, against about 11,000
planned. In layout it grows to 18,272 placed cells (run 030), with 5,713 taps
and endcaps and the eight tiles beside them. The growth is the placement
and port buffers, the setup and hold repair, the clock tree and the
``scan_en`` tree.

Cell account by class
~~~~~~~~~~~~~~~~~~~~~

The cell account of the final database sorts every placed cell of the top
into one class, and it stops on any cell that drives no load.

.. list-table:: Cells of ``xbar_top`` by class, final layout of run 030
   :header-rows: 1

   * - class
     - cells
     - SLVT
   * - synthesized flops and logic, root clock gates
     - 9,220
     - 8.9%
   * - scan lockup latches and ``scan_en`` tree
     - 76
     - 0%
   * - placement buffers
     - 4,959
     - 8.0%
   * - port buffers
     - 1,334
     - 1.1%
   * - slew and load buffers
     - 173
     - 18.5%
   * - capacitance buffers behind the tiles' outputs
     - 13
     - 23.1%
   * - tie copies
     - 23
     - 0%
   * - setup buffers and rebuilt logic
     - 1,705
     - 20.5%
   * - hold buffers
     - 523
     - 0.6%
   * - clock tree, ``clk`` trunk, ``axil_clk`` delay and enable clocks
     - 246
     - 0%
   * - all cells
     - 18,272
     - 8.8%
   * - taps and endcaps (not counted as cells)
     - 5,713
     - 0%

Repair does not buffer nets into and over the tiles for coupling noise, and
hold repair mends only the ends that miss its margin, as the run record "Top
rows, repair cells and global-route overflow" describes. The scan stitch
removes every cell that it leaves without a load, 276 cells of the top in
run 030. Of the 523 hold buffers, 304 stand between the top's stream inputs
and the tile pins and 129 on scan links
(``build/layout/xbar_top/reports/cell_account.txt``).

Open items and known weaknesses
-------------------------------

Both levels are signed off, and the sign-off's pending list is empty.
Release 1.3 is commit ``7df8110``. Its release run (run 030, run record
"Release 1.3"), from a fresh clone with ``build/`` on an empty folder, ran
four steps, and each ended without error:

.. list-table:: Release run of release 1.3 (run 030)
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``, tile
     - ``SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults, record``
   * - ``make signoff``, top
     - ``SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``
   * - ``make signoff``, own checks
     - every check passed: scan shift at both levels, the four-state reset
       check at RTL, on the synthesized and on the layout netlists, SLVT
       share, power ratios, IR drop at both levels, flat timing in both
       modes at SS and FF, no load-free cell in the tile or in the top's
       cell account, and the tile model check (at most 0.05 ps looser than
       flat timing at any port group)
   * - ``signoff run --release``, tile
     - ``SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults``
   * - ``signoff run --release``, top
     - ``SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``make handoff``
     - 36 files of stage ``9_eco`` and commit ``7df8110``, twelve read-back
       sessions passed, and the port-group comparison passed (140 rows
       tighter, 4 with no path, none equal or looser)

Earlier releases and their runs are listed in the README, section Status.

Known weaknesses:

- The tile signs off at +59.8 ps of setup, the top at +74.3 ps and flat
  timing at +59.1 ps, against about +85 and +80 ps aimed at for the top and
  flat timing, and hold is +10.2 ps in the tile, +11.2 ps in the top and
  +11.1 ps flat. The tile's least slack lies on its ``credit_in`` input
  paths, which cross the reserved band, where its M5 supply straps are
  0.36 um wide for the IR drop at line rate; flat timing is bound inside the
  tiles, on the arbiter's ``buffer_ok_q`` to ``bypass_ok_q`` paths (run
  record "Line-rate full load").
- The row buses keep to the specification's split in the detailed route,
  but for 6 to 13% of the band sources' wires, which still run along the
  spine (65 and 31 of 504 at the two cuts of the run records). The
  detailed router's repair rounds take them off the guides drawn from the
  plan (run records "Row-bus guides drawn from the plan" and "Hold surplus
  traded for setup in the top's ECO").
- The top's first global route overflows 2,568 gcells, all in the spine,
  by 2,679 tracks;
  after repair and in the ECO stage no gcell of either level overflows.
  The router's overflow swings widely with small changes, so a change to
  the netlist, the placement or the row-bus guides of either level must
  check it again.
- Both levels drop 2.36% on VDD at 1.25 times full load against 3%, and the
  top alone 1.811% against its 2.25% (run 030). The tile's worst spot is a
  leaf clock buffer in the reserved band, 15 um from the tile's M6 straps.
- A chip flow that times the block through the tile models should keep the
  tile's outputs within the models' 8 fF load limit, as the top does;
  beyond it the models read up to 4 ps looser than flat timing.
- The hand-off constraints count each output budget on the tighter side of
  the reference register's clock arrival, so the read-back of the top's
  stream outputs keeps +0.7 ps of hold at FF, where the sign-off reads
  +35.0 ps (run 030).
- The hand-off's margin of 1 ps for differences between timers is a fixed
  figure. It is checked only between our timer and the sign-off's. The
  chip's own timer was not run on the views.
- The block is smaller than planned. By the sign-off's count, buffers and
  ties aside, it holds 100,023 cells (9,327 in the top and 11,337 in each
  tile, run 030) against about 195,000 planned (eight tiles of 23,000 and
  11,000 in the top). The crosspoint depth is 8, the largest allowed, and
  still leaves each tile at 16,439 placed cells (run 030).
- The design's assertions are checked from the end of the first reset. A
  netlist simulation starts its flops at random, and the tiles, which run as
  RTL there, would see that state before the reset reaches them.
- Three mutants that the sign-off's mutant runs leave alive cannot be told
  apart from the design by any test, because the four-cycle minimum idle
  threshold or the reset length hides them. The README lists them under
  Open items and known weaknesses.
- 8.8% of the top's cells and 0.15% of the tile's are SLVT (run 030), and
  the whole block holds 1.21%, within the specification's limit. The idle
  power carries their leakage.
- The sign-off's DRC checks a sample of windows, 125 of the top's 624 and 36
  of the tile's 70. A further draw with seed 6 on each release layout (run
  030) found no violation, nor did draws with other seeds on earlier
  layouts. Together they cover an unknown part of
  each die, and the markers of the deck's stock rule classes are not
  judged. Chip DRC must cover the whole block.
