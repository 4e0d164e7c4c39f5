# SRAM input and read registers in the inner channels

# Each data register takes the free site nearest the macro pin that it
# drives or reads, packed from that macro's side of the channel. The shared
# enable, write and address registers go to the middle of the channel, and
# the read word's valid and padding flags to its south end, towards the
# prefetch. The registers are locked on legal sites for the rest of the
# flow, so the logic around them settles to their places, and no clock or
# repair buffer that a later legalization makes room for pushes them out of
# the channel.
set dbu [$block getDbUnitsPerMicron]

# Macros by queue group and bank. Instance names keep the netlist's escaped
# brackets.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {^g_sc\\\[(\d+)\\\]\.u_queue\.g_bank\\\[(\d+)\\\]\.} [$inst getName] -> group bank]} {
    error "channel registers: macro [$inst getName] is in no queue bank"
  }
  dict set macros $group $bank $inst
}

proc channel_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "channel registers: no register $name"
  }
  return $inst
}

# Free room of each row piece in a channel beside the macros: its height,
# orientation and the span left between the fixed cells (taps, pass-through
# repeaters) at its west and east ends, in database units
proc channel_rows {x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
    }
  }
  set middle [expr {($x0 + $x1) / 2}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]] || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    lassign [dict get $rows [$box yMin]] orientation west east
    if {[$box xMin] < $middle} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
    dict set rows [$box yMin] [list $orientation $west $east]
  }
  return $rows
}

# Puts a register on the row nearest a height, at the west or east end of
# the room left there, and locks it.
proc put_register {inst y side} {
  upvar rows rows
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y room} $rows {
    lassign $room orientation west east
    if {$east - $west >= $width && ($best eq {} || abs($row_y - $y) < abs($best - $y))} {
      set best $row_y
    }
  }
  if {$best eq {}} {
    error "channel registers: no room for [$inst getName]"
  }
  lassign [dict get $rows $best] orientation west east
  if {$side eq "west"} {
    set x $west
    set west [expr {$west + $width}]
  } else {
    set east [expr {$east - $width}]
    set x $east
  }
  dict set rows $best [list $orientation $west $east]
  $inst setOrient $orientation
  $inst setLocation $x $best
  $inst setPlacementStatus LOCKED
}

# Rows of full core width next to the field. The short rows between them
# and the macros, in the mouths of the channels, are blocked for placement
# between their taps, up to the row that the macro's edge crosses. Left open, legalization drops prefetch and lane
# registers there, which the plan keeps in the bands.
set field_bottom {}
set field_top {}
dict for {group banks} $macros {
  foreach macro [dict values $banks] {
    set box [$macro getBBox]
    set field_bottom [expr {$field_bottom eq {} ? [$box yMin] : min($field_bottom, [$box yMin])}]
    set field_top [expr {$field_top eq {} ? [$box yMax] : max($field_top, [$box yMax])}]
  }
}
set core [$block getCoreArea]
set south_band_top {}
set north_band_bottom {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
    continue
  }
  if {[$box yMax] <= $field_bottom && ($south_band_top eq {} || [$box yMax] > $south_band_top)} {
    set south_band_top [$box yMax]
  }
  if {[$box yMin] >= $field_top && ($north_band_bottom eq {} || [$box yMin] < $north_band_bottom)} {
    set north_band_bottom [$box yMin]
  }
}
if {$south_band_top eq {} || $north_band_bottom eq {}} {
  error "channel registers: no full rows beside the macro field"
}

set channel_registers {}
dict for {group banks} $macros {
  set queue "g_sc\\\[$group\\\].u_queue"

  # Channel between the group's two macro columns
  set xs [lsort -integer -unique [lmap macro [dict values $banks] {[$macro getBBox] xMin}]]
  if {[llength $xs] != 2} {
    error "channel registers: group $group has [llength $xs] macro columns"
  }
  set sides [dict create]
  set west_x1 {}
  set east_x0 {}
  set y0 {}
  set y1 {}
  foreach bank [dict keys $banks] {
    set box [[dict get $banks $bank] getBBox]
    if {[$box xMin] == [lindex $xs 0]} {
      dict set sides $bank west
      set west_x1 [expr {$west_x1 eq {} ? [$box xMax] : max($west_x1, [$box xMax])}]
    } else {
      dict set sides $bank east
      set east_x0 [expr {$east_x0 eq {} ? [$box xMin] : min($east_x0, [$box xMin])}]
    }
    set y0 [expr {$y0 eq {} ? [$box yMin] : min($y0, [$box yMin])}]
    set y1 [expr {$y1 eq {} ? [$box yMax] : max($y1, [$box yMax])}]
  }
  set rows [channel_rows $west_x1 $east_x0 $y0 $y1]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {mouth_y0 mouth_y1} [list $south_band_top [expr {$y0 + $row_height - 1}] \
      [expr {$y1 - $row_height + 1}] $north_band_bottom] {
    dict for {row_y room} [channel_rows $west_x1 $east_x0 $mouth_y0 $mouth_y1] {
      lassign $room orientation west east
      odb::dbBlockage_create $block $west $row_y $east [expr {$row_y + $row_height}]
    }
  }
  if {[dict size $rows] == 0} {
    error "channel registers: group $group has no rows in its channel"
  }

  # Data registers beside their pins
  foreach bank [dict keys $banks] {
    set macro [dict get $banks $bank]
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^wd_in\[(\d+)\]$} $pin -> bit]} {
        set register [channel_register "$queue.g_bank\\\[$bank\\\].write_data\\\[$bit\\\]\$_DFF_P_"]
      } elseif {[regexp {^rd_out\[(\d+)\]$} $pin -> bit]} {
        set register [channel_register "$queue.g_bank\\\[$bank\\\].read_data\\\[$bit\\\]\$_DFF_P_"]
      } else {
        continue
      }
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      put_register $register [expr {$pin_y - round(0.135 * $dbu)}] [dict get $sides $bank]
      lappend channel_registers $register
    }
  }

  # Shared macro controls in the middle, read flags at the south end
  set controls [list sram_enable sram_write]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend controls "sram_address\\\[$bit\\\]"
  }
  set index 0
  foreach name $controls {
    set side [expr {$index % 2 ? "east" : "west"}]
    put_register [channel_register "$queue.$name\$_DFF_P_"] [expr {($y0 + $y1) / 2}] $side
    lappend channel_registers [channel_register "$queue.$name\$_DFF_P_"]
    incr index
  }
  foreach name {read_valid read_pad} side {west east} {
    put_register [channel_register "$queue.$name\$_DFF_P_"] $y0 $side
    lappend channel_registers [channel_register "$queue.$name\$_DFF_P_"]
  }
}
puts "channel registers: [llength $channel_registers] registers locked in [dict size $macros] channels"
