# Pass-through repeaters in the inner channels

# Each bit crosses about 350 um of macro field between its two fences, and
# nothing can stand over a macro. A repeater in every second inner channel,
# counted from the east, cuts the wire into runs of about 88 um. Without
# them, timing repair drops buffers over the macros and legalization throws
# them up to 300 um away. They are fixed and kept from repair.
set repeater_master [$db findMaster BUFx4_ASAP7_75t_R]
set repeater_width [$repeater_master getWidth]
set hops {}
for {set channel [expr {$subcarriers - 1}]} {$channel >= 0} {incr channel -2} {
  lappend hops $channel
}

# Free room in each channel row, between the taps at its ends
set room [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index 0
  foreach gap $channels {
    lassign $gap west east
    if {[$box xMin] >= round($west * $dbu) && [$box xMax] <= round($east * $dbu)} {
      dict lappend room $index [list [$box yMin] [expr {[$box xMin] + $tap_width}] \
        [expr {[$box xMax] - $tap_width}] [$row getOrient]]
    }
    incr index
  }
}

# Takes the free place in a channel nearest to a height, and returns its
# corner and orientation.
proc take_place {channel y} {
  global room repeater_width
  set best -1
  set index 0
  foreach place [dict get $room $channel] {
    lassign $place row_y next last
    if {$next + $repeater_width <= $last && ($best < 0 || abs($row_y - $y) < abs([lindex [dict get $room $channel] $best 0] - $y))} {
      set best $index
    }
    incr index
  }
  if {$best < 0} {
    error "repeaters: channel $channel is full"
  }
  lassign [lindex [dict get $room $channel] $best] row_y next last orientation
  dict set room $channel [lreplace [dict get $room $channel] $best $best \
    [list $row_y [expr {$next + $repeater_width}] $last $orientation]]
  return [list $next $row_y $orientation]
}

set bit 0
foreach flop [$block getInsts] {
  if {![string match "*passthru*.stage1_*" [$flop getName]]} {
    continue
  }
  set port [lindex [[[$flop findITerm D] getNet] getBTerms] 0]
  if {$port eq ""} {
    error "repeaters: [$flop getName] is not fed straight from a port"
  }
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set net [[$flop findITerm QN] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $flop} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
  }
  foreach channel $hops {
    set repeater [odb::dbInst_create $block $repeater_master "passthru_repeater_${bit}_$channel"]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "passthru_${bit}_$channel"]
    [$repeater findITerm Y] connect $net
    lassign [take_place $channel $y] x row_y orientation
    $repeater setOrient $orientation
    $repeater setLocation $x $row_y
    $repeater setPlacementStatus LOCKED
    $repeater setDoNotTouch 1
  }
  foreach load $loads {
    $load connect $net
  }
  incr bit
}
if {$bit != $bus_width} {
  error "repeaters: $bit pass-through bits found, $bus_width expected"
}
puts "repeaters: $bit bits, one repeater each in channels [join $hops {, }]"
