# Hold repair in an ECO pads only the ends that miss the margin. Without
# this the router's repair also pads ends just above it, and one failing
# end brought 3,300 buffers.
lappend hold_options -hold_missed_only
