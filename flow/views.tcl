# Hand-off views of the finished block: the timing model of one corner, and
# with the slow corner also the LEF abstract, the SPEF and the constraints

set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set ::clock_tree_built 1
set checkpoint $::env(RESULTS)/6_final.odb
source flow/common.tcl
set views $results/views
file mkdir $views
set kit_corner [dict get {slow SS typical TT fast FF} $view_corner]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The model must not hold our own port driver, which the integrating level
# replaces with its real one, so the inputs are taken as ideally driven.
set_drive 0 [all_inputs]
write_timing_model -library_name scd_top_$kit_corner -cell_name scd_top $views/scd_top_$kit_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef $views/scd_top.lef
  write_spef $views/scd_top.spef
  write_sdc $views/scd_top.sdc
}

# Pin order: each pin's edge, layer and centre, west to east on the north and
# south edges and south to north on the east and west edges
if {$view_corner eq "slow"} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$y >= [$die yMax] - $dbu} {
        set edge north
        set position $x
      } elseif {$y <= [$die yMin] + $dbu} {
        set edge south
        set position $x
      } elseif {$x >= [$die xMax] - $dbu} {
        set edge east
        set position $y
      } else {
        set edge west
        set position $y
      }
      lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set out [open $views/scd_top_pins.txt w]
  puts $out "# Pin order of scd_top, written by flow/views.tcl: edge, pin, layer, x and y of its centre in um"
  foreach edge {north east south west} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge position name layer x y
      puts $out [format "%-5s %-20s %-3s %9.3f %9.3f" $edge $name $layer $x $y]
    }
  }
  close $out
}
