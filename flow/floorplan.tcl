# Floorplan of scd_top

source flow/common.tcl

set db [ord::get_db]
set dbu [$block getDefUnits]

# Queue macros by subcarrier and bank
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [regexp -all -inline {\d+} [$inst getName]] subcarrier bank
  if {$bank eq "" || [dict exists $macros $subcarrier $bank]} {
    error "macro [$inst getName] has no subcarrier and bank of its own"
  }
  dict set macros $subcarrier $bank $inst
}
set subcarriers [dict size $macros]
dict for {subcarrier banks} $macros {
  if {$subcarrier >= $subcarriers || [dict size $banks] != 4} {
    error "subcarrier $subcarrier has [dict size $banks] macros, 4 expected"
  }
}
set macro_master [[dict get $macros 0 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Cell area, each flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regsub {^DFFHQN(x\d)_} [$master getName] {SDFH\1_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Macro field across the core
set fence_width 12.0
set halo 2.0

# The two macros of a column stand apart by two M4 pitches. Abutted, the
# lowest pin of the upper macro (rd_out[0], 0.06 um above its edge) could
# only be reached 0.048 um from the lower macro's obstruction, where the
# wide-metal rule asks for 0.072 um.
set stack_gap 0.096
set channel 9.0
set group_gap 1.5

# Macro steps are whole sites, so every macro lands on the site grid.
set site 0.054
set east_offset [expr {ceil(($macro_width + $channel) / $site) * $site}]
set group_pitch [expr {ceil(($east_offset + $macro_width + $group_gap) / $site) * $site}]
set field_width [expr {2 * ($fence_width + $halo) + ($subcarriers - 1) * $group_pitch + $east_offset + $macro_width}]
set field_height [expr {2 * $macro_height + $stack_gap + 2 * $halo}]

# Outline: 62 % of the core for cells and macros, 2:1 unless the field is
# wider. The width goes in steps of 0.432 um, a common multiple of the site
# and the M5 pitch, and the height in whole rows.
set utilization 0.62
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set ratio_width [expr {sqrt(2 * $core_target)}]
set core_width [expr {max($ratio_width, $field_width)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]

# The north band takes the input stage, steering and packers, and the south
# band the prefetch, builders and output registers.
set south_band 30.24
set north_band_least 50.0
set height_least [expr {ceil(($south_band + $field_height + $north_band_least) / $row_height) * $row_height}]
if {$core_height < $height_least} {
  puts [format "floorplan: height %.2f um is raised to %.2f um to hold both bands and the field" $core_height $height_least]
  set core_height $height_least
}
set north_band [expr {$core_height - $south_band - $field_height}]

puts [format "floorplan: cells %.0f um2 (flops as scan flops), macros %.0f um2 (%d)" $cell_area $macro_area [expr {4 * $subcarriers}]]
puts [format "floorplan: core for 62%% %.0f um2, 2:1 width %.2f um, field width %.2f um" $core_target $ratio_width $field_width]
puts [format "floorplan: core %.3f x %.3f um (%.2f:1), utilization %.1f%%" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: bands north %.2f um, field %.2f um, south %.2f um" $north_band $field_height $south_band]

# Die and rows; the margin is a common multiple of the row, site and M4/M5 pitches.
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.3f x %.3f um" $die_x1 $die_y1]

source flow/macros.tcl
source flow/taps.tcl
source flow/pdn.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/fences.tcl
source flow/passthru_repeaters.tcl

global_connect
report_design_area

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
write_verilog $results/2_floorplan.v
