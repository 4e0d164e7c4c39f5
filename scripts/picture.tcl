# Picture of a saved layout with the regions of the floorplan in colour

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set stage 6_final
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set reports [file normalize $results/reports]
file mkdir $reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $results/$stage.def
set block [ord::get_db_block]

# Highlight group, legend colour and legend text of each region. The group
# number picks one of the viewer's fixed colours (0 green, 1 yellow, 2 cyan,
# 4 red, 7 blue). The macros' legend is a lighter blue than their highlight,
# which is hard to read on black.
set regions {
  macros      {7 #6464ff macros}
  channel     {4 #ff0000 {channel registers}}
  north       {0 #00ff00 {north band}}
  south       {1 #ffff00 {south band}}
  passthrough {2 #00ffff pass-through}
}

# Only flops and clock gates keep their RTL names through synthesis, so the
# logic between the stations is drawn with the other cells.
set station_patterns {
  channel {g_sc*.u_queue.g_bank*.write_data* g_sc*.u_queue.g_bank*.read_data*
           g_sc*.u_queue.sram_* g_sc*.u_queue.read_valid* g_sc*.u_queue.read_pad*}
  north   {u_input.* g_sc*.u_steer.* g_sc*.u_pack.* u_strobe.pin_strobe* u_strobe.boundary*}
  south   {g_sc*.u_queue.g_entry* g_sc*.u_build.* g_sc*.req_q* u_strobe.leaf*}
}

set members [dict create]
foreach region [dict keys $regions] {
  dict set members $region {}
}

# Pass-through stages by their fences
foreach fence [$block getRegions] {
  foreach group [$fence getGroups] {
    foreach inst [$group getInsts] {
      dict lappend members passthrough $inst
    }
  }
}
set fenced [dict create]
foreach inst [dict get $members passthrough] {
  dict set fenced $inst 1
}

# Macros by master, stations by name
set others 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    dict lappend members macros $inst
    continue
  }
  if {$type ne "CORE" || [dict exists $fenced $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found 0
  dict for {region patterns} $station_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend members $region $inst
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    incr others
  }
}
dict for {region insts} $members {
  puts "picture: $region [llength $insts] instances"
}
puts "picture: other $others instances"

# The viewer draws every standard cell in one grey, so the cells and the
# regions go to two images of the same area, and the make target dims the
# first under the second. Cells are drawn only where a row takes at least a
# pixel, which sets the width.
proc save_pictures {reports stage} {
  global block regions members
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set area [list 0 -14 $die_width $die_height]

  # Standard cells
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  save_image -area $area -width 1600 $reports/${stage}_cells.png

  # Regions
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Labels" visible true
  dict for {region insts} $members {
    set group [lindex [dict get $regions $region] 0]
    foreach inst $insts {
      gui::highlight_inst [$inst getName] $group
    }
  }

  # Legend below the die, spaced by the length of each text
  set legend [dict values $regions]
  lappend legend {- #8c8c8c {other cells}}
  set characters 0
  foreach entry $legend {
    incr characters [expr {[string length [lindex $entry 2]] + 4}]
  }
  set character_width [expr {$die_width / $characters}]
  set x [expr {2 * $character_width}]
  foreach entry $legend {
    lassign $entry group colour text
    gui::add_label $x -7 $text "left center" $colour 26
    set x [expr {$x + ([string length $text] + 4) * $character_width}]
  }
  save_image -area $area -width 1600 $reports/${stage}_regions.png
}

gui::show "save_pictures $reports $stage" false
