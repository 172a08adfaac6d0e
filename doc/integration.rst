Integration notes
=================

Gyulani-XBAR reaches the chip as one hard block, ``xbar_top``, in ASAP7. It
holds the eight port tiles (``xbar_tile``) and the spine between them. These
notes give the conditions that the chip around the block must meet for it to
work as its interface document says, and the figures needed to place, supply,
clock, test and time it. Chip integration checks each condition. What the
ports carry is given in the interface document and is not repeated here.

Figures come from the top of run 014 and from the tile of run 007, which run
014 still uses. Each table names the run behind it. The state of the
block's sign-off is given under Open items and known weaknesses.

Outline and pins
----------------

The die runs from (0, 0) to (387.072, 155.52) um, and the core lies 0.54 um
inside every edge. The upper row of tiles (ports 0 to 3) is placed as drawn
at y = 90.18 um, and the lower row (ports 4 to 7) at y = 4.32 um, mirrored
about the x axis. The spine runs between them, from y = 65.34 to 90.18 um.
The tile columns start at x = 4.32, 100.224, 196.128 and 292.032 um.

.. list-table:: Pins of ``xbar_top``, from the final layout of run 014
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
     - M4
     - 1
     - clock, 1.000 ns in ``func``, 10 ns in ``shift``
   * - ``axil_clk``
     - in
     - west
     - M6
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
     - M6
     - 1
     - asynchronous, at most 1000 ps inside to its synchronizer
   * - ``s_axil_*`` inputs
     - in
     - west
     - M4 and M6
     - 65
     - 1000 ps against ``axil_clk``
   * - ``s_axil_*`` outputs
     - out
     - west
     - M4 and M6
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
     - M6
     - 1
     - none, held constant in each mode (see Test)
   * - ``scan_in``
     - in
     - east
     - 16 on M4, 16 on M6
     - 32
     - 300 ps against ``clk`` in ``func``, 3000 ps in ``shift``
   * - ``scan_out``
     - out
     - east
     - 20 on M4, 12 on M6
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
and 89.1 um. Each port's stream pins sit on the die edge straight outside
its tile's stream edge, and the MAC of a port belongs directly north or
south of it.

.. list-table:: Stream pins by port, run 014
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

.. list-table:: Pins of ``xbar_tile`` by edge, abstract view of the tile of run 007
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

We read the propagated clock latency with OpenROAD on the final databases
of run 014 (top) and run 007 (tile), with the wires as the layout flow
extracts them and the ``func`` constraints. Each figure is midway between the
early and the late arrival under the 5% derates, as sign-off takes it. On
run 014 the sign-off's clocks check, with its own extraction, gave mean
arrivals of 430, 325 and 264 ps for ``clk`` at SS, TT and FF, 6 to 7 ps
above ours, and of 447, 330 and 260 ps for ``axil_clk``.

.. list-table:: Clock latency in ps, runs 014 (top) and 007 (tile)
   :header-rows: 1

   * - from, to
     - SS
     - TT
     - FF
   * - ``clk`` pin to the spine's registers (2,028)
     - 416 to 434, mean 423
     - 315 to 326, mean 319
     - 255 to 268, mean 258
   * - ``axil_clk`` pin to its registers (104)
     - 447 to 449
     - 330 to 332
     - 260 to 261
   * - ``clk`` pin to the root gates' enable registers (8)
     - 204 to 220
     - 158 to 173
     - 132 to 146
   * - ``clk`` pin to the tiles' clock pins (8)
     - 223 to 238, mean 232
     - 172 to 185, mean 179
     - 142 to 155, mean 150
   * - tile clock pin to the tile's registers (5,924)
     - 187 to 207, mean 195
     - 135 to 151, mean 142
     - 105 to 120, mean 112

The enable registers of the root clock gates are clocked early from the
ungated trunk by design, as the specification describes in its section Clock
gating. They are the only registers far from the mean. ``axil_clk`` is
delayed at its port by a chain of buffers until its registers sit with
those of ``clk``, taken over SS and FF together. In run 014 they are 25 ps
after ``clk``'s mean at SS, 12 ps after it at TT and 2 ps after it at FF.
Against run 013, whose clock tree run 014 keeps, these figures moved by
2 ps at most.

Tile latency in the top
~~~~~~~~~~~~~~~~~~~~~~~

The top sees each tile through its Liberty model, whose ``clk`` pin carries
the tile's clock tree as minimum and maximum clock-tree-path arcs. At the
slew that the top gives the tile pins in run 014 (17 to 18 ps at SS, 12 ps
at TT and 9 to 10 ps at FF), the model reads about 171 and 204 ps at SS, 124
and 149 ps at TT, and 98 and 119 ps at FF. The top's clock tree builder reads
these arcs and drives each tile's clock pin early by that latency. At SS the
tile pins are reached at 223 to 238 ps, and the tiles' trees add 187 to 207
ps, which puts the tiles' registers at about 410 to 445 ps, around the
spine's 416 to 434 ps.

The Liberty model of the top is built the same way for the chip, and it has
the same kind of arcs on ``clk``. In the models of run 014, at a pin slew of
20 ps, their minimum (about 201 ps at SS and 132 ps at FF) comes from the
early enable registers and their maximum (about 446 ps at SS and 279 ps at
FF) from the latest register. A chip tree that balances the block to the
middle of the two would clock its registers about 100 ps late at SS. Balance
it to the mean arrival of the table instead (423 ps at SS, 258 ps at FF).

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
die height, one VDD and one VSS strap 1.6 um wide under each bump column,
and each bump lands on the strap of its net. The chip's bump array must put
a bump of the right net at every point of the map below. The feed point of a
VDD bump lies 0.5 um east of the bump centre and that of a VSS bump 2.1 um
west.

.. list-table:: Bump map, centres in um from the die's corner, run 014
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

.. list-table:: Power grid as built, runs 014 (top) and 007 (tile)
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
   * - M5
     - tile
     - 0.12
     - 0.072
     - 5.4
     - vertical straps, and a second pair 0.216 um wide between them over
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
     - vertical straps down to the tiles' M6 and the spine's rails
   * - M8
     - top
     - 1.6
     - 1.0
     - 6.25
     - horizontal straps, power only
   * - M9
     - top
     - 1.6
     - 1.0
     - 50
     - one pair under each bump column, the block's supply pins

The V6 cuts from the spine's rails and from the tiles' M6 straps to M7 are
drawn at a cut pitch of 0.078 um, and the V8 cuts at 0.114 um.

At full load the block draws 38.989 mW at TT (run 014), which is 55.7 mA at
0.70 V. The eight tiles take 31.18 mW of it (3.86 to 3.95 mW each) and the
top's cells 7.81 mW. At 1.25 times full load, the load at which the IR
budget is set, the block draws 48.7 mW or 69.6 mA.

IR-drop budget
~~~~~~~~~~~~~~

The specification's limit is a static drop of 3% of 0.70 V (21 mV) at 1.25
times full-load power, counted from the bumps to the cells. The drop in the
package and the bumps is therefore the chip's. At full load the 3% becomes
2.4%, and the specification splits it between the levels, because their
drops add. Each level's sign-off limit holds it to its share at full load.

.. list-table:: Static IR drop, percent of 0.70 V, run 014 (tile of run 007)
   :header-rows: 1

   * - level
     - limit at full load
     - limit at 1.25 x
     - VDD at 1.25 x
     - VSS at 1.25 x
   * - ``xbar_tile``, inside the tile
     - 0.6
     - 0.75
     - 0.585
     - 0.574
   * - ``xbar_top``, bumps to the tile pins
     - 1.8
     - 2.25
     - 1.167
     - 1.224
   * - both
     - 2.4
     - 3
     - 1.75
     - 1.80

These figures come from the project's IR-drop check on run 014. At full
load the top drops 6.53 mV on VDD and 6.85 mV on VSS, and the tile 3.28 and
3.21 mV (on the tile of run 007). The worst VDD spot of the top lies in the
spine beside tile 1, and the worst VSS spot at the supply pins of tile 0.
The IR check of the sign-off at full load read 1.28% for the top in run 014
and 0.38% for the tile in runs 007 and 014.

Power by workload
-----------------

.. list-table:: Block power at TT, routed netlists, run 014
   :header-rows: 1

   * - testbench run
     - power
     - share of full load
     - specification's limit
   * - ``workload`` (full load)
     - 38.989 mW
     - 100%
     -
   * - ``partial``
     - 11.282 mW
     - 28.9%
     - 35%
   * - ``idle``
     - 2.768 mW
     - 7.1%
     - 18%

The power check takes the activity of each testbench run on the routed
netlists of both levels, with extracted wires. At full load the power
splits as below. The clock tree is every cell that drives a clock net, clock
gates included, and registers are the other flops and latches.

.. list-table:: Full-load power at TT in mW, by level and part, run 014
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
     - 4.015
     - 3.774
     - 0.015
     - 1.729
     - 2.723
     - 3.353
     - 7.805
   * - eight tiles
     - 20.716
     - 10.418
     - 0.050
     - 7.126
     - 18.343
     - 5.714
     - 31.184
   * - block
     - 24.732
     - 14.192
     - 0.065
     - 8.855
     - 21.067
     - 9.067
     - 38.989

The tiles' registers take 18.3 mW, almost half of the full load. In
``idle`` the root clock gates stop the tiles, which draw 0.080 mW together,
while the top's clock tree and registers keep running and draw 2.63 of the
top's 2.688 mW. In ``partial`` tiles 2 and 5 draw 2.24 and 2.16 mW and the
other six 0.45 to 0.65 mW each. Leakage stays below 0.1 mW in every run.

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

.. list-table:: Chain lengths, run 014 (tile chains from run 007)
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
run 014: its simulation shifts all 32 chains, of 1,547 to 1,548 flops,
through in exactly their length (3,224 cycles), with the polarity above. Its
trace of the netlist now follows the clock inverters (``CKINVDCx16``) that
repair put behind ``scan_in[16]`` and ``scan_in[17]``.

Two chains pass from the ``axil_clk`` tree to the ``clk`` tree: chain 1 (49
``axil_clk`` flops) and chain 16 (55). Each has one lockup latch on
``axil_clk``, open while that clock is low, placed at its last ``axil_clk``
flop.

Neither mode times ``scan_en``. Both hold it constant by case analysis, and
it has no budget, nor does the block bound the delay of its tree, which has
75 buffers of its own in the top (run 014). Since run 014 the top's design
repair runs with the case analysis lifted, so that it repairs the slew of
that tree, and 12 of its slew and load buffers stand in it. We measured the
tree with OpenROAD on the run 014 and run 007 databases, with the case
analysis left out. At SS ``scan_en`` reaches the last load in the spine
0.85 ns after the pin, a tile's
``scan_en`` pin after up to 0.65 ns, and the last flop in a tile 0.41 ns
after that, about 1.1 ns in all. The tester should therefore switch
``scan_en`` only with the clocks stopped or at a falling edge of the shift
clock, which leaves 5 ns before the next rising edge.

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

.. list-table:: Worst slack in ``func`` in ps, sign-off, layout flow and flat timing check
   :header-rows: 1

   * - view
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``xbar_tile`` alone (run 007)
     - +41.9
     - +115.4
     - +142.1
     - +28.7
     - +17.4
     - +8.9
   * - ``xbar_top`` with tile models (run 014, sign-off)
     - +72.9
     - +218.8
     - +286.2
     - +29.0
     - +18.5
     - +10.0
   * - ``xbar_top`` with tile models (run 014, layout flow)
     - +47.5
     -
     -
     -
     -
     - +10.2
   * - flat across the hierarchy (run 014)
     - +39.7
     -
     - +287.0
     - +28.0
     -
     - +10.0

The tile's row is its sign-off (run 007, the same in run 014). For the
run 014 top the table gives both the sign-off and the layout flow's own
timing after the ECO stage, which checks setup at SS and hold at FF only.
The flow reads output ports about 30 ps tighter than the sign-off. Flat
timing of run 014 in ``shift`` keeps +723.3 ps of setup at SS and +10.0 ps of hold at
FF.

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

.. list-table:: Checks on the sign-off's parasitics, release 1.0 databases (run 015)
   :header-rows: 1

   * - check
     - ``xbar_tile``
     - ``xbar_top``
   * - the sign-off's report gives the digest of our ``9_eco`` DEF as its layout
     - ``24679bb1ad37``
     - ``5b64e70242bf``
   * - each corner's SPEF adds up to the wire capacitance that the sign-off timed that corner with
     - 22.312 pF
     - 69.763 pF
   * - the SPEF's nets are exactly the nets of the final database that have a load
     - 17,368
     - 19,509

The nets without a load (65 in the tile, 22 in the top, besides the supplies)
have no wires and no SPEF entry. ``make handoff-bad-inputs`` shows the copy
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

.. list-table:: Reference registers of the sign-off, release 1.0 databases (run 015)
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``xbar_tile``
     - ``clk``
     - ``g_xp[1].u_xpbuf.u_mem.g_entry[0].stored[55]``
     - ``g_xp[5].u_xpbuf.u_mem.g_entry[0].stored[31]``
     - ``u_ingress.i2_flit[17]``
   * - ``xbar_top``
     - ``clk``
     - ``u_counters.count[359]``
     - ``u_counters.count[603]``
     - ``u_counters.event_q[6]``
   * - ``xbar_top``
     - ``axil_clk``
     - ``u_axil_rst_sync.stage2``
     - ``u_axil_slave.wr_data[4]``
     - ``u_axil_slave.s_axil_rdata[30]``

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
(5.6 ps on the ``tile_idle`` path below, run 015), and a plain number gets
no such credit. Up to
release 1.0 the output delays took the late arrival for ``-max`` and the early
one for ``-min``, which made every output budget optimistic by the reference
register's early-to-late spread.

The hand-off has a fixed margin of 1 ps for differences between timers.
Two timers never agree to the last tenth of a picosecond on the same
parasitics. Our read-back of the release 1.0 databases came out looser than
the sign-off by up to 0.56 ps with our timer's own reference registers, and
by up to 0.08 ps with the sign-off's registers and rounding alone (run 015,
section Hand-off against sign-off). Rounding alone gains almost nothing on a
delay just above a whole picosecond. The tile's ``-min`` input delays at SS
are 177.01 ps before rounding and would gain 0.01 ps, and with the margin
they are 176 ps. The margin applies to every plain number that bounds a
port. The top's resets have no reference register and a 0 ps input delay,
which becomes 1 ps for ``-max`` and -1 ps for ``-min``, and their
``set_max_delay`` bound of 1000 ps becomes 999 ps. A ``set_min_delay``
bound would go up by 1 ps, but the constraints have none.

Each hand-off SDC lists its reference registers with both arrivals in its
header. On the tile at SS the reference is
``g_xp[1].u_xpbuf.u_mem.g_entry[0].stored[55]``, which the clock reaches at
177.01 ps early and 210.41 ps late. The ``tile_idle`` output has a budget of
500 ps, and its worst setup path, from ``u_ingress.credit[5]``, reaches the
port at 599.9 ps. With 30 ps of setup uncertainty the slack works out as
follows.

.. list-table:: ``tile_idle`` setup at SS in ``func``, read-back of the release 1.0 databases (run 015)
   :header-rows: 1

   * - constraints
     - output delay
     - required time
     - slack
   * - hand-off up to release 1.0, our timer's own register (``g_xp[1].u_xpbuf.u_mem.g_entry[7].stored[4]``), late arrival
     - 500 - 210.6 = 289.4 ps
     - 1000 - 30 - 289.4 = 680.6 ps
     - +80.7 ps
   * - hand-off now, the sign-off's register, early arrival, rounded up, 1 ps margin
     - 500 - 177.01 = 322.99, so 323 + 1 = 324 ps
     - 1000 - 30 - 324 = 646.0 ps
     - +46.1 ps
   * - sign-off of release 1.0, committed constraints
     -
     -
     - +80.6 ps

On the hold side the ``-min`` delay of 0 ps counts back from the late
arrival, 0 - 210.41 rounded down to -211 ps and lowered to -212 ps, and the
worst hold path to the status outputs, to ``stat_pkt_out``, has +125.2 ps
against +160.4 ps up to release 1.0 (run 015). The ``credit_in`` ports take
650 + 210.41, rounded up to 861 ps and raised to 862 ps, for setup and
0 + 177.01, rounded down to 177 ps and lowered to 176 ps, for hold.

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

.. list-table:: Read-back less sign-off in ``func``, in ps, release 1.0 databases (run 015), with the 1 ps margin
   :header-rows: 1

   * - level
     - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``xbar_tile``
     - ``stream_in``
     - -8.93
     - -0.98
     - -1.30
     - -1.25
   * - ``xbar_tile``
     - ``stream_out``
     - -34.55
     - -34.92
     - -19.84
     - -19.82
   * - ``xbar_tile``
     - ``rowbus_in``
     - -1.55
     - -1.00
     - -1.19
     - -1.20
   * - ``xbar_tile``
     - ``rowbus_out``
     - -34.42
     - -34.93
     - -19.77
     - -19.84
   * - ``xbar_tile``
     - ``credit_in``
     - -1.84
     - -9.65
     - -1.21
     - -4.78
   * - ``xbar_tile``
     - ``credit_out``
     - -34.41
     - -34.93
     - -19.76
     - -19.84
   * - ``xbar_tile``
     - ``config``
     - -1.75
     - -1.02
     - -1.29
     - -1.16
   * - ``xbar_tile``
     - ``status``
     - -34.54
     - -34.93
     - -19.83
     - -19.84
   * - ``xbar_tile``
     - ``reset``
     - -1.57
     - -1.00
     - -1.21
     - -1.16
   * - ``xbar_tile``
     - ``scan_in``
     - -1.48
     - -0.92
     - -1.21
     - -1.14
   * - ``xbar_tile``
     - ``scan_out``
     - -34.44
     - -34.92
     - -19.77
     - -19.84
   * - ``xbar_top``
     - ``stream_in``
     - -1.84
     - -1.71
     - -1.56
     - -1.11
   * - ``xbar_top``
     - ``stream_out``
     - -59.24
     - -59.37
     - -35.51
     - -35.93
   * - ``xbar_top``
     - ``axil_in``
     - -83.38
     - -2.55
     - -44.52
     - -1.94
   * - ``xbar_top``
     - ``axil_out``
     - -55.39
     - -55.95
     - -31.78
     - -31.76
   * - ``xbar_top``
     - ``reset``
     - -1.94
     - no path
     - -2.07
     - no path
   * - ``xbar_top``
     - ``scan_in``
     - -1.80
     - -1.86
     - -1.51
     - -1.10
   * - ``xbar_top``
     - ``scan_out``
     - -59.31
     - -59.26
     - -35.65
     - -35.88

In ``shift`` the differences are the same, except on setup from the top's
AXI4-Lite inputs (-2.08 ps at SS, -1.45 ps at FF). ``make handoff`` prints
every row with both slacks, and once the comparison passes it keeps them in
``build/handoff/port_slack.tsv``.

Every output group is tighter than the sign-off, by 19.8 to 59.4 ps, mostly
the reference register's spread (33.4 ps on the tile and 57.6 ps on the
top's ``clk`` at SS). Most input rows are 0.92 to 2.1 ps tighter, which is
the margin, the rounding and the small differences between the timers. The
tile's stream inputs on setup at SS (8.9 ps), its credit inputs on hold
(9.7 ps at SS, 4.8 ps at FF) and the top's AXI4-Lite inputs (83.4 and
44.5 ps on setup in ``func``, 2.6 and 1.9 ps on hold) are tighter by more.
No row is looser, so ``make handoff`` passes on the release 1.0 databases.
With rounding alone, six rows were still looser, the same three in both
modes, and the margin makes each of them tighter:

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
now our timer found the reference register for itself, and at FF it took
another register than the sign-off. The tile's 5,924 clock sinks average
111.458 ps there. The sign-off takes ``u_ingress.i2_flit[17]``, at
111.458 ps, and our timer took
``g_xp[0].u_xpbuf.u_mem.g_entry[6].stored[34]``, which the sign-off puts
at 111.427 ps. Under the 5% derates the two registers are not alike, and
on the same parasitics our timer gives them these arrivals:

.. list-table:: Reference registers of the tile's ``clk`` at FF in ``func``, on the sign-off's parasitics (run 015)
   :header-rows: 1

   * - register
     - taken by
     - early
     - late
   * - ``u_ingress.i2_flit[17]``
     - sign-off, and the hand-off now
     - 102.16 ps
     - 120.81 ps
   * - ``g_xp[0].u_xpbuf.u_mem.g_entry[6].stored[34]``
     - our timer's own pick
     - 102.62 ps
     - 120.34 ps

Every input delay of the tile at FF was therefore 0.46 ps later for hold and
0.47 ps earlier for setup than the sign-off's, and all its input rows at FF
came out looser by 0.36 to 0.48 ps. With the sign-off's register they are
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

The six rows that rounding alone left looser are differences between the
two timers on the same parasitics, where the rounding gains little or
nothing, and they are the reason for the margin:

- Hold from the tile's stream and scan inputs at SS. The reference
  register's early arrival is 177.01 ps, so the ``-min`` delays gain only
  0.01 ps from the rounding. The worst paths run from ``m_axis_tready`` to
  ``u_egress.stat_flit_q``, and from ``scan_in[0]`` through ``input1925``
  and the hold buffer ``hold2180`` to ``e0_flit[99]``. The sign-off's list
  of clock sinks puts the reference register and both capturing registers
  0.07 to 0.08 ps later than our timer does, midway between early and late
  (193.78 against 193.71 ps at the reference register), which nearly
  cancels in a hold check. The 0.02 and 0.08 ps therefore lie in the data
  path or the library hold time. The sign-off's reports give only its five
  worst hold paths, all from the row bus, so they cannot be split further.
- Setup from the top's resets at SS. The path from ``rst_n`` to its
  synchronizer is bounded by a 1000 ps maximum delay without clock latency
  and has no reference register, so its input delay is 0 ps before and
  after rounding. The two timers split the first stage differently. The
  sign-off puts 9.3 ps on the port's driving cell and 57.9 ps on
  ``rebuffer1``, and the hand-off's timer 7.1 and 60.0 ps, so the data
  arrival ends 0.06 ps earlier in the read-back.

The margin takes them up with 0.92 ps to spare on the tightest row, hold
from the tile's scan inputs at SS. The comparison itself allows no
tolerance.

Hold inside the tile
~~~~~~~~~~~~~~~~~~~~

The tile's models hide its internal paths, and timing the block through them
relies on the tile's sign-off for those. Inside the tile hold is met by
+8.9 ps at FF (run 007), on a scan link between two crosspoint entries. Hold
repair in both levels works to a 10 ps margin at FF on top of the 5%
derates, so that sign-off extraction and the few picoseconds that flat
timing loses inside a block leave hold met. Flat timing
across the hierarchy keeps +10.0 ps at FF (run 014). A chip flow that derates
more than 5% or adds clock uncertainty inside the block must therefore time
the block flat, from the netlists and SPEF of both levels.

Cell make-up of the top
-----------------------

The logic of the top synthesizes to 9,332 cells, against about 11,000
planned. In layout it grows to 17,429 placed cells (run 014), with 5,713 taps
and endcaps and the eight tiles beside them. The growth is the placement
and port buffers, the setup and hold repair, the clock tree and the
``scan_en`` tree.

Cell account by class
~~~~~~~~~~~~~~~~~~~~~

The cell account of the final database sorts every placed cell of the top
into one class.

.. list-table:: Cells of ``xbar_top`` by class, final layout of run 014
   :header-rows: 1

   * - class
     - cells
     - SLVT
   * - synthesized flops and logic, root clock gates
     - 9,208
     - 6.4%
   * - scan lockup latches and ``scan_en`` tree
     - 77
     - 1.3%
   * - placement buffers
     - 4,649
     - 5.2%
   * - port buffers
     - 1,339
     - 1.2%
   * - slew and load buffers
     - 66
     - 27.3%
   * - tie copies
     - 23
     - 0%
   * - setup buffers and rebuilt logic
     - 1,616
     - 16.3%
   * - hold buffers
     - 190
     - 0%
   * - clock tree, ``clk`` trunk, ``axil_clk`` delay and enable clocks
     - 261
     - 0%
   * - all cells
     - 17,429
     - 6.5%
   * - taps and endcaps (not counted as cells)
     - 5,713
     - 0%

Against run 012 (24,826 cells, 17.6% SLVT), repair no longer buffers nets
into and over the tiles for coupling noise, which took the slew and load
buffers from 7,841 to 56 in run 013, and hold repair now mends only the ends
that miss its margin (189 hold buffers in run 013 instead of 971), as the
run record "Top rows, repair cells and global-route overflow" describes. In
run 014 design repair also works on the ``scan_en`` tree, and the slew and
load buffers number 66.

Open items and known weaknesses
-------------------------------

Both levels are signed off. One ``make signoff`` from a fresh clone (run
014) gave ``SIGNOFF PASS`` for the tile and for the top, with the outline
goals in force, and the project's own checks passed. Its figures are in the
README, section Targets, and in the run record "Clean sign-off of both
levels". The placement item that was open in runs 011 and 012 is closed,
because the top now has rows at every height, and the sign-off's pending
list is empty. Release 1.0 is commit ``74eb42a``. Its
release run, from a fresh clone, gave ``SIGNOFF PASS`` at both levels in
``make signoff`` and with ``--release``, passed the project's own checks
and the hand-off read-back, and repeated run 014's figures (run record
"Release 1.0").

Known weaknesses:

- The hand-off's margin of 1 ps for differences between timers is a fixed
  figure. It is checked only between our timer and the sign-off's, where
  the tightest row of the port-group comparison has 0.92 ps to spare (run
  015, section Hand-off against sign-off). The chip's own timer was not run
  on the views.
- 64 buffers drive nothing: 32 in the top and four in each tile, 5.2 um2
  in all. They were buffers on the scan-out nets: in the tile, synthesis
  drove the scan outputs, which the RTL ties low, through them, and in the
  top the placer had buffered the nets from the tiles' scan outputs to the
  top's ports. The scan stitch rewired those nets to the chain ends and
  left these buffers without a load. Each still loads its input net by one
  pin, which the hand-off SPEF and Liberty include. The read-back's
  parasitic annotation lists them as drivers without parasitics.
- The block is smaller than planned. By the sign-off's count, buffers and
  ties aside, it holds 100,023 cells (9,327 in the top and 11,337 in each
  tile, runs 012 and 014) against about 195,000 planned (eight tiles of
  23,000 and 11,000 in the top). Runs 013 and 014 changed mostly the top's
  buffers, which this count leaves aside. The crosspoint depth is 8, the largest allowed, and
  still leaves each tile at 16,628 placed cells (run 007).
- The design's assertions are checked from the end of the first reset. A
  netlist simulation starts its flops at random, and the tiles, which run as
  RTL there, would see that state before the reset reaches them.
- Three mutants that the sign-off's mutant runs leave alive cannot be told
  apart from the design by any test, because the four-cycle minimum idle
  threshold or the reset length hides them. The README lists them under
  Open items and known weaknesses.
- The top's global route leaves 987 gcell edges over their adjusted
  capacity in run 014, and 1,087 after the repair at global route, though
  detailed routing ends clean. The ECO stage routed 22 nets again and stored
  no new overflow. The overflow lies in the spine, in the gcell
  columns under the M7 strap pairs, where the power grid's stacks from the
  rails take about a third of the horizontal tracks. The run record "Top
  rows, repair cells and global-route overflow" gives the cause. A trial
  of the spine grid it proposes, with stacks from the rails only every few
  microns (run record "Spine supply stacks and global-route overflow"),
  left 49 edges after a full global route, but dropped 2.5% on VDD at full
  load in the lower edge strip and the channel rows, over the top's 1.8%
  share, and is not in the design.
- 6.5% of the top's cells are SLVT (run 014), 589 of them synthesized gates
  and inverters, 244 placement buffers and 263 setup buffers and rebuilt
  logic. The share is within the specification's limit. A swap of every
  cell to the highest threshold that its slack allows was tried in the
  run 013 layouts and not kept, because setup fell to +27.0 ps. The idle power carries
  their leakage.
- The sign-off's DRC checks a sample of windows, 125 of the top's 624 (run
  012) and 36 of the tile's 70 (run 007), and as many on the release
  layouts. Further draws with other seeds, one on the top and two on the
  tile, and one of each on the release layouts, found no violation either, but
  together they cover an unknown part of each die, and the markers of the
  deck's stock rule classes are not judged. Chip DRC must cover the whole
  block.
