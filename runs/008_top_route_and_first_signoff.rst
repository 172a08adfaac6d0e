Top clock tree, routing and first whole sign-off
================================================

The placed top of run 005b went through its back-end stages with the
tiles of run 007 as blocks, timed at SS and FF by their own Liberty views.
The clock tree stage draws the ``clk`` trunk on M6 from the west port to
the spine's midpoint at double spacing, builds the tree below the midpoint
against the tiles' own latency, moves each root gate's enable register
onto its gate's clock, and delays ``axil_clk`` at its port by 16 buffers
until it reaches its registers 5 ps ahead of ``clk``. The tree reported
243 to 454 ps of latency, the spread coming from the early enable
registers and the tiles' pins.

Global routing left 1,294 gcell edges over the adjusted capacity, all with
free tracks. Setup on the global routes was -75.7 ps and repair on them
brought it to -32.5 ps. Detailed routing ended clean, and on extracted
wires setup came back to +23.8 ps. The ECO stage then added hold cells on
905 nets and routed them again with no violation.

.. list-table:: Top, flow's own timing, SS setup and FF hold
   :header-rows: 1

   * - stage
     - WNS
     - worst hold
     - DRC
   * - clock tree
     - +57.7 ps
     - +10.1 ps
     -
   * - global route
     - -75.7 ps
     - +3.2 ps
     -
   * - global route, repaired
     - -32.5 ps
     - +10.3 ps
     -
   * - detailed route, extracted
     - +23.8 ps
     - +9.7 ps
     - 0
   * - ECO
     - +22.9 ps
     - +13.8 ps
     - 0

The whole sign-off of this top passed lock, size, design, grid,
parasitics, electrical, slack (36 items, both modes, SS, TT and FF),
corners, equiv, macros, bench, rtl, coverage, exceptions, constrained,
sdc, power and lvs. The ``scan_en`` leaves that had broken the slew limit
in the earlier attempt now pass, since the clock tree stage frees the
``scan_en`` tree for repair, and the tiles' scan inputs, which a top
segment drives in layout, are held at 0 in the functional comparison.
It failed on five checks:

- ``structure``: two lockup latches, the constant low bits of
  ``s_axil_bresp`` and ``s_axil_rresp``, and 22 unread AXI4-Lite inputs
  (the low address bits, write data 31 to 16 and strobes 3 and 2). All are
  as designed, and each now stands under ``[[allow]]`` with its reason.
- ``crossings``: ``u_axil_rst_sync.stage1`` was the last ``axil_clk`` flop
  of chain 16, so it fed the lockup latch's data pin as well as its second
  stage. The stitch now moves a first stage away from the end of each part
  of a segment. The shift-mode entry for the resets matched nothing,
  because shift is not searched, and was removed.
- ``gatesim``: every run stopped in the first edges on an assertion in a
  tile (``xbar_egress.sv:112``, ``xbar_ingress.sv:220``). The netlist
  simulation starts every flop at random or at one, and the tiles, which
  run as RTL there, see that state before the reset has reached them. The
  testbench now turns the design's assertions on when both resets are
  released, after 16 edges of reset. A planted failing assertion still
  fired after the reset in the Verilator build.
- ``clocks``: the eight enable registers of the root gates are port
  registers, through the wake input from ``s_axis_tvalid``, and stand
  249 ps ahead of the mean at SS. They are early by design and are listed
  under ``[[timing.offset]]``. Four of them also had 63 ps of clock slew
  at TT against 60, because placement had left them near the spine's
  middle, up to 140 um from their gates. The clock tree stage now moves
  each one next to its gate.
- ``ir``: VDD dropped 2.14% against the top's 1.8%, worst at tile 1's
  pins. The project's own map read 1.87% on VDD and 1.62% on VSS, with
  the drop spread evenly over the spine and both tile rows, which points
  at the way from the bump columns along M8. With the grid rebuilt on this
  routed top and estimated wires, M8 at 12.5 um pitch read 1.45% and at
  6.25 um 1.03%, while two M9 pairs under each bump column read 1.82%.
  M8 carries power only, so its pitch is now 6.25 um.

The run was stopped during DRC, after the changes above had been decided,
so DRC, placement, routing, mutants, levels and record were not read
from it.
