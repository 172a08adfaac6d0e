Top with the spine's V6 pitch
=============================

Run 010 laid the top out again with the spine's M2 to M7 via stacks at a V6
cut pitch of 0.078 um, and the top's sign-off configuration tripling every
time-out. The tile was not touched. The flow's figures after the ECO stage
were +34.2 ps of setup at SS and +14.1 ps of hold at FF, with no routing
violation, 24,597 cells and 2,663 um2 of the top's own cell area.

Its whole sign-off, with ``--record``, passed lock, size, design,
structure, equiv, parasitics, electrical, slack, crossings, corners, grid,
bench, rtl, macros, coverage, gatesim, power, lvs, exceptions, constrained
and sdc. ``placement`` stopped in OpenROAD's ``check_placement`` as in run
009. ``clocks`` failed on the clock slew of two enable registers::

    fail slew/func/TT: 72.053 ps (at most 60), g_idle[0].u_idle_ctrl.clock_enable$_DFFE_PP_/CLK; 2 of 2142 pins over

Run 009 had passed this item with the same registers, so it sits at the
edge. The tree built one leaf net from a BUFx12 at x = 122 um to the four
root gates of tiles 0, 1, 4 and 5, between x = 48 and 144 um, and another
for the other four. Each enable register, next to its gate since run 009,
hangs at the far end of that net. A clock buffer now sits beside each
enable register and drives its clock pin alone, and the run was stopped
before routing, DRC and mutants had finished so that run 011 could start
with the fix.
