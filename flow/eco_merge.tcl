# Metal-only ECO: the spliced DEF read back into a database

set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set reports $results/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $results/6_eco_spliced.def
set block [ord::get_db_block]

# Flags of the base database
# The DEF carries neither dont_touch nor LOCKED, which comes back as FIRM.
set flags [open $results/6_eco_flags.txt]
set restored 0
foreach line [split [string trim [read $flags]] \n] {
  lassign $line flag kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    error "eco merge: no $kind $name to set $flag on"
  }
  if {$flag eq "dont_touch"} {
    $object setDoNotTouch 1
  } else {
    $object setPlacementStatus LOCKED
  }
  incr restored
}
close $flags
puts "eco merge: $restored flags of the base set again"

# Reading a DEF reverses the members of each group, and writing it keeps that
# order. Each group is filled again in reverse, so that the written GROUPS
# section matches the base's line for line.
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  foreach inst [lreverse $members] {
    $group addInst $inst
  }
}

# Antennas on the whole layout
set antennas [check_antennas -report_file $reports/6_eco_antennas.txt]
set summary [open $reports/6_eco_merge_summary.txt w]
puts $summary "# Summary of the ECO database, written by flow/eco_merge.tcl"
puts $summary "antenna_violations $antennas"
close $summary
puts "eco merge: $antennas antenna violations"

write_db $results/6_eco_merged.odb
