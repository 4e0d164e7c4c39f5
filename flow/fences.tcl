# Pass-through stage flops in the columns beside the macro field

# Stage 1 takes the east column under the rx_in pins and stage 2 the west
# column under the rx_out pins. Only the flops are fenced, so their input,
# hold and output buffers can spill into the corners of the bands.
set bus_width [llength [get_ports {rx_in_data[*] rx_in_side[*]}]]
foreach {stage x0 x1} [list \
    1 [expr {$core_x1 - $fence_width}] $core_x1 \
    2 $core_x0 [expr {$core_x0 + $fence_width}]] {
  set region [odb::dbRegion_create $block passthru_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($field_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($field_y1 * $dbu)}]
  set group [odb::dbGroup_create $region passthru_stage$stage]

  set members 0
  foreach inst [$block getInsts] {
    if {[string match "*passthru*.stage${stage}_*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != $bus_width} {
    error "fences: stage $stage has $members flops, $bus_width expected"
  }

  # The scan flop has only QN, so synthesis put an inverter in front of each
  # stage 2 flop and another between it and its rx_out port. Left outside
  # the fence, these spilled into the first inner channel, and every bit
  # crossed the first macro column three times on M6.
  set inverters 0
  if {$stage == 2} {
    set nets {}
    foreach inst [$group getInsts] {
      lappend nets [[$inst findITerm D] getNet]
    }
    foreach bterm [$block getBTerms] {
      if {[string match "rx_out_*" [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
          $group addInst $inst
          incr inverters
        }
      }
    }
  }
  puts [format "fences: stage %d, %d flops and %d inverters in %.2f to %.2f um by %.2f to %.2f um" \
    $stage $members $inverters $x0 $x1 $field_y0 $field_y1]
}
