# Hold repair pads only the ends that miss the margin. Without this the
# router's repair also pads ends just above it: 53 failing ends brought
# 3,853 buffers after global routing, and one failing end 3,300 in an ECO.
lappend hold_options -hold_missed_only
