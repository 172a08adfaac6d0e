Tile clock tree, routing and first sign-off
===========================================

The placed tile of run 004a went through the new stages: clock tree with
repair at SS and FF, global and detailed routing, fillers and the final
files, and an ECO stage on the extracted wires. Every stage loads the SS
and FF libraries together, so setup is repaired at SS and hold at FF in
one session.

The first clock tree (006a) asked for leaf clusters of 20 sinks within
12 um. It built 1,951 buffers for 5,924 sinks, most of them driving two to
four flops, with 34 mm of clock wire and 212 to 226 ps of latency. The
cause is the placement of the crosspoint entries. The 73 flops behind each
entry clock gate are spread over about 70 x 40 um, because the egress
select takes one bit of every entry together::

    g_xp[0].u_xpbuf.u_mem.g_entry[0].u_gate.u_icg loads 73 x 7.1-71.3 y 2.8-42.0

So each of the 64 gated subtrees covers most of the tile, and a 12 um
cluster holds only a few of its flops. Hold repair then found 4,609
endpoints below its 15 ps margin and stopped at its limit of 3,160 buffers
(+7.4% area). Almost all were scan links (``QN`` to the next ``SI``)
between flops of different gated subtrees, where the 5% derates on
about 220 ps of unshared tree cost about 20 ps::

    g_xp[5].u_xpbuf.u_mem.g_entry[3].stored[17]$_DFF_P_/SI   hold, after repair   +11.7 ps

For 006b the leaves take 24 sinks within 40 um, the slew aim is 50 ps at
SS (sign-off allows 60 ps at TT), the hold margin is 10 ps, and hold
repair alone may use the kit's HB delay cells, which the platform bars
for everything else. The tree came out at 616 buffers, 189 to 205 ps of
latency and 16 ps of skew, and hold needed 1,418 cells.

Global routing left 12 gcell edges over the adjusted capacity, all with
free tracks, and detailed routing ended with no violation after five
iterations. The ECO stage found 133 hold endpoints under the margin on
extracted wires and added 453 cells, then routed the 946 touched nets
again with no violation.

.. list-table:: Tile, SS setup and FF hold from the flow's own timing
   :header-rows: 1

   * - run
     - stage
     - WNS
     - worst hold
     - clock buffers
     - hold cells
     - DRC
     - cells
     - area
   * - 006a
     - clock tree
     - +3.7 ps
     - +11.7 ps (margin 15)
     - 1,951
     - 3,160 (limit)
     - 
     - 
     - 63.2%
   * - 006b
     - clock tree
     - +33.5 ps
     - +9.9 ps
     - 616
     - 1,418
     - 
     - 
     - 
   * - 006b
     - routed
     - +35.5 ps
     - +5.5 ps
     - 
     - 
     - 0
     - 15,974
     - 3,135 um2
   * - 006b
     - ECO
     - +35.5 ps
     - +10.0 ps
     - 
     - 453 more
     - 0
     - 16,427
     - 3,161 um2

The whole sign-off of 006b failed on two items, neither of them the
layout's:

- ``structure``: 56 unread inputs, ``rb_in_flit`` bits 73 to 79 of each
  source. They are the sequence tag, which the tile reads only in the
  retire assertion of the crosspoint buffer, so synthesis keeps no logic
  for it. They are listed under ``[[allow]]`` with that reason.
- ``record``: no row for the tile in ``runs/signoff.csv``. The second run
  was made with ``--record``.

The second whole run passed every check (``SIGNOFF PASS``, 26 passed),
with these figures::

    setup_slack_ns=0.043302 hold_slack_ns=0.008291 clock_skew_ns=0.016 port_skew_ns=0.0084
    clock_slew_ps=33.4 ir_drop_pct=0.528 router_violations=0 drc_violations=0 power_mw=3.41

IR drop reads 0.53% against the tile's limit of 0.6%, fed over its M6
pins as ideal supplies. DRC ran on 36 of the die's 70 windows, as the
command does by default, and its 19,939 markers of stock rule classes are
not judged.

The GDS merge then lost its timestamps, so that the same layout always
gives the same file, which the top's ``levels`` check compares. The tile
was laid out again with it; its DEF came out byte for byte the same, and a
third whole run on the new GDS passed again, the record check included
(``SIGNOFF PASS``, 27 passed, same figures).
