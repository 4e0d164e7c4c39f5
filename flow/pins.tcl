# Pins by edge, in the order of the data flow

# Spreads a list of ports evenly along one edge between two coordinates and
# puts each on the nearest free track of the layer.
proc place_edge {names layer edge from to} {
  global die_x1 die_y1
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north {set location [list $position $die_y1]}
      south {set location [list $position 0]}
      east {set location [list $die_x1 $position]}
      west {set location [list 0 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# North: tokens west to east, token 0 at the west end, with the framer
# controls and the clock at the centre
set north [concat [bus fr_data 0 319] {fr_valid fr_cal_start clk frame_strobe rst_n} [bus fr_data 320 639]]
place_edge $north M5 north [expr {$core_x0 + 1}] [expr {$core_x1 - 1}]

# South: each subcarrier's port under its own queue group
for {set subcarrier 0} {$subcarrier < $subcarriers} {incr subcarrier} {
  set names [list "sc_req\[$subcarrier\]" "sc_valid\[$subcarrier\]" "sc_sof\[$subcarrier\]"]
  set names [concat $names [bus sc_fill [expr {4 * $subcarrier}] [expr {4 * $subcarrier + 3}]]]
  set names [concat $names [bus sc_data [expr {128 * $subcarrier}] [expr {128 * $subcarrier + 127}]]]
  set west [dict get $macros $subcarrier 0]
  set east [dict get $macros $subcarrier 2]
  place_edge $names M5 south [expr {[[$west getBBox] xMin] / double($dbu)}] [expr {[[$east getBBox] xMax] / double($dbu)}]
}

# East and west: the pass-through at the height of the macro field, bit 0 at
# the south end of both edges, so that the bus crosses the field straight
place_edge [concat [bus rx_in_data 0 511] [bus rx_in_side 0 15]] M4 east $field_y0 $field_y1
place_edge [concat [bus rx_out_data 0 511] [bus rx_out_side 0 15]] M4 west $field_y0 $field_y1

# West, north end: register port, then scan
set names {cfg_clk cfg_rst_n cfg_req cfg_we}
set names [concat $names [bus cfg_addr 0 15] [bus cfg_wdata 0 31] {cfg_ack cfg_err} [bus cfg_rdata 0 31]]
set names [concat $names scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
place_edge [lreverse $names] M4 west [expr {$field_y1 + 2}] [expr {$core_y1 - 1}]

# Every port must now have a place.
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports have no place"
}

# Pins per edge and layer
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set edge [expr {$y > $core_y1 ? "north" : $y < $core_y0 ? "south" : $x > $core_x1 ? "east" : $x < $core_x0 ? "west" : "inside"}]
      dict incr edges "$edge [[$box getTechLayer] getName]"
    }
  }
}
dict for {edge count} $edges {
  puts "pins: $edge $count"
}
