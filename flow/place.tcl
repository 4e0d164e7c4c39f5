# Placement with scan chains stitched by location

set checkpoint $::env(RESULTS)/2_floorplan.odb
source flow/common.tcl

set placement_density 0.60

# The steering muxes are AO332 cells with eight inputs each. The slices of
# subcarriers 0 to 4 all settle near the middle of the broadcast, where
# their pins asked for more M4 and M6 tracks than the area has. A free site
# on either side of each such cell spreads that demand.
set_placement_padding -masters {AO332x*} -left 1 -right 1

# First placement, for the order of the chains
global_placement -density $placement_density
source flow/channel_registers.tcl
source flow/band_stations.tcl
source flow/scan_stitch.tcl

# Spares join after the chains, so they stay off them. They are held in
# place while the logic is placed around them, and legalized with it.
source flow/spares.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -incremental -density $placement_density
foreach register $band_registers {
  $register setPlacementStatus PLACED
}

# Station registers that this placement moved out of their bands go back
source flow/band_stations.tcl
foreach register $band_registers {
  $register setPlacementStatus PLACED
}
foreach inst $spare_insts {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Repair again from legal positions
# Repair puts its buffers where the wires want them, over the macro field
# too, and legalization then moves those into a channel. At 8 subcarriers
# that took two buffers of the write-buffer count of queue 0 44 um away and
# left it at -80.6 ps. Where legalization leaves a failing end, a second
# repair works from the legal placement. Its few-cell mode could not mend
# that path, so the repair is the full one.
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  puts [format "place: %.1f ps after legalization, repaired again" [sta::worst_slack -max]]
  repair_timing -setup
  detailed_placement
}

# Stations that legalization pushed back into a channel
source flow/band_stations.tcl
if {[llength $band_registers] > 0} {
  foreach register $band_registers {
    $register setPlacementStatus PLACED
  }
  detailed_placement
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

source flow/place_reports.tcl
