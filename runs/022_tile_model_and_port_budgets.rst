Tile model, port budgets in the flow, and both levels laid out again
====================================================================

Runs 022 and 023 looked for what made the tile model looser than flat
timing in release 1.2 (up to 0.64 ps at SS on 16 of its 88 comparisons)
and fixed it where the model is made. On the way they found that the
layout flow counted the port budgets from other registers than the
sign-off does, which explains why the flow's slack at the ports and the
sign-off's differed by 8 to 20 ps from layout to layout. The fixes are in
the flow of commit ``8b1d41c`` (release 1.2.1).

The trials are layouts in folders of their own. Runs 022 (trials 022*)
start from commit ``65ff086`` with the changes that each row names, run
023 (trials 023*) from the flow of commit ``128ab89``. Tile trials start
from release 1.2's placed tile unless a row says otherwise, top trials
from the floorplan on the tile that the row names. Sign-off figures are
``signoff run --only slack,electrical`` on a copy of the level's
configuration that points at the trial's files, and the tile model check
is ``make tile-model`` on the trial's folder. ``runs/022/output_load_error.py``
made the table of the outputs from that check's files, and
``runs/020/routed_wires.py`` counted the long east-west wires.

Clock pin
---------

The tree builder put the tile's root buffer 33.2 um inside the tile, and the
Liberty model lumped the wire from the clock pin to it into the pin's
capacitance (5.56 fF at SS). The top's clock buffer drives that lumped load
more slowly than the same wire behind its resistance, so the model clocked
the tile about 0.6 ps late. The tree stage now moves the root buffer next to
the pin once the tree is built. The pin then loads the top with 1.33 fF, and
the model and flat timing agree within 0.03 ps on every input group at SS
(trial 022d). The model's shortest clock tree path grew from 180.3 to
191.8 ps at SS, because the root buffer now drives the wire.

Outputs
-------

With the clock pin mended, the model was still up to 1.55 ps looser than
flat timing on the setup of ``rowbus_out`` and ``scan_out`` (trial 022a).
Pin by pin, the difference follows the load of the top's net behind the
output. The model gives the output's delay and slew for that net as one
capacitance, and the top's delay calculation then reads a sharper edge at
the far end of a long net than flat timing does behind the real driver.

.. list-table:: Model minus flat slack at the tiles' outputs by the top's net load, func, trial 022a, ps (most optimistic pin)
   :header-rows: 1

   * - net load
     - pins
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - below 6 fF
     - 1,258
     - +0.03
     - +0.19
     - +0.07
     - +0.14
   * - 6 to 10 fF
     - 33
     - +0.12
     - +0.25
     - +0.33
     - +0.26
   * - 10 to 15 fF
     - 46
     - +0.15
     - +0.72
     - +1.09
     - +0.57
   * - 15 to 20 fF
     - 41
     - +0.98
     - +2.04
     - +2.44
     - +0.49
   * - 20 to 40 fF
     - 30
     - +3.88
     - +0.78
     - +4.22
     - +0.02

The worst pin, ``scan_out[0]`` of tile 5, drives 24 fF of the top's wire to
``scan_out[20]``: the model reads 45.7 ps of slew at the pin and 80.3 ps at
the next inverter, flat timing 88.9 ps there, and the path is 3.9 ps faster
through the model. The abstract stage now lowers every output's
``max_capacitance`` in the model to 8 fF (176 of the 182 outputs, the rest
carry none), and the top's design repair buffers the longer nets next to
the tile's pins. A load limit in the abstract session's SDC did not reach the
model, so the limit is written into the model. On trial 023b every tile
output drives less than 6 fF, and the loosest pin is 0.16 ps looser than
flat timing.

Reference registers
-------------------

On trial 022d the tile model check failed at FF because the two sessions
counted the port budgets from different registers: the top through the
models picked ``g_idle[2].u_idle_ctrl.idle_run[1]``, flat timing
``g_rep[2].u_repeater.out_flit[43]``. Both are close to the mean arrival of
the top's registers. Flat timing now takes the registers that the session
through the models picks, which are the ones that the top's sign-off picks.

The same kind of difference set the flow apart from the sign-off. Trial
022e's top read +3.8 ps of hold at sign-off on ``m_axis_tready[4]``, where
its ECO stage had read +12.2 ps. Both timed the same path from nearly the
same register, but the flow's session times SS and FF together, and
at_mean_arrival then picks one register for both corners
(``g_rep[0].u_repeater.out_flit[47]``), while the sign-off picks the one
nearest the mean at FF. The flow also read the SDC before any wire was
estimated, so it picked by arrivals without wires. The flow now reads the
SDC again once the wires are estimated, and in a session of both corners a
``-max`` budget counts from the register nearest the mean at SS and a
``-min`` budget from the one nearest it at FF. On the same layout the flow
then read that hold path at +5.3 ps and the stream input's setup at
+74.9 ps, against the sign-off's +3.8 and +75.6 ps. On the tile of trial
023t1 its worst credit input read +50.1 ps, against the sign-off's +49.8 ps.
At outputs the flow stays pessimistic (a tile output at +49.4 ps that the
sign-off reads at +79.1 ps), which only makes its repairs aim higher.

Release 1.2's tile had signed off at +64.9 ps with its ECO stage at
+45.0 ps; the flow had aimed at budgets from other registers. With the
flow's figures now the sign-off's, the tile's ECO repair stopped at +50 ps on
its credit inputs with a third of its area free, trading area for slack at
the default rate. At an area-per-period trade of 20 (``tools/eco_effort.tcl``)
it reached +77.5 ps at sign-off (trial 023t2).

Enable registers
----------------

The input from ``s_axis_tvalid`` into the root gates' enable registers was
the top's worst path in release 1.2 (+77.0 ps), because these registers are
clocked early from their gates' nets. A second clock buffer in series now
delays each of them; in trial 022e that path is at +140.1 ps at sign-off.

Trials
------

.. list-table:: Tile trials
   :header-rows: 1

   * - trial
     - changes
     - overflow (first / after repair / ECO)
     - sign-off setup / hold
     - what it showed
   * - 022t1
     - root buffer at the pin
     - 0 / 0 / 0
     - +49.5 / +8.9 ps
     - model's clock pin 1.33 fF
   * - 023t1
     - and the flow's budgets per corner
     - 0 / 0 / 0
     - +49.8 / +8.1 ps
     - flow and sign-off agree at the inputs
   * - 023t2
     - and the ECO trade of 20, from 023t1's stage 8
     - 0 / 0 / 0
     - +77.5 / +8.8 ps
     - chosen
   * - 023t3
     - and a hold budget of -30 ps on ``m_axis_tready``, from the floorplan
     - 0 / 0 / 0
     - +59.4 / +9.9 ps
     - ``m_axis_tready`` at +68.8 ps of setup in the tile (+124.7 ps in 023t2); not kept

.. list-table:: Top trials, overflowed gcells (first route / after repair / ECO stage) and slack
   :header-rows: 1

   * - trial
     - tile
     - settings and changes
     - overflow
     - setup / hold
     - what it showed
   * - 022a
     - 022t1
     - enable delay, model without load limit, incremental route after repair
     - 3,136 / 3,921 / not counted
     - ECO +67.8 / +10.5 ps
     - tile model 1.55 ps looser at outputs
   * - 022a-s10
     - 022t1
     - ``SPINE_M6_ADJUSTMENT=1.0``, from 022a's tree
     - 41 / 57
     - global route only
     - spine's M2, M4 and M5 at x = 120 to 160 um
   * - 022a-s70
     - 022t1
     - ``SPINE_M6_ADJUSTMENT=0.7``, from 022a's tree
     - 0 / 0
     - global route only
     -
   * - 022a-s65
     - 022t1
     - ``SPINE_M6_ADJUSTMENT=0.65``, from 022a's tree
     - 2,759 / 3,654
     - global route only
     - more of the spine's M6 open, more overflow
   * - 022c
     - 022t1
     - as 022a-s70, model with load limit
     - 0 / 4,947
     - tree +21.0 ps
     - stopped in detailed routing
   * - 022c-full
     - 022t1
     - and ``REPAIRED_FULL_ROUTE=1``, from 022c's tree
     - 0 / 0
     - global route only
     - its first run wrote the incremental route's 4,947 markers into the full route's report
   * - 022d
     - 022t1
     - as 022c-full
     - 0 / 0 / 0
     - ECO +33.2 / +10.2 ps
     - counters' carry chains at +33 ps with small cells; tile model check PASS
   * - 022e
     - 022t1
     - and the ECO aiming 70 ps, from 022d's stage 8
     - 0 / 0 / 0
     - sign-off +75.6 / +3.8 ps
     - hold 8 ps looser in the flow than at sign-off
   * - 023a
     - 023t1
     - flow of run 023 (spine 0.75)
     - 0 / 0 / 0
     - sign-off +63.0 / +9.2 ps
     - flow and sign-off agree within 2 ps
   * - 023b
     - 023t2
     - and the ECO trade of 20
     - 0 / 0 / 0
     - sign-off +61.2 / +8.0 ps
     - chosen; tile model check PASS
   * - 023c
     - 023t3
     - as 023b
     - 2,661 / 2,889 / 0
     - ECO +46.0 / +10.2 ps
     - not kept

Overflow swings widely with small changes upstream, as in run 020: on the
same tree a spine with 30% of its M6 open overflowed nothing and one with
35% open overflowed 2,759 gcells, and trial 023c overflowed on a tile that
differed from 023b's only in its hold budget at one pin. The full route after
repair gave no overflow where the incremental one left 4,947 gcells. A
route that overflows nothing keeps the markers of the route before it in the
database and writes them into its report, so the route stage and the ECO
stage now delete them before routing; the first run of trial 022c-full
counted 4,947 that way. The spine keeps three quarters of its M6 closed to
trunks, as in release 1.2, since that gave no overflow on trials 023a and
023b.

What it costs
-------------

Against release 1.2, trial 023b has the tile model within +0.05 ps of flat
timing on every port group, the tile at +77.5 ps of setup, and no overflow,
but the top has less setup margin.

.. list-table:: Trials 023t2 and 023b against release 1.2 (run 021)
   :header-rows: 1

   * - figure
     - release 1.2
     - trials 023t2 and 023b
   * - tile sign-off setup / hold
     - +64.9 / +10.0 ps
     - +77.5 / +8.8 ps
   * - top sign-off setup / hold
     - +77.0 / +10.1 ps
     - +61.2 / +8.0 ps
   * - flat timing setup / hold
     - +73.4 / +10.2 ps
     - +61.9 / +8.9 ps
   * - tile model against flat timing, loosest
     - +0.64 ps
     - +0.04 ps
   * - overflow, first / after repair / ECO
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - long east-west wires at x = 125 to 145 um, upper band / spine / lower band
     - 156 / 584 / 157
     - 159 / 601 / 161

The top's worst path is ``m_axis_tready[3]`` into tile 3, behind a hold
cell of 68 ps at SS (``HB3xp67``) that the top's hold repair put in front of
the pin. The tile's registers behind ``m_axis_tready`` need that hold at FF
against the top's port budget, and the same registers end the pin's longest
paths, so the cell costs setup one for one. Release 1.2 had a 54 ps cell
there (+79.4 ps). Trial 023t3 gave the tile a hold budget of -30 ps on that
pin, so that the tile would pad its short branches instead; the tile's
repair padded the same registers, the pin's setup in the tile fell from
+124.7 to +68.8 ps, and the top laid out on it overflowed, so the budget
was not kept.

Not run: the full sign-off of any trial, power, IR drop, DRC and LVS of
the trials. The row buses keep the split of release 1.2 in part, as before.
