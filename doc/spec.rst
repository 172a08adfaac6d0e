Gyulani-XBAR specification
==========================

Gyulani-XBAR is the eight-port cut-through buffered crossbar of a low-latency
trading switch, built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
Each port has a 64-bit AXI4-Stream ingress and egress that carry one flit per
cycle, 64 Gb/s a port and 512 Gb/s when every input sends to a distinct output.
A flit that finds its output idle cuts straight through in six cycles. A flit
that loses arbitration waits in a crosspoint buffer at its output, one buffer
per source, so the order of each source's flits holds.

What is seen at the ports and registers is given in the interface document.
This document is the plan behind it: how the block is built, and the sizes,
margins and budgets that follow.

Structure
---------

The block has two levels. The port tile (``xbar_tile``) is hardened once and
placed eight times. The top (``xbar_top``) is the spine between the two rows of
tiles. There are no SRAM macros: every storage array is flip-flops behind a
memory wrapper.

.. list-table::
   :header-rows: 1

   * - level
     - planned size
     - contents
   * - ``xbar_tile``
     - planned at 23,000 placed instances, eight copies; 11,342 cells at
       synthesis and 16,439 placed cells besides 780 taps (depth 8, run 030)
     - ingress pipeline and credit counters, E0 row-bus registers, eight
       crosspoint buffers, output arbiter, egress skid
   * - ``xbar_top``
     - planned at 11,000 own cells; 9,332 at synthesis and 18,272 placed
       with port, repair and hold buffers, besides 5,713 taps (run 030)
     - row-bus repeaters, credit wiring, per-port counters, configuration
       registers, AXI4-Lite slave, idle controllers with the root clock
       gates, reset synchronizers

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - work
   * - ``xbar_ingress``
     - tile
     - I0 to I2: ingress skid, destination hold and drop, tags, credit
       counters and credit check
   * - ``xbar_xpbuf``
     - tile
     - pointers, tags and retire of one source's buffer (eight copies)
   * - ``xbar_xpbuf_mem``
     - tile
     - ``DEPTH`` x 80 flop array with one clock gate per entry
   * - ``xbar_arbiter``
     - tile
     - sixteen-request round-robin with packet hold
   * - ``xbar_egress``
     - tile
     - bypass or buffer select and the two-entry egress skid
   * - ``xbar_rowbus_repeater``
     - top
     - one register stage per source row bus
   * - ``xbar_idle_ctrl``
     - top
     - idle detector, enable register and root clock gate of one tile
   * - ``xbar_counters``
     - top
     - flit, packet, bypass and drop counters of every port
   * - ``xbar_axil_slave``, ``xbar_regs``
     - top
     - AXI4-Lite slave, configuration registers and read multiplexer
   * - ``xbar_clock_gate``, ``xbar_sync``
     - both
     - wrappers around the clock-gate cell and the synchronizer flops

Data path
---------

The ingress of port ``s`` registers each accepted flit, takes the destination
from ``tdest`` on the first flit of a packet and holds it until ``tlast``, adds
a 7-bit sequence tag, and drives the flit onto its row bus. The top registers
each row bus once in the spine and broadcasts it to all eight tiles, and the
egress side of every tile keeps the flits whose destination is its own port.

The row bus of one source is 84 wires: the 80-bit flit
``{tag[6:0], last, keep[7:0], data[63:0]}`` with ``valid`` and ``dest[2:0]``
beside it. A crosspoint buffer entry holds the 80-bit flit.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - I0
     - source tile, stream edge
     - ingress register and two-entry skid, registered ``s_axis_tready``
   * - I1
     - source tile, middle
     - destination hold, drop decision for disabled ports, tag
   * - I2
     - source tile, spine edge
     - row-bus output register, credit counters and credit check
   * - R
     - top, spine
     - row-bus repeater register, one per source
   * - E0
     - destination tile, spine edge
     - row-bus input registers, eight sources, flits for this port only
   * - E1
     - destination tile, stream edge
     - buffer write, arbitration, bypass or buffer select, retire, first
       entry of the egress skid driving ``m_axis_*``

Latency is counted in clock edges from the ingress handshake to the egress
handshake. A flit accepted at edge 0 is in I0 after edge 0, in I1 after edge 1,
in I2 after edge 2, in R after edge 3, in E0 after edge 4 and in the egress
skid after edge 5, and it leaves at edge 6 when ``m_axis_tready`` is high. The
bypass latency is therefore six cycles, one below the limit of seven. The
spare cycle is kept in reserve. It is not spent on the row bus, because the
number of row-bus stages is fixed by the repeater plan.

Cut-through and the crosspoint buffers
--------------------------------------

Every flit that reaches E0 of its destination tile is written into the
crosspoint buffer of its source at E1, whether it cuts through or not. In the
same cycle the arbiter sees sixteen requests:

- bypass request ``s``, raised by a valid E0 flit from source ``s`` when the
  egress skid has room;
- buffered request ``s``, raised when buffer ``s`` is not empty and the skid
  has room.

A new packet may cut through only when the output is idle (no packet open) and
all eight buffers are empty. The arbiter chooses round-robin among the sixteen
requests when a packet starts. It then holds the output for the winning
source, not for the request line that won. While source ``h`` holds the
output, its next flit goes out by bypass when buffer ``h`` is empty and from
buffer ``h`` otherwise, until ``tlast``. Egress packets therefore never
interleave, and a packet that falls back to its buffer after one cycle of
egress backpressure still completes (review finding DR-1). After a packet from
source ``h`` ends, the search for the next packet starts at source ``h + 1``.

When bypass ``s`` wins, the flit enters the egress skid and its buffered copy,
written on the same edge, is retired on that edge by its tag. A bypass happens
only from an empty buffer, so the entry retired is always the copy written
on that same edge. The retire frees it without comparing tags, and an
assertion in the RTL checks that its tag equals the granted flit's. The tag
travels on the row bus for that check and for debug, and no tile logic reads
it, so synthesis keeps no storage for it at E0. When it loses,
the copy stays and is requested later as a buffered flit. When buffered ``s``
wins, the head entry of buffer ``s`` is read and freed. Each retire or read
loads a one-cycle credit pulse for source ``s``.

Arbitration, grant, the 16-to-1 select of 80 bits and the retire form one
single-cycle loop. Its requests start at the E0 registers on the spine edge
and its result lands in the egress skid at the stream edge. This is the
critical loop of the tile, and the floorplan is drawn around it.

The egress skid has two entries. The arbiter sees a registered room flag that
is true when the skid will hold at most one flit, so ``m_axis_tready`` only
moves the skid and never enters the arbitration loop (review finding DR-3).

Crosspoint memory
~~~~~~~~~~~~~~~~~

Each buffer is an ``xbar_xpbuf_mem`` wrapper around a ``DEPTH`` x 80 flop
array. Its memory enables are one write enable per entry and a read enable
with a read address. The read data is zero unless the read enable is high, so
the read enable folds into the AND-OR select of the egress. Each entry is
clocked through its own clock gate, enabled by that entry's write enable, so
an entry that is not written does not toggle. Data entries have no reset. The
valid state of every entry is held in reset pointers, so an entry is never
read before it is written.

Flow control
------------

Each ingress keeps one credit counter per destination at its spine edge,
starting at the crosspoint depth. A flit moves from I2 into the repeater only
with a credit for its destination, so ``rb_out_valid`` is the I2 register
qualified by that credit, and I2 holds the flit otherwise. The destination
tile loads ``credit_out[s]`` on the edge that retires or reads an entry of
buffer ``s``. The pulse crosses the top on buffered wires with no register,
straight into the source tile's counter at its spine edge.

.. list-table:: Credit loop, one flit spent at edge ``n``
   :header-rows: 1

   * - edge
     - event
   * - ``n``
     - flit moves from I2 to R, credit counter decrements
   * - ``n + 1``
     - flit in E0 of the destination
   * - ``n + 2``
     - flit written and, by bypass, retired; ``credit_out`` loads
   * - ``n + 3``
     - source's credit counter increments
   * - ``n + 4``
     - the returned credit can be spent again

A credit is therefore back four edges after it is spent, so any depth from 4
to 8 sustains one flit per cycle, and depth 6 keeps two cycles of margin. A
buffered flit's credit comes back one or more edges later, when it is read,
which only happens while the output is contended. (This corrects the earlier
plan's six-cycle loop, review finding DR-2.)

An ingress is held up by a busy output only once its buffer at that output is
full. Its traffic to other outputs then waits behind it, because each ingress
is a single queue (review finding DR-11).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - top port
     - 1.000 ns
     - 10.000 ns
     - tiles, repeaters, counters, idle controllers
   * - ``axil_clk``
     - top port
     - 2.000 ns
     - 10.000 ns
     - AXI4-Lite slave and configuration registers

``axil_clk`` is divided from the core clock by the chip's clock generator, and
each of its rising edges coincides with a rising edge of ``clk``. The two are
timed together, with no clock groups, and their trees are balanced to each
other at the registers that cross between them. Setup uncertainty is 30 ps and
hold uncertainty 8 ps. The two clock pins may differ by up to 25 ps at the
block's boundary (see the integration notes), so paths between the two clocks
carry that skew on top of the uncertainty in both directions: 55 ps for setup
and 33 ps for hold. Both corners carry 5% OCV, early and late, on cells and
nets.

Configuration reaches the core through one ``clk`` register stage in the top,
and ``GATE_STATUS`` and the counters reach the read multiplexer directly. All
of these are synchronous paths, timed from register to register.

Resets
~~~~~~

``rst_n`` resets the core domain and ``axil_rst_n`` the AXI4-Lite domain. Each
passes a two-flop synchronizer (``xbar_sync``) on its own clock and then acts
as a synchronous reset. The core reset is pipelined once more per tile in the
spine and once inside the tile, which gives the latencies of the Resets
section of the interface document. Each ready output is its own register
ANDed with the inverse of the reset stage local to the logic behind it, so it
is low in every cycle in which that logic is in reset (review finding DR-6).

A core reset drops every flit inside the block. To keep frames whole across
it, the MACs on both stream sides must be reset with ``rst_n`` and abandon
their open frames, and the ingress restarts at a packet boundary. This is an
integration requirement. Without it, a packet cut by the reset could join the
rest of a frame that the MAC keeps sending, and the receiver would see one
apparently whole frame made of two fragments.

Modes
~~~~~

In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1, both clock
ports carry the 100 MHz shift clock, and every clock gate is held open through
its test enable. Every flop is a scan flop with a synchronous reset, or no
reset for data entries.

Clock gating
------------

The top has one root clock gate per tile, placed in the spine opposite the
tile's clock pin, with the tile's idle controller beside it. The enable
register of each root gate sits next to the gate and is clocked from the
ungated trunk, because a gate near the root sees the clock earlier than the
leaf registers that would otherwise drive it.

A tile is idle when

- no flit is valid at its ingress port,
- its ingress pipeline, crosspoint buffers and egress skid are empty,
- every one of its credits is home, and no credit pulse or counter event is
  waiting in its output registers,
- no flit for it is at any source's I2 register, in the repeaters, or in its
  own E0 registers.

The tile reports its part (``tile_idle``) with the E0 valid bits taken without
a register, so a flit that has just arrived is never missed (review finding
DR-5). Every other input of the idle condition is also taken directly from
registers, with no stage of its own. The gate closes once the tile has been
idle for ``IDLE_THRESHOLD`` consecutive cycles. A valid flit at the ingress
port, or a flit for the tile at any source's I2 register, wakes it, and a wake
wins over a sleep in the same cycle (review finding DR-4). The flit at I2 then
reaches E0 two edges later, by which time the gate is open. The threshold has
a hardware minimum of four cycles, which covers the two-edge path from I2 to
E0 with margin. While the tile is gated, the top holds ``s_axis_tready`` low.
The gate is held open during the core reset, while ``GATE_CTRL.enable`` is 0,
and in shift mode.

A credit pulse or counter event that was still in a register when the clock
stopped would be seen again in every cycle. That is why these registers are
part of ``tile_idle``. The repeater registers of source ``s`` are clocked
through tile ``s``'s root gate, since they carry nothing while that tile is
gated. The threshold makes sure that the repeater has taken an empty flit
before the gate closes.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of 1.5:1 at 52% starting utilization, sized by the
floorplan script from the synthesized cell area plus the growth of the scan
flops. The plan estimated 100 x 67 um from 3,500 um2 of cells. Synthesis gave
2,334 um2 at depth 8 (2,766 um2 with scan flops), so the tile is
90.72 x 61.02 um. It is drawn with its long spine edge at the south. From south to north it holds
the E0 row-bus input registers and the row-bus, credit and control pins along
the spine edge, then the eight crosspoint buffers as eight columns in source
order, then the arbiter and select band, and the ingress and egress registers
along the north edge with the stream pins. The arbitration loop thus runs
once from the south band to the north band, and the buffer read data meets it
halfway.

The tile routes on M1 to M6. The southern third of the tile, next to the
spine, is the reserved M6 band. It holds no tile wire or strap, and the top
runs row buses over it.

The band therefore routes east to west on M2 and M4 alone, and its lowest
rows carry most of that traffic. The row-bus pins are in source order, but
global placement puts each E0 register near the crosspoint entries and the
egress select that read its bit, which are in bit order. In release 1.1 a
register lay 14.6 um from its pin in x on average, and the wires between
them ran in the lowest four gcell rows (trial 019ta, which repeats run
018). Two kinds of shape take tracks in the same gcells there: the via
stacks that join each M5 strap to every rail of its net take M4, and each
flop's own M2 wiring takes M2. Every overflowed gcell of release 1.1 lay
below 11.4 um in a column that holds a strap pair.

Global placement therefore keeps two soft keep-outs in the band. The
detailed placer may still put cells there, and the port buffers and some
repair buffers do go into the port rows.

.. list-table:: Band keep-outs of global placement
   :header-rows: 1

   * - keep-out
     - extent
     - purpose
   * - port rows
     - the core's width, up to 3 um
     - leaves the lowest rows to the port buffers, which are added after
       placement, and lifts the E0 registers off them
   * - straps
     - each M5 strap and 0.1 um on either side, up to 11.4 um
     - keeps most flops off the gcell columns whose M4 the stacks already
       take

With both, the E0 registers lie 6.7 um from their pins on average, the
wires from the pins spread over the rows from 2 to 7 um, and 368 flops
touch a strap keep-out against 864 without them (trials 019tf and 019ta).

Top
~~~

The die holds two rows of four tiles. The upper row is placed as drawn and
the lower row mirrored about the x axis, so every spine edge faces the spine.
Channels between tiles are at most 12 um wide, and 5.18 um is used. Their
rows, 3 um wide inside the tile halos, and those beside the outer tiles lie
under soft placement blockages, so that every height of the core has a row
while the logic stays in the spine. They carry taps and fillers, and only
where legalization needs room a spine cell (two inverters in run 014). The die is
387.07 x 155.52 um.

.. list-table:: Routing layers
   :header-rows: 1

   * - layer
     - direction
     - tile
     - top
   * - M1 to M5
     - alternating, M5 vertical
     - tile signals, rails and M5 straps
     - spine and channels only
   * - M6
     - horizontal
     - tile signals and supply straps, outside the reserved band
     - row-bus trunks in the reserved band over the tiles, spine trunks
   * - M7
     - vertical
     - none
     - row-bus drops and risers, clock taps, power straps
   * - M8, M9
     - horizontal, vertical
     - none
     - power only

The top sees each tile through its abstract view. Below M6 the top reaches
a tile only at the pins on its edges, so on M1 to M5 the view blocks the
whole tile inside a 1 um margin and keeps only the shapes in that margin as
drawn. Shapes that touch a pin on its layer belong to the pin's net, and the
view gives them to the pin, so that a top wire ending on the pin does not
face them as another net's metal. M6 is kept as drawn, with the reserved
band open. Drawn shape by shape, the view held about 700,000 obstructions a
tile, and the sign-off's rule check of the routed top did not finish in 90
minutes (run 011); with the coarse view it takes minutes (run 012).

Each tile's stream pins sit on the die edge directly outside its north edge.
The clocks, resets and AXI4-Lite pins are on the west edge at the spine, next
to the AXI4-Lite slave, the configuration registers and the counters, which
sit at the west end of the spine. The scan ports are on the east edge at the
spine. The repeater and idle controller of each tile sit in the spine opposite
that tile. ``clk`` runs along the spine on M6 at double spacing to the spine
midpoint, and the tree to the eight root gates and the spine registers is
balanced from there. The trunk is drawn at the layer's minimum width,
because the kit's M6 width table allows 0.032 um and then 0.16 um, and at
0.16 um the trunk broke spacing to the supply straps.

Inside each tile the clock tree starts at a root buffer next to the tile's
``clk`` pin, which drives the 33 um of wire to the tree's first branch. The
top and the tile's timing model then see the pin as that buffer's input
alone (1.3 fF). Where the tree builder had left the root buffer, in the
middle of the tile, the model lumped the wire into the pin's capacitance,
and through the model the top read the tile's clock about 0.6 ps later than
flat timing did (run 022).

Row-bus tracks
~~~~~~~~~~~~~~

M6 has a pitch of 0.064 um. The plan's 67 um tile had a 22.3 um band with
349 tracks, of which three sources' row buses (252 wires) took 72%. The tile
as built is 61.02 um tall, so its band is 20.29 um with 317 tracks, and the
same three buses take 79%. Each tile row's band carries them, with drops to
all eight tiles. The other two sources' buses (168 wires), the clock trunk,
the 64 credit wires and the configuration and event wires run east to west
in the spine on M4 (pitch 0.048 um) and M6, 355 wires in all. At 40% of the
tracks of both layers (36.5 tracks per um together) they need 24.3 um, and
the spine is 24.84 um tall. At 50% the first global route overflowed by
1,566 tracks, so 40% is kept (run 003, review finding DR-7). M7 runs north to south
only, so it carries drops and risers and never a trunk (review finding DR-8).

Which source goes where
^^^^^^^^^^^^^^^^^^^^^^^

Every source's bus reaches all eight tiles, so each trunk runs the whole
length of the block, and the sources differ only in where their repeaters
sit and how much slack their paths have. The repeaters of source ``s`` sit
in the spine opposite tile ``s``, in the half of the spine next to that
tile's row, because they take the tile's ``rb_out`` pins. A trunk over the
band of the repeaters' own row therefore rises only from that half of the
spine. Each row keeps one source in the spine and sends its other three
over its own band. The source kept in the spine is the one whose R-to-E0
paths had the least setup slack in release 1.1 (run 018, at SS), so that the
paths with the least margin keep the shortest route.

.. list-table:: Row-bus sources by route
   :header-rows: 1

   * - route
     - sources
     - least R-to-E0 slack of the row's sources in release 1.1
   * - upper band
     - 0, 1, 3
     - 139.1 ps (source 3 to tile 0)
   * - lower band
     - 4, 5, 6
     - 174.0 ps (source 6 to tile 0)
   * - spine
     - 2, 7
     - 127.3 ps (source 2 to tile 0), 145.5 ps (source 7 to tile 0)

Far-row drops
^^^^^^^^^^^^^

A band trunk reaches the near row's pins by short M7 drops and the far row's
by M7 drops across the spine. The tiles' row-bus pins are on M3 at their
spine edges, and the upper and lower tiles of a column have them at the same
x, so one M7 wire from the trunk serves both pins of a column. From the
middle of the band (about 10 um into it) across the spine (24.84 um) it is
about 35 um long, 0.44 kOhm and 5.1 fF at the kit's M7 values (12.5 ohm/um,
0.147 fF/um). On its own it adds under 2 ps to the far pin, and it loads the
trunk with 5.1 fF where a spine trunk's stub to the same pin loads it with
about 2 fF. The trunk itself runs on M6 at 11.9 ohm/um, where a spine trunk
runs mostly on M4 at 20.3 ohm/um. A 100 um stretch between two repeater
buffers, with two near and two far drops, thus costs about as much delay
over a band as along the spine (25 against 27 ps of wire delay, each with
its buffer's own). The risers from the buffers in the spine to the band add
about 20 um of M7 to each stretch. We expected the band sources' R-to-E0
paths within about 10 ps of their release 1.1 figures, whose least is 139.1
ps, so the plan keeps every R-to-E0 path with a wide margin. In run 020 they
lost more, up to 54 ps on the longest (source 0 to tile 7, from +164.7 to
+110.6 ps at SS), because every buffer of their trees stands in the spine
and each stretch between two buffers rises to the band and comes back down.
The least R-to-E0 slack is +110.6 ps, against +127.3 ps in release 1.1. With
every band source's trunk over its band (release 1.2.2, run 026) the far
paths lost up to 58 ps against release 1.2.1. The least R-to-E0 slack is
+73.9 ps (run 030, ``runs/020/r_to_e0.tcl`` on the ECO stage), from source
6 to tile 0, whose drop crosses the spine about 150 um west of its
repeaters.

Keeping the router to the plan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each row-bus wire has pins on both spine edges, at the E0 inputs of the
upper and the lower tiles, so its shortest tree runs along the spine. Left
alone, the router put every bus there and took a band only where the spine
was full. Read from the routing guides of trial 017c, the spine carried
about 750 wires longer than 20 um at x = 125 to 145 um, 61 to 75 wires of
each of the eight row buses and about 200 others, and the bands 73 and 89.
The spine's 40 gcell rows of 0.57 um offer 26 horizontal tracks each on M2,
M4 and M6 after the router's 25% reserve, 1,040 in all, so those wires alone
filled 72% of them before any local wiring.

The route stage therefore steers the buses by layer and capacity. It finds
each source's nets by query, from the source's repeater flops through the
buffers and inverters in front of the tiles' ``rb_in`` pins, and takes
those that span more than 40 um east to west, or more than 10 um with a tile
pin among their loads. The others stay local to the spine (a flop's own
net to its first inverters, or a buffer's to the two tiles beside it).

.. list-table:: Routing of the row-bus nets
   :header-rows: 1

   * - nets or region
     - layers or capacity
     - why
   * - band sources' nets
     - M5 to M7
     - no east-west wire on M2 or M4, which exist only in the spine; M5
       takes part of their north-south wiring in the spine
   * - spine sources' nets
     - M2 to M5
     - they cannot reach a band, since the tiles block M1 to M5
   * - spine, M6
     - a quarter of its tracks for trunks, apart from the clk trunk's rows
     - the band sources take their band and not the spine's M6. Closed
       whole, the spine's M6 left one gcell of M2 and M4 over capacity
       (trial 020c). With the band sources on M6 and M7 alone, they filled
       the open quarter and overflowed it (trial 020e)
   * - M6 elsewhere
     - 10% reserve, against 25% on M2 to M5
     - a band has 317 tracks for 252 wires, which the usual reserve would
       not leave
   * - M7
     - 5% reserve
     - it carries only drops, risers and straps, and with the usual reserve
       the gcells at the tiles' pin edges overflowed (trial 020b)

A net's layers hold for the buffers that repair puts on it later. The
global router takes them only as a preference. Near a source's own
repeaters, where the buffers of its tree lie in the spine tens of
micrometres apart, it kept part of each band source's nets along the spine
(about 20 of each source's 84 wires at x = 125 to 145 um in release
1.2.1), and with the spine's M6 closed whole it moved them to M2 and M4
rather than into the band (trial 025e). Moving the band sources' cells
into the spine's edge rows next to their band did not help either (trial
025d).

Guides drawn from the plan
^^^^^^^^^^^^^^^^^^^^^^^^^^

The detailed router routes each net inside its guides, so the route stage
replaces the global router's guides of the band sources' nets with guides
drawn from the plan before the detailed route. Every band source's net
whose pins span more than 20 um east to west gets

- a trunk of one gcell row on M6 over its own band, from its westmost to its
  eastmost pin,
- at each pin, its gcell on every layer from the pin's own up to M7,
- from each pin in the spine or in the far row of tiles, a riser or drop
  through the spine on M5 or M7, in the pin's column or up to three gcells
  beside it, whichever has the most free tracks along it (a jog to another
  column runs on M6 in the spine, in the quarter that the global route
  leaves open there),
- and in each of these columns an M7 wire from the spine's edge up to the
  trunk, which also takes the near row's pin.

The trunks are placed net by net, the widest first, in the band's row with
the most free M6 tracks over the net's span, counting the other nets'
guides, and nearer the spine on a tie. The script that draws them
(``flow/row_bus_guides.py``) reports the gcells that the guides fill beyond
their tracks. The global route itself, and its overflow count, are as
before. The ECO stage routes again the few nets that its repair changes,
and draws the guides of the band sources' nets among them from the plan as
well.

The plan costs M7. Every buffer of a band source's tree stands in the
spine, so each of its nets rises to the band at one buffer and comes down
at the next, and each far-row pin takes a drop across the spine. About
3,400 of these wires cross each band's edge, against about 5,300 M7 tracks
along it between the straps. By the script's count the guides fill about
3,500 gcells of M7 beyond their tracks, near the bands' edges and the
tiles' pins, where the global router's own guides fill 27. The detailed
router spreads them, and its first call closes in ten rounds (trial 025n).
Its first rounds route every band source's net inside its guides. The
later rounds repair the violations, 93% of which lie in the bands, where
the trunks take 80% of the M6 tracks and every riser and drop adds a V6
cut, and they take about 5% of the band sources' wires off their guides and
along the spine's open M6 (run record "Hold surplus traded for setup in the
top's ECO").
A second call follows if the first leaves violations, as one did on other
guides (trial 025i). Run record "Row-bus guides drawn from the plan" counts
the wires of each source and region before and after.

Power grid
----------

Supply enters from a bump array at 50 um pitch over the whole block, VDD and
VSS in a checkerboard. The top grid has M9 straps under each bump column and
between them, M8 straps across them, and M7 straps down to the tiles' M6
straps, which are the tiles' supply pins. The tile grid is M1 and M2 rails
with M5 and M6 straps. The reserved band has no M6 strap, so it is fed by
wider, denser M5 straps from the M6 straps just north of it (review finding
DR-9).

.. list-table:: Straps
   :header-rows: 1

   * - layer
     - level
     - width
     - pitch of the VDD and VSS pair
   * - M5
     - tile
     - 0.12 um, 0.36 um over the band
     - 5.4 um, halved over the band
   * - M6
     - tile
     - 0.288 um, eight pairs north of the band
     - 5.4 um
   * - M7
     - top
     - 0.544 um
     - 10.8 um
   * - M8
     - top
     - 2.0 um
     - 6.0 um
   * - M9
     - top
     - 1.6 um
     - 12.5 um, one pair under each bump column and three between

M8 and M9 carry supply alone, so they take what their rules allow: M8 its
largest width, with the 1.0 um spacing that width needs, and M9 a pair every
quarter bump pitch. Most of the top's drop lies below M7, so this moved the
spine's worst spot by about 0.1% (trial 029h); in the edge strips it took
the worst drop from 1.16% to 0.87%. The band's straps are 0.36 um wide
because the tile's drop runs down them, from the M6 straps to the spine edge
19.5 um south. At 0.216 um the band's foot dropped 0.65% at full load
(trial 029a), against the tile's 0.6%.

Full load is the testbench's ``workload`` run, in which every input takes a
flit on every edge and every source sends to every output. It draws the most
in the E0 band, whose registers clock every cycle, and in the spine's rows
next to the tiles, which hold the drivers of the tiles' inputs. Crosspoint
entries toggle only when written, behind their clock gates. Idle power is
mostly leakage, so SLVT cells go only on paths that need them.

The IR-drop limit of 3% at 1.25 times full-load power is 2.4% at full-load
power. It is split as 0.6% inside the tile and 1.8% from the bumps to the tile
pins, because the two drops add. Both levels together drop 2.36% on VDD and
2.24% on VSS at 1.25 times full load (run 030).

Top grid by region
~~~~~~~~~~~~~~~~~~

pdngen joins every rail to each M7 strap of its net by a stack of vias from
M2 to M7. Each stack blocks a few tracks of M4 and M6 at its rail, and in
release 1.0 a gcell under a strap pair held two of them and kept only 16 to
18 of its 26 horizontal tracks. Every overflowed gcell of that release lay
in those columns of the spine (644 at the first global route, 763 after
repair, run 015). The grid is therefore drawn by region, from the current
that each region draws and the tracks that its wires need.

.. list-table:: Top grid by region
   :header-rows: 1

   * - region
     - fed from
     - rails to M7
   * - edge strips
     - the M7 straps above them
     - a stack on every rail
   * - channel rows
     - the M3 pairs in the channels, from the spine and the edge strips
     - none of their own (no M7 strap falls in a channel)
   * - spine, within 2.7 um of the tiles
     - the M7 straps above it
     - a stack on every rail
   * - spine, between
     - the M7 straps above it
     - V2 cuts on every rail, an M3 strap under each M7 strap, and a whole
       stack every 5.4 um along the strap
   * - tiles
     - the M7 straps, through the tiles' M6 straps
     - as in release 1.0

The edge strips keep their stacks because their rows are fed from the side
and hold the stream ports' gates. In run 016, which took them away, VDD
dropped 2.51% at the lower edge strip against the top's 1.8%.

In the spine the pitch of the whole stacks comes from the current. At full
load the spine's own cells draw 11.23 mW, and the densest 25 um of it (x =
123 to 148 um) 1.56 mW, which is 3.60 uA per um2 at 0.70 V (run 029). Each
M7 strap of a net gathers the rails of 10.8 um of spine, so its M3 strap
carries 38.9 uA per um of its length into the stacks. A stack from M3 to M7
has 7 cuts on V3, V4 and V6 and one on V5, which is 17.1 ohm at the
sign-off's cut resistances, so each micrometre of stack pitch costs 0.67 mV
at the densest spot. The kit's V5 takes one cut on a stack's pads, since
its wide cuts need a 0.288 um M6 strap.

.. list-table:: Stack pitch in the spine, densest spot at full load
   :header-rows: 1

   * - pitch (um)
     - drop added to a stack on every rail (mV)
     - gcells holding a stack, per strap
   * - 0.54 (every rail)
     - 0
     - every one
   * - 2.7
     - 1.5
     - one in five
   * - 5.4
     - 3.4
     - one in ten
   * - 10.8
     - 7.6
     - one in nineteen

Spliced into the layout of release 1.2.3 at line rate, a stack on every spine
rail took the worst VDD drop from 16.6 to 13.1 mV (trial 029b), as the table
gives for 5.4 um. That is still above the top's 12.6 mV, and the worst spots
lay in the rows next to the tiles, whose density is 4.6 uA per um2 where the
spine is densest, against 3.3 between them. Those rows, within 2.7 um of the
tiles, therefore keep a stack on every rail, and the rest of the spine a
stack every 5.4 um. With the M8 and M9 above, the spliced trial read 12.2 mV
(trial 029j), and the layout built with it 10.1 mV (1.449%, runs 029 and 030). The
stacks of all straps stand at the same heights, so that most gcell rows
hold none. Trial 017d staggered them from strap to strap, which left no
gcell row free of them, and overflowed ten times as many gcells as trial
017c. Cells are kept from under the spine's M3 straps and the channels' M3
pairs, which cover the M3 above them, because gates packed there reached
their pins on M2 alone and shorted (trial 017f).

Stacks every 2.7 um along the whole spine did not route: in trial 020g the
route after repair overflowed 1,872 gcells, and 2,950 when the repaired
design was routed again in full. A second M7 pair over the spine, halfway
between the grid's, halves the rails' walk to a strap and gave 9.6 mV
spliced (trial 029d), but its stacks and M3 straps took the spine's
horizontal tracks, and its first route overflowed by 2,084 tracks with a
detailed route that stalled (trial 029m). The same halfway straps only over
the 2.7 um next to the tiles gave 8.8 mV spliced, but their stacks block M3
and M5 where the nets to the tiles' pins come down, and setup at global
route fell by 90 ps (trial 029n). A stack on every rail within 4.05 um of
the tiles gained 0.4 mV and left an overflow of one and nine tracks after
repair and in the ECO stage (trial 029p), against none at 2.7 um.

The spine's placement density comes from the same track budget. Of the 26
tracks of a gcell edge the east-west wires take 15 to 17, and the local
wiring of the spine's cells takes at most 8 to 10 (the 95th percentile at
local densities of 0.5 to 0.8, trial 017c). The local part hardly changes
with density, so the budget is set by the east-west wires, and the density
stays at 0.60. Trial 017e at 0.45 overflowed as many gcells as trial 017c.
The east-west wires, not the grid, limit the spine's overflow: with the
spine's supply shapes above M2 taken out, which is no grid but a measure,
the first global route of trial 017c's placement overflowed 343 gcells
against 40 with them. At this fill the router's count moves by hundreds
with small changes, so counts a few tens apart do not rank two designs.

Scan
----

Each tile has four chains of equal length. The top's own flops are cut into 32
equal segments in the spine, and each segment is stitched ahead of one tile
chain, so the block has 32 chains equal to within one flop (review finding
DR-10). A lockup latch sits wherever a chain passes between the ``axil_clk``
and ``clk`` trees. No chain ends on a synchronizer's first stage, and no
first stage is the last flop before a lockup latch or a tile's chain, whose
inputs are data pins in ``func`` too. ``scan_en`` has a buffer tree. Chains are stitched by location after the first
global placement.

RTL freeze
----------

The RTL is frozen at commit ``59f02f7``, its last change (the idle
controller's compare, run 005). The first full pass to GDS and sign-off at
both levels (runs 006 to 011) called for no further RTL change, and the
freeze was declared at commit ``f48a68f``. From here a change to the
RTL is made as an ECO: the frozen RTL and scripts stay as they are, and the
change is a patch that the build applies to a copy. The outline frozen with
it follows from 52% tile utilization and the spine's track count.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - from
   * - ``xbar_tile``
     - 90.72 x 61.02
     - 89.64 x 59.94, lower left at (0.54, 0.54)
     - 52% of the core for the synthesized cells with scan flops, 1.5:1
   * - ``xbar_top``
     - 387.072 x 155.52
     - 385.992 x 154.44, lower left at (0.54, 0.54)
     - two rows of four tiles, 5.184 um channels, a 24.84 um spine, and a
       4.32 um margin on every side, whose north and south strips hold the
       stream port buffers

Protocol models
---------------

The egress side of a tile keeps three pieces of shared state: the crosspoint
buffers with their pointers and tags, the output hold with its round-robin
pointer, and the credits that each source holds for the buffer. The bypass,
the retire by tag, the packet hold and the credit return all read this state
in one cycle and write it in the same edge. We checked that protocol in Murphi
before the egress RTL was written, with two small models at the smallest size
at which requests collide: two sources, one output, crosspoint depth 2, packets
of one or two flits, and the two-entry egress skid of the design.

``model/murphi/run.sh`` builds both models with rumur (the Debian package of
that name), compiles the generated checker with ``cc -O2 -mcx16``, and runs
each on one thread with a limit of five minutes. It exits non-zero on a failed
assertion or invariant, a deadlock, a liveness failure, a cover point that is
never reached, a checker that gives no result, or a model that runs out of
time. Build products go to ``build/model/``. An optional argument names
another folder holding the two model files, which is how a changed copy of a
model is checked.

Message model
~~~~~~~~~~~~~

``xbar_messages.m`` describes the protocol as messages between the two sources,
their crosspoint buffers at the output and the output arbiter. A source sends a
flit on its row bus when it holds a credit. The buffer writes every arriving
flit and raises a bypass request only if the flit found the buffer empty. Any
other head of a buffer is offered as a buffered request. The arbiter answers
each request with a grant or, for a bypass request that does not win, with a
denial, after which the buffer offers the same flit as a buffered request. A
grant names the tag of the flit, and the buffer retires its head only if that
tag matches. The retired flit enters the egress skid and a credit travels back
to the source. The arbiter holds the output for the source that won until the
granted flit carries ``tlast``.

Every message is checked against the state of its receiver. A flit that finds
no free entry, a grant whose tag is not at the head of the buffer, a credit
that arrives while every credit is home, and a bypass request raised while the
buffer has a request open all stop the checker.

The message model allows one open grant at a time. In the tile, grant, select
and retire are one cycle, so a second grant cannot be issued before the first
flit has reached the skid.

Pipeline model
~~~~~~~~~~~~~~

``xbar_pipeline.m`` follows the E0 to E1 pipeline edge by edge. Every register
of the table below takes its next value from the values before the edge. The
inputs of each cycle are chosen freely: each source may offer a flit to its I2
register (a first or a last flit) and ``m_axis_tready`` may be low in any cycle.

.. list-table::
   :header-rows: 1

   * - state
     - modelled as
   * - I2 register and credit counter, per source
     - a flit moves to the repeater only with a credit, and the counter takes
       the ``credit_out`` pulse one edge after it is loaded
   * - repeater register and E0 register, per source
     - one flit each, no stall
   * - crosspoint buffer, per source
     - two entries with read and write pointers and a tag per entry
   * - output hold and round-robin pointer
     - held for the winning source until ``tlast``, search from ``s + 1``
   * - egress skid
     - two entries and the registered room flag
   * - ``credit_out``, per source
     - loaded on the edge that retires or reads an entry

A credit spent at the I2 to repeater edge is back in the counter three edges
later and can be spent again at the fourth, which is the four-edge loop of the
specification. Bypass request ``s`` is raised by a valid E0
flit when the room flag is set and either the output is idle with every buffer
empty or source ``s`` holds the output with buffer ``s`` empty. Buffered request
``s`` is raised when buffer ``s`` holds a flit and the room flag is set. The
arbiter serves only the holding source while a packet is open, and searches
round-robin from the last holder plus one when it is idle.

Properties
~~~~~~~~~~

Both models check the same properties. The pipeline model adds the room flag
and the DR-1 case of the design review.

.. list-table::
   :header-rows: 1

   * - property
     - checked as
   * - ownership of the output
     - the skid never changes packet except after a ``tlast`` flit, its newest
       flit belongs to the holding source, and packets never interleave on
       the egress
   * - ownership of a buffer entry
     - valid entries lie exactly between the pointers, no two hold the same
       tag, a write never lands on a valid entry and a retire by tag always
       finds the flit at the head
   * - data
     - every flit that leaves carries the sequence number, tag and ``tlast``
       that its source gave it
   * - order
     - per source, flits leave in the order sent, none lost or repeated
   * - credits
     - a source's credits, its flits in flight, its buffered flits and its
       credit pulses always add up to the depth, so no counter exceeds it
   * - deadlock
     - from every reachable state the output can drain (liveness), and no
       state is stuck
   * - room flag (pipeline)
     - the registered flag always equals "the skid holds at most one flit"
   * - DR-1 (pipeline)
     - a cover point reaches a cut-through packet whose last flit waits in
       its buffer after a one-cycle egress stall, and the liveness property
       shows that it always completes

Each model also has two cover points, which must be reached. They show that
two first flits meet at an idle output and that an open packet falls back to
its buffer.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``xbar_messages.m``
     - 285,600
     - 1,166,000
     - 14 s
     - no error, liveness proved, both covers reached
   * - ``xbar_pipeline.m``
     - 456,104
     - 3,343,064
     - 90 s
     - no error, liveness proved, both covers reached

Run times are with rumur 2025.02.02 on one thread of the project machine.

Rules decided with the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol as the specification states it passed both models. To see that
the models can fail, and to settle the points that the specification leaves to
the RTL, we changed one rule at a time in a copy of a model. Every change gave
a counterexample, so each rule below is binding for the egress RTL. Each
counterexample is kept in ``tests/cases/`` as a directed test for the
top-level testbench, with the stimulus at the ports of the block, edge by
edge, and the expected egress.

.. list-table::
   :header-rows: 1

   * - rule
     - counterexample with the rule changed
     - directed test
   * - The output is held for the winning source, not for its request line.
     - A cut-through packet whose last flit falls back to its buffer after a
       one-cycle stall is never finished. The buffers fill and the output
       deadlocks (both models).
     - ``model_dr1_stall_in_cut_through.txt``
   * - The room flag is loaded from the skid occupancy after the edge, so that
       it always equals "the skid holds at most one flit".
     - A flag loaded from the occupancy before the edge stays set for one
       cycle after the skid fills during a two-cycle stall, and the next
       packet is granted into a full skid.
     - ``model_room_flag_two_cycle_stall.txt``
   * - A buffered grant needs the room flag, like a bypass grant.
     - A flit that waited in its buffer is granted into a full skid when a
       packet ends during a two-cycle stall.
     - ``model_buffered_grant_needs_room.txt``
   * - The holding source bypasses only when its own buffer is empty before
       the E1 write.
     - The next flit overtakes the last flit of the packet, which waits in
       the buffer after a stall. The retire by tag misses the head.
     - ``model_bypass_behind_buffer.txt``
   * - A source that does not hold the output never bypasses while a packet
       is open, even with every buffer empty.
     - A single-flit packet cuts into a packet whose next flit is still on
       the row bus.
     - ``model_bypass_during_hold.txt``
   * - Grant, select and retire stay in one cycle, or the skid takes flits in
       grant order.
     - With a second grant issued before the first flit reached the skid, a
       single-flit packet lands inside a packet of the other source (message
       model).
     - ``model_grant_select_one_cycle.txt``

Modelling choices
~~~~~~~~~~~~~~~~~

Sequence numbers and tags count from the next flit that the egress expects.
When a flit leaves, every flit of its source moves down by one. The design
compares tags only for equality, so the shift changes no behaviour, and it
keeps the state count from growing with the absolute tag values. The models
use 2-bit tags and a 3-bit sequence number for the scoreboard, which covers
the five flits of one source that can be alive at once in the pipeline model
(I2, the depth and the skid).

Idle fields are undefined. A buffer entry, a skid entry, a request or a stage
register that holds no flit has no tag, data or ``tlast``, and the ghost
``tlast`` record of a flit is cleared when the flit leaves.

Packets are one or two flits long. With two-flit packets the DR-1 fallback
inside a cut-through packet needs a flit of the previous packet in the skid,
which the cover point reaches.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models cover one output, two sources and depth 2. Eight sources, depth 6,
7-bit tags and tag wrap are not modelled. A source's traffic to other outputs
is left out, so the blocking of an ingress behind a full buffer is not
checked. The ingress stages I0 and I1, ``s_axis_tready``, the destination
hold, ``PORT_ENABLE`` drops, resets, clock gating and the idle detector (the
DR-4 and DR-5 cases) are outside both models. Neither latency nor
throughput is measured, and depth 2 could not show line rate anyway, because
it is shorter than the four-edge credit loop. The top-level testbench covers
these in its latency, permutation, backpressure and clock-gating runs.

Derived sizes
-------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - from
   * - crosspoint depth
     - 8
     - the depth of 4 to 8 that comes nearest 23,000 placed instances
       (run record "First synthesis cell counts")
   * - crosspoint storage per tile
     - 8 x ``DEPTH`` x 80 bits, 5,120 at depth 8
     - one buffer per source
   * - E0 registers per tile
     - 8 x 81 = 648
     - valid and flit of each source
   * - row-bus wires into each tile
     - 8 x 84 = 672
     - every source's bus
   * - credits in flight for line rate
     - 4
     - the credit loop above
   * - depth margin at depth 8
     - 4 cycles
     - depth less the credit loop
   * - reserved M6 band
     - 20.29 um, 317 tracks, 79% used
     - a third of 61.02 um at 0.064 um pitch

Partition budgets
-----------------

The tile and the top are closed apart, so every signal that crosses the
tile's edge gets a budget, the part of the 1000 ps ``clk`` cycle that lies
outside the tile. The tile's constraints give that part as an input or output
delay, and the top has to fit its own wires and logic into the same figure.
Every budget counts from the mean clock arrival at the tile's registers, as
sign-off measures it, so the tile's own clock tree is not part of any budget.
Sign-off picks the register nearest that mean at each corner. The layout
flow times SS and FF in one session, so it counts each latest arrival from
the register that sign-off picks at SS and each earliest arrival from the
one at FF, with the wires estimated (run 022). The ECO stage picks them
again on extracted wires, where the two timers' hold at the stream inputs
still differs by about 2 ps, so that stage repairs hold to 12 ps where the
earlier stages aim for 10 ps (run 027).

The figures below are estimates made before the first placement. They should
be checked against the placed tile's clock latency and the top's first global
route, and moved where a side turns out to need more.

How a cycle is split
~~~~~~~~~~~~~~~~~~~~

For each boundary we estimate what each side needs at the slow corner with
the 5% derate, give each side its need, and share what is left of the cycle
equally, rounded to 50 ps. The tile's side also carries the 30 ps of setup
uncertainty. The estimates use the slow-corner LVT Liberty and the platform's
wire resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - flop clock to output (``DFFHQNx1``)
     - 65 ps
     - 62 ps at a light load, derated
   * - flop setup
     - 20 ps
     - 17 to 23 ps
   * - one gate level
     - 30 ps
     - 24 to 37 ps for NAND, NOR, AOI and XOR cells of drive 1
   * - buffer at a pin
     - 30 ps
     - ``BUFx4`` driving a short wire
   * - repeated wire on M4 and M6
     - 0.65 ps/um
     - 400 um with ``BUFx8`` repeaters every 80 to 100 um took 190 to
       265 ps, derated
   * - longest spine wire
     - 440 um, 286 ps
     - the die width, which bounds any wire between two tiles or from the
       west end of the spine
   * - spine to the tile opposite
     - 40 um, 26 ps
     - half the spine and the pin's side of the reserved band
   * - enable-register offset
     - 250 ps
     - see below

The enable register of each root clock gate is clocked from the ungated
trunk, so it sees the clock before the registers behind the gate. The gap is
the root gate and its wire to the tile (about 40 ps) plus the tile's own clock
tree, which we estimate at 200 ps for some 5,400 flops and 48 entry clock
gates on 100 x 67 um. Every path from a tile register into an enable register
loses that time. In the layout a second clock buffer in front of each enable
register takes back a little of it, since the register's own input from
``s_axis_tvalid`` became the top's worst path (run 022). Two boundaries carry such paths: ``tile_idle``, and
``rb_out_valid`` with ``rb_out_dest``, which wake the destination tile's gate
through ``source_flit`` in the top.

Tile budgets
~~~~~~~~~~~~

The table gives the delay outside the tile, as the tile's constraints state
it, and the two needs that it was split from. Every earliest arrival is 0 ps.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - budget
     - top needs
     - tile needs
     - path outside the tile
   * - ``rb_in_*``
     - in
     - 600 ps (60%)
     - 371 ps
     - 140 ps
     - repeater register, 440 um of row-bus trunk and its drops
   * - ``rb_out_valid``, ``rb_out_dest``
     - out
     - 750 ps (75%)
     - 736 ps
     - 215 ps
     - 440 um to the farthest idle controller, six levels of wake logic,
       enable-register offset
   * - ``rb_out_flit``
     - out
     - 450 ps (45%)
     - 46 ps
     - 125 ps
     - 40 um to the repeater opposite
   * - ``credit_out``
     - out
     - 750 ps (75%)
     - see below
     - 125 ps
     - top wire and the receiving tile's counter
   * - ``credit_in``
     - in
     - 650 ps (65%)
     - see below
     - 260 ps
     - sending tile's register and the top wire
   * - ``tile_idle``
     - out
     - 500 ps (50%)
     - 416 ps
     - 370 ps
     - 40 um, four levels of idle logic, enable-register offset
   * - ``cfg_port_enable``
     - in
     - 550 ps (55%)
     - 371 ps
     - 263 ps
     - one configuration register feeding all eight tiles over 440 um
   * - ``rst_n``
     - in
     - 500 ps (50%)
     - 91 ps
     - 80 ps
     - the spine reset stage opposite the tile
   * - ``stat_*``
     - out
     - 600 ps (60%)
     - 306 ps
     - 125 ps
     - 440 um to the event registers of the counters
   * - ``port_id``
     - in
     - 500 ps (50%)
     -
     - 110 ps
     - tie cells, timed like ``rst_n``
   * - ``s_axis_*``, ``m_axis_tready``
     - in
     - 450 ps (45%)
     - 437 ps
     -
     - 400 ps outside the top, its port buffer and under 10 um of wire
   * - ``m_axis_*``
     - out
     - 450 ps (45%)
     - 437 ps
     -
     - the same in the other direction
   * - ``s_axis_tready``
     - out
     - 500 ps (50%)
     - 467 ps
     -
     - as ``m_axis_*``, with the top's AND that holds ready low while the
       tile is gated

The row-bus valid and destination are the tightest. Taken alone, the path to
the repeater would need under 50 ps, but the same two outputs decide whether
the destination tile's clock is woken, and that path crosses the die into an
enable register that is clocked 250 ps early. The split leaves the top 14 ps
and the tile 35 ps of margin. The tile can meet its share only while
``rb_out_valid`` stays a three-level mux of registered credit flags, as it is
now. If either side misses, the wake should be taken one stage earlier, from
I1, rather than moving time between the levels.

Stream budgets are not split. The 400 ps outside the top is the
specification's, and the top adds only its port buffer and a few micrometres
of wire, so the tile gets the rest of the cycle.

``port_id`` is tied to the tile's number at the top and never changes after
power-up. It reaches only the E0 destination compare, so we time it like the
reset stage, with no wire or logic outside. It must not be given a
multicycle or false path, which would leave it without a bound.

Credit loop
~~~~~~~~~~~

A credit leaves the destination tile's ``credit_out`` register, crosses the
top with no register and lands in the source tile's counter, all within one
cycle. The cycle is split three ways.

.. list-table::
   :header-rows: 1

   * - part
     - needs
     - gets
   * - sending tile, register to pin
     - 125 ps
     - 250 ps
   * - top wire, pin to pin over 440 um
     - 290 ps
     - 400 ps
   * - receiving tile, pin to counter, with setup
     - 260 ps
     - 350 ps

So ``credit_out`` has 400 + 350 = 750 ps outside the tile and ``credit_in``
has 250 + 400 = 650 ps. The two add up to one cycle plus the top's share
(1400 ps), which is the condition for the loop to close in one cycle.

Scan ports
~~~~~~~~~~

In ``func`` the scan ports carry no data, but ``scan_in`` still reaches the
first flop's scan input and ``scan_out`` is driven by the last flop, so both
are timed at the core clock. ``scan_in`` gets 600 ps (the top's last segment
flop anywhere in the spine needs 351 ps). ``scan_out`` runs straight to the
top's ``scan_out`` port, whose own budget is 300 ps, so it gets 750 ps (616 ps
needed). In ``shift`` both get half of the 10 ns period, which covers the
top's 3.3 ns on ``scan_out`` with 1.7 ns to spare.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every tile input, the clock included, is driven by a ``BUFx4`` of the LVT
library, which stands for the repeaters, registers and tie cells of the top
(all of drive 4 or less). Every tile output is loaded with 4 fF: about 15 um
of top wire and the input of the top's first repeater.

The tile's timing model limits every output to 8 fF, and the top's design
repair buffers a longer net next to the tile's pin. The model drives the
top's net as one capacitance, and beyond about 10 fF the top read an
output up to 4 ps looser through the model than flat timing did (run 022).

Tile sign-off entries
~~~~~~~~~~~~~~~~~~~~~

The tile's sign-off configuration holds these budgets as the smallest delays
that its constraints may give. Entries with a mode come first, because the
first entry that names a port binds each key.

.. code-block:: toml

   [[timing.port]]
   name = "scan_in*"
   modes = ["func"]
   input_ns = [0.0, 0.6]

   [[timing.port]]
   name = "scan_out*"
   modes = ["func"]
   output_ns = [0.0, 0.75]

   [[timing.port]]
   name = "scan_in*"
   modes = ["shift"]
   input_ns = [0.0, 5.0]

   [[timing.port]]
   name = "scan_out*"
   modes = ["shift"]
   output_ns = [0.0, 5.0]

   [[timing.port]]
   name = "rb_in_*"
   input_ns = [0.0, 0.6]

   [[timing.port]]
   name = "rb_out_valid"
   output_ns = [0.0, 0.75]

   [[timing.port]]
   name = "rb_out_dest*"
   output_ns = [0.0, 0.75]

   [[timing.port]]
   name = "rb_out_flit*"
   output_ns = [0.0, 0.45]

   [[timing.port]]
   name = "credit_out*"
   output_ns = [0.0, 0.75]

   [[timing.port]]
   name = "credit_in*"
   input_ns = [0.0, 0.65]

   [[timing.port]]
   name = "tile_idle"
   output_ns = [0.0, 0.5]

   [[timing.port]]
   name = "rst_n"
   input_ns = [0.0, 0.5]

   [[timing.port]]
   name = "cfg_port_enable*"
   input_ns = [0.0, 0.55]

   [[timing.port]]
   name = "port_id*"
   input_ns = [0.0, 0.5]

   [[timing.port]]
   name = "stat_*"
   output_ns = [0.0, 0.6]

   [[timing.port]]
   name = "s_axis_tready"
   output_ns = [0.0, 0.5]

   [[timing.port]]
   name = "s_axis_*"
   input_ns = [0.0, 0.45]

   [[timing.port]]
   name = "m_axis_*"
   input_ns = [0.0, 0.45]
   output_ns = [0.0, 0.45]

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_L"
   load_ff = 4

Top budgets
~~~~~~~~~~~

The top's ports take the specification's budgets, against the mean clock
arrival at the top's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
     - driver and load
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - ``BUFx4``, 4 fF (the MAC beside the block)
   * - ``s_axil_*``
     - ``axil_clk``
     - 1000 ps
     - 1000 ps
     - ``BUFx4``, 10 fF (a chip wire up to its first repeater)
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 300 ps
     - 300 ps
     - ``BUFx4``, 10 fF
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``clk``
     - 3000 ps
     - 3000 ps
     - ``BUFx4``, 10 fF (30% of the period for the tester)
   * - ``rst_n``, ``axil_rst_n``
     - none
     - at most 1000 ps to the synchronizer
     -
     - ``BUFx4``

The reset pins are asynchronous, so they have no input delay. Each is bounded
by a maximum delay of one core period to its synchronizer's first stage, with
no hold check, so that the pin is sampled on the edge that the reset latency
of the interface counts from.

The enable-register offset also reaches two paths inside the top. A valid
ingress flit at ``s_axis_tvalid`` wakes its tile. That path takes 400 ps
outside, about 90 um of wire, three levels and the 250 ps offset, 820 ps in
all. A flit in the repeaters counts against the idle condition, which takes
about 750 ps from the repeater register. Both fit the cycle, with less margin
than the rest of the top.
