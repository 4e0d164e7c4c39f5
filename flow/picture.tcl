# Small picture of a saved layout, drawn from its DEF

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set stage 6_final
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set picture [file normalize $results/reports/$stage.png]
file mkdir [file dirname $picture]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $results/$stage.def

# Cells, macros and fences without wires. Cells are drawn only where a row
# takes at least a pixel, which sets the width of the picture.
proc draw_picture {picture} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Regions" visible true
  save_image -width 1600 $picture
}

gui::show "draw_picture $picture" false
