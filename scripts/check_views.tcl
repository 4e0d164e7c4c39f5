# Read-back of the hand-off views in a top of one scd_top instance

set platform $::env(PLATFORM_DIR)
set views $::env(RESULTS)/views
set lef_file [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views/scd_top.lef"}]
set liberty_file [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views/scd_top_SS.lib"}]
set pin_order_file [expr {[info exists ::env(VIEW_PINS)] ? $::env(VIEW_PINS) : "$views/scd_top_pins.txt"}]
set clocks_file [expr {[info exists ::env(VIEW_CLOCKS_DIR)] ? $::env(VIEW_CLOCKS_DIR) : $views}]/scd_top_SS_clocks.txt
set budget_file $::env(SDC_FUNC)
set work $::env(RESULTS)/checks/views
file mkdir $work

# Early, midway and late mean clock arrival at the block's registers at one
# corner, from the views
proc read_mean_arrivals {file} {
  if {![file exists $file]} {
    error "views: no mean clock arrival file $file"
  }
  set means [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock early midway late] || $early > $midway || $midway > $late} {
      error "views: unreadable line '$line' in $file"
    }
    dict set means $clock [list $early $midway $late]
  }
  close $handle
  return $means
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_file
set master [[ord::get_db] findMaster scd_top]
if {$master eq "NULL"} {
  error "views: $lef_file has no macro scd_top"
}
set dbu [[ord::get_db] getDbuPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views: scd_top abstract %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Edge, layer and position of every signal pin. A pin's shapes must all touch
# one edge, on one layer.
set pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set edges {}
  set layers {}
  set boxes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      incr boxes
      lappend layers [[$box getTechLayer] getName]
      if {[$box yMax] == $height} {
        lappend edges north
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      if {[$box yMin] == 0} {
        lappend edges south
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      if {[$box xMax] == $width} {
        lappend edges east
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      if {[$box xMin] == 0} {
        lappend edges west
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set edges [lsort -unique $edges]
  set layers [lsort -unique $layers]
  if {$boxes == 0 || [llength $edges] != 1 || [llength $layers] != 1} {
    fail "$name: shapes on edges {$edges} and layers {$layers}, expected one edge and one layer"
    continue
  }
  dict set pins $name [list [lindex $edges 0] [lindex $layers 0] $position [string tolower [$mterm getIoType]]]
}
puts "views: [dict size $pins] signal pins in the abstract"

# Pin plan
# Every port's edge and layer follows from its name, and each edge holds its
# ports in one order: west to east on north and south, south to north on
# east and west.
proc bus {name low high} {
  set names {}
  if {$low <= $high} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$name\[$bit\]"
    }
  } else {
    for {set bit $low} {$bit >= $high} {incr bit -1} {
      lappend names "$name\[$bit\]"
    }
  }
  return $names
}

set subcarriers [llength [lsearch -all -glob [dict keys $pins] {sc_req\[*\]}]]
if {$subcarriers < 4 || $subcarriers > 8} {
  fail "$subcarriers subcarrier ports, expected 4 to 8"
}

set plan [dict create]
dict set plan north [concat [bus fr_data 0 319] {fr_valid fr_cal_start clk frame_strobe rst_n} [bus fr_data 320 639]]
set south {}
for {set subcarrier 0} {$subcarrier < $subcarriers} {incr subcarrier} {
  lappend south "sc_req\[$subcarrier\]" "sc_valid\[$subcarrier\]" "sc_sof\[$subcarrier\]"
  set south [concat $south [bus sc_fill [expr {4 * $subcarrier}] [expr {4 * $subcarrier + 3}]]]
  set south [concat $south [bus sc_data [expr {128 * $subcarrier}] [expr {128 * $subcarrier + 127}]]]
}
dict set plan south $south
dict set plan east [concat [bus rx_in_data 0 511] [bus rx_in_side 0 15]]
dict set plan west [concat [bus rx_out_data 0 511] [bus rx_out_side 0 15] \
  [bus scan_out 15 0] [bus scan_in 15 0] scan_en [bus cfg_rdata 31 0] {cfg_err cfg_ack} \
  [bus cfg_wdata 31 0] [bus cfg_addr 15 0] {cfg_we cfg_req cfg_rst_n cfg_clk}]
set plan_layers {north M5 south M5 east M4 west M4}

set planned [concat {*}[dict values $plan]]
foreach name $planned {
  if {![dict exists $pins $name]} {
    fail "$name: in the pin plan but not in the abstract"
  }
}
foreach name [dict keys $pins] {
  if {$name ni $planned} {
    fail "$name: in the abstract but not in the pin plan"
  }
}

set counts [dict create]
dict for {edge names} $plan {
  set layer [dict get $plan_layers $edge]
  foreach name $names {
    if {![dict exists $pins $name]} {
      continue
    }
    lassign [dict get $pins $name] pin_edge pin_layer
    dict incr counts "$pin_edge $pin_layer"
    if {$pin_edge ne $edge || $pin_layer ne $layer} {
      fail "$name: on the $pin_edge edge on $pin_layer, planned on the $edge edge on $layer"
    }
  }

  # Order along the edge, among the pins that are on it
  set present {}
  dict for {name pin} $pins {
    if {[lindex $pin 0] eq $edge} {
      lappend present [list $name [lindex $pin 2]]
    }
  }
  set found [lmap entry [lsort -real -index 1 $present] {lindex $entry 0}]
  set expected [lmap name $names {expr {[lsearch -exact $found $name] >= 0 ? $name : [continue]}}]
  set found [lmap name $found {expr {[lsearch -exact $names $name] >= 0 ? $name : [continue]}}]
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $found $index] ne [lindex $expected $index]} {
      fail "$edge edge: pin [expr {$index + 1}] along the edge is [lindex $found $index], planned [lindex $expected $index]"
      break
    }
  }
}
dict for {key count} $counts {
  puts "views: pins $key $count"
}

# The bus leaves on the west edge at the height at which it enters on the east.
foreach name [concat [bus rx_in_data 0 511] [bus rx_in_side 0 15]] {
  set out_name [string map {rx_in rx_out} $name]
  if {[dict exists $pins $name] && [dict exists $pins $out_name]} {
    set offset [expr {abs([lindex [dict get $pins $name] 2] - [lindex [dict get $pins $out_name] 2])}]
    if {$offset > 0.001} {
      fail [format "%s: %.3f um from the height of %s" $out_name $offset $name]
    }
  }
}

# Pin order view: the same pins, edges, layers and centres as the abstract
set lines 0
set file [open $pin_order_file]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  incr lines
  if {[llength $line] != 5} {
    fail "pin order: unreadable line '$line'"
    continue
  }
  lassign $line edge name layer x y
  if {![dict exists $pins $name]} {
    fail "pin order: $name is not in the abstract"
    continue
  }
  lassign [dict get $pins $name] pin_edge pin_layer position
  set listed [expr {$edge in {north south} ? $x : $y}]
  if {$edge ne $pin_edge || $layer ne $pin_layer || abs($listed - $position) > 0.001} {
    fail "pin order: $name listed $edge $layer at $listed, abstract has $pin_edge $pin_layer at $position"
  }
}
close $file
if {$lines != [dict size $pins]} {
  fail "pin order: $lines pins listed, the abstract has [dict size $pins]"
}

# Top with one instance of the block, every port brought out
set buses [dict create]
foreach name [lsort -dictionary [dict keys $pins]] {
  set direction [lindex [dict get $pins $name] 3]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set top_file $work/views_top.v
set out [open $top_file w]
puts $out "module views_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  scd_top u_block ("
puts $out [join [lmap name [dict keys $buses] {string cat "    ." $name "(" $name ")"}] ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out

# Timing view, with the inverter and buffer cells for the ports' driver
read_liberty $liberty_file
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_verilog $top_file
link_design views_top

set model_pins [lmap pin [get_pins u_block/*] {get_name [get_property $pin liberty_port]}]
foreach name [dict keys $pins] {
  if {$name ni $model_pins} {
    fail "$name: in the abstract but not in the timing model"
  }
}
foreach name $model_pins {
  if {![dict exists $pins $name]} {
    fail "$name: in the timing model but not in the abstract"
  } elseif {[get_property [get_pins u_block/$name] direction] ne [lindex [dict get $pins $name] 3]} {
    fail "$name: [get_property [get_pins u_block/$name] direction] in the timing model, [lindex [dict get $pins $name] 3] in the abstract"
  }
}
puts "views: [llength $model_pins] pins in the timing model"

# Port budgets
# The functional constraints are run in an interpreter of their own, whose
# commands only record clocks, drivers, loads, delays, bounds and derates.
# A command that it does not know stops the check.
interp create budgets
budgets eval {
  rename unknown {}
  set records {}
  proc record {args} {
    lappend ::records $args
  }
  proc options {arguments valued} {
    set found {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in $valued} {
        dict set found $word [lindex $arguments [incr index]]
      } elseif {[string match -* $word] && ![string is double $word]} {
        dict set found $word 1
      } else {
        lappend rest $word
      }
    }
    return [list $found $rest]
  }
  proc get_ports {patterns} {
    return [lmap pattern $patterns {list port $pattern}]
  }
  proc get_cells {patterns} {
    return [lmap pattern $patterns {list cell $pattern}]
  }
  proc get_clocks {patterns} {
    return [lmap pattern $patterns {list clock $pattern}]
  }
  proc get_lib_cells {patterns} {
    return [lmap pattern $patterns {list lib_cell $pattern}]
  }
  proc all_inputs {} {
    return {{port *inputs*}}
  }
  proc all_outputs {} {
    return {{port *outputs*}}
  }
  proc all_clocks {} {
    return {{clock *}}
  }
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "sources $file"
    }
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  proc create_clock {args} {
    lassign [options $args {-name -period -waveform}] found rest
    record clock [dict get $found -name] [dict get $found -period] [lindex $rest 0]
  }
  proc set_clock_uncertainty {args} {
    lassign [options $args {}] found rest
    lassign $rest value
    foreach side {-setup -hold} {
      if {[dict exists $found $side]} {
        record uncertainty [string range $side 1 end] $value
      }
    }
  }
  proc set_propagated_clock {args} {
  }
  proc set_case_analysis {value objects} {
    record case $value $objects
  }
  proc set_driving_cell {args} {
    lassign [options $args {-lib_cell -pin}] found rest
    record driver [dict get $found -lib_cell] [dict get $found -pin] [lindex $rest 0]
  }
  proc set_load {value objects} {
    record load $value $objects
  }
  proc port_delay {kind arguments} {
    lassign [options $arguments {-clock -reference_pin}] found rest
    lassign $rest value objects
    foreach side {-max -min} {
      if {[dict exists $found $side]} {
        record $kind [dict get $found -clock] [string range $side 1 end] $value $objects
      }
    }
  }
  proc set_input_delay {args} {
    port_delay input $args
  }
  proc set_output_delay {args} {
    port_delay output $args
  }
  proc set_max_delay {args} {
    lassign [options $args {-from -to -through}] found rest
    record max_delay [lindex $rest 0] [dict get $found -from] $args
  }
  proc set_false_path {args} {
    lassign [options $args {-from -to -through}] found rest
    record false_path [dict get $found -from] $args
  }
  proc set_timing_derate {args} {
    record derate $args
  }
}
set file [open $budget_file]
set text [read $file]
close $file
budgets eval $text
set records [budgets eval {set records}]
interp delete budgets

# Ports that a pattern names. A pattern that names no port is an error, as it
# is in the constraints themselves.
set top_ports [dict keys $pins]
proc ports_of {objects} {
  global top_ports pins
  set names {}
  foreach object $objects {
    lassign $object kind pattern
    if {$kind ne "port"} {
      return {}
    }
    switch -- $pattern {
      *inputs* {set matched [lmap name $top_ports {expr {[lindex [dict get $pins $name] 3] eq "input" ? $name : [continue]}}]}
      *outputs* {set matched [lmap name $top_ports {expr {[lindex [dict get $pins $name] 3] eq "output" ? $name : [continue]}}]}
      default {set matched [lsearch -all -inline -glob $top_ports [string map {[ \\[ ] \\]} $pattern]]}
    }
    if {[llength $matched] == 0} {
      error "views: the constraints name port $pattern, which the block does not have"
    }
    lappend names {*}$matched
  }
  return $names
}

set clocks [dict create]
set uncertainty [dict create]
set budgets [dict create]
set held [dict create]
set inner_exceptions 0
set derates {}
set early_derate 1.0
set late_derate 1.0
set bounded [dict create]
foreach entry $records {
  set entry [lassign $entry kind]
  switch -- $kind {
    clock {
      lassign $entry name period objects
      dict set clocks $name [list $period [ports_of $objects]]
    }
    uncertainty {
      dict set uncertainty {*}$entry
    }
    driver {
      lassign $entry cell pin objects
      set driver [list $cell $pin [ports_of $objects]]
    }
    load {
      lassign $entry value objects
      set load [list $value [ports_of $objects]]
    }
    case {
      lassign $entry value objects
      foreach name [ports_of $objects] {
        dict set held $name $value
      }
    }
    input - output {
      lassign $entry clock side value objects
      if {[llength [lindex $clock 0]] == 2} {
        set clock [lindex $clock 0 1]
      }
      foreach name [ports_of $objects] {
        dict set budgets $name direction $kind
        dict set budgets $name clock $clock
        dict set budgets $name $side $value
      }
    }
    max_delay {
      lassign $entry value from
      set names [ports_of $from]
      if {[llength $names] == 0} {
        incr inner_exceptions
      }
      foreach name $names {
        dict set bounded $name $value
      }
    }
    false_path {
      if {[llength [ports_of [lindex $entry 0]]] == 0} {
        incr inner_exceptions
      }
    }
    derate {
      set arguments [lindex $entry 0]
      if {[llength [lindex $arguments end 0]] == 2} {
        incr inner_exceptions
      } else {
        lappend derates $arguments
        if {"-cell_delay" in $arguments && "-early" in $arguments} {
          set early_derate [lindex $arguments [lsearch $arguments -early]+1]
        }
        if {"-cell_delay" in $arguments && "-late" in $arguments} {
          set late_derate [lindex $arguments [lsearch $arguments -late]+1]
        }
      }
    }
  }
}
puts "views: budgets read from $budget_file: [dict size $clocks] clocks, [dict size $budgets] ports with delays, [dict size $bounded] with a bound"
puts "views: $inner_exceptions exceptions and derates name cells inside the block and are not applied here"

# Every port is a clock, has a budget, is held by case analysis, or is bounded.
set clock_ports [concat {*}[lmap {name clock} $clocks {lindex $clock 1}]]
foreach name $top_ports {
  if {$name in $clock_ports || [dict exists $held $name] || [dict exists $bounded $name]} {
    continue
  }
  if {![dict exists $budgets $name max] || ![dict exists $budgets $name min]} {
    fail "$name: no max and min delay in $budget_file"
  }
}

# Top constraints
dict for {name clock} $clocks {
  create_clock -name $name -period [lindex $clock 0] [get_ports [lindex $clock 1]]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup [dict get $uncertainty setup] [all_clocks]
set_clock_uncertainty -hold [dict get $uncertainty hold] [all_clocks]
set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports [lindex $driver 2]]
set_load [lindex $load 0] [get_ports [lindex $load 1]]
dict for {name value} $held {
  set_case_analysis $value [get_ports $name]
}

# The budgets count from the mean clock arrival at the block's registers,
# whose early and late values the views give beside the model. The model's
# own clock tree paths give only the earliest and the latest sink, and the
# early SRAM clock is the earliest. The top's clock reaches the block's pin
# through the port driver, whose delay is derated and added. As in sign-off,
# setup counts from the late arrival and hold from the early one, at inputs
# and outputs alike.
set clock_means [read_mean_arrivals $clocks_file]
set arrivals [dict create]
dict for {name clock} $clocks {
  with_output_to_variable report {report_clock_latency -clock $name -include_internal_latency}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> first last]} {
    error "views: no clock tree path of $name in the model"
  }
  with_output_to_variable report {report_clock_latency -clock $name}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> pin_early pin_late]} {
    error "views: no clock latency of $name at the block's pin"
  }
  if {![dict exists $clock_means $name]} {
    error "views: $clocks_file gives no mean arrival of $name"
  }
  lassign [dict get $clock_means $name] mean_early mean mean_late
  set early [expr {$pin_early * $early_derate + $mean_early}]
  set late [expr {$pin_late * $late_derate + $mean_late}]
  dict set arrivals $name [list $early $late]
  puts [format "views: %s reaches the block's registers from %.1f to %.1f ps, mean %.1f ps, early %.1f and late %.1f with the driver" \
    $name $first $last $mean $early $late]
}

# The model's checks already hold the block's derates, but its delays do
# not, so the integrating level derates them as it does its own cells. The
# constraints' derates are applied here the same way.
foreach arguments $derates {
  set_timing_derate {*}$arguments
}

dict for {name budget} $budgets {
  lassign [dict get $arrivals [dict get $budget clock]] early late
  set port [get_ports $name]
  set clock [get_clocks [dict get $budget clock]]
  if {[dict get $budget direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {[dict get $budget max] + $late}] $port
    set_input_delay -clock $clock -min [expr {[dict get $budget min] + $early}] $port
  } else {
    set_output_delay -clock $clock -max [expr {[dict get $budget max] - $late}] $port
    set_output_delay -clock $clock -min [expr {[dict get $budget min] - $early}] $port
  }
}
dict for {name value} $bounded {
  set_max_delay $value -ignore_clock_latency -from [get_ports $name]
  set_false_path -hold -from [get_ports $name]
}

# Margins by port group
set groups {
  framer {fr_data* fr_valid fr_cal_start frame_strobe}
  subcarrier_requests {sc_req*}
  subcarrier_outputs {sc_valid* sc_sof* sc_fill* sc_data*}
  bus_in {rx_in_*}
  bus_out {rx_out_*}
  register_inputs {cfg_req cfg_we cfg_addr* cfg_wdata*}
  register_outputs {cfg_ack cfg_err cfg_rdata*}
  scan_inputs {scan_in*}
  scan_outputs {scan_out*}
  resets {rst_n cfg_rst_n}
}
set grouped {}
set table {}
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob $top_ports [string map {[ \\[ ] \\]} $pattern]]
  }
  lappend grouped {*}$names
  set worst [dict create setup {} hold {}]
  foreach name $names {
    if {[dict exists $held $name]} {
      continue
    }
    foreach {side property} {setup slack_max hold slack_min} {
      if {$group eq "resets" && $side eq "hold"} {
        continue
      }
      set slack [get_property [get_ports $name] $property]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        fail "$name: no $side arc in the timing model"
        continue
      }
      # The reset bound ignores clock latency, which the model's arcs have
      # already taken off, so only the arc's presence is judged.
      if {$group eq "resets"} {
        continue
      }
      if {$slack < 0} {
        fail [format "%s: %s margin %.1f ps against the budget" $name $side $slack]
      }
      if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack $name]
      }
    }
  }
  lappend table [list $group [llength $names] [dict get $worst setup] [dict get $worst hold]]
}
foreach name $top_ports {
  if {$name ni $grouped && $name ni $clock_ports && ![dict exists $held $name]} {
    fail "$name: in no port group"
  }
}

puts "views: worst margin at SS by port group (ps, port)"
foreach row $table {
  lassign $row group count setup hold
  if {$group eq "resets"} {
    puts [format "views: %-20s %4d  arcs present, bound not judged" $group $count]
    continue
  }
  puts [format "views: %-20s %4d  setup %8s %-18s hold %8s %s" $group $count \
    [expr {$setup eq "" ? "-" : [format %.1f [lindex $setup 0]]}] [lindex $setup 1] \
    [expr {$hold eq "" ? "-" : [format %.1f [lindex $hold 0]]}] [lindex $hold 1]]
}

if {$failures > 0} {
  error "views: $failures failures"
}
puts "views: PASS"
