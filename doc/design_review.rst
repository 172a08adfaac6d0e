Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was shown with
a concrete failing case, and the plan was fixed before the RTL was written.
Findings DR-12 and DR-13 come from a second reading of the plan. The last
column names the test or run that covers each finding, and whether it passes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - blocker
     - The grant was held on a request line for a whole packet. A flit that
       fell back to its buffer after one cycle of egress backpressure raised
       only its buffered request, which was never granted, and every source
       with traffic for that port stopped.
     - The output is held for the winning source, served by bypass when its
       buffer is empty and from the buffer otherwise, until ``tlast``.
       Round-robin chooses only at packet start.
     - bench run ``backpressure``; pipeline protocol model; both pass
   * - DR-2
     - serious
     - A six-cycle credit loop gave 42.7 Gb/s a port at depth 4 and no margin
       at depth 6, outside the accepted depth range.
     - Credit check and counters at I2 on the spine edge, ``credit_out``
       loaded on the retire or read edge, no register in the top: a
       four-edge loop.
     - bench run ``permutation`` (512 Gb/s); the same run at depth 4 in
       CI (512 Gb/s); both pass
   * - DR-3
     - serious
     - With one egress register, ``m_axis_tready`` arriving 400 ps into the
       cycle fell inside the one-cycle arbitration loop.
     - Two-entry egress skid; the arbiter sees a registered room flag.
     - tile sign-off timing (all paths met, +41.9 ps worst, run 007); bench
       runs ``backpressure`` and ``latency``; all pass
   * - DR-4
     - serious
     - The idle detector ignored the I2 registers, so a flit at a source's I2
       could reach a gated destination's E0 on a suppressed edge and be lost
       with its credit.
     - A flit for the tile at any source's I2, in the repeaters or in its E0
       keeps it awake; a wake wins over a sleep.
     - bench run ``gating`` (sweeps the gap between flits so that one reaches
       I2 as the count completes); passes
   * - DR-5
     - serious
     - A registered idle status read idle for one cycle after a wake, the
       gate closed for one edge, and a flit was taken twice.
     - The tile reports its E0 content without a register, and the idle
       threshold has a hardware minimum of four cycles.
     - bench run ``gating``, with duplicate and loss checks; passes
   * - DR-6
     - serious
     - Ready outputs came from registers that reset a few edges after the
       reset pin, so transfers completed while the logic behind them was in
       reset.
     - Each ready is its register ANDed with the inverse of the local reset
       stage, and the interface document states every latency.
     - bench runs ``reset_core`` and ``reset_axil``; both pass
   * - DR-7
     - blocker
     - The reserved M6 band had room for only 13 tracks besides one row's
       trunk, too few for any supply strap.
     - The band holds no tile wire or strap and carries three sources per
       row (72% of its tracks); the rest runs in a taller spine.
     - floorplan check of the band blockage and the spine height (passes);
       top global route with the row buses steered into the bands by plan,
       no overflowed gcell after repair, and a clean detailed route (run
       030); the bands carry six sources' trunks, and in the detailed route
       all but 6 to 13% of their wires run over their own band (run records
       "Row buses in the reserved bands", "Row-bus guides drawn from the
       plan" and "Line-rate full load")
   * - DR-8
     - serious
     - The clock trunk and east-west credit wires were planned on M7, which
       is vertical in ASAP7.
     - Clock trunk on M6 in the spine under a non-default rule, credits on
       M4 and M6, M7 for drops, risers, taps and straps only.
     - floorplan check of layers, and the top sign-off's routing items
       ``top_layer`` (no net above M7) and ``top_supply_layer`` (run 011);
       both pass
   * - DR-9
     - serious
     - The E0 band, which clocks every cycle, had the sparsest grid.
     - Wider, denser M5 straps feed the band from the M6 straps north of it.
     - tile sign-off IR drop at full load, 0.40% against 0.6%, and the own
       map, 0.437% on VDD and 0.436% on VSS at the line-rate full load (run
       030); both pass
   * - DR-10
     - minor
     - Top chains could not match the tile chains in length.
     - The top's flops form 32 equal segments, each stitched ahead of one
       tile chain.
     - scan shift simulation through every chain: 32 chains of 1,547 or
       1,548 flops on the routed top (run 011); passes
   * - DR-11
     - minor
     - The plan claimed that no input blocks another input's traffic to a
       different output, which a long frame at a busy output disproves.
     - The claim is replaced by the real bound: an input is held up once its
       buffer at the busy output is full.
     - bench run ``contention`` (``hold_bound``); passes
   * - DR-12
     - serious
     - The two clock pins come from the chip's clock generator on separate
       paths. With 40 ps between them, a ``clk`` to ``axil_clk`` path closed
       at zero hold slack misses hold by 32 ps, and block timing, flat timing
       and simulation all pass.
     - A pin-to-pin skew of at most 25 ps is an integration requirement, and
       the block's constraints add it to the uncertainty between the two
       clocks in both directions (55 ps setup, 33 ps hold).
     - constraints of both levels (early sign-off in CI passes); integration
       notes
   * - DR-13
     - serious
     - A core reset in mid-packet lost some flits of a packet; a MAC that was
       not reset went on sending the rest, which the ingress took as a new
       packet, so the receiver saw two fragments as one frame.
     - The MACs on both stream sides must be reset with ``rst_n`` and abandon
       open frames; the ingress restarts at a packet boundary. This is stated
       in the specification and the integration notes.
     - bench run ``reset_core``, with packets open at ingress and egress;
       passes
