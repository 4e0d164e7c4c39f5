# Queue groups west to east in subcarrier order

# A group is two columns of two macros around an inner channel. The west
# column is mirrored so that both columns turn their pins to the channel, and
# each column holds one 128-bit half of the queue word (banks 0 and 1 west,
# 2 and 3 east), with the lower-numbered bank to the north.
set field_x0 [expr {$core_x0 + $fence_width + $halo + ($core_width - $field_width) / 2}]
set field_x0 [expr {ceil($field_x0 / $site) * $site}]
set field_y0 [expr {$core_y0 + $south_band}]
set field_y1 [expr {$field_y0 + $field_height}]

# Macro pins sit 0.06 um above each 0.288 um step of their edge, so a lower
# edge on the 0.048 um grid puts every pin on an M4 track.
set south_y [expr {ceil(($field_y0 + $halo) / 0.048) * 0.048}]
set north_y [expr {$south_y + $macro_height + $stack_gap}]

set channels {}
for {set subcarrier 0} {$subcarrier < $subcarriers} {incr subcarrier} {
  set west_x [expr {$field_x0 + $subcarrier * $group_pitch}]
  set east_x [expr {$west_x + $east_offset}]
  lappend channels [list [expr {$west_x + $macro_width}] $east_x]

  foreach {bank x y orientation} [list \
      0 $west_x $north_y MY \
      1 $west_x $south_y MY \
      2 $east_x $north_y R0 \
      3 $east_x $south_y R0] {
    set inst [dict get $macros $subcarrier $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# Report where each macro landed
dict for {subcarrier banks} $macros {
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    puts [format "macro: subcarrier %d bank %d %s at (%.3f, %.3f) %s" $subcarrier $bank [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
}
foreach gap $channels {
  lassign $gap west east
  puts [format "macro: channel %.3f to %.3f um, %.3f um wide" $west $east [expr {$east - $west}]]
}
