# Bus plan of the routed block: stations, layers, repeaters and slack at SS

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set layout $results/5_route.def
if {[info exists ::env(BUS_PLAN_LAYOUT)]} {
  set layout $::env(BUS_PLAN_LAYOUT)
}
set parasitics $results/5_route.spef
if {[info exists ::env(BUS_PLAN_PARASITICS)]} {
  set parasitics $::env(BUS_PLAN_PARASITICS)
}
set record_file $results/reports/bus_plan.rst
if {[info exists ::env(BUS_PLAN_RECORD)]} {
  set record_file $::env(BUS_PLAN_RECORD)
}
set data_file $results/reports/bus_plan.json
foreach input [list $layout $parasitics $::env(SDC_FUNC)] {
  if {![file exists $input]} {
    error "bus plan: $input does not exist"
  }
}
file mkdir $results/reports [file dirname $record_file]

# Slow corner only
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Routed design
# The router's own database format is readable by the router alone, so the
# DEF of the same stage serves any other session.
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The port budgets count from the register nearest the mean clock
# arrival, picked on the wires loaded when the constraints are read.
set ::clock_tree_built 1
read_spef $parasitics
read_sdc $::env(SDC_FUNC)
read_spef $parasitics

# Cell kinds
# Flops and clock gates end a stage. A clock gate takes its data on ENA.
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
      set kind register
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set kind repeater
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}
set kinds [dict create]

proc is_data_pin {iterm} {
  expr {[lsearch -exact {D ENA} [[$iterm getMTerm] getName]] >= 0}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc micron {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Centre of an instance or a port, in um
proc centre {object} {
  set box [$object getBBox]
  list [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]] [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A number in a format, or a word when there is none
proc figure {value format missing} {
  if {$value eq {}} {
    return $missing
  }
  format $format $value
}

# Slack of a stage or bus in the record: a figure, "untimed" where it has no
# timing in this mode, or "none" where timing is missing
proc slack_text {record} {
  if {[dict get $record slack] eq {} && ![dict get $record timed]} {
    return untimed
  }
  figure [dict get $record slack] %.1f none
}

# Names
# Instance names in the database escape their brackets. Patterns below are
# written with plain brackets and only '*' as a wildcard.
set inst_names {}
set inst_handles {}
foreach inst [$block getInsts] {
  lappend inst_names [string map {\\ {}} [$inst getName]]
  lappend inst_handles $inst
}

proc glob_pattern {pattern} {
  string map {[ \\[ ] \\] ? \\?} $pattern
}

proc find_members {kind patterns} {
  global inst_names inst_handles block
  set members {}
  foreach pattern $patterns {
    if {$kind eq "port"} {
      foreach bterm [$block getBTerms] {
        if {[string match [glob_pattern $pattern] [$bterm getName]]} {
          lappend members $bterm
        }
      }
    } else {
      foreach index [lsearch -all -glob $inst_names [glob_pattern $pattern]] {
        set inst [lindex $inst_handles $index]
        if {[cell_kind [$inst getMaster]] eq "register"} {
          lappend members $inst
        }
      }
    }
  }
  return $members
}

# Floorplan regions
# The macro columns give the field and the inner channels. Group g is the
# g-th pair of columns from the west.
set columns {}
set macro_y0 {}
set macro_y1 {}
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "macro"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [micron [$box xMin]]
  set x1 [micron [$box xMax]]
  set y0 [micron [$box yMin]]
  set y1 [micron [$box yMax]]
  if {$macro_y0 eq {} || $y0 < $macro_y0} {
    set macro_y0 $y0
  }
  if {$macro_y1 eq {} || $y1 > $macro_y1} {
    set macro_y1 $y1
  }
  if {[lsearch -exact $columns [list $x0 $x1]] < 0} {
    lappend columns [list $x0 $x1]
  }
}
set columns [lsort -real -index 0 $columns]

# The field includes the macro halos, so it runs between the last row below
# the macros and the first row above them that spans the whole core.
if {[llength $columns] == 0 || [llength $columns] % 2 != 0} {
  error "bus plan: [llength $columns] macro columns, expected a positive even number"
}
set core [$block getCoreArea]
set field_y0 {}
set field_y1 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
    continue
  }
  set y0 [micron [$box yMin]]
  set y1 [micron [$box yMax]]
  if {$y1 <= $macro_y0 && ($field_y0 eq {} || $y1 > $field_y0)} {
    set field_y0 $y1
  }
  if {$y0 >= $macro_y1 && ($field_y1 eq {} || $y0 < $field_y1)} {
    set field_y1 $y0
  }
}
if {$field_y0 eq {} || $field_y1 eq {}} {
  error "bus plan: no full-width rows below and above the macro field"
}
set groups {}
foreach {west east} $columns {
  lappend groups [list [lindex $west 0] [lindex $west 1] [lindex $east 0] [lindex $east 1]]
}
set group_count [llength $groups]
set subcarriers [llength [get_ports {sc_req[*]}]]
if {$group_count != $subcarriers} {
  error "bus plan: $group_count queue groups for $subcarriers subcarriers"
}

# Region of a point: a band with the group under or over it, a channel,
# a macro column, the gap after a group, or a pass-through column.
proc region {point} {
  global groups field_y0 field_y1 group_count
  lassign $point x y
  set tile west
  set index 0
  foreach group $groups {
    lassign $group west_x0 west_x1 east_x0 east_x1
    if {$x >= $west_x0} {
      set tile $index
    }
    if {$index == $group_count - 1 && $x > $east_x1} {
      set tile east
    }
    incr index
  }
  if {$y >= $field_y1} {
    return "north $tile"
  }
  if {$y <= $field_y0} {
    return "south $tile"
  }
  if {$tile eq "west" || $tile eq "east"} {
    return "$tile column"
  }
  lassign [lindex $groups $tile] west_x0 west_x1 east_x0 east_x1
  if {$x < $west_x1} {
    return "macro $tile"
  }
  if {$x <= $east_x0} {
    return "channel $tile"
  }
  if {$x <= $east_x1} {
    return "macro $tile"
  }
  return "gap $tile"
}

# Count of members by region, largest first
proc regions {points} {
  set counts [dict create]
  foreach point $points {
    dict incr counts [region $point]
  }
  set pairs {}
  dict for {name count} $counts {
    lappend pairs [list $name $count]
  }
  lsort -integer -decreasing -index 1 [lsort -index 0 $pairs]
}

# Bounding box and centroid of a station
proc station {label points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach x $xs y $ys {
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $points]
  dict create label $label members $count \
    box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
    centroid [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]] \
    regions [regions $points]
}

# Wire length by layer of a routed net, in database units
set wire_decoder [odb::dbWireDecoder]
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        if {$length > 0} {
          dict incr lengths [[$decoder getLayer] getName] $length
        }
      }
      set previous $point
    }
  }
  return $lengths
}

# Wire length by layer of a set of nets (name to net), in um, each net
# counted once
proc net_layers {nets} {
  global net_lengths
  set totals [dict create]
  dict for {name net} $nets {
    if {![dict exists $net_lengths $name]} {
      dict set net_lengths $name [layer_lengths $net]
    }
    dict for {layer length} [dict get $net_lengths $name] {
      dict incr totals $layer $length
    }
  }
  set layers {}
  foreach layer [lsort -dictionary [dict keys $totals]] {
    lappend layers $layer [micron [dict get $totals $layer]]
  }
  return $layers
}
set net_lengths [dict create]

# Stage tracing
# The logic between two stations is the cells that are both reached forward
# from the launch outputs and backward from the capture data pins, without
# crossing a register, a macro or a port.
proc launch_nets {member} {
  if {[string match *dbBTerm* $member]} {
    return [list [$member getNet]]
  }
  output_nets $member
}

proc forward_cone {starts} {
  set seen [dict create]
  set queue $starts
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [cell_kind [$inst getMaster]] in {register macro}} {
        continue
      }
      dict set seen $name $inst
      lappend queue {*}[output_nets $inst]
    }
  }
  return $seen
}

proc backward_cone {ends} {
  set seen [dict create]
  set queue {}
  foreach end $ends {
    if {[$end getNet] ne "NULL"} {
      lappend queue [$end getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [cell_kind [$inst getMaster]] in {register macro}} {
        continue
      }
      dict set seen $name $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $seen
}

# Capture points of a stage: data pins of its registers or its ports
proc capture_ends {members} {
  set ends {}
  foreach member $members {
    if {[string match *dbBTerm* $member]} {
      lappend ends $member
      continue
    }
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && [is_data_pin $iterm]} {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

# Members of the capture station reached from one launch member through the
# stage's own logic
proc reached {member logic capture_names} {
  set found [dict create]
  set seen [dict create]
  set queue [launch_nets $member]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $capture_names [$bterm getName]]} {
        dict set found [$bterm getName] $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $capture_names $name] && [is_data_pin $iterm]} {
        dict set found $name $inst
      } elseif {[dict exists $logic $name] && ![dict exists $seen $name]} {
        dict set seen $name 1
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  dict values $found
}

proc member_name {member} {
  string map {\\ {}} [$member getName]
}

proc timing_objects {kind members pin} {
  set names {}
  foreach member $members {
    lappend names [member_name $member]
  }
  if {$kind eq "port"} {
    return [get_ports $names]
  }
  if {$pin eq ""} {
    return [get_cells $names]
  }
  set pin_names [list $pin]
  if {$pin eq "D"} {
    set pin_names {D ENA}
  }
  set pins {}
  foreach name $names {
    foreach pin_name $pin_names {
      lappend pins {*}[get_pins -quiet $name/$pin_name]
    }
  }
  return $pins
}

# Worst setup slack from one station to the other, in ps
proc worst_slack {launch_kind launch capture_kind capture {pin D}} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -from [timing_objects $launch_kind $launch ""] \
    -to [timing_objects $capture_kind $capture $pin]]
  set worst {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Measures one stage and returns its record.
proc measure_stage {label launch_label launch_kind launch_patterns capture_label capture_kind capture_patterns} {
  set launch [find_members $launch_kind $launch_patterns]
  set capture [find_members $capture_kind $capture_patterns]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "bus plan: stage '$label' finds [llength $launch] launch and [llength $capture] capture members"
  }
  set capture_names [dict create]
  foreach member $capture {
    dict set capture_names [$member getName] 1
  }

  set starts {}
  foreach member $launch {
    lappend starts {*}[launch_nets $member]
  }
  set forward [forward_cone $starts]
  set backward [backward_cone [capture_ends $capture]]
  set logic [dict create]
  dict for {name inst} $forward {
    if {[dict exists $backward $name]} {
      dict set logic $name $inst
    }
  }

  # Bits and the longest bit
  set bits {}
  set reached_capture [dict create]
  set longest 0.0
  foreach member $launch {
    set targets [reached $member $logic $capture_names]
    if {[llength $targets] == 0} {
      continue
    }
    lappend bits $member
    set from [centre $member]
    foreach target $targets {
      dict set reached_capture [$target getName] $target
      set to [centre $target]
      set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$distance > $longest} {
        set longest $distance
      }
    }
  }
  if {[llength $bits] == 0} {
    error "bus plan: stage '$label' has no path from $launch_label to $capture_label"
  }
  set capture [dict values $reached_capture]

  set launch_points {}
  foreach member $bits {
    lappend launch_points [centre $member]
  }
  set capture_points {}
  foreach member $capture {
    lappend capture_points [centre $member]
  }
  set launch_station [station $launch_label $launch_points]
  set capture_station [station $capture_label $capture_points]
  lassign [dict get $launch_station centroid] x0 y0
  lassign [dict get $capture_station centroid] x1 y1
  set span [expr {hypot($x1 - $x0, $y1 - $y0)}]

  # Repeaters and nets
  set repeaters {}
  set hold_buffers 0
  set repeater_points {}
  set nets [dict create]
  foreach member $bits {
    foreach net [launch_nets $member] {
      dict set nets [$net getName] $net
    }
  }
  dict for {name inst} $logic {
    if {[cell_kind [$inst getMaster]] eq "repeater"} {
      lappend repeaters $name
      lappend repeater_points [centre $inst]
      if {[string match hold* $name]} {
        incr hold_buffers
      }
    }
    foreach net [output_nets $inst] {
      dict set nets [$net getName] $net
    }
  }

  set bit_names {}
  foreach member $bits {
    lappend bit_names [$member getName]
  }
  dict create label $label bits [llength $bits] bit_names $bit_names span $span longest $longest \
    launch $launch_station capture $capture_station \
    repeaters $repeaters hold_buffers $hold_buffers repeater_regions [regions $repeater_points] \
    logic_cells [dict size $logic] nets $nets \
    slack [worst_slack $launch_kind $bits $capture_kind $capture] timed 1
}

proc manhattan {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# Record of a stage given as launch and capture pairs, with the repeaters
# and nets between them
proc link_stage {label launch_label capture_label pairs repeaters nets slack timed} {
  set launch [dict create]
  set capture [dict create]
  set longest 0.0
  foreach pair $pairs {
    lassign $pair from to
    dict set launch [$from getName] $from
    dict set capture [$to getName] $to
    set longest [expr {max($longest, [manhattan [centre $from] [centre $to]])}]
  }
  set launch_points {}
  foreach member [dict values $launch] {
    lappend launch_points [centre $member]
  }
  set capture_points {}
  foreach member [dict values $capture] {
    lappend capture_points [centre $member]
  }
  set launch_station [station $launch_label $launch_points]
  set capture_station [station $capture_label $capture_points]
  lassign [dict get $launch_station centroid] x0 y0
  lassign [dict get $capture_station centroid] x1 y1

  set names {}
  set hold_buffers 0
  set repeater_points {}
  foreach inst $repeaters {
    lappend names [$inst getName]
    lappend repeater_points [centre $inst]
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  dict create label $label bits [dict size $launch] bit_names [dict keys $launch] \
    span [expr {hypot($x1 - $x0, $y1 - $y0)}] longest $longest \
    launch $launch_station capture $capture_station \
    repeaters $names hold_buffers $hold_buffers repeater_regions [regions $repeater_points] \
    logic_cells [llength $repeaters] nets $nets slack $slack timed $timed
}

# Scan connections
# Each SI pin and each scan_out pin is traced back through repeaters to the
# flop or scan_in pin that drives it.
proc scan_source {net} {
  set repeaters {}
  set nets [dict create]
  for {set step 0} {$step < 50} {incr step} {
    dict set nets [$net getName] $net
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      error "bus plan: scan net [$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm* $driver] || [cell_kind [$driver getMaster]] eq "register"} {
      return [list $driver $repeaters $nets]
    }
    if {[cell_kind [$driver getMaster]] ne "repeater"} {
      error "bus plan: scan net [$net getName] is driven by [member_name $driver], neither a repeater nor a register"
    }
    lappend repeaters $driver
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      error "bus plan: scan repeater [member_name $driver] has [llength $inputs] inputs"
    }
    set net [lindex $inputs 0]
  }
  error "bus plan: no scan source within 50 cells of net [$net getName]"
}

set scan_inputs {}
set scan_links {}
set scan_outputs {}
set scan_flops 0
# Spare flops are on no chain, their SI tied low
foreach inst $inst_handles {
  if {[cell_kind [$inst getMaster]] ne "register" || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    continue
  }
  incr scan_flops
  if {[$pin getNet] eq "NULL"} {
    error "bus plan: scan flop [member_name $inst] has no SI connection"
  }
  lassign [scan_source [$pin getNet]] source repeaters nets
  if {[string match *dbBTerm* $source]} {
    lappend scan_inputs [list $source $inst $repeaters $nets]
  } else {
    lappend scan_links [list $source $inst $repeaters $nets]
  }
}
foreach bterm [find_members port {scan_out*}] {
  if {[$bterm getNet] eq "NULL"} {
    error "bus plan: [$bterm getName] is not connected"
  }
  lassign [scan_source [$bterm getNet]] source repeaters nets
  lappend scan_outputs [list $source $bterm $repeaters $nets]
}
set longest_link 0.0
foreach link $scan_links {
  set longest_link [expr {max($longest_link, [manhattan [centre [lindex $link 0]] [centre [lindex $link 1]]])}]
}
puts [format "bus plan: %d scan flops, %d chains in and %d out, %d links, longest link %.1f um" \
  $scan_flops [llength $scan_inputs] [llength $scan_outputs] [llength $scan_links] $longest_link]

# The scan_en tree, from its pin through repeaters to every enable pin
proc enable_tree {bterm} {
  set sinks {}
  set repeaters {}
  set nets [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [cell_kind [$inst getMaster]] {
        repeater {
          lappend repeaters $inst
          lappend queue {*}[output_nets $inst]
        }
        register {
          lappend sinks [list $bterm $inst]
        }
        default {
          error "bus plan: scan_en reaches [member_name $inst], neither a repeater nor a register"
        }
      }
    }
  }
  list $sinks $repeaters $nets
}

# One stage of the scan wiring. Only links longer than the bus threshold
# are listed, so that stage is left out when there are none.
proc scan_stage {label part} {
  global scan_inputs scan_links scan_outputs required_length block
  switch $part {
    inputs {
      set links $scan_inputs
      set names {"scan_in pins" "first flops"}
    }
    outputs {
      set links $scan_outputs
      set names {"last flops" "scan_out pins"}
    }
    links {
      set links {}
      foreach link $scan_links {
        if {[manhattan [centre [lindex $link 0]] [centre [lindex $link 1]]] > $required_length} {
          lappend links $link
        }
      }
      if {[llength $links] == 0} {
        return {}
      }
      set names {"link launch flops" "link capture flops"}
    }
    enable {
      lassign [enable_tree [$block findBTerm scan_en]] pairs repeaters nets
      set worst {}
      foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -from [get_ports scan_en]] {
        set worst [expr {[$end slack] * 1e12}]
      }
      return [link_stage $label "scan_en pin" "enabled flops and gates" $pairs $repeaters $nets $worst [expr {$worst ne {}}]]
    }
  }
  set pairs {}
  set repeaters {}
  set nets [dict create]
  set launch {}
  set capture {}
  foreach link $links {
    lassign $link from to link_repeaters link_nets
    lappend pairs [list $from $to]
    lappend launch $from
    lappend capture $to
    lappend repeaters {*}$link_repeaters
    set nets [dict merge $nets $link_nets]
  }
  if {$part eq "outputs"} {
    set slack [worst_slack register $launch port $capture]
  } else {
    set slack [worst_slack [expr {$part eq "inputs" ? "port" : "register"}] $launch register $capture SI]
  }
  link_stage $label {*}$names $pairs $repeaters $nets $slack 1
}

# Buses
# Each bus: key, name, whether each subcarrier has its own copy, stages.
# Each stage: whether it is measured once or per subcarrier, its label,
# then the launch and capture stations as label, "port" or "register", and
# name patterns. %s stands for the subcarrier. A scan stage gives only its
# label and part.
set buses {
  {passthru "Pass-through" one {
    {one "rx_in to stage 1" "rx_in pins" port {rx_in_*} "stage 1" register {u_passthru.stage1_*}}
    {one "stage 1 to stage 2" "stage 1" register {u_passthru.stage1_*} "stage 2" register {u_passthru.stage2_*}}
    {one "stage 2 to rx_out" "stage 2" register {u_passthru.stage2_*} "rx_out pins" port {rx_out_*}}
  }}
  {broadcast "Token broadcast" one {
    {each "lookup to slice %s" "lookup registers" register {u_input.bcast_*} "lane registers %s" register {g_sc[%s].u_steer.*}}
  }}
  {write "Packer to queue" each {
    {each "packer %s to write buffer" "packer %s" register {g_sc[%s].u_pack.wr_*} "write buffer %s" register {g_sc[%s].u_queue.g_buffer[*}}
    {each "write buffer %s to channel" "write buffer %s" register {g_sc[%s].u_queue.g_buffer[*} "channel write registers %s" register {g_sc[%s].u_queue.g_bank[*].write_data*}}
  }}
  {read "Queue to builder" each {
    {each "channel %s to prefetch" "channel read registers %s" register {g_sc[%s].u_queue.g_bank[*].read_data* g_sc[%s].u_queue.read_pad* g_sc[%s].u_queue.read_valid*} "prefetch %s" register {g_sc[%s].u_queue.g_entry[*}}
  }}
  {strobe "Frame strobe" one {
    {one "pin to pin register" "frame_strobe pin" port {frame_strobe} "pin register" register {u_strobe.pin_strobe*}}
    {one "pin register to centre" "pin register" register {u_strobe.pin_strobe*} "centre register" register {u_strobe.boundary*}}
    {each "centre to leaf %s" "centre register" register {u_strobe.boundary*} "leaf register %s" register {u_strobe.leaf[%s]*}}
  }}
  {output "Subcarrier output" each {
    {each "builder %s to pins" "output registers %s" register {g_sc[%s].u_build.output_*} "subcarrier %s pins" port {sc_valid[*] sc_sof[*] sc_fill[*] sc_data[*]}}
  }}
  {config "Register port" one {
    {one "cfg pins to port registers" "cfg input pins" port {cfg_req cfg_we cfg_addr* cfg_wdata*} "port registers" register {u_regs.*}}
    {one "port registers to cfg pins" "answer registers" register {u_regs.*} "cfg output pins" port {cfg_ack cfg_err cfg_rdata*}}
    {one "register file to input stage" "map registers" register {u_regs.*} "input stage" register {u_input.*}}
    {each "register file to builder %s" "settings registers" register {u_regs.*} "builder %s" register {g_sc[%s].u_build.*}}
    {one "units to register file" "status sources" register {u_input.* u_strobe.* g_sc[*].u_pack.* g_sc[*].u_queue.* g_sc[*].u_build.*} "status registers" register {u_regs.*}}
  }}
  {scan "Scan wiring" one {
    {scan "scan_in to first flops" inputs}
    {scan "last flops to scan_out" outputs}
    {scan "chain links over 100 um" links}
    {scan "scan_en tree" enable}
  }}
}

# A bus is in the plan when a bit runs further than this between stations.
set required_length 100.0

set measured {}
foreach bus $buses {
  lassign $bus key title bus_copies stages
  set records {}
  set stage_index 0
  foreach stage $stages {
    lassign $stage copies label launch_label launch_kind launch_patterns capture_label capture_kind capture_patterns
    set made {}
    if {$copies eq "scan"} {
      set made [list {} [scan_stage $label $launch_label]]
    }
    set indices {}
    if {$copies eq "one"} {
      set indices {{}}
    } elseif {$copies eq "each"} {
      for {set s 0} {$s < $subcarriers} {incr s} {
        lappend indices $s
      }
    }
    foreach s $indices {
      set fill [list %s $s]
      lappend made $s [measure_stage [string map $fill $label] \
        [string map $fill $launch_label] $launch_kind [string map $fill $launch_patterns] \
        [string map $fill $capture_label] $capture_kind [string map $fill $capture_patterns]]
    }
    foreach {s record} $made {
      if {$record eq {}} {
        puts "bus plan: $title, $label: none"
        continue
      }
      dict set record layers [net_layers [dict get $record nets]]
      dict set record stage $stage_index
      dict set record copy $s
      lappend records $record
      puts [format "bus plan: %s, %s: %d bits, longest %.1f um, %d repeaters, slack %s ps" $title \
        [dict get $record label] [dict get $record bits] [dict get $record longest] \
        [llength [dict get $record repeaters]] [slack_text $record]]
    }
    incr stage_index
  }

  # The whole bus counts each net and repeater once, so that the shared
  # trees of the broadcast are not added up slice by slice.
  set first_bits [dict create]
  set copy_bits 0
  set nets [dict create]
  set repeaters [dict create]
  set hold_buffers 0
  set longest 0.0
  set worst {}
  set timed 0
  foreach record $records {
    set timed [expr {$timed || [dict get $record timed]}]
    if {[dict get $record stage] == 0} {
      foreach name [dict get $record bit_names] {
        dict set first_bits $name 1
      }
      set copy_bits [expr {max($copy_bits, [dict get $record bits])}]
    }
    set nets [dict merge $nets [dict get $record nets]]
    foreach name [dict get $record repeaters] {
      if {![dict exists $repeaters $name]} {
        dict set repeaters $name 1
        if {[string match hold* $name]} {
          incr hold_buffers
        }
      }
    }
    set longest [expr {max($longest, [dict get $record longest])}]
    set slack [dict get $record slack]
    if {$slack ne {} && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  set bits [dict size $first_bits]
  if {$bus_copies eq "each"} {
    set bits $copy_bits
  }
  lappend measured [dict create key $key title $title copies $bus_copies bits $bits records $records \
    layers [net_layers $nets] repeaters [dict size $repeaters] hold_buffers $hold_buffers \
    longest $longest slack $worst timed $timed]
}

# Pass-through latency
# Each rx_in bit is followed through repeaters and registers to the output
# it reaches. Any logic cell, macro or fan-out on the way is reported as a
# fault of that bit.
# True when a repeater feeds nothing but scan inputs, such as a hold buffer
# on a scan connection
proc scan_branch {inst} {
  foreach net [output_nets $inst] {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      switch [cell_kind [$load getMaster]] {
        register {
          if {[is_data_pin $iterm]} {
            return 0
          }
        }
        repeater {
          if {![scan_branch $load]} {
            return 0
          }
        }
        default {
          return 0
        }
      }
    }
  }
  return 1
}

proc trace_bit {bterm} {
  set net [$bterm getNet]
  set stages 0
  for {set step 0} {$step < 100} {incr step} {
    set next {}
    foreach load [$net getBTerms] {
      if {[$load getIoType] eq "OUTPUT"} {
        lappend next $load
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {($kind eq "register" && [is_data_pin $iterm]) || $kind in {logic macro}
          || ($kind eq "repeater" && ![scan_branch $inst])} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      return [list $stages {} "[llength $next] loads on net [$net getName]"]
    }
    set item [lindex $next 0]
    if {[string match *dbBTerm* $item]} {
      return [list $stages [$item getName] {}]
    }
    switch [cell_kind [$item getMaster]] {
      register {
        incr stages
      }
      repeater {
      }
      default {
        return [list $stages {} "[member_name $item] is neither a repeater nor a register"]
      }
    }
    set outputs [output_nets $item]
    if {[llength $outputs] != 1} {
      return [list $stages {} "[member_name $item] has [llength $outputs] outputs"]
    }
    set net [lindex $outputs 0]
  }
  return [list $stages {} "no output within 100 cells"]
}

set passthru_bits 0
set two_stage_bits 0
set own_pin_bits 0
set passthru_faults {}
foreach bterm [find_members port {rx_in_*}] {
  incr passthru_bits
  lassign [trace_bit $bterm] stages end fault
  if {$stages == 2 && $fault eq {}} {
    incr two_stage_bits
  }
  if {$end eq [string map {rx_in_ rx_out_} [$bterm getName]]} {
    incr own_pin_bits
  }
  if {$fault ne {} || $stages != 2 || $end ne [string map {rx_in_ rx_out_} [$bterm getName]]} {
    lappend passthru_faults "[$bterm getName]: $stages stages to '$end' $fault"
  }
}
puts "bus plan: pass-through, $two_stage_bits of $passthru_bits bits with two register stages, $own_pin_bits on their own rx_out bit"

# Macro paths
# Every path from each rd_out pin forward, and from each input pin back, is
# followed to the first register. Levels count the cells on a path, logic
# cells apart from buffers and inverters.
proc net_length {net} {
  global net_lengths
  set name [$net getName]
  if {![dict exists $net_lengths $name]} {
    dict set net_lengths $name [layer_lengths $net]
  }
  set total 0
  foreach length [dict values [dict get $net_lengths $name]] {
    incr total $length
  }
  micron $total
}

# Ends of the paths from a net: the register, macro or port, with the logic
# and repeater levels and the wire length on the way
proc path_ends {net direction logic repeaters wire} {
  global path_steps
  if {[incr path_steps] > 100000} {
    error "bus plan: more than 100000 path steps from one macro pin"
  }
  set wire [expr {$wire + [net_length $net]}]
  set ends {}
  foreach bterm [$net getBTerms] {
    if {($direction eq "forward") == ([$bterm getIoType] eq "OUTPUT")} {
      lappend ends [list $bterm $logic $repeaters $wire]
    }
  }
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "macro" || ($kind eq "register" && ($direction eq "backward" || [is_data_pin $iterm]))} {
      lappend ends [list $inst $logic $repeaters $wire]
      continue
    }
    if {$kind eq "register"} {
      continue
    }
    set next_logic [expr {$logic + ($kind eq "logic")}]
    set next_repeaters [expr {$repeaters + ($kind eq "repeater")}]
    set nets {}
    if {$direction eq "forward"} {
      set nets [output_nets $inst]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
    foreach next $nets {
      lappend ends {*}[path_ends $next $direction $next_logic $next_repeaters $wire]
    }
  }
  return $ends
}

# Pin groups: label, direction, then each pin pattern with the register
# station that should end its paths. %m stands for the bank.
set pin_groups {
  {rd_out forward {rd_out* g_bank[%m].read_data*}}
  {wd_in backward {wd_in* g_bank[%m].write_data*}}
  {addr_in backward {addr_in* sram_address*}}
  {ce_in/we_in backward {ce_in sram_enable* we_in sram_write*}}
}

proc macro_group {inst queue bank group} {
  global path_steps
  lassign $group label direction stations
  set name [member_name $inst]
  set pins 0
  set bits 0
  set open 0
  set registers [dict create]
  set outside [dict create]
  set logic 0
  set repeaters 0
  set wire 0.0
  set distance 0.0
  set timing_pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set station {}
    foreach {pattern register} $stations {
      if {[string match [glob_pattern $pattern] $pin]} {
        set station "g_sc\[$queue\].u_queue.[string map [list %m $bank] $register]"
      }
    }
    if {$station eq {}} {
      continue
    }
    incr pins
    lappend timing_pins $name/$pin
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    incr bits
    set path_steps 0
    set point [lmap value [lrange [$iterm getAvgXY] 1 2] {micron $value}]
    set ends [path_ends [$iterm getNet] $direction 0 0 0.0]
    if {[llength $ends] == 0} {
      incr open
    }
    foreach end $ends {
      lassign $end target end_logic end_repeaters end_wire
      set target_name [member_name $target]
      dict set registers $target_name 1
      if {![string match [glob_pattern $station] $target_name]} {
        dict set outside $target_name 1
      }
      set logic [expr {max($logic, $end_logic)}]
      set repeaters [expr {max($repeaters, $end_repeaters)}]
      set wire [expr {max($wire, $end_wire)}]
      set distance [expr {max($distance, [manhattan $point [centre $target]])}]
    }
  }

  if {$direction eq "forward"} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -from [get_cells $name]]
  } else {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -to [get_pins $timing_pins]]
  }
  set slack {}
  foreach path $paths {
    set value [expr {[$path slack] * 1e12}]
    if {$slack eq {} || $value < $slack} {
      set slack $value
    }
  }
  dict create label $label pins $pins bits $bits open $open registers [dict size $registers] \
    outside [dict keys $outside] logic $logic repeaters $repeaters wire $wire distance $distance slack $slack
}

set macros {}
foreach inst $inst_handles {
  if {[cell_kind [$inst getMaster]] ne "macro"} {
    continue
  }
  set name [member_name $inst]
  if {![regexp {^g_sc\[(\d+)\]\.u_queue\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> queue bank]} {
    error "bus plan: macro $name is not a queue bank"
  }
  lappend macros [list $queue $bank $inst]
}
set macros [lsort -integer -index 0 [lsort -integer -index 1 $macros]]
set macro_paths {}
foreach macro $macros {
  lassign $macro queue bank inst
  set macro_groups {}
  foreach group $pin_groups {
    set result [macro_group $inst $queue $bank $group]
    lappend macro_groups $result
    puts [format "bus plan: %s %s: %d of %d pins, %d logic and %d repeater levels, wire %.1f um, distance %.1f um, slack %s ps" \
      [member_name $inst] [dict get $result label] [dict get $result bits] [dict get $result pins] \
      [dict get $result logic] [dict get $result repeaters] [dict get $result wire] [dict get $result distance] \
      [figure [dict get $result slack] %.1f none]]
  }
  lappend macro_paths [dict create name [member_name $inst] queue $queue bank $bank groups $macro_groups]
}

# Machine-readable copy
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
}

proc json_bool {value} {
  expr {$value ? "true" : "false"}
}

proc json_numbers {values format} {
  set items {}
  foreach value $values {
    lappend items [format $format $value]
  }
  return "\[[join $items {, }]\]"
}

proc json_layers {layers} {
  set items {}
  foreach {layer length} $layers {
    lappend items "[json_string $layer]: [format %.1f $length]"
  }
  return "{[join $items {, }]}"
}

proc json_regions {regions} {
  set items {}
  foreach pair $regions {
    lappend items "\[[json_string [lindex $pair 0]], [lindex $pair 1]\]"
  }
  return "\[[join $items {, }]\]"
}

proc json_station {station} {
  return "{\"label\": [json_string [dict get $station label]], \"members\": [dict get $station members],\
\"box\": [json_numbers [dict get $station box] %.3f], \"centroid\": [json_numbers [dict get $station centroid] %.3f],\
\"regions\": [json_regions [dict get $station regions]]}"
}

proc file_facts {path} {
  return "{\"path\": [json_string $path], \"size\": [file size $path], \"mtime\": [file mtime $path]}"
}

set bus_items {}
foreach bus $measured {
  set stage_items {}
  foreach record [dict get $bus records] {
    lappend stage_items "    {\"label\": [json_string [dict get $record label]],\
\"copy\": [figure [dict get $record copy] %d null], \"bits\": [dict get $record bits],\
\"span_um\": [format %.1f [dict get $record span]], \"longest_um\": [format %.1f [dict get $record longest]],\
\"layers_um\": [json_layers [dict get $record layers]],\
\"repeaters\": [llength [dict get $record repeaters]], \"hold_buffers\": [dict get $record hold_buffers],\
\"logic_cells\": [dict get $record logic_cells], \"slack_ps\": [figure [dict get $record slack] %.1f null],\
\"timed\": [json_bool [dict get $record timed]],\
\"launch\": [json_station [dict get $record launch]], \"capture\": [json_station [dict get $record capture]],\
\"repeater_regions\": [json_regions [dict get $record repeater_regions]]}"
  }
  lappend bus_items "  {\"key\": [json_string [dict get $bus key]], \"title\": [json_string [dict get $bus title]],\
\"copies\": [expr {[dict get $bus copies] eq "each" ? $subcarriers : 1}], \"bits\": [dict get $bus bits],\
\"longest_um\": [format %.1f [dict get $bus longest]], \"required\": [expr {[dict get $bus longest] > $required_length ? "true" : "false"}],\
\"layers_um\": [json_layers [dict get $bus layers]], \"repeaters\": [dict get $bus repeaters],\
\"hold_buffers\": [dict get $bus hold_buffers], \"slack_ps\": [figure [dict get $bus slack] %.1f null],\
\"timed\": [json_bool [dict get $bus timed]],\
\"stages\": \[\n[join $stage_items ",\n"]\n  \]}"
}
set macro_items {}
foreach macro $macro_paths {
  set pin_items {}
  foreach group [dict get $macro groups] {
    set outside_items {}
    foreach name [lrange [dict get $group outside] 0 9] {
      lappend outside_items [json_string $name]
    }
    lappend pin_items "{\"pins\": [json_string [dict get $group label]], \"pin_count\": [dict get $group pins],\
\"bits\": [dict get $group bits], \"open\": [dict get $group open], \"registers\": [dict get $group registers],\
\"outside_count\": [llength [dict get $group outside]], \"outside\": \[[join $outside_items {, }]\],\
\"logic_levels\": [dict get $group logic], \"buffer_levels\": [dict get $group repeaters],\
\"wire_um\": [format %.1f [dict get $group wire]], \"distance_um\": [format %.1f [dict get $group distance]],\
\"slack_ps\": [figure [dict get $group slack] %.1f null]}"
  }
  lappend macro_items "  {\"name\": [json_string [dict get $macro name]], \"subcarrier\": [dict get $macro queue],\
\"bank\": [dict get $macro bank], \"groups\": \[\n    [join $pin_items ",\n    "]\n  \]}"
}
set fault_items {}
foreach fault $passthru_faults {
  lappend fault_items [json_string $fault]
}
set group_items {}
foreach group $groups {
  lappend group_items [json_numbers $group %.3f]
}

set out [open $data_file w]
puts $out "{\"generator\": \"scripts/bus_plan.tcl\",
\"layout\": [file_facts $layout],
\"parasitics\": [file_facts $parasitics],
\"subcarriers\": $subcarriers,
\"required_length_um\": [format %.1f $required_length],
\"field_um\": [json_numbers [list $field_y0 $field_y1] %.3f],
\"groups_um\": \[[join $group_items {, }]\],
\"passthru\": {\"bits\": $passthru_bits, \"two_stage_bits\": $two_stage_bits, \"own_pin_bits\": $own_pin_bits,\
\"faults\": \[[join [lrange $fault_items 0 19] {, }]\]},
\"buses\": \[
[join $bus_items ",\n"]
\],
\"scan\": {\"flops\": $scan_flops, \"links\": [llength $scan_links], \"longest_link_um\": [format %.1f $longest_link]},
\"macros\": \[
[join $macro_items ",\n"]
\]}"
close $out

# Record for the repository
proc csv_row {cells} {
  set quoted {}
  foreach cell $cells {
    lappend quoted "\"[string map {\" \"\"} $cell]\""
  }
  return "   [join $quoted {, }]"
}

proc csv_table {title header rows} {
  set lines [list [string trimright ".. csv-table:: $title"] "   :header: [string range [csv_row $header] 3 end]" ""]
  foreach row $rows {
    lappend lines [csv_row $row]
  }
  return [join $lines "\n"]
}

proc layer_text {layers} {
  set items {}
  foreach {layer length} $layers {
    lappend items [format "%s %.1f" $layer $length]
  }
  join $items ", "
}

proc region_text {regions} {
  set items {}
  foreach pair $regions {
    lappend items "[lindex $pair 0] ([lindex $pair 1])"
  }
  join $items ", "
}

proc point_text {x y} {
  format "(%.2f, %.2f)" $x $y
}

set bus_rows {}
set stage_rows {}
set station_rows {}
set repeater_rows {}
foreach bus $measured {
  set title [dict get $bus title]
  set bits [dict get $bus bits]
  if {[dict get $bus copies] eq "each"} {
    set bits "$subcarriers x $bits"
  }
  lappend bus_rows [list $title $bits [format %.1f [dict get $bus longest]] \
    [expr {[dict get $bus longest] > $required_length ? "yes" : "no"}] \
    [layer_text [dict get $bus layers]] [dict get $bus repeaters] [dict get $bus hold_buffers] \
    [slack_text $bus]]
  foreach record [dict get $bus records] {
    set label [dict get $record label]
    lappend stage_rows [list $title $label [dict get $record bits] [format %.1f [dict get $record span]] \
      [format %.1f [dict get $record longest]] [layer_text [dict get $record layers]] \
      [llength [dict get $record repeaters]] [dict get $record hold_buffers] \
      [slack_text $record]]
    foreach end {launch capture} {
      set station [dict get $record $end]
      lassign [dict get $station box] x0 y0 x1 y1
      lappend station_rows [list $title $label $end [dict get $station label] [dict get $station members] \
        "[point_text $x0 $y0] to [point_text $x1 $y1]" [point_text {*}[dict get $station centroid]] \
        [region_text [dict get $station regions]]]
    }
    if {[llength [dict get $record repeater_regions]] > 0} {
      lappend repeater_rows [list $title $label [region_text [dict get $record repeater_regions]]]
    }
  }
}

set out [open $record_file w]
puts $out ".. Generated by scripts/bus_plan.tcl from the routed design. Do not edit."
puts $out "
Bus plan
========

These tables are measured on the routed design ([file tail $layout], with the
extracted parasitics of [file tail $parasitics]) at SUBCARRIERS = $subcarriers.
Slacks are setup slacks at SS with the constraints of the functional mode, in
ps. Lengths are in um, and locations are cell centres in die coordinates. A
bus is required in the bus plan when one of its bits runs more than
[format %.0f $required_length] um between two stations. Shorter buses are
listed as not required.

A stage runs from one register station to the next, or between a station
and the block's pins. Its span is the distance between the two centroids,
and its longest bit is the longest Manhattan distance from a launch
register to a capture register that it reaches. Layers give the routed wire
on each metal layer, summed over the nets from the launch outputs to the
capture inputs. Repeaters are the buffers and inverters on those nets,
hold buffers included.

Places are named by the queue group (0 at the west) and the part of the
floorplan: north and south for the bands above and below the macro field,
channel for a group's inner channel, macro for a macro column, gap for the
gap east of a group, and west column and east column for the pass-through
columns. A band position of west or east lies beyond the outer groups.

The scan wiring follows the stitched chains: each scan_in pin to the first
flop of its chain, each last flop to its scan_out pin, and every link
between consecutive flops that is longer than
[format %.0f $required_length] um. The timer checks the SI pins in the
functional mode too, so these stages have a slack. scan_en is held at 0 in
that mode, so its tree (the pin, its buffers and the SE pins of every flop
and clock gate) has no timing and is marked untimed. A slack of none means
that the timer found no path where one was expected."
puts $out "
Buses
-----
"
puts $out [csv_table "" {Bus Bits {Longest bit} Required Layers Repeaters {Hold buffers} {Worst slack}} $bus_rows]
puts $out "
Stages
------
"
puts $out [csv_table "" {Bus Stage Bits Span {Longest bit} Layers Repeaters {Hold buffers} Slack} $stage_rows]
puts $out "
Stations
--------
"
puts $out [csv_table "" {Bus Stage End Station Members Box Centroid Places} $station_rows]
puts $out "
Repeater places
---------------
"
puts $out [csv_table "" {Bus Stage Places} $repeater_rows]
puts $out "
Pass-through latency
--------------------

Every rx_in bit is traced through repeaters and registers to the output it
reaches.
"
puts $out [csv_table "" {Bits {Two register stages} {On own rx_out bit}} \
  [list [list $passthru_bits $two_stage_bits $own_pin_bits]]]

set macro_rows {}
foreach macro $macro_paths {
  foreach group [dict get $macro groups] {
    lappend macro_rows [list [dict get $macro name] [dict get $group label] [dict get $group bits] \
      [dict get $group registers] [llength [dict get $group outside]] [dict get $group logic] [dict get $group repeaters] \
      [format %.1f [dict get $group wire]] [format %.1f [dict get $group distance]] \
      [figure [dict get $group slack] %.1f none]]
  }
}
puts $out "
Macro paths
-----------

Each SRAM pin is followed to the first register: forward from every rd_out
pin, and back from every wd_in, addr_in, ce_in and we_in pin. A row gives
the worst over the pins of its group and all their paths. Logic levels
count the cells other than buffers and inverters, and buffer levels the
buffers and inverters. The wire is the routed length of every net on a
path, summed, and the distance is the Manhattan distance from the macro
pin to the register. Registers counts the first registers reached, and
outside station those of them that are not the group's own read or write
registers (read_data of the bank, write_data of the bank, sram_address,
sram_enable and sram_write). Slack is the worst setup slack through the
group's pins.
"
puts $out [csv_table "" {Macro Pins Bits Registers {Outside station} {Logic levels} {Buffer levels} {Longest wire} {Longest distance} Slack} $macro_rows]
close $out
puts "bus plan: wrote $record_file and $data_file"
