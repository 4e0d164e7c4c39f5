# Metal-only ECO: the patch (ECO_PATCH) applied to the final database of the base build (ECO_BASE)

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]

proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Base state
set places_before [cell_places $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pin_set $net]
  }
}

# Flags that the DEF does not carry, for the session that reads the routed
# DEF back into a database
set flags [open $results/6_eco_flags.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $flags "dont_touch instance [$inst getName]"
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $flags "locked instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $flags "dont_touch net [$net getName]"
  }
}
close $flags

# Patch
# Spare gates and their tie nets are dont_touch, and the database refuses to
# connect or disconnect their pins. Every flag is lifted while the patch runs
# and set again after it.
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}

puts "eco patch: $::env(ECO_PATCH)"
source $::env(ECO_PATCH)

foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# A metal-only change leaves every cell where and what it was
set places_after [cell_places $block]
if {[dict size $places_after] != [dict size $places_before]} {
  error "eco patch: [dict size $places_before] cells before the patch, [dict size $places_after] after"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    error "eco patch: the patch removed cell $name"
  }
  if {[dict get $places_after $name] ne $place} {
    error "eco patch: the patch changed cell $name from {$place} to {[dict get $places_after $name]}"
  }
}

# Changed nets: new, removed, or with another set of pins. Each loses its
# wiring, to be routed again in full.
set changed {}
set report [open $reports/6_eco_patch.txt w]
puts $report "# Nets whose pins the patch changed, with their pins before and after"
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [pin_set $net]
  if {[dict exists $pins_before $name]} {
    set before [dict get $pins_before $name]
    if {$before eq $pins} {
      continue
    }
  } else {
    set before "(new net)"
  }
  lappend changed $name
  puts $report "$name\n  before: $before\n  after:  $pins"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    lappend changed $name
    puts $report "$name\n  before: [dict get $pins_before $name]\n  after:  (removed)"
  }
}
close $report
if {[llength $changed] == 0} {
  error "eco patch: the patch changed no net"
}

set list_file [open $results/6_eco_changed_nets.txt w]
puts $list_file [join $changed \n]
close $list_file
puts "eco patch: [llength $changed] changed nets, listed in $results/6_eco_changed_nets.txt"

write_db $results/6_eco_patched.odb
write_def $results/6_eco_patched.def
