Integration notes
=================

These are the conditions that the chip around Gyulani-XBAR must meet for the
block to work as its interface document says. Chip integration checks each of
them.

Clocks
------

``axil_clk`` must be ``clk`` divided by two, with every rising edge of
``axil_clk`` at a rising edge of ``clk``. The two clocks reach the block on
separate pins, and the block's own trees are balanced only from those pins
inward. The arrival of the two clocks at the block's pins may differ by at
most 25 ps, in either direction, at every corner and with on-chip variation
included.

The block's timing carries this skew on every path between the two clocks, on
top of the normal uncertainty: 55 ps of setup uncertainty and 33 ps of hold
uncertainty from ``clk`` to ``axil_clk`` and from ``axil_clk`` to ``clk``.
Without it, a configuration path closed at zero slack could miss hold by the
full skew, and neither block timing nor simulation would show it, because
both assume aligned pins. Chip timing must therefore check the pin-to-pin
skew against 25 ps.

Both clocks must run while either reset is low, because the resets act
synchronously.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. A reset
pulse must be low for at least four edges of its own clock.

The MACs on both sides of every stream port must be reset together with
``rst_n`` and must abandon any frame that is open when the reset starts. After
the reset they start at a frame boundary. The block drops every flit inside
it and restarts its ingress ports at a packet boundary, and an egress packet
that was open ends without ``tlast``. A MAC that kept sending the rest of an
open frame after the reset would have that rest taken as a new packet, which
could join another fragment into one apparently valid frame at the receiver.

The AXI4-Lite manager must be reset with ``axil_rst_n``, since a request in
flight at the reset may get no response.

Stream ports
------------

The stream ports are timed for the MAC beside the block: 400 ps of outside
delay on every input and output, against ``clk``. The AXI4-Lite ports are
timed for management logic across the die: 1.0 ns against ``axil_clk``.

Test
----

In shift mode ``scan_en`` is 1 and both clock pins carry the same 10 ns shift
clock. ``scan_en`` must be 0 in functional operation.

Supply
------

The block takes VDD and VSS from a bump array at 50 um pitch over its whole
area, on its M9 straps.
