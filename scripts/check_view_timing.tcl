# Read-back of the TT and FF timing models and the mode SDCs in a top of one scd_top instance

set platform $::env(PLATFORM_DIR)
set views $::env(RESULTS)/views
set models [dict create]
foreach {corner variable} {FF VIEW_LIBERTY_FF TT VIEW_LIBERTY_TT SS VIEW_LIBERTY} {
  dict set models $corner [expr {[info exists ::env($variable)] ? $::env($variable) : "$views/scd_top_$corner.lib"}]
}
set netlist_file [expr {[info exists ::env(VIEW_NETLIST)] ? $::env(VIEW_NETLIST) : "$views/scd_top.v"}]
set modes [expr {[info exists ::env(VIEW_MODES)] ? $::env(VIEW_MODES) : "func shift"}]
set sdc_corners [expr {[info exists ::env(VIEW_SDC_CORNERS)] ? $::env(VIEW_SDC_CORNERS) : "SS TT FF"}]
set clocks_dir [expr {[info exists ::env(VIEW_CLOCKS_DIR)] ? $::env(VIEW_CLOCKS_DIR) : $views}]
set work $::env(RESULTS)/checks/view_timing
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

# Constraint records
# A constraint file is run in an interpreter of its own, whose commands only
# record what they set. The same reader takes our sources under constraints/
# and the files that the timer writes, and a command that it does not know
# stops the check.
proc read_records {path} {
  set reader [interp create]
  $reader eval {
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
    proc objects {kind patterns} {
      return [lmap pattern $patterns {list $kind $pattern}]
    }
    proc get_ports {args} {
      objects port [lindex $args end]
    }
    proc get_pins {args} {
      objects pin [lindex $args end]
    }
    proc get_cells {args} {
      objects cell [lindex $args end]
    }
    proc get_clocks {args} {
      objects clock [lindex $args end]
    }
    proc get_lib_cells {args} {
      objects lib_cell [lindex $args end]
    }
    proc all_inputs {} {
      objects port *inputs*
    }
    proc all_outputs {} {
      objects port *outputs*
    }
    proc all_clocks {} {
      objects clock *
    }
    proc source {file} {
      if {[file tail $file] ne "sdc.tcl"} {
        error "sources $file"
      }
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc current_design {name} {
      record design $name
    }
    proc create_clock {args} {
      lassign [options $args {-name -period -waveform}] found rest
      record clock [dict get $found -name] [dict get $found -period] [lindex $rest 0]
    }
    proc set_clock_uncertainty {args} {
      lassign [options $args {}] found rest
      lassign $rest value clocks
      set sides [lmap side {setup hold} {expr {[dict exists $found -$side] ? $side : [continue]}}]
      foreach side [expr {[llength $sides] ? $sides : {setup hold}}] {
        record uncertainty $side $value $clocks
      }
    }
    proc set_propagated_clock {args} {
    }
    proc set_case_analysis {value objects} {
      record case $value $objects
    }
    proc set_driving_cell {args} {
      lassign [options $args {-lib_cell -pin -library -from_pin -input_transition_rise -input_transition_fall}] found rest
      record driver [dict get $found -lib_cell] [dict get $found -pin] [lindex $rest 0]
    }
    proc set_load {args} {
      lassign [options $args {}] found rest
      record load {*}$rest
    }
    proc port_delay {kind arguments} {
      lassign [options $arguments {-clock -reference_pin}] found rest
      lassign $rest value objects
      set reference [expr {[dict exists $found -reference_pin] ? [dict get $found -reference_pin] : {}}]
      set sides [lmap side {min max} {expr {[dict exists $found -$side] ? $side : [continue]}}]
      foreach side [expr {[llength $sides] ? $sides : {min max}}] {
        record $kind [dict get $found -clock] $side $value $objects $reference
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
      record max_delay [lindex $rest 0] [dict get $found -from]
    }
    proc set_false_path {args} {
      lassign [options $args {-from -to -through}] found rest
      record false_path [expr {[dict exists $found -hold] ? "hold" : "all"}] [dict get $found -from]
    }
    proc set_timing_derate {args} {
      lassign [options $args {}] found rest
      record derate $found {*}$rest
    }
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    error "views: cannot read $path: $message"
  }
  set records [$reader eval {set records}]
  interp delete $reader
  return $records
}

# Objects of a record as {kind name} pairs, whatever list nesting the file
# used. A bare name is a clock, as write_sdc gives it to set_clock_uncertainty.
proc flat_objects {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {port pin cell clock lib_cell}} {
    return [list $value]
  }
  if {[llength $value] == 1 && [lindex $value 0] eq $value} {
    return [list [list clock $value]]
  }
  return [concat {*}[lmap item $value {flat_objects $item}]]
}

# Top ports that the objects name. A pattern that names no port is an error,
# as it is in the constraints themselves.
proc ports_of {objects} {
  global top_ports
  set names {}
  foreach object [flat_objects $objects] {
    lassign $object kind pattern
    if {$kind ne "port"} {
      return {}
    }
    switch -- $pattern {
      *inputs* {set matched [lmap {name direction} $top_ports {expr {$direction eq "input" ? $name : [continue]}}]}
      *outputs* {set matched [lmap {name direction} $top_ports {expr {$direction eq "output" ? $name : [continue]}}]}
      default {set matched [lsearch -all -inline -glob [dict keys $top_ports] [string map {[ \\[ ] \\]} $pattern]]}
    }
    if {[llength $matched] == 0} {
      error "views: the constraints name port $pattern, which the block does not have"
    }
    lappend names {*}$matched
  }
  return $names
}

# What a set of records sets at the top: clocks, uncertainties, case values,
# port delays, bounds and hold exceptions by port, and the derates. Records
# that name only objects inside the block are counted apart.
proc digest {records} {
  set result [dict create clocks {} uncertainty {} case {} delays {} bounds {} hold_free {} derates {} inner 0]
  foreach entry $records {
    set entry [lassign $entry kind]
    switch -- $kind {
      clock {
        lassign $entry name period objects
        dict set result clocks $name [list $period [ports_of $objects]]
      }
      uncertainty {
        lassign $entry side value clocks
        foreach object [flat_objects $clocks] {
          dict set result uncertainty "[lindex $object 1] $side" $value
        }
      }
      case {
        lassign $entry value objects
        foreach name [ports_of $objects] {
          dict set result case $name $value
        }
      }
      driver {
        dict set result driver $entry
      }
      load {
        dict set result load $entry
      }
      input - output {
        lassign $entry clock side value objects
        set clock [lindex [flat_objects $clock] 0 1]
        foreach name [ports_of $objects] {
          dict set result delays $name direction $kind
          dict set result delays $name clock $clock
          dict set result delays $name $side $value
        }
      }
      max_delay {
        lassign $entry value from
        set names [ports_of $from]
        if {[llength $names] == 0} {
          dict incr result inner
        }
        foreach name $names {
          dict set result bounds $name $value
        }
      }
      false_path {
        lassign $entry side from
        set names [ports_of $from]
        if {[llength $names] == 0} {
          dict incr result inner
        }
        foreach name $names {
          dict set result hold_free $name $side
        }
      }
      derate {
        lassign $entry found
        if {[llength [flat_objects [lrange $entry 2 end]]] > 0} {
          dict incr result inner
        } else {
          dict set result derates $found [lindex $entry 1]
        }
      }
    }
  }
  return $result
}

# Models and the port driver's cells
# The FF model is read first, so the block instance takes its pins and arcs,
# and each scene below takes the delays of its own corner.
set libraries [dict create]
dict for {corner model} $models {
  read_liberty $model
  dict set libraries $corner [list $model]
}
foreach vt {LVT RVT SLVT} {
  foreach corner [dict keys $models] {
    set path $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $path
    dict lappend libraries $corner $path
  }
}
set cells [dict create]
dict for {corner model} $models {
  set cell [get_lib_cells -quiet scd_top_$corner/scd_top]
  if {$cell eq ""} {
    error "views: $model must hold scd_top in library scd_top_$corner"
  }
  dict set cells $corner $cell
}

# Every model lists the same pins, in the same directions
set top_ports [dict create]
foreach pin [get_lib_pins -of_objects [dict get $cells SS]] {
  dict set top_ports [get_name $pin] [get_property $pin direction]
}
foreach corner {TT FF} {
  set corner_ports [dict create]
  foreach pin [get_lib_pins -of_objects [dict get $cells $corner]] {
    dict set corner_ports [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $top_ports {
    if {![dict exists $corner_ports $name]} {
      fail "$name: in the SS model but not in the $corner model"
    } elseif {[dict get $corner_ports $name] ne $direction} {
      fail "$name: $direction in the SS model, [dict get $corner_ports $name] in the $corner model"
    }
  }
  dict for {name direction} $corner_ports {
    if {![dict exists $top_ports $name]} {
      fail "$name: in the $corner model but not in the SS model"
    }
  }
  puts "views: [dict size $corner_ports] pins in the $corner model, [dict size $top_ports] in the SS model"
}

# Top with one instance of the block, every port brought out
set buses [dict create]
foreach name [lsort -dictionary [dict keys $top_ports]] {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base [dict get $top_ports $name]
  } else {
    dict set buses $name {}
    dict set directions $name [dict get $top_ports $name]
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
read_verilog $top_file
link_design views_top

# Functional budgets from our own constraints
set budget_file $::env(SDC_FUNC)
set budgets [digest [read_records $budget_file]]
set clocks [dict get $budgets clocks]
set clock_ports [concat {*}[lmap {name clock} $clocks {lindex $clock 1}]]
lassign [dict get $budgets driver] driver_cell driver_pin driver_ports
lassign [dict get $budgets load] load_value load_ports
set early_derate 1.0
set late_derate 1.0
dict for {options value} [dict get $budgets derates] {
  if {[dict exists $options -cell_delay] && [dict exists $options -early]} {
    set early_derate $value
  }
  if {[dict exists $options -cell_delay] && [dict exists $options -late]} {
    set late_derate $value
  }
}

# Arcs of the models against each other
# All three corners are timed in one mode with ideal slews at the inputs and
# the budgets' load at the outputs. A port driver is left out on purpose: its
# own cell is faster at FF, and the sharper slew alone would make a copy of
# the SS model look faster.
set_mode compare
foreach corner {FF TT SS} {
  define_scene [string tolower $corner]_compare -mode compare -liberty [dict get $libraries $corner]
}
set_load $load_value [get_ports [ports_of $load_ports]]
set pairs {{FF SS} {TT SS} {FF TT}}

# Every pair of pins keeps as many arc sets at the faster corner as at the
# slower one
set arc_counts [dict create]
dict for {corner cell} $cells {
  foreach arc [get_timing_edges -of_objects $cell] {
    dict incr arc_counts "[lrange [get_property $arc name] 1 end] $corner"
  }
}
set arc_pairs [lsort -unique [lmap {key count} $arc_counts {lrange $key 0 2}]]
foreach pair $arc_pairs {
  foreach corners $pairs {
    lassign $corners fast slow
    set fast_count [expr {[dict exists $arc_counts "$pair $fast"] ? [dict get $arc_counts "$pair $fast"] : 0}]
    set slow_count [expr {[dict exists $arc_counts "$pair $slow"] ? [dict get $arc_counts "$pair $slow"] : 0}]
    if {$fast_count < $slow_count} {
      lassign $pair from -> to
      fail "$to: arcs from $from, $fast_count in the $fast model and $slow_count in the $slow model"
    }
  }
}
puts "views: [llength $arc_pairs] pin pairs with arc sets in the models"

# report_edges gives each arc's early and late delay per scene, in the order
# in which the scenes were defined: FF, TT, then SS. Delay arcs and the
# clock's pulse width and period must be faster at the faster corner of each
# pair. Setup and hold values move either way between corners and, given to
# 0.01 ps, can meet by chance between two near corners (TT and FF), so only
# a share of equal checks above 1% fails. A model written with another
# corner's delays has them all equal.
set position {FF 0 TT 2 SS 4}
foreach corners $pairs {
  dict set slower $corners 0
  dict set equal $corners 0
}
set compared 0
set checks 0
foreach pin [get_pins u_block/*] {
  with_output_to_variable report {report_edges -to $pin}
  set role ""
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^(\S+) -> (\S+) (.+)$} $line -> from to role]} {
      continue
    }
    if {![regexp {^\s+[\^v] -> [\^v] ([-0-9.:]+)$} $line -> values] || [llength [set delays [split $values :]]] != 6} {
      fail "while the arcs were compared: '$line'"
      continue
    }
    if {$role eq "wire"} {
      continue
    }
    incr compared
    set check [expr {$role in {setup hold recovery removal}}]
    incr checks $check
    foreach corners $pairs {
      lassign $corners fast slow
      lassign [lrange $delays [dict get $position $fast] end] fast_early fast_late
      lassign [lrange $delays [dict get $position $slow] end] slow_early slow_late
      if {$check} {
        if {$fast_early == $slow_early && $fast_late == $slow_late} {
          dict incr equal $corners
        }
      } elseif {$fast_early >= $slow_early || $fast_late >= $slow_late} {
        dict incr slower $corners
        if {[dict get $slower $corners] <= 5} {
          fail "$to: $role arc from $from is $fast_early:$fast_late at $fast, $slow_early:$slow_late at $slow"
        }
      }
    }
  }
}
if {$compared == 0} {
  fail "no arc of the block compared between the corners"
}
foreach corners $pairs {
  lassign $corners fast slow
  set counts "[dict get $equal $corners] of $checks checks equal at $fast and $slow, [dict get $slower $corners] of [expr {$compared - $checks}] delay arcs not faster at $fast"
  if {[dict get $equal $corners] > 0.01 * $checks || [dict get $slower $corners] > 0} {
    fail "$fast and $slow models alike: $counts"
  } else {
    puts "views: $counts"
  }
}

# Budgets at TT and FF
# The functional budgets are timed at each corner as check_views.tcl times
# them at SS, in a mode of its own: setup and hold at TT, hold at FF. Port
# budgets count from the mean clock arrival at the block's registers, whose
# early and late values are given beside each model, plus the derated delay
# of the top's port driver on the clock. Setup counts from the late arrival
# and hold from the early one, at inputs and outputs alike. The reset bounds
# ignore clock latency, which the model's arcs have already taken off, so
# they are not timed here.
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
}
foreach {corner sides} {TT {setup hold} FF {hold}} {
  set_mode budgets_$corner
  define_scene budgets_$corner -mode budgets_$corner -liberty [dict get $libraries $corner]
  dict for {name clock} $clocks {
    create_clock -name $name -period [lindex $clock 0] [get_ports [lindex $clock 1]]
  }
  set_propagated_clock [all_clocks]
  foreach side $sides {
    set_clock_uncertainty -$side [dict get $budgets uncertainty "* $side"] [all_clocks]
  }
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin [get_ports [ports_of $driver_ports]]
  set_load $load_value [get_ports [ports_of $load_ports]]
  dict for {name value} [dict get $budgets case] {
    set_case_analysis $value [get_ports $name]
  }

  set clocks_file $clocks_dir/scd_top_${corner}_clocks.txt
  set clock_means [read_mean_arrivals $clocks_file]
  set arrivals [dict create]
  dict for {name clock} $clocks {
    with_output_to_variable report {report_clock_latency -clock $name -include_internal_latency -scenes budgets_$corner}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> first last]} {
      error "views: no clock tree path of $name in the $corner model"
    }
    with_output_to_variable report {report_clock_latency -clock $name -scenes budgets_$corner}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> pin_early pin_late]} {
      error "views: no clock latency of $name at the block's pin at $corner"
    }
    if {![dict exists $clock_means $name]} {
      error "views: $clocks_file gives no mean arrival of $name"
    }
    lassign [dict get $clock_means $name] mean_early mean mean_late
    set early [expr {$pin_early * $early_derate + $mean_early}]
    set late [expr {$pin_late * $late_derate + $mean_late}]
    dict set arrivals $name [list $early $late]
    puts [format "views: %s reaches the block's registers from %.1f to %.1f ps at %s, mean %.1f ps, early %.1f and late %.1f with the driver" \
      $name $first $last $corner $mean $early $late]
  }
  dict for {options value} [dict get $budgets derates] {
    set_timing_derate {*}[dict keys $options] $value
  }

  dict for {name budget} [dict get $budgets delays] {
    lassign [dict get $arrivals [dict get $budget clock]] early late
    set port [get_ports $name]
    set clock [get_clocks [dict get $budget clock]]
    foreach side $sides {
      set limit [dict get {setup max hold min} $side]
      if {![dict exists $budget $limit]} {
        fail "$name: no $limit delay in $budget_file"
        continue
      }
      set value [dict get $budget $limit]
      if {[dict get $budget direction] eq "input"} {
        set_input_delay -clock $clock -$limit [expr {$value + ($side eq "setup" ? $late : $early)}] $port
      } else {
        set_output_delay -clock $clock -$limit [expr {$value - ($side eq "setup" ? $late : $early)}] $port
      }
    }
  }
  dict for {name side} [dict get $budgets hold_free] {
    set_false_path -hold -from [get_ports $name]
  }

  set grouped {}
  set table {}
  foreach {group patterns} $groups {
    set names {}
    foreach pattern $patterns {
      lappend names {*}[lsearch -all -inline -glob [dict keys $top_ports] [string map {[ \\[ ] \\]} $pattern]]
    }
    lappend grouped {*}$names
    set worst [dict create setup {} hold {}]
    foreach name $names {
      if {[dict exists $budgets case $name]} {
        continue
      }
      foreach side $sides {
        set slack [get_property [get_ports $name] [dict get {setup slack_max hold slack_min} $side]]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
          fail "$name: no $side check at $corner"
          continue
        }
        if {$slack < 0} {
          fail [format "%s: %s slack %.1f ps at %s against the budget" $name $side $slack $corner]
        }
        if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $slack $name]
        }
      }
    }
    lappend table [list $group [llength $names] [dict get $worst setup] [dict get $worst hold]]
  }
  foreach name [dict keys $top_ports] {
    if {$name ni $grouped && $name ni $clock_ports && ![dict exists $budgets case $name] && ![dict exists $budgets hold_free $name]} {
      fail "$name: in no port group"
    }
  }
  puts "views: worst margin at $corner by port group (ps, port)"
  foreach row $table {
    lassign $row group count setup hold
    set line [format "views: %-20s %4d" $group $count]
    foreach side $sides {
      set worst [expr {$side eq "setup" ? $setup : $hold}]
      append line [format "  %s %8s %-18s" $side [expr {$worst eq "" ? "-" : [format %.1f [lindex $worst 0]]}] [lindex $worst 1]]
    }
    puts [string trimright $line]
  }
}

# Mode SDCs
# Each mode's SDC at each corner is read by the timer in a mode of its own.
# Its port delays must be plain delays on the block's clocks: each is the
# budget of its source plus that corner's mean clock arrival at the block's
# registers, late for every max delay and early for every min delay. The
# arrival is taken as the top sees it: the clock file of the corner plus any
# latency that the SDC puts before the block's clock pin. A delay that
# counts from a reference pin, and any other pin that the SDC names, fails
# the check, because no top has the block's internal pins.
# Two more changes fit the SDC to the one-instance top:
# - current_design names the top, whose ports carry the block's names.
# - Exceptions and derates that name only cells inside the block are held
#   in the model's arcs already and would match nothing in the top. They are
#   set aside, and the objects that they name must be in the sign-off
#   netlist.
# Any message of the timer while it reads a file fails the check.
if {[llength $modes] > 0} {
  set file [open $netlist_file]
  set netlist [read $file]
  close $file
}

# A delay's arrival and the top's agree to the rounding of the written
# delays.
set arrival_tolerance 0.05

foreach mode $modes {
  set source_sdc $::env(SDC_[string toupper $mode])
  set source_name [file tail $source_sdc]
  set expected [digest [read_records $source_sdc]]

  foreach corner $sdc_corners {
    set label "$mode $corner"
    set variable VIEW_SDC_[string toupper $mode]_$corner
    set view_sdc [expr {[info exists ::env($variable)] ? $::env($variable) : "$views/scd_top_${mode}_$corner.sdc"}]

    # Objects inside the block
    set view [read_records $view_sdc]
    set inner_objects [dict create]
    foreach entry $view {
      set objects [lrange $entry 1 end]
      if {[lindex $entry 0] in {input output}} {
        lassign $entry kind clock side value ports reference
        set objects [list $clock $ports]
        foreach object [flat_objects $reference] {
          set names [lmap port [flat_objects $ports] {lindex $port 1}]
          fail "$label: [join $names { }]: port delay counts from pin [lindex $object 1] inside the block"
        }
      }
      foreach object [flat_objects $objects] {
        lassign $object kind name
        if {$kind in {pin cell lib_cell}} {
          dict set inner_objects $name $kind
        }
      }
    }
    dict for {name kind} $inner_objects {
      switch -- $kind {
        pin {
          fail "$label: $view_sdc names pin $name inside the block"
        }
        cell {
          if {[string first " \\$name " $netlist] < 0 && [string first " $name (" $netlist] < 0} {
            fail "$label: $view_sdc names cell $name, which the netlist does not have"
          }
        }
        lib_cell {
          if {[string first " [file tail $name] " $netlist] < 0} {
            fail "$label: $view_sdc names library cell $name, which the netlist does not use"
          }
        }
      }
    }

    # The copy that the top reads
    set file [open $view_sdc]
    set text [read $file]
    close $file
    set commands {}
    set command ""
    foreach line [split $text \n] {
      if {[string index $line end] eq "\\"} {
        append command [string range $line 0 end-1] " "
        continue
      }
      append command $line
      if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
        lappend commands $command
      }
      set command ""
    }
    set applied {}
    set aside 0
    foreach command $commands {
      if {[regexp {^\s*current_design\s} $command]} {
        lappend applied "current_design views_top"
        continue
      }
      if {[regexp {get_pins} $command]} {
        continue
      }
      if {[regexp {get_cells|get_lib_cells} $command]} {
        incr aside
        continue
      }
      lappend applied $command
    }
    set top_sdc $work/scd_top_${mode}_${corner}_top.sdc
    set out [open $top_sdc w]
    puts $out [join $applied \n]
    close $out

    # Read in its own mode, then written back as the timer holds it
    set scene sdc_${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $libraries $corner]
    set read_sdc_failed [catch {
      with_output_to_variable messages {read_sdc -mode $scene $top_sdc}
    } error]
    if {$read_sdc_failed} {
      fail "$label: the timer stopped reading $top_sdc: $error"
      continue
    }
    foreach line [split $messages \n] {
      if {[string trim $line] ne ""} {
        fail "$label: $line"
      }
    }
    puts "views: $label: [llength $applied] commands of $view_sdc read in the top, $aside inside the block set aside"
    set read_back_sdc $work/scd_top_${mode}_${corner}_read.sdc
    write_sdc -mode $scene $read_back_sdc
    set actual [digest [read_records $read_back_sdc]]
    if {$aside != [dict get $expected inner]} {
      fail "$label: $aside exceptions and derates inside the block in the SDC, [dict get $expected inner] in $source_name"
    }

    # Clocks, uncertainties and case values
    foreach key {clocks uncertainty case} {
      set found [dict get $actual $key]
      set want [dict create]
      dict for {name value} [dict get $expected $key] {
        if {$key eq "uncertainty" && [lindex $name 0] eq "*"} {
          foreach clock [dict keys [dict get $expected clocks]] {
            dict set want "$clock [lindex $name 1]" $value
          }
          continue
        }
        dict set want $name $value
      }
      dict for {name value} $want {
        if {![dict exists $found $name]} {
          fail "$label: $key $name is missing in the read-back, $value in $source_name"
        } elseif {[lindex $value 0] != [lindex [dict get $found $name] 0] || [lrange $value 1 end] ne [lrange [dict get $found $name] 1 end]} {
          fail "$label: $key $name is [dict get $found $name] in the read-back, $value in $source_name"
        }
      }
      dict for {name value} $found {
        if {![dict exists $want $name]} {
          fail "$label: $key $name is $value in the read-back but not in $source_name"
        }
      }
    }

    # Early and late mean arrival of each clock as the top sees it at this
    # corner
    set clock_means [read_mean_arrivals $clocks_dir/scd_top_${corner}_clocks.txt]
    set top_arrivals [dict create]
    foreach clock [dict keys [dict get $expected clocks]] {
      with_output_to_variable report {report_clock_latency -clock $clock -scenes $scene}
      if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> pin_early pin_late]} {
        error "views: no clock latency of $clock at the block's pin in $label"
      }
      if {![dict exists $clock_means $clock]} {
        error "views: the $corner clock file gives no mean arrival of $clock"
      }
      lassign [dict get $clock_means $clock] mean_early mean mean_late
      dict set top_arrivals "$clock early" [expr {$mean_early + $pin_early}]
      dict set top_arrivals "$clock late" [expr {$mean_late + $pin_late}]
    }

    # Port delays, bounds and hold exceptions
    set wanted [dict get $expected delays]
    set found [dict get $actual delays]
    set delay_arrivals [dict create]
    foreach name [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
      foreach field {direction clock min max} {
        set want [expr {[dict exists $wanted $name $field] ? [dict get $wanted $name $field] : "none"}]
        set got [expr {[dict exists $found $name $field] ? [dict get $found $name $field] : "none"}]
        if {$field ni {min max} || ![string is double -strict $want] || ![string is double -strict $got]} {
          if {$want ne $got} {
            set what [expr {$field in {min max} ? "$field delay" : $field}]
            fail "$label: $name: $what is $got in the read-back, $want in $source_name"
          }
          continue
        }
        set clock [dict get $wanted $name clock]
        set input [expr {[dict get $wanted $name direction] eq "input"}]
        set key "$clock [expr {$field eq "max" ? "late" : "early"}]"
        set arrival [expr {($got - $want) * ($input ? 1 : -1)}]
        dict lappend delay_arrivals $key $arrival
        if {![dict exists $top_arrivals $key] || abs($arrival - [dict get $top_arrivals $key]) > $arrival_tolerance} {
          fail [format "%s: %s: %s delay %.3f in the read-back, %s in %s plus %.1f ps of %s arrival, where the top gives %.1f ps" \
            $label $name $field $got $want $source_name $arrival $key [dict get $top_arrivals $key]]
        }
      }
    }
    dict for {key values} $delay_arrivals {
      lassign $key clock side
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      if {$high - $low > 0.01} {
        fail [format "%s: the %s delays hold %s arrivals from %.3f to %.3f ps, not one" $label $clock $side $low $high]
      }
      puts [format "views: %s: %d %s delays hold the %s arrival, %.1f ps, and the top gives %.1f ps" \
        $label [llength $values] $clock $side $low [dict get $top_arrivals $key]]
    }
    foreach key {bounds hold_free} {
      set want [dict get $expected $key]
      set got [dict get $actual $key]
      foreach name [lsort -unique [concat [dict keys $want] [dict keys $got]]] {
        set want_value [expr {[dict exists $want $name] ? [dict get $want $name] : "none"}]
        set got_value [expr {[dict exists $got $name] ? [dict get $got $name] : "none"}]
        if {$want_value ne $got_value && !([string is double -strict $want_value] && [string is double -strict $got_value] && abs($want_value - $got_value) < 0.001)} {
          fail "$label: $name: $key $got_value in the read-back, $want_value in $source_name"
        }
      }
    }

    set periods [lmap {name clock} [dict get $actual clocks] {format "%s %.1f ps" $name [lindex $clock 0]}]
    puts "views: $label: clocks [join $periods {, }], uncertainty [join [lmap {key value} [dict get $actual uncertainty] {format "%s %s" $key $value}] {, }]"
    puts "views: $label: case [join [lmap {name value} [dict get $actual case] {format "%s = %s" $name $value}] {, }], [dict size $found] ports with delays, [dict size [dict get $actual bounds]] with a bound"
  }
}

if {$failures > 0} {
  error "views: $failures failures"
}
puts "views: PASS"
