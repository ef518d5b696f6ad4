source flow/settings.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$row_macro.lef
read_lef $kit/sg13g2_sram/lef/$vector_macro.lef
read_def $::env(FLOW_IN)

# CLOSE-UP
# A close-up frames FLOW_AREA (x1 y1 x2 y2 in um) and marks the instances that match FLOW_HIGHLIGHT.
if {[info exists ::env(FLOW_HIGHLIGHT)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach pattern $::env(FLOW_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
if {[info exists ::env(FLOW_HIGHLIGHT_NETS)]} {
  foreach pattern $::env(FLOW_HIGHLIGHT_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}
if {[info exists ::env(FLOW_AREA)]} {
  save_image -area $::env(FLOW_AREA) -resolution 0.6 $::env(FLOW_PICTURE)
} else {
  # The whole die, at 1.9 um a pixel. Without -area an offscreen session wrote no image (GUI-0078).
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set um [expr {double([$block getDefUnits])}]
  save_image -area [list [expr {[$die xMin] / $um}] [expr {[$die yMin] / $um}] [expr {[$die xMax] / $um}] \
    [expr {[$die yMax] / $um}]] -resolution 1.9 $::env(FLOW_PICTURE)
}
