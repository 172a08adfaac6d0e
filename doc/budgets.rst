Partition budgets
=================

The tile and the top are closed apart, so every signal that crosses the
tile's edge gets a budget, the part of the 1000 ps ``clk`` cycle that lies
outside the tile. The tile's constraints give that part as an input or output
delay, and the top has to fit its own wires and logic into the same figure.
Every budget counts from the mean clock arrival at the tile's registers, as
sign-off measures it, so the tile's own clock tree is not part of any budget.

The figures below are estimates made before the first placement. They should
be checked against the placed tile's clock latency and the top's first global
route, and moved where a side turns out to need more.

How a cycle is split
--------------------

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
loses that time. Two boundaries carry such paths: ``tile_idle``, and
``rb_out_valid`` with ``rb_out_dest``, which wake the destination tile's gate
through ``source_flit`` in the top.

Tile budgets
------------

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
-----------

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
