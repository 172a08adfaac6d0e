Gyulani-XBAR interface
======================

Gyulani-XBAR connects eight AXI4-Stream ingress ports to eight AXI4-Stream
egress ports. Every port carries one 64-bit flit per ``clk`` cycle. A packet is
a run of flits that ends with ``tlast``, and it leaves on the egress port named
by ``tdest`` on its first flit. Management is through one AXI4-Lite slave on
``axil_clk``. This document gives what is seen at the ports and registers of
``xbar_top``, and of ``xbar_tile`` at its partition boundary. The
micro-architecture behind it is in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - used by
   * - ``clk``
     - 1.000 ns
     - 10.000 ns
     - streams, tiles, counters, clock gating
   * - ``axil_clk``
     - 2.000 ns
     - 10.000 ns
     - AXI4-Lite slave and configuration registers

``axil_clk`` is ``clk`` divided by two outside the block. Every rising edge of
``axil_clk`` coincides with a rising edge of ``clk``. All ports are sampled and
driven on rising edges. Cycle counts below are ``clk`` edges unless they name
``axil_clk``.

Top-level ports
---------------

Stream ports are packed arrays with one row per port, so that
``s_axis_tdata[p]`` is the 64-bit data of ingress port ``p``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized inside
   * - ``axil_rst_n``
     - in
     - 1
     - asynchronous
     - AXI4-Lite reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - in
     - [7:0][63:0]
     - ``clk``
     - ingress data
   * - ``s_axis_tkeep``
     - in
     - [7:0][7:0]
     - ``clk``
     - ingress byte qualifiers, carried unchanged
   * - ``s_axis_tlast``
     - in
     - [7:0]
     - ``clk``
     - last flit of a packet
   * - ``s_axis_tdest``
     - in
     - [7:0][2:0]
     - ``clk``
     - egress port, read on the first flit of a packet only
   * - ``s_axis_tvalid``
     - in
     - [7:0]
     - ``clk``
     - ingress flit valid
   * - ``s_axis_tready``
     - out
     - [7:0]
     - ``clk``
     - ingress ready, from a register
   * - ``m_axis_tdata``
     - out
     - [7:0][63:0]
     - ``clk``
     - egress data
   * - ``m_axis_tkeep``
     - out
     - [7:0][7:0]
     - ``clk``
     - egress byte qualifiers
   * - ``m_axis_tlast``
     - out
     - [7:0]
     - ``clk``
     - last flit of a packet
   * - ``m_axis_tvalid``
     - out
     - [7:0]
     - ``clk``
     - egress flit valid, from a register, low in reset
   * - ``m_axis_tready``
     - in
     - [7:0]
     - ``clk``
     - egress ready
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12 each
     - ``axil_clk``
     - byte address; bits [1:0] are ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - in
     - 1 each
     - ``axil_clk``
     - request valid
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1 each
     - ``axil_clk``
     - request ready, from registers
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``axil_clk``
     - write data and byte strobes
   * - ``s_axil_bresp``, ``s_axil_bvalid``
     - out
     - 2, 1
     - ``axil_clk``
     - write response
   * - ``s_axil_bready``
     - in
     - 1
     - ``axil_clk``
     - write response ready
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``
     - out
     - 32, 2, 1
     - ``axil_clk``
     - read data and response
   * - ``s_axil_rready``
     - in
     - 1
     - ``axil_clk``
     - read data ready
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - chain outputs, driven low until the chains are stitched

The AXI4-Lite port has no PROT signals. Responses are OKAY (``2'b00``) or
SLVERR (``2'b10``).

Streams
-------

Ingress
~~~~~~~

A flit is accepted on ingress port ``p`` at a rising edge of ``clk`` where
``s_axis_tvalid[p]`` and ``s_axis_tready[p]`` are both high. The first flit of
a packet is the first flit accepted after reset, or the first after a flit with
``tlast``. Its ``tdest`` selects the egress port for the whole packet, and the
``tdest`` of every later flit of the same packet is ignored, even if it
changes.

``s_axis_tready`` is low while the port's logic is in reset, while the port's
tile is clock-gated (see below) and while the ingress skid is full. With the
destination free, an ingress port accepts one flit in every cycle.

When the destination's egress is held off (``m_axis_tready`` low) and no other
source sends to it, the port accepts exactly D + 6 flits, of one packet or
several, before ``s_axis_tready`` stays low, at crosspoint depth D: two in the
destination's egress skid, D in its crosspoint buffer, and one each in I2, I1,
I0 and the ingress skid. The count is the same whatever gaps the MAC leaves
between the flits.

A packet may be sent to its own port, in which case it leaves on the egress
port with the same number, like any other packet.

A packet whose destination port is disabled in ``PORT_ENABLE`` is accepted
flit by flit at the normal rate and dropped whole. Its flits wait only behind
flits ahead of them in the ingress, never for I2 or a credit. Each of its
flits adds one to the ``DROPS`` counter of the ingress port. The enable is
read once, for the first flit, so a packet is either delivered whole or
dropped whole.

Egress
~~~~~~

A flit leaves egress port ``q`` at a rising edge where ``m_axis_tvalid[q]``
and ``m_axis_tready[q]`` are both high. ``m_axis_tvalid`` and the data stay
unchanged while ``m_axis_tready`` is low. Flits of different packets never
interleave on one egress port: once the first flit of a packet has left,
every flit that leaves on that port belongs to the same packet until its
``tlast``. ``tdata``, ``tkeep`` and ``tlast`` leave exactly as they entered.
Nothing of the internal tag or destination is visible.

Ordering and loss
~~~~~~~~~~~~~~~~~

Flits from one ingress port to one egress port leave in the order they were
accepted, with none lost or repeated, except for packets dropped because their
destination is disabled and for transfers cut by a reset (see Resets). There
is no order between flits of different ingress ports.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A flit that is accepted at edge ``n`` on an ingress port, and meets an idle
egress port with all of that port's crosspoint buffers empty and
``m_axis_tready`` high, leaves at edge ``n + 6``. The same holds for every
later flit of a packet whose first flit cut through, as long as the egress port
stays ready. The bypass latency is therefore 6 cycles, against a limit of 7.

Every ingress port sustains one flit per cycle to any egress port that is
ready in every cycle and not shared with another ingress port. With every
input sending to a distinct output, the block carries 8 x 64 bits per cycle,
512 Gb/s at 1 GHz.

An ingress port that sends to a busy egress port fills its crosspoint buffer
there. Once that buffer is full (``DEPTH`` flits, plus the flits in flight),
the ingress port stops accepting, and its traffic to other egress ports waits
behind it. No input blocks another input's traffic to a different output
unless its own buffer at the busy output is full.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two first flits for one idle egress port in the same cycle
     - one cuts through, chosen round-robin; the other waits in its buffer and
       leaves after the first packet's ``tlast``
   * - a first flit for an egress port whose buffers hold flits
     - it does not cut through; the buffered packets go first, round-robin
       over the sources with a non-empty buffer, one whole packet at a time
   * - a flit arriving for a source whose packet holds the egress port
     - it leaves by bypass if that source's buffer is empty, otherwise from the
       buffer behind the older flits of that source
   * - round-robin order
     - after a packet from source ``s`` ends, the search for the next packet
       starts at source ``s + 1`` (modulo 8); after a core reset it starts at
       source 0
   * - ``m_axis_tready`` low in mid-packet
     - the egress holds its flit; later flits of the held packet wait in the
       crosspoint buffer and leave from there, still before any other packet
   * - a configuration write in mid-packet
     - packets already started keep their destination and enable; see
       ``PORT_ENABLE`` for when the new value applies
   * - an AXI4-Lite write and read of one register accepted at the same
       ``axil_clk`` edge
     - the read returns the value from before the write
   * - a counter read as it increments
     - the read returns the counter's value as it stood just before the
       ``axil_clk`` edge that loads ``s_axil_rdata``; an increment on that same
       edge shows in the next read
   * - ``tdest`` changing inside a packet
     - ignored; the packet goes where its first flit's ``tdest`` said

Clock gating
------------

Each tile's clock is stopped by a root clock gate in the top after the tile has
been idle for ``IDLE_THRESHOLD`` consecutive cycles, when ``GATE_CTRL.enable``
is 1. A tile is idle when no flit is valid at its ingress port, none of its
pipeline registers, crosspoint buffers or egress registers holds a flit, all
of its credits are home, no credit or counter event is on its way out, and no
flit for it is at any source's I2 register, in the repeaters or in its own E0
registers. The idle count runs whatever ``GATE_CTRL.enable`` is.

While a tile is gated its ``s_axis_tready`` is low and ``GATE_STATUS`` shows
a 1 for it. A flit offered on its ingress port, or a flit for it at any
source's I2 register, opens the gate at the next edge, and a wake wins over a
sleep in the same cycle. A flit offered at an idle, gated port is accepted two
edges after ``s_axis_tvalid`` rises. Gating adds no latency to a flit that is
accepted and no loss anywhere.

Registers
---------

All registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes. ``wstrb`` applies per byte to every writable register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5842_DD08``
     - [31:16] ``0x5842``, [15:8] crosspoint depth, [7:0] number of ports (8)
   * - ``0x004``
     - ``PORT_ENABLE``
     - RW
     - ``0x0000_00FF``
     - [7:0] egress port ``q`` enabled
   * - ``0x008``
     - ``GATE_CTRL``
     - RW
     - ``0x0000_0001``
     - [0] clock gating enabled
   * - ``0x00C``
     - ``IDLE_THRESHOLD``
     - RW
     - ``0x0000_0010``
     - [15:0] idle cycles before a tile's clock stops; a value below 4
       after the byte strobes apply is stored as 4
   * - ``0x010``
     - ``GATE_STATUS``
     - RO
     - ``0x0000_0000``
     - [7:0] tile ``t`` clock stopped
   * - ``0x100 + 16*p``
     - ``FLITS_OUT[p]``
     - RO
     - 0
     - flits sent on egress port ``p``
   * - ``0x104 + 16*p``
     - ``PACKETS_OUT[p]``
     - RO
     - 0
     - flits with ``tlast`` sent on egress port ``p``
   * - ``0x108 + 16*p``
     - ``BYPASS[p]``
     - RO
     - 0
     - flits that enter the egress register of port ``p`` by bypass, later
       flits of a packet that started from its buffer included
   * - ``0x10C + 16*p``
     - ``DROPS[p]``
     - RO
     - 0
     - flits accepted on ingress port ``p`` and dropped because their
       destination was disabled

``DD`` in the ``ID`` reset value is the crosspoint depth in hex. The counters
are 32 bits, wrap at 2\ :sup:`32`, and are cleared only by the core reset.
A counter counts its event a few cycles after the handshake that makes it:
a read returns every event that happened at least four ``clk`` cycles before
the edge that loads its data, and none after that edge. The ``BYPASS`` event
is the flit entering the egress register by bypass, one edge before it
can leave. The ``DROPS`` event is the dropped flit leaving I1, two edges after
its handshake when no flit waits ahead of it.
A write to a read-only register or to an unmapped address changes nothing and
returns SLVERR. A read of an unmapped address returns 0 with SLVERR. Every
other access returns OKAY.

A write to ``PORT_ENABLE`` applies to every packet whose first flit is accepted
four or more ``clk`` cycles after ``s_axil_bvalid`` rises for that write.
Packets whose first flit is accepted earlier may see either value. Writes to
``GATE_CTRL`` and ``IDLE_THRESHOLD`` apply within four ``clk`` cycles of
``s_axil_bvalid``, and an idle count in progress continues against the new
threshold.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. A write needs its address
and its data: ``s_axil_awready`` and ``s_axil_wready`` rise together for one
cycle, in the cycle after both ``s_axil_awvalid`` and ``s_axil_wvalid`` are
seen high, and neither is taken alone. ``s_axil_arready`` likewise rises for
one cycle in the cycle after ``s_axil_arvalid`` is seen high.

The register changes on the edge that accepts the write, and
``s_axil_bvalid`` is high from that edge until ``s_axil_bready`` takes it. No
new write is accepted while a response waits. ``s_axil_rvalid`` rises on the
edge that accepts the read, with the data as it stood just before that edge,
and stays until ``s_axil_rready`` takes it. No new read is accepted while read
data waits. A write and a read may be accepted on the same edge.

Resets
------

Each reset is active low at its pin, asynchronous to the clocks, and passes a
two-stage synchronizer before it acts. Both clocks must run while a reset is
low. Edges are counted on the reset's own clock from ``X0``, the first edge
that samples the pin low, and from ``Y0``, the first edge that samples it high
again.

.. list-table::
   :header-rows: 1

   * - reset
     - takes effect
     - ends
     - what it clears
   * - ``rst_n``
     - no stream transfer completes, at ingress or egress, from edge
       ``X0 + 4``; the tiles' state clears at ``X0 + 4``; counters read 0
       from ``X0 + 3``
     - ``s_axis_tready`` rises after edge ``Y0 + 4``, so the first transfer can
       complete at ``Y0 + 5``
     - tiles, repeaters, counters, idle controllers; the clock gates are held
       open from ``X0 + 2`` until the reset ends
   * - ``axil_rst_n``
     - (``axil_clk`` edges) no AXI4-Lite request is accepted from ``X0 + 3``;
       the registers take their reset values at ``X0 + 3``
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low
       through edge ``Y0 + 3``, and a request held valid across the reset is
       accepted at ``Y0 + 4``
     - AXI4-Lite slave and configuration registers

Core reset alone (``rst_n``):

- Stream transfers accepted at or before ``X0 + 3`` may leave whole, in part
  or not at all. Flits already in the block are dropped at ``X0 + 4``, and an
  egress packet that was open ends without ``tlast``. After the reset every
  egress port starts at a packet boundary.
- The ingress ports start at a packet boundary after the reset, so the first
  flit accepted after it is taken as the first flit of a packet. The MACs on
  both sides must therefore be reset with ``rst_n`` and must abandon open
  frames (see the integration notes).
- The AXI4-Lite slave keeps working. A read of a counter during the reset
  returns 0 with OKAY. The configuration registers keep their values.
- From ``X0 + 2`` the clock gates are open and ``GATE_STATUS`` reads 0. After
  the reset a tile's idle count starts no earlier than ``Y0 + 3``, and its
  gate can close only once the tile has been idle for ``IDLE_THRESHOLD``
  cycles.
- A read whose data is loaded at or after edge ``X0 + 3`` returns 0 for every
  counter.

AXI4-Lite reset alone (``axil_rst_n``):

- A request accepted at or before ``X0 + 2`` (``axil_clk``) may get no
  response. ``s_axil_bvalid`` and ``s_axil_rvalid`` are low after edge
  ``X0 + 3``.
- The configuration registers return to their reset values at ``X0 + 3``, and
  the core takes them as after any write. Streams keep flowing, and the
  counters keep counting.

Scan
----

In ``shift`` mode ``scan_en`` is 1, both clock ports carry the same 10 ns
clock, and every clock gate is open. Data shifts in at ``scan_in[k]`` and out
at ``scan_out[k]`` on every rising edge, through chain ``k``. The 32 chains
are equal in length to within one flop. In ``func`` mode ``scan_en`` must be
0.

Tile partition ports
--------------------

``xbar_tile`` is hardened once and placed eight times. The top ties
``port_id`` to the tile's number. The row-bus flit is
``{tag[6:0], last, keep[7:0], data[63:0]}``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the tile's gated clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine stage, active low
   * - ``port_id``
     - in
     - 3
     - the tile's port number
   * - ``cfg_port_enable``
     - in
     - 8
     - ``PORT_ENABLE`` in the ``clk`` domain
   * - ``s_axis_*``
     - in, out
     - as one row of the top's ports
     - ingress stream; ``s_axis_tready`` is the tile's registered ready,
       low in reset
   * - ``m_axis_*``
     - out, in
     - as one row of the top's ports
     - egress stream
   * - ``rb_out_valid``, ``rb_out_dest``, ``rb_out_flit``
     - out
     - 1, 3, 80
     - this source's row bus from its I2 register; valid only with a credit
   * - ``rb_in_valid``, ``rb_in_dest``, ``rb_in_flit``
     - in
     - [7:0], [7:0][2:0], [7:0][79:0]
     - every source's row bus after the repeaters
   * - ``credit_out``
     - out
     - [7:0]
     - bit ``s``: one entry of this tile's buffer for source ``s`` was freed,
       from a register
   * - ``credit_in``
     - in
     - [7:0]
     - bit ``d``: one credit returned by tile ``d``
   * - ``stat_flit_out``, ``stat_pkt_out``, ``stat_bypass``, ``stat_drop``
     - out
     - 1 each
     - counter events, one-cycle pulses from registers
   * - ``tile_idle``
     - out
     - 1
     - the tile's part of the idle condition, including its E0 registers
       without a register stage
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - the tile's four chains
