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

set ::clock_tree_built 1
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
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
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
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet [list $name/D $name/ENA]]
  }
  return $pins
}

# Worst setup slack from one station to the other, in ps
proc worst_slack {launch_kind launch capture_kind capture} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -from [timing_objects $launch_kind $launch ""] \
    -to [timing_objects $capture_kind $capture D]]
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
    slack [worst_slack $launch_kind $bits $capture_kind $capture]
}

# Buses
# Each bus: key, name, whether each subcarrier has its own copy, stages.
# Each stage: whether it is measured once or per subcarrier, its label,
# then the launch and capture stations as label, "port" or "register", and
# name patterns. %s stands for the subcarrier.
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
    set indices {{}}
    if {$copies eq "each"} {
      set indices {}
      for {set s 0} {$s < $subcarriers} {incr s} {
        lappend indices $s
      }
    }
    foreach s $indices {
      set fill [list %s $s]
      set record [measure_stage [string map $fill $label] \
        [string map $fill $launch_label] $launch_kind [string map $fill $launch_patterns] \
        [string map $fill $capture_label] $capture_kind [string map $fill $capture_patterns]]
      dict set record layers [net_layers [dict get $record nets]]
      dict set record stage $stage_index
      dict set record copy $s
      lappend records $record
      puts [format "bus plan: %s, %s: %d bits, longest %.1f um, %d repeaters, slack %s ps" $title \
        [dict get $record label] [dict get $record bits] [dict get $record longest] \
        [llength [dict get $record repeaters]] [figure [dict get $record slack] %.1f none]]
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
  foreach record $records {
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
    longest $longest slack $worst]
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

# Machine-readable copy
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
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
\"launch\": [json_station [dict get $record launch]], \"capture\": [json_station [dict get $record capture]],\
\"repeater_regions\": [json_regions [dict get $record repeater_regions]]}"
  }
  lappend bus_items "  {\"key\": [json_string [dict get $bus key]], \"title\": [json_string [dict get $bus title]],\
\"copies\": [expr {[dict get $bus copies] eq "each" ? $subcarriers : 1}], \"bits\": [dict get $bus bits],\
\"longest_um\": [format %.1f [dict get $bus longest]], \"required\": [expr {[dict get $bus longest] > $required_length ? "true" : "false"}],\
\"layers_um\": [json_layers [dict get $bus layers]], \"repeaters\": [dict get $bus repeaters],\
\"hold_buffers\": [dict get $bus hold_buffers], \"slack_ps\": [figure [dict get $bus slack] %.1f null],\
\"stages\": \[\n[join $stage_items ",\n"]\n  \]}"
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
    [figure [dict get $bus slack] %.1f none]]
  foreach record [dict get $bus records] {
    set label [dict get $record label]
    lappend stage_rows [list $title $label [dict get $record bits] [format %.1f [dict get $record span]] \
      [format %.1f [dict get $record longest]] [layer_text [dict get $record layers]] \
      [llength [dict get $record repeaters]] [dict get $record hold_buffers] \
      [figure [dict get $record slack] %.1f none]]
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
columns. A band position of west or east lies beyond the outer groups."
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
close $out
puts "bus plan: wrote $record_file and $data_file"
