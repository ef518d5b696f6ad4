source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Each flop is counted at the area of its scan twin, which it becomes right after this stage.
set db [ord::get_db]
set scan_flop_area [expr {[[$db findMaster $scan_flop_cell] getArea] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $flop_cell} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * $utilization}]]
if {$utilization > $core_utilization_max} {
  error "floorplan: starting utilization [format %.3f $utilization] is over $core_utilization_max in the frozen outline"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# TRACKS
# Signal tracks follow the cells' grid from the core's corner.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $core_left -x_pitch 0.48 -y_offset $core_bottom -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Macros go exactly where the floorplan puts them, flush with the core edges, not shifted onto the track grid.
set row_master [$db findMaster $row_macro]
set row_width [expr {[$row_master getWidth] / double($dbu)}]
set row_height [expr {[$row_master getHeight] / double($dbu)}]
set vector_master [$db findMaster $vector_macro]
set vector_width [expr {[$vector_master getWidth] / double($dbu)}]
set vector_height [expr {[$vector_master getHeight] / double($dbu)}]

set column_x [list $core_left \
  [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}] \
  [expr {$core_right - $row_width}]]
set north_outer_y [expr {$core_top - $row_height}]
set north_inner_y [expr {$core_top - 2.0 * $row_height - $channel_height}]
set south_inner_y [expr {$core_bottom + $row_height + $channel_height}]
set south_outer_y $core_bottom
set band_bottom [expr {$south_inner_y + $row_height}]
set band_top $north_inner_y
if {$band_top - $band_bottom < 2.0 * $vector_height + $vector_channel_height + 2.0 * $macro_halo_y} {
  error "floorplan: the center band of [expr {$band_top - $band_bottom}] um is too low for the vector macros"
}
if {($core_right - $core_left - 3.0 * $row_width) / 2.0 < 2.0 * $macro_halo_x} {
  error "floorplan: the core is too narrow for three macro columns"
}

proc snap {value} {
  expr {round($value / 0.005) * 0.005}
}

# Macros are found by master and frame; rows are ordered by the number in their instance path.
proc frame_macros {block master_name frame} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[string first $frame [$inst getName]] < 0} continue
    lappend found [list [$inst getName] $inst]
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set prev_rows [frame_macros $block $row_macro u_fetch_prev]
set next_rows [frame_macros $block $row_macro u_fetch_next]
set vectors [frame_macros $block $vector_macro u_vec_store]
if {[llength $prev_rows] != 6 || [llength $next_rows] != 6 || [llength $vectors] != 4} {
  error "floorplan: found [llength $prev_rows] + [llength $next_rows] row macros and [llength $vectors] vector macros"
}

foreach inst [lrange $prev_rows 0 2] x $column_x {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $north_outer_y]] -orientation $north_outer_orientation -exact
}
foreach inst [lrange $prev_rows 3 5] x $column_x {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $north_inner_y]] -orientation $north_inner_orientation -exact
}
foreach inst [lrange $next_rows 0 2] x $column_x {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $south_outer_y]] -orientation $south_outer_orientation -exact
}
foreach inst [lrange $next_rows 3 5] x $column_x {
  place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $south_inner_y]] -orientation $south_inner_orientation -exact
}

# The vector macros form two facing pairs at the west end of the center band, pins toward each pair's channel.
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set vector_lower_y [expr {$band_middle - $vector_channel_height / 2.0 - $vector_height}]
set vector_upper_y [expr {$band_middle + $vector_channel_height / 2.0}]
set vector_columns [list $core_left [expr {$core_left + $vector_width + $vector_pair_gap}]]
foreach pair {0 1} x $vector_columns {
  place_macro -macro_name [[lindex $vectors [expr {2 * $pair}]] getName] \
    -location [list [snap $x] [snap $vector_upper_y]] -orientation $vector_upper_orientation -exact
  place_macro -macro_name [[lindex $vectors [expr {2 * $pair + 1}]] getName] \
    -location [list [snap $x] [snap $vector_lower_y]] -orientation $vector_lower_orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# HALOS
# Rows under each macro and its halo are cut, so no cell lands there.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
# The pins keep the places that chip integration has, from release 1.2 on. The pin placer's choice within each
# edge band depends on the netlist, so the places are a table generated from the released layout, and the floorplan
# check holds every pin to its band and to its place in the table.
source flow/pins.tcl

write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
