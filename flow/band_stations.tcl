# Station registers back in their bands

# The placer lets the north band's lane and packer registers and the south
# band's prefetch entries spill into the inner channels, and puts some
# prefetch entries of groups 0 and 1 in the north band. The plan gives each
# of these stations its band, so a register found outside it is moved into the
# band, eight rows from the field at the same x, and locked through the
# timing-driven placement, so the logic around it follows. It is unlocked
# for legalization, and the eight rows keep it from being legalized back
# into a channel.
set dbu [$block getDbUnitsPerMicron]
set field_bottom {}
set field_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set field_bottom [expr {$field_bottom eq {} ? [$box yMin] : min($field_bottom, [$box yMin])}]
    set field_top [expr {$field_top eq {} ? [$box yMax] : max($field_top, [$box yMax])}]
  }
}
if {$field_bottom eq {}} {
  error "band stations: no macros"
}

# Rows of full core width just outside the field's halos
set core [$block getCoreArea]
set north_row {}
set south_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
    continue
  }
  if {[$box yMin] >= $field_top && ($north_row eq {} || [$box yMin] < $north_row)} {
    set north_row [$box yMin]
  }
  if {[$box yMax] <= $field_bottom && ($south_row eq {} || [$box yMin] > $south_row)} {
    set south_row [$box yMin]
  }
}
if {$north_row eq {} || $south_row eq {}} {
  error "band stations: no full rows beside the macro field"
}

set band_patterns {
  north {u_input.bcast_* g_sc*.u_steer.* g_sc*.u_pack.wr_* u_strobe.pin_strobe* u_strobe.boundary*}
  south {g_sc*.u_queue.g_entry* u_strobe.leaf* u_regs.answer_*}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_edge $north_row
set south_edge $south_row
set north_row [expr {$north_row + 8 * $row_height}]
set south_row [expr {$south_row - 8 * $row_height}]
set band_registers {}
set moved [dict create north 0 south 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {SDF*} $master] && ![string match {DFF*} $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {band patterns} $band_patterns {
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
        break
      }
    }
    if {!$member} {
      continue
    }
    set box [$inst getBBox]
    if {$band eq "north" && [$box yMin] < $north_edge} {
      $inst setLocation [$box xMin] $north_row
      $inst setPlacementStatus LOCKED
      lappend band_registers $inst
      dict incr moved north
    } elseif {$band eq "south" && [$box yMin] > $south_edge} {
      $inst setLocation [$box xMin] $south_row
      $inst setPlacementStatus LOCKED
      lappend band_registers $inst
      dict incr moved south
    }
    break
  }
}
puts "band stations: [dict get $moved north] registers moved to the north band and [dict get $moved south] to the south band"
