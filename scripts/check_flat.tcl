# Flat timing of the hand-off netlist, SPEF and SDC under a chip top of one instance, one corner and mode a session

set platform $::env(PLATFORM_DIR)
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "$::env(RESULTS)/views"}]
set netlist_file $views/scd_top.v
set spef_file [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : "$views/scd_top.spef"}]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set work $::env(RESULTS)/checks/flat
file mkdir $work

set failures 0
proc fail {message} {
  global failures corner mode
  puts "FAIL flat $mode $corner: $message"
  incr failures
}

# Libraries of this corner alone
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Chip top
# The top passes every port of the block straight through, so its port
# delays are the block's and the SDC of the views applies at its ports.
set handle [open $netlist_file]
set netlist [read $handle]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$} $netlist]
unset netlist
set ports {}
set lines {}
foreach {line direction range name} $declarations {
  lappend ports $name
  lappend lines "  $direction $range$name;"
}
if {[llength $ports] == 0} {
  error "flat: no port declarations in $netlist_file"
}
set top_file $work/scd_chip.v
set handle [open $top_file w]
puts $handle "module scd_chip ([join $ports {, }]);"
puts $handle [join $lines \n]
puts $handle "  scd_top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $handle "endmodule"
close $handle

# The top's own wires, from each port to the block's pin, are of zero
# length. They still need parasitics, else the timer takes the block's
# port nets as only partly annotated and drops their wire delay.
set top_spef $work/scd_chip.spef
set handle [open $top_spef w]
puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"scd_chip\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set bits {}
foreach {line direction range name} $declarations {
  set side [dict get {input I output O inout B} $direction]
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set index $low} {$index <= $high} {incr index} {
      lappend bits "$name\[$index\]" $side
    }
  } else {
    lappend bits $name $side
  }
}
puts $handle "*PORTS"
foreach {bit side} $bits {
  puts $handle "$bit $side"
}
foreach {bit side} $bits {
  puts $handle "\n*D_NET $bit 0\n*CONN\n*P $bit $side\n*I u_block:$bit $side\n*RES\n1 $bit u_block:$bit 0.001\n*END"
}
close $handle

read_verilog $netlist_file
read_verilog $top_file
link_design -hier scd_chip

# Constraints
# The SDC of the views names the block's cells from its own top, so each
# cell and pin gets the instance's path. Library cells keep their names.
set handle [open $views/scd_top_${mode}_${corner}.sdc]
set text [read $handle]
close $handle
set text [regsub -all -line {^current_design .*$} $text ""]
set text [regsub -all {\[get_(cells|pins|nets) \{([^\}]*)\}\]} $text {[get_\1 {u_block/\2}]}]
set sdc_file $work/scd_chip_${mode}_${corner}.sdc
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle
read_sdc $sdc_file

# Parasitics
# They are read after the constraints, because the timer gets a load that
# is set after the parasitics wrong until they are read again.
read_spef -path u_block $spef_file
read_spef $top_spef

# Every driver must be annotated, except one whose net has no other pin
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts [dict create unannotated 0 partial 0 dangling 0]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$section eq "" || $pin eq ""} {
    fail "unread line of the annotation report: $line"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$section eq "unannotated" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 1)} {
    dict incr counts dangling
    continue
  }
  dict incr counts $section
  if {[dict get $counts $section] <= 5} {
    fail "driver $name has [expr {$section eq "partial" ? "only part of its" : "no"}] parasitics"
  }
}
set missing [expr {[dict get $counts unannotated] + [dict get $counts partial]}]
if {$missing > 0} {
  fail "$missing drivers lack parasitics"
}
puts [format "flat: %s %s %d drivers without parasitics, %d outputs with no load" \
  $mode $corner $missing [dict get $counts dangling]]

# Removal at the resets and the enables of the clock gates are timed too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every endpoint must be constrained. The timer lists the first stages of
# the reset synchronizers, which only the bound on the reset pins reaches,
# so an endpoint with a timed path is taken as constrained.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set count 0
if {[regexp {There (?:are|is) \d+ unconstrained endpoint} $unconstrained]} {
  foreach line [split $unconstrained \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {There (?:are|is) \d+ unconstrained endpoint|^\[(?:WARNING|INFO) } $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unread line of the unconstrained endpoints: $line"
      continue
    }
    set timed 0
    foreach path [find_timing_paths -path_delay max -to $pin] {
      if {abs([$path slack]) < 1} {
        set timed 1
      }
    }
    if {$timed} {
      continue
    }
    incr count
    if {$count <= 5} {
      fail "unconstrained endpoint $name"
    }
  }
} elseif {[string trim $unconstrained] ne ""} {
  fail "unread report of unconstrained endpoints: [string range $unconstrained 0 200]"
}
if {$count > 0} {
  fail "$count unconstrained endpoints"
}

# Worst paths
# Ports of the top are the block's, so a path is a port path when it starts
# or ends at one. The rest run from register to register inside the block.
# Each clock's group gives its worst path, and the worst of them is kept.
proc worst_path {kind from to} {
  set options [list -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set checks [expr {$corner eq "FF" ? {min} : {max min}}]
set registers [all_registers]
set groups [list \
  internal $registers $registers \
  input [all_inputs -no_clocks] "" \
  output "" [all_outputs]]
foreach kind $checks {
  set check [dict get {max setup min hold} $kind]
  foreach {group from to} $groups {
    set worst [worst_path $kind $from $to]
    if {$worst eq ""} {
      fail "no $check path of the $group group"
      continue
    }
    lassign $worst slack start end
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      fail "$check of the $group group is not timed ($slack)"
      continue
    }
    puts [format "flat: %s %s %s %s %.1f ps, %s to %s" $mode $corner $check $group $slack $start $end]
    if {$slack < 0} {
      fail [format "%s slack %.1f ps on the %s group" $check $slack $group]
    }
  }
}

if {$failures > 0} {
  error "flat: $failures failures at $mode $corner"
}
puts "flat: $mode $corner passed"
