# Metal-only ECO: the changed nets routed alone, in a scratch design read from the patched DEF

set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set reports $results/reports
source flow/hooks.tcl

# The scratch design is read from the patched DEF, so that the wiring it
# writes can be spliced back into that same DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $results/6_eco_patched.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set changed [dict create]
set list_file [open $results/6_eco_changed_nets.txt]
foreach name [split [string trim [read $list_file]] \n] {
  dict set changed $name 1
}
close $list_file

# Held nets
# An incremental route moves neighbouring nets and clock trunks to make way,
# whatever their wire type or dont_touch. Every net but the changed ones is
# therefore made special, with its wires and vias copied shape by shape into
# special wiring, which the routers treat as fixed obstructions.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}

set routed {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net isSpecial]} {
    error "eco route: changed net $name is a special net"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $net
  }
}
puts "eco route: [llength $routed] changed nets to route, $held nets held with $held_shapes shapes"

# Global and detailed route on M2 to M7
# No layer adjustment: the held wiring takes its own tracks out of every
# gcell, and the changed nets are few.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -congestion_report_file $reports/6_eco_congestion.rpt

# The router must cure antennas without cells, since any cell would change
# the base layers.
set route_options {}
source_hook eco_route
file delete $reports/6_eco_route_drc.rpt
detailed_route -output_drc $reports/6_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1 {*}$route_options

if {[llength [$block getInsts]] != $cells} {
  error "eco route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
set unrouted {}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco route: no wiring on [join $unrouted {, }]"
}

# Router violations and antennas
if {![file exists $reports/6_eco_route_drc.rpt]} {
  error "eco route: the router wrote no violation report"
}
set report [open $reports/6_eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/6_eco_route_antennas.txt]
puts "eco route: $violations router violations, $antennas antenna violations"

set summary [open $reports/6_eco_route_summary.txt w]
puts $summary "# Summary of the ECO route, written by flow/eco_route.tcl"
puts $summary "changed_nets [dict size $changed]"
puts $summary "routed_nets [llength $routed]"
puts $summary "held_nets $held"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary

# Held nets are written as special nets, and only the changed nets are
# taken from this DEF.
write_def $results/6_eco_routed.def
