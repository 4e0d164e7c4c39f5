# Well taps, with end caps of the same cell

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Own taps in row pieces left without one. Some versions of the step skip
# rows under 14 um beside a macro, such as those of the inner channels.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set tap_step [expr {round(25.0 / $site) * round($site * $dbu)}]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [expr {[$box xMax] - $tap_width}]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= $x0 && $x <= $x1} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set places [list $x1]
  for {set x $x0} {$x < $x1} {incr x $tap_step} {
    lappend places $x
  }
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_master "channel_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "taps: $added added in rows that had none"
