Idle controller compare taken out of the enable path
====================================================

After the depth change and the reset input delays, the top was placed again
(the tile unchanged) and missed setup at scan stitch by 52.3 ps, on the
idle controller of tile 0::

    g_idle[0].u_idle_ctrl.idle_run[2] -> g_idle[0].u_idle_ctrl.clock_enable   -52.3 (VIOLATED)

The path was the run counter's increment and its comparison with the
threshold, mapped as a ripple of 15 full adders (about 40 ps each at SS),
then the enable logic into the enable register. Run 004 had met it with
16 ps to spare, so the path sits at the edge and moves with any change of
placement. It is the longest path of the top and would get worse once the
clock tree adds skew between the run counter and the enable register.

We now compare a cycle ahead. A register holds the threshold less two,
and a second register holds ``idle and (idle_run >= threshold - 2)``, which
equals ``idle_run + 1 >= threshold`` on the next edge whenever the threshold
is constant (a run that restarts from zero never reaches a threshold of at
least 4). The enable register then sees one flop and two gates. A new
threshold takes two edges more, which the interface allows (four cycles).
The testbench and the reference model comparison pass unchanged.

.. list-table:: Top, scan stitch, SS, func
   :header-rows: 1

   * - run
     - change
     - worst setup slack
     - TNS
     - worst hold
     - worst path
   * - 005a
     - depth 8 netlist, reset input delays
     - -52.3 ps
     - -52.6 ps
     - +18.6 ps
     - idle run counter to enable register
   * - 005b
     - compare a cycle ahead
     - +18.7 ps
     - 0
     - +19.2 ps
     - counter increment (``u_counters.count``)

The worst path is now a 32-bit counter increment, register to register in
the counter block. Not checked here: clock tree, routing and hold repair.
