First synthesis cell counts
===========================

Both levels were synthesized from the RTL of commit ``3779725``, except
that ``rtl/xbar_egress.sv`` was the version just before it (blob
``3b894438f5``), which lacked the reset mask on ``m_axis_tvalid``, one gate.
Synthesis ran at the SS corner with LVT and RVT cells, registers kept by name
and the functional constraints. The tile is a black box at the top, so the
top's figures are its own cells.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - clock gates
     - inverters
     - buffers
     - other logic
     - total
     - area (um2)
     - estimated slack
     - worst slack, ideal
   * - ``xbar_tile`` (depth 6)
     - 4,740
     - 48
     - 1,356
     - 4
     - 3,457
     - 9,605
     - 1,902
     - +2 ps
     - -14.6 ps
   * - ``xbar_top``
     - 2,004
     - 8
     - 2,162
     - 3
     - 4,587
     - 8,764
     - 1,185
     - +8 ps
     - -10.7 ps

The estimated slack is synthesis's own, with its estimate of wires, clock tree
and port buffers. The ideal slack comes from its timing report, with ideal
clocks and wires by fan-out alone, before any repair. The tile's worst path is
the arbitration loop (``e0_valid[4]`` to ``u_arbiter.order_q[21]``) and the
top's is a counter increment. Every flop is a ``DFFHQNx1`` (one ``DFFHQNx2``
at the top), 97% of the tile's cells are RVT, and no SLVT cell was needed.
Inverters are many because every flop has only an inverted output.

The tile's port paths were also timed in OpenSTA against the partition
budgets, with ideal clocks and pin loads alone. Every group meets its share.
The closest are ``rb_out_dest`` (72 ps of slack), ``credit_in`` (82 ps),
``rb_out_valid`` (110 ps) and ``credit_out`` (110 ps). Hold was not judged,
since no clock tree or hold repair exists yet.

Crosspoint depth
----------------

A copy of the RTL with ``XP_DEPTH`` changed was synthesized at each depth.

.. list-table::
   :header-rows: 1

   * - depth
     - flops
     - clock gates
     - total cells
     - area (um2)
   * - 4
     - 3,556
     - 32
     - 7,861
     - 1,475
   * - 5
     - 4,156
     - 40
     - 8,736
     - 1,691
   * - 6
     - 4,740
     - 48
     - 9,605
     - 1,902
   * - 7
     - 5,324
     - 56
     - 10,506
     - 2,119
   * - 8
     - 5,924
     - 64
     - 11,414
     - 2,335

Each step of depth adds 584 to 600 flops, 8 clock gates and 870 to 910
cells. The layout adds end and tap cells in each of some 248 rows, the clock
tree, buffers on up to 952 ports, and hold and timing repair. We expect that
to add roughly 2,500 to 4,000 instances, which the first placed tile will
count. Even depth 8 then stays well below the planned 23,000
placed instances, because synthesis built the tile's logic from about 4,900
cells where the plan had assumed 17,600. Depth 8 comes nearest, and the
planned size and the tile's 3,500 um2 of cells should be revised from the
first placed tile.
