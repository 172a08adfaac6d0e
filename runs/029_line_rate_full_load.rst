Line-rate full load
===================

Full load is all eight inputs at line rate, with many-to-one bursts so that
every crosspoint writes. The testbench's ``workload`` run, which the power
check, the IR maps and the sign-off's power took as full load, did not carry
line rate. Its many-to-one phases sent 60% of the packets to one output, whose
buffers filled, and each source whose buffer there was full stopped until it
drained. With a check of each input's accepted flits over its 3,000-edge
window (commit ``e68e5dd``), the run failed at seed 1:

.. code-block:: text

   FIGURE accepted_flits_port0 2127 of 3000
   FIGURE accepted_flits_port7 1399 of 3000
   FIGURE throughput_gbps 333.4
   edge 3196: ingress 0 took 2127 flits in the 3000-edge window, below line rate

The new traffic
---------------

The run now sends slots of 8 x B edges, with B from 2 to 4 and the same for
every source, so the slots stay aligned. In each slot every source sends one
B-flit packet to each output: first to the slot's hot output, an
eight-to-one burst of 8 x B flits, then to the others in a rotation that is
a permutation at every step. Every output then gets exactly one slot's worth
of flits, and about B flits stay queued at each output between slots. A
first version that sent the rest of the slot in a random order stalled
sources for 1 to 7 edges in a window at B up to 4, because random meetings
leave an output idle, and the queue that this adds never drains while every
input runs at line rate. With the rotation, 60 seeds ran without a stalled
edge at B up to 4. With B up to 5 the hot output's burst outlasts the
credits, and 20 seeds stalled an input on 5,316 edges in all. The run passes at 512.0 Gb/s (commit
``a1995c9``), also in the four-state simulator, and fails unless every
source sends to every output inside the window.

Power (commit ``a8ae5a0``) now also measures the ``permutation`` run, the
other run with every input at line rate, and takes as full load whichever of
the two draws more. On the release 1.2.3 layout (trial 029a):

.. list-table:: Block power at TT on the release 1.2.3 layout, mW
   :header-rows: 1

   * - run
     - tiles
     - top
     - block
     - of full load
   * - ``workload``, old traffic (run 028)
     - 31.75
     - 8.52
     - 40.26
     -
   * - ``workload``, line rate
     - 42.39
     - 11.82
     - 54.20
     - 100%
   * - ``permutation``
     - 37.86
     - 10.51
     - 48.37
     - 89.2%
   * - ``partial``
     - 7.88
     - 3.71
     - 11.58
     - 21.4%
   * - ``idle``
     - 0.10
     - 2.77
     - 2.88
     - 5.3%

The line-rate run draws 35% more than the old one and 12% more than
``permutation``, whose flits mostly cut through, while here most flits wait
in a buffer and are read from it. At 1.25 times this load the release layout
missed the IR target:

.. code-block:: text

   ir xbar_tile VDD FAIL: 0.648% (4.53 mV) at full load, 0.809% at 1.25 times, limits 0.6% and 0.75% of 0.7 V
   ir xbar_top VDD FAIL: 2.372% (16.60 mV) at full load, 2.965% at 1.25 times, limits 1.8% and 2.25% of 0.7 V
   ir both levels VDD FAIL: 0.809% + 2.965% = 3.774% at 1.25 times full load, limit 3.00%
   ir both levels VSS FAIL: 0.799% + 2.441% = 3.240% at 1.25 times full load, limit 3.00%

Where the drop lay
------------------

The tile's drop rises smoothly down the reserved band, from about 0.05% at
its M6 straps to 0.65% at the spine edge, 19.5 um south, so it lies along the
band's M5 straps. The top's worst spots were the spine's rows next to tiles 1,
2, 5 and 6. The drivers of the tiles' inputs sit there, and in the densest
25 um of the spine those rows draw 4.6 uA per um2 against 3.3 in the rows
between. The edge strips, which keep a stack on every rail, dropped at most
1.16%. Near the worst spot, cells under an M7 strap dropped 1.77% and cells
halfway between two straps of the net 2.37%.

Trials of the top grid (029b to 029l) were spliced into the release layout:
the special nets of a new grid stage replaced those of the final DEF, and the
IR check ran on the release layout's cells, activity and parasitics. The
splicing scripts and the trials' builds were not committed, and they were
lost with the build machine, so these figures cannot be rebuilt from the
tree; each trial's grid is described in the table below. The
trials of the flow (029m to 029q) ran the top from its floorplan with the
new tile, and trial 029q with the release grid.

.. list-table:: Top grid trials, worst drop at full load
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
     - layout flow
   * - release 1.2.3
     - as released
     - 2.372%
     - 1.953%
     -
   * - 029b
     - a stack on every spine rail
     - 1.876%
     - 1.578%
     -
   * - 029c
     - spine stacks every 2.7 um
     - 1.976%
     - 1.656%
     -
   * - 029d
     - a second M7 pair over the spine, halfway between the grid's
     - 1.373%
     - 1.307%
     - 029m: overflow of 2,084 tracks at the first route, all M6 in the spine,
       setup -110 ps at global route, and a detailed route that stalled
   * - 029e, 029f
     - M7 of 0.288 um every 5.4 um, spine stacks every 10.8 or 5.4 um
     - 2.104%, 1.523%
     - 1.786%, 1.424%
     -
   * - 029g
     - M9 every 12.5 um
     - 2.346%
     - 1.921%
     -
   * - 029h
     - 029g and M8 at 2.0 um every 6.0 um
     - 2.268%
     - 1.743%
     -
   * - 029i
     - 029h, short M7 straps halfway over the 2.7 um next to the tiles, and
       stacks on every rail there
     - 1.251%
     - 1.113%
     - 029n: setup -112.6 ps at global route, and a detailed route that
       stalled
   * - 029j
     - 029h and stacks on every rail within 2.7 um of the tiles
     - 1.737%
     - 1.378%
     - 029o: overflow of 2,679 / 0 / 0 tracks (first route, after repair,
       ECO), +71.8 / +12.1 ps after the ECO
   * - 029k
     - the same within 4.05 um
     - 1.680%
     - 1.326%
     - 029p: 2,684 / 1 / 9 tracks, +71.6 / +12.2 ps; IR in its own flow 1.580%
       and 1.376%
   * - 029l
     - the same within 5.4 um
     - 1.641%
     - 1.303%
     -

M8 and M9 carry supply alone, so widening them costs no track, but they
moved the worst spot by 0.1% on VDD; the drop lies below M7. Stacks on every
rail near the tiles took most of the rest, and the M7 straps halfway between
would have halved the rails' walk, but their stacks block M3 and M5 next to
the tiles, where every net to a tile pin comes down, and setup at global
route fell by 90 ps. The grid (commit ``974ade7``) takes 029j: M8 at 2.0 um,
its largest width, every 6.0 um, M9 every 12.5 um, and a stack on every
rail within 2.7 um of the tiles. Zone 4.05 um routed with an overflow of one and nine
tracks after repair and in the ECO stage, against none.

The tile's band straps went from 0.216 to 0.36 um. Spliced into the release
tile that read 0.487% against 0.648%, and 0.500% at 0.288 um. In the flow the
tile's setup at sign-off fell from +77.5 ps to +59.8 ps at 0.36 um and
+63.6 ps at 0.288 um, on its ``credit_in`` input paths, which cross the band.
Keeping the straps at 0.216 um within 1.1 um of the spine edge, where the
top reaches the tile's pins, gave +60.4 ps, so the loss is not at the pins.
The release tile, rebuilt at 0.216 um, gave its release checksum and
+77.5 ps again.

Result
------

The layout flow at commit ``974ade7`` (run 029):

.. code-block:: text

   power full load: the workload run, 52.740 mW, the most of the line-rate runs (workload 52.740 mW, permutation 46.911 mW)
   power idle/full PASS: 5.3% (2.821 of 52.740 mW, block), limit 18%
   power partial/full PASS: 21.0% (11.072 of 52.740 mW, block), limit 35%
   ir xbar_tile VDD PASS: 0.437% (3.06 mV) at full load, 0.547% at 1.25 times, limits 0.6% and 0.75% of 0.7 V
   ir xbar_top VDD PASS: 1.449% (10.14 mV) at full load, 1.811% at 1.25 times, limits 1.8% and 2.25% of 0.7 V
   ir xbar_top VSS PASS: 1.357% (9.50 mV) at full load, 1.696% at 1.25 times, limits 1.8% and 2.25% of 0.7 V
   ir both levels VDD PASS: 0.547% + 1.811% = 2.358% at 1.25 times full load, limit 3.00%
   ir both levels VSS PASS: 0.545% + 1.696% = 2.241% at 1.25 times full load, limit 3.00%

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.2.3 (run 028), old traffic
     - release 1.2.3 layout, line rate (029a)
     - run 029
   * - full load, block
     - 40.26 mW
     - 54.20 mW
     - 52.74 mW
   * - IR at 1.25 x, VDD (tile + top)
     - 0.651% + 2.056% = 2.71%
     - 0.809% + 2.965% = 3.77%
     - 0.547% + 1.811% = 2.36%
   * - IR at 1.25 x, VSS
     - 0.645% + 1.655% = 2.30%
     - 0.799% + 2.441% = 3.24%
     - 0.545% + 1.696% = 2.24%
   * - top after the ECO, setup / hold (flow)
     - +73.4 / +12.1 ps
     -
     - +71.8 / +12.1 ps
   * - tile after the ECO, setup / hold (flow)
     - +48.5 / +9.7 ps
     -
     - +48.3 / +11.1 ps
   * - flat timing, setup / hold
     - +73.3 / +9.9 ps
     -
     - +59.1 / +11.1 ps
   * - overflowed gcells, top (first, after repair, ECO)
     - 0 / 0 / 0
     -
     - 2,568 (2,679 tracks) / 0 / 0

Flat setup is bound by the tiles' own arbiter paths
(``u_arbiter.buffer_ok_q[0]`` to ``bypass_ok_q[4]`` in five tiles). The top's
first global route overflows 2,568 gcells, all in the spine, by 2,679
tracks. The release grid with the new tile overflowed by 2,776 tracks there too (trial 029q), so the
count moved with the tile's new timing models, which steer the top's
placement, and not with the top's grid. Repair and the ECO stage route with
none.
