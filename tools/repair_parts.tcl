# laypnr: the top's repairs, by a part and an option of its own
# Its noise cures buffered about 6,600 nets into and over the tiles at
# clock tree and global route, for no limit that the sign-off holds. Hold
# repair keeps nothing in hand at ends that already meet the margin, where
# it had padded about 750 of them.
set_signoff_parts -noise_cures 0
set hold_options {-hold_missed_only}
