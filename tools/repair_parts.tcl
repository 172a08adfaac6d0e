# laypnr: the top's repairs, by a part and an option of its own
# Its noise cures buffered about 6,600 nets into and over the tiles at
# clock tree and global route, for no limit that the sign-off holds. Hold
# repair keeps nothing in hand at ends that already meet the margin, where
# it had padded about 750 of them.
set_signoff_parts -noise_cures 0
set hold_options {-hold_missed_only}
# At global route, setup repair mends only the paths that the routes show
# to fail. Sizing every cell together there resized about 2,500 cells and
# moved others, and the incremental route of their nets overflowed about
# twenty times as many gcells as the route before it (run 017).
set route_setup_options [flow_setting ROUTE_SETUP_OPTIONS {-few_cells -skip_cell_moves}]
# The ECO's setup repair may size any cell on a failing path. With
# -few_cells it left a band source's drops to the far tiles at +48.7 ps,
# and sized freely the same nine cells brought them to +150 ps (trials
# 025i and 025j).
set eco_setup_options [flow_setting ECO_SETUP_OPTIONS {-skip_cell_moves}]
