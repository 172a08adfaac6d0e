Hold surplus traded for setup in the top's ECO
==============================================

Release 1.2.2 signed the top off at +61.1 ps of setup and +7.9 ps of hold,
against the aims of about +85 and +10 ps. Run 027 found both figures to
come from the top's ECO stage, which times the routed top on extracted
wires but had picked its port budgets' reference registers on estimated
ones, and whose hold repair leaves alone the hold cells that hold more
than they need. The ECO stage of commit ``4d80b38`` counts the port budgets
again after extraction, repairs hold to 12 ps and gives every hold cell on
a path short of the setup aim the fastest variant that keeps the margin.
On the same routed top the sign-off now reads +77.8 ps of setup and
+9.9 ps of hold.

The run also looked at the band sources' row-bus wires that the routed top
still runs along the spine, and found where the detailed router takes them
off their guides.

Every trial starts from release 1.2.2's layouts, rebuilt at commit
``6d6c277`` on this build machine. The tile's final DEF came out with run
026's checksum. Trials 027a and 027b run the top's route, finish and ECO
stages from its tree stage, 027c and 027d only its ECO stage, and 027f and
027g are probes of the route stage that stop early. Trial 027e is ``make
signoff`` at commit ``4d80b38`` on the same build, which redid the top's
ECO stage and everything after it.

The stream inputs
-----------------

The worst setup path of release 1.2.2 runs from ``m_axis_tready[3]``
through the top's port buffer and a hold cell (``HB3xp67_ASAP7_75t_R``,
68 ps at SS) into tile 3. The same cell held that path 19.0 ps over its hold
margin at FF, on the ECO stage's extracted wires::

    tready[3] setupSS 61.9 holdFF 19.0
    tready[7] setupSS 64.7 holdFF 17.4
    tready[4] setupSS 80.9 holdFF 9.8

Hold repair runs at global route, on estimated wires, and puts in a whole
delay cell. Once the wires are extracted, some of those cells hold far
more than the margin. The ECO's own hold repair only adds delay where hold
misses, and its setup repair keeps the hold cells as they are, since they
are barred from every other repair. Tried one by one on the routed top, the
variants of that cell gave:

.. list-table:: The hold cell in front of tile 3's ``m_axis_tready``, ECO stage's timing, ps
   :header-rows: 1

   * - cell
     - setup at SS
     - hold at FF
   * - ``HB3xp67_ASAP7_75t_R`` (as placed)
     - +61.9
     - +19.0
   * - ``HB3xp67_ASAP7_75t_L``
     - +79.4
     - +14.0
   * - ``HB2xp67_ASAP7_75t_R``
     - +79.7
     - +11.0
   * - ``HB3xp67_ASAP7_75t_SL``
     - +89.3
     - +11.0
   * - ``HB2xp67_ASAP7_75t_L``
     - +92.7
     - +7.3

Hold at these inputs also read lower at sign-off than in the flow. The
flow picked the register nearest the mean clock arrival while the wires
were still estimated, and the sign-off picks it on its extraction. With the
SDC read again after extraction the flow's references moved to other
registers, but two picoseconds remained between the two timers:

.. list-table:: Hold at FF, release 1.2.2's top, ps
   :header-rows: 1

   * - path
     - sign-off
     - ECO stage, budgets from estimated wires
     - ECO stage, budgets read again on extracted wires
   * - ``m_axis_tready[4]`` into tile 4
     - +7.8
     - +11.6
     - +9.8
   * - ``s_axis_tdata[35]`` into tile 0
     - +8.5
     -
     - +10.3

The ECO stage now reads the SDC again after extraction, repairs hold to
12 ps, and then takes each hold cell whose path is short of the stage's
setup aim (70 ps) and still meets the hold margin, tries every size and
threshold voltage of the kit's delay cells in its place, and keeps the one
with the most setup slack that still meets the margin. The stage logs each
change. In trial 027e it changed seven cells in front of the tiles'
``m_axis_tready`` pins, three hold cells and four port buffers that hold
repair had just resized to delay cells, and hold repair at 12 ps resized
67 cells and added 36. The ECO's incremental global route overflowed nothing, and its
detailed route ended clean.

.. list-table:: The top's ECO stage, release 1.2.2's route
   :header-rows: 1

   * - trial
     - change
     - flow setup / hold
     - sign-off setup / hold (``--only slack,electrical``)
     - what it showed
   * - 027 base
     - release 1.2.2's flow, the ECO's repaired band nets on plan guides
     - +61.2 / +10.6 ps
     - +61.0 / +7.8 ps (whole sign-off, PASS)
     - the starting point
   * - 027c
     - budgets read again, hold repaired to 12 ps, hold cells traded
     - +73.1 / +12.1 ps
     - +77.8 / +10.0 ps
     - the change; its nine rerouted band nets drew guides with 027b's script
   * - 027d
     - as 027c with a setup aim of 85 ps (``TOP_ECO_SETUP_MARGIN=85``)
     - +73.4 / +12.1 ps
     - +78.5 / +9.9 ps
     - twelve cells traded; the setup repair gained nothing on the rest;
       not kept
   * - 027e
     - commit ``4d80b38``, ``make signoff``
     - +73.4 / +12.1 ps
     - +77.8 / +9.9 ps (whole sign-off, PASS)
     - the flow of the change

The top's worst setup paths are now spread over several families within
2 ps of each other: ``m_axis_tready`` into tiles 0, 1 and 3 (+77.8 to
+78.5 ps), ``s_axis_tvalid[6]`` into tile 6 (+79.0 ps), and source 6's drop
to tile 0 (+79.4 ps at sign-off, +73.4 ps in the flow, the flow's worst).
Trial 027d shows that a higher setup aim does not move them. The hold cells
of the stream inputs are then at their least delay for the hold margin, and
the repair found no cell on the other paths whose change paid for its area
at the ECO's trade (``RSZ-9933``). Hold is least on ``s_axis_tkeep[34]`` and
``s_axis_tdata`` bits into tile 4 (+9.9 to +10.1 ps).

The R-to-E0 paths kept their slack to the tenth of a picosecond
(``runs/020/r_to_e0.tcl`` on the ECO stage of 027 base and 027e): at
least +111.2 ps from every band source but source 6, whose drops to the far
tiles 0 and 4 keep +73.4 and +77.5 ps, and at least +197.2 ps from the
spine sources.

Source 6's drop to tile 0, which limits flat timing at +73.3 ps, runs
through six ``BUFx2`` repeaters of the placement's rebuffering, three of
them on 18 to 21 fF of band wire with 140 to 170 ps of slew at SS. In a
scratch session on trial 027e's ECO stage, those three as ``BUFx3`` took
the path from +73.4 to +164.8 ps in the flow's timing, and as ``BUFx4f``
to +199.7 ps. The ECO's setup repair does not size them: on trial 027d,
and again with ``-skip_cell_moves`` left out and an aim of 85 ps (trial
027h, flow slack +73.4 / +12.1 ps), it changed eleven cells' threshold
voltage and none's size, reporting that further steps gained less than
they cost. Trial 027i added such a step after the setup repair: each
buffer on a path short of 85 ps, worst first, took the larger size of its
own threshold voltage with the most setup slack. It sized 35 of 40
buffers, and the larger ones broke hold on other paths by up to 33.7 ps at
FF, which hold repair mended with 76 cells. The sign-off's slack check then
read +77.4 ps of setup (``s_axis_tvalid[6]``) and +8.9 ps of hold, and its
electrical check failed on three pins whose slew rose to 349 ps against
320 ps, where a larger buffer's input loaded a long wire behind a small
one. The step was not kept. A sizing of the repeaters that keeps their
wires' slews and the hold margin in view would leave flat timing bound by
``m_axis_tready`` at about +77.5 ps.

Band sources' wires off their guides
------------------------------------

Release 1.2.2's ECO stage routed the nets that its repair changed with the
incremental global route's guides. It now draws the band sources' among
them from the plan, as the route stage does. That took source 6's wires in
the spine from 9.8 to 7.8 at the first cut and from 11.7 to 8.7 at the
second, and in trial 027e the band sources keep 39.8 wires of 504 in the
spine at x = 125 to 145 um and 32.8 at x = 240 to 260 um (42 and 35 in
release 1.2.2; ``runs/020/routed_wires.py``).

Most of these wires lie outside their own guides (``runs/027/off_guide_wires.py``,
the planned guides against the routed DEF; a wire counts as in its guides
when one box, widened by a gcell, holds it):

.. list-table:: Band sources' long wires in the spine, trial 027e
   :header-rows: 1

   * - cut
     - in their guides
     - off their guides
   * - x = 125 to 145 um
     - 12.9
     - 26.9
   * - x = 240 to 260 um
     - 10.2
     - 22.5

Those in their guides are the jogs of risers between columns and the pin
stacks. The others leave the guides during the detailed route. Probe 027g
stopped the route stage's detailed route after its first two rounds, and
there only 0.3 wires at the first cut lay off their guides, against 26.1
at the end of the first call (probe 027f, whose route equalled release
1.2.2's to the checksum). The repair rounds move them. After the first two
rounds 93% of the 9,500 violations lay in the bands: end-of-line and
spacing on M4 at the tiles' pin edges (2,677), shorts and spacing on M7
(2,616) and M6 (2,084), and V6 cut spacing (1,308). The plan fills the
bands' M6 to 80% of its tracks (252 wires in 317 tracks, and the fullest
gcell rows take 9 of 9), with a V6 cut at every riser and drop, and a net
ripped up there finds the spine's open M6 cheaper.

Trials 027a and 027b tried to ease the bands' M7 by choosing each riser's
column with its stretch across the band counted and up to six gcells from
its pin. In 027a ties went to M7 and the spine's M7 filled 3,054 gcells
beyond its tracks. In 027b, with ties broken by the spine's free tracks,
the bands' M7 beyond their tracks fell from 1,582 and 1,520 gcells to
1,103 and 1,086 and the first round's violations from 11,875 to 8,794, but
the band sources' wires in the spine rose to 50.9 and 50.2, most of them
off their guides (30.5 at the first cut). The guide script was left as
it was.

.. list-table:: Band sources' long wires in the spine, routed, x = 125 to 145 / 240 to 260 um
   :header-rows: 1

   * - trial
     - guides
     - wires
   * - run 026
     - release 1.2.2
     - 41.8 / 35.4
   * - 027 base
     - and plan guides for the ECO's repaired band nets
     - 39.8 / 32.8
   * - 027a
     - risers' columns chosen across the band, six gcells each way, ties to M7
     - 48.4 / 34.8
   * - 027b
     - as 027a, ties broken by the spine's free tracks
     - 50.9 / 50.2
   * - 027e
     - as 027 base (commit ``4d80b38``)
     - 39.8 / 32.8

Not run: power, IR drop, DRC and LVS of trials 027a to 027d, and any
trial of the tile, which is release 1.2.2's.
