# laypnr: the ECO's repair spends more area for slack (its own set_opt_config option)
# At the default trade the tile's repair stopped at +50 ps on its credit
# inputs with a third of its area free, and at 20 it reached +77 ps
# (run 023).
set_opt_config -area_per_period 20
