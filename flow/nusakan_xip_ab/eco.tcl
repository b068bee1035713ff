source flow/nusakan_xip/eco.tcl

# REPAIR BUFFERS DRAWN AGAIN
# In run ab07 the worst fetch path ran through load_slew8721, a slew buffer of the early
# repair that stood in C2 at x = 413 um, 400 um west of both its driver and its load at the
# column's edge. The round takes the slew buffers on failing paths out too.
set eco_removed_buffers {wire rebuffer load_slew}

# ELECTRICAL MARGIN
# In run ab07 the sign-off read 0.647 ns of slew at A_WEN of line way 2 (Liberty limit
# 0.595 ns) on a net that the round's repair on global routes had left within 0.476 ns
# (20% margin), 36% below the extraction. ab's round keeps 30%.
set repair_margin 30
