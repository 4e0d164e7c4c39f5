# Spare cells for metal-only changes

# One unit of spares. ASAP7 has no two-input multiplexer, so AO22 with a
# spare inverter on one select stands in for it.
set spare_unit {
  NAND2x1 6 NOR2x1 6 INVx1 6 BUFx2 4 BUFx4 4 AOI22x1 4 OAI22x1 4 XOR2x1 4 AO22x1 4 SDFHx1 4
}
set spare_ties_per_unit 2
set spare_row_width 6.0
set spare_suffix _ASAP7_75t_L

set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro field and the centre of each queue group
set group_x [dict create]
set field_y0 {}
set field_y1 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set subcarrier [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
  dict lappend group_x $subcarrier [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set field_y0 [expr {$field_y0 eq {} ? [$box yMin] : min($field_y0, [$box yMin])}]
  set field_y1 [expr {$field_y1 eq {} ? [$box yMax] : max($field_y1, [$box yMax])}]
}
set field_y0 [expr {$field_y0 / double($dbu)}]
set field_y1 [expr {$field_y1 / double($dbu)}]

# Clusters: name, centre x and y (um), units, fence group
# The north band gets one over each subcarrier's steering slice and packer,
# the south band one beside each builder, each pass-through column three
# inside its fence, and the register port two units beside its answer
# registers, which the band stations keep in the south band.
set north_y [expr {($field_y1 + $core_y1) / 2}]
set south_y [expr {$core_y0 + ($field_y0 - $core_y0) / 3}]
set regs_y [expr {$core_y0 + 2 * ($field_y0 - $core_y0) / 3}]
set clusters {}
foreach subcarrier [lsort -integer [dict keys $group_x]] {
  set xs [dict get $group_x $subcarrier]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  lappend clusters [list north$subcarrier $x $north_y 1 NULL]
  lappend clusters [list south$subcarrier $x $south_y 1 NULL]
}
foreach {side stage} {east 1 west 2} {
  set region [$block findRegion passthru_stage$stage]
  set group [$block findGroup passthru_stage$stage]
  if {$region eq "NULL" || $group eq "NULL"} {
    error "spares: no fence passthru_stage$stage"
  }
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  for {set index 0} {$index < 3} {incr index} {
    set y [expr {([$box yMin] + ($index + 0.5) * ([$box yMax] - [$box yMin]) / 3.0) / $dbu}]
    lappend clusters [list $side$index $x $y 1 $group]
  }
}
set answer_x {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.answer_*} [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    lappend answer_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {[llength $answer_x] == 0} {
  error "spares: no answer registers of the register port"
}
lappend clusters [list regs [expr {[tcl::mathop::+ {*}$answer_x] / [llength $answer_x]}] $regs_y 2 NULL]

# Rows by their lower edge, for the orientation
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set clk_net [[$block findBTerm clk] getNet]
set spare_insts {}
set spare_count 0
foreach cluster $clusters {
  lassign $cluster name x y units group

  # Tie cells of the cluster, one net each
  set ties {}
  for {set index 0} {$index < $units * $spare_ties_per_unit} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1$spare_suffix] spare_${name}_tie$index]
    set net [odb::dbNet_create $block spare_${name}_tie${index}_net]
    [$tie findITerm L] connect $net
    lappend ties $tie
  }
  set cells $ties
  for {set unit 0} {$unit < $units} {incr unit} {
    foreach {master count} $spare_unit {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [odb::dbInst_create $block [$db findMaster $master$spare_suffix] \
          spare_${name}_[llength $cells]_$master]
      }
    }
  }

  # Inputs to the ties in turn, flops on the clock
  set tie_index 0
  foreach inst [lrange $cells [llength $ties] end] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clk_net
        continue
      }
      $iterm connect [[[lindex $ties [expr {$tie_index % [llength $ties]}]] findITerm L] getNet]
      incr tie_index
    }
  }

  foreach tie $ties {
    [[$tie findITerm L] getNet] setDoNotTouch 1
  }

  # Rows of about 6 um from the lower left corner of the cluster
  set row_sites [expr {int($spare_row_width * $dbu / $site_width)}]
  set left [expr {int(round(($x - $spare_row_width / 2) * $dbu / $site_width)) * $site_width}]
  set bottom [expr {[$core yMin] + int(round((($y * $dbu) - [$core yMin]) / $row_height - 2)) * $row_height}]
  set column 0
  set row 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    if {$column + $width > $row_sites} {
      set column 0
      incr row
    }
    set row_y [expr {$bottom + $row * $row_height}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [expr {$left + $column * $site_width}] $row_y
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr column $width
    lappend spare_insts $inst
  }
  incr spare_count [llength $cells]
  puts [format "spares: %-7s %3d cells at %7.2f %7.2f um in %d rows" $name [llength $cells] $x $y [expr {$row + 1}]]
}
global_connect
puts "spares: $spare_count cells in [llength $clusters] clusters"
