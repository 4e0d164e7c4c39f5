# Libraries, design, constraints and wire values for every layout stage

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
file mkdir $results/reports

# Corner views: the slow corner alone, or as set by a stage before this file
# is sourced (slow for setup, fast for hold once the clock tree is built).
# The macro has a typical view only, which serves both.
if {![info exists corners]} {
  set corners {slow}
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
}

# Design: the netlist at the floorplan, the previous checkpoint after it
if {[info exists checkpoint]} {
  read_db $checkpoint
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]

# The floorplan times nothing, and its scan swap would leave an SDC read
# before it pointing at instances that are gone.
if {[info exists checkpoint]} {
  read_sdc $::env(SDC_FUNC)
}

# Wire values
source $platform/setRC.tcl

# Clock trunks are estimated on M5, which has under half the resistance of
# the platform's clock figure.
set_wire_rc -clock -layer M5

# Constraints against the wires in place
# The port budgets count from the register whose clock arrives nearest the
# mean, which the SDC's helper picks from the parasitics loaded at the time
# the SDC is read. Picked before the wires were loaded, that register sat
# 3 ps before the mean at SS and 5 ps before it at FF on the routed block at
# 8 subcarriers, so the flow read setup on the inputs 3 ps high and padded
# them for hold that sign-off does not ask for. Each stage therefore reads
# the constraints again once its parasitics are in place, and reports the
# pick against the mean at every corner.
proc read_constraints {label} {
  global corners results
  read_sdc $::env(SDC_FUNC)
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set report [open $results/reports/${label}_port_reference.txt w]
  puts $report "# Port budget reference of $label: the register that the constraints count from, its clock arrival and the mean at the registers (ps)"
  puts $report [format "%-8s %-8s %9s %9s %7s  %s" clock corner mean reference offset register]
  foreach clock {clk cfg_clk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    foreach corner $corners {
      set mean [mean_clock_arrival $clock $corner]
      set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
      with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
      set rising [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
      if {![regexp $rising $text -> early late]} {
        error "constraints: no rising arrival of $clock at [get_full_name $pin] at $corner"
      }
      set arrival [expr {($early + $late) / 2}]
      puts $report [format "%-8s %-8s %9.2f %9.2f %7.2f  %s" $clock $corner $mean $arrival \
        [expr {$arrival - $mean}] [get_full_name $pin]]
    }
  }
  close $report
}

# Parasitics of the routed wires
# Every corner reads the same extraction. Sign-off also extracts once and
# times SS, TT and FF on that one file. The constraints are read again on
# these wires, and the SPEF once more after them, because a load set after
# the SPEF is timed wrongly until it is read again.
proc read_spef_all_corners {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc read_extracted_parasitics {spef {label ""}} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef_all_corners $spef
  if {$label ne ""} {
    read_constraints $label
    read_spef_all_corners $spef
  }
}

# Cells that repair must not choose, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Hold repair may use the delay cells, which give a buffer's delay two to
# four times over in the same area. The stock list bars them with the other
# weak cells. Their SLVT flavour stays barred: hold is no place for leakage.
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# M8 and M9 carry power only, and M1 is left to the cells' own pins. A new
# floorplan sets the layers once its tracks exist.
set signal_layers M2-M7
set clock_layers M5-M7
if {[info exists checkpoint]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
