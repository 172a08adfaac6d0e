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
     - about 23,000 placed instances, eight copies
     - ingress pipeline and credit counters, E0 row-bus registers, eight
       crosspoint buffers, output arbiter, egress skid
   * - ``xbar_top``
     - about 11,000 own cells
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
written on the same edge, is retired on that edge by its tag. When it loses,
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

The tile is a rectangle of about 100 x 67 um at 52% starting utilization. It
is drawn with its long spine edge at the south. From south to north it holds
the E0 row-bus input registers and the row-bus, credit and control pins along
the spine edge, then the eight crosspoint buffers as eight columns in source
order, then the arbiter and select band, and the ingress and egress registers
along the north edge with the stream pins. The arbitration loop thus runs
once from the south band to the north band, and the buffer read data meets it
halfway.

The tile routes on M1 to M6. The southern third of the tile, next to the
spine, is the reserved M6 band. It holds no tile wire or strap, and the top
runs row buses over it.

Top
~~~

The die holds two rows of four tiles. The upper row is placed as drawn and
the lower row mirrored about the x axis, so every spine edge faces the spine.
Channels between tiles are at most 12 um wide.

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

Each tile's stream pins sit on the die edge directly outside its north edge.
The clocks, resets and AXI4-Lite pins are on the west edge at the spine, next
to the AXI4-Lite slave, the configuration registers and the counters, which
sit at the west end of the spine. The scan ports are on the east edge at the
spine. The repeater and idle controller of each tile sit in the spine opposite
that tile. ``clk`` runs along the spine on M6 under a double-width,
double-spacing rule to the spine midpoint, and the tree to the eight root
gates and the spine registers is balanced from there.

Row-bus tracks
~~~~~~~~~~~~~~

M6 has a pitch of 0.064 um, so the reserved band of a 67 um tile (22.3 um) has
349 tracks. Each tile row's band carries three sources' row buses, 252 wires
or 72% of its tracks, with drops to all eight tiles. The other two sources'
buses (168 wires), the clock trunk, the 64 credit wires and the configuration
and event wires run east to west in the spine on M4 (pitch 0.048 um) and M6.
That is about 330 wires. At half of the tracks of both layers (36.5 tracks per
um together), they need about 18 um, and the spine is about 25 um tall to
hold its own logic beside them (review finding DR-7). M7 runs north to south
only, so it carries drops and risers and never a trunk (review finding DR-8).

Power grid
----------

Supply enters from a bump array at 50 um pitch over the whole block, VDD and
VSS in a checkerboard. The top grid has M9 straps under each bump column, M8
straps across them, and M7 straps down to the tiles' M6 straps, which are the
tiles' supply pins. The tile grid is M1 and M2 rails with M5 and M6 straps.
The reserved band has no M6 strap, so it is fed by wider, denser M5 straps
from the M6 straps just north of it (review finding DR-9).

Full load draws the most in the E0 band, whose registers clock every cycle,
and in the select band. The crosspoint entries toggle only when written,
behind their clock gates. Idle power is mostly leakage, so SLVT cells go only
on paths that need them.

The IR-drop limit of 3% at 1.25 times full-load power is 2.4% at full-load
power. It is split as 0.6% inside the tile and 1.8% from the bumps to the tile
pins, because the two drops add.

Scan
----

Each tile has four chains of equal length. The top's own flops are cut into 32
equal segments in the spine, and each segment is stitched ahead of one tile
chain, so the block has 32 chains equal to within one flop (review finding
DR-10). A lockup latch sits wherever a chain passes between the ``axil_clk``
and ``clk`` trees. No chain ends on a synchronizer's first stage, and
``scan_en`` has a buffer tree. Chains are stitched by location after the first
global placement.

Derived sizes
-------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - from
   * - crosspoint storage per tile
     - 8 x ``DEPTH`` x 80 bits, 3,840 at depth 6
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
   * - depth margin at depth 6
     - 2 cycles
     - depth less the credit loop
   * - reserved M6 band
     - 22.3 um, 349 tracks, 72% used
     - a third of 67 um at 0.064 um pitch
