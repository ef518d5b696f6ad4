source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# CLOCK ROOTS
# Each clock port drives a short stub into a root buffer at its pin, fixed before the tree is grown from the
# buffer's output, so that the port sees one known load and no long wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {clk pclk} {
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) / 1000.0}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / 1000.0}]
  insert_buffer -buffer_cell $clock_root_buffer -net $port -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_root

  # The root takes the legal site nearest its pin and is held there, and legalization moves the cells around it.
  # Legalized with the rest, it was pushed up to 17 um further from its pin.
  set root [[lindex [[$block findNet $port] getITerms] 0] getInst]
  set width [[$root getMaster] getWidth]
  set target_x [expr {round($x * 1000)}]
  set target_y [expr {round($y * 1000)}]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set step [[$row getSite] getWidth]
    set site_x [expr {[$row_box xMin] + round(($target_x - [$row_box xMin]) / double($step)) * $step}]
    set site_x [expr {min(max($site_x, [$row_box xMin]), [$row_box xMax] - $width)}]
    set distance [expr {abs($site_x - $target_x) + abs([$row_box yMin] - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site_x [$row_box yMin] [$row getOrient]]
    }
  }
  lassign $best distance site_x site_y orient
  $root setOrient $orient
  $root setLocation $site_x $site_y
  $root setPlacementStatus FIRM
}
detailed_placement
foreach port {clk pclk} {
  foreach iterm [[$block findNet $port] getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
  }
}

# TREE
# Liberty's fan-out limit of 8 binds the clock nets too, so no cluster holds more sinks. Tree cells stand at most
# clock_buffer_distance apart: unbounded, upper nets ran 700 um and more, and their edges reached 0.34 ns at the
# slow corner, over the 0.30 ns clock limit, since the builder aims its slew at the registers alone.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance]
source_hooks clock_tree
set gates_before [llength [get_cells -filter "ref_name == $clock_gate_cell"]]
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options

# The tree builder buffers the port's own net as well, with a second root cell beside the first, which is taken
# out again. The root stays within clock_root_reach of its pin and keeps its place and size from here on.
foreach port {clk pclk} {
  set extra {}
  foreach iterm [[$block findNet $port] getITerms] {
    if {![string match ${port}_root* [[$iterm getInst] getName]]} {
      lappend extra [[$iterm getInst] getName]
    }
  }
  if {[llength $extra] > 0} {
    remove_buffers {*}$extra
  }
  set loads [[$block findNet $port] getITerms]
  if {[llength $loads] != 1} {
    error "clock root: $port drives [llength $loads] pins"
  }
  set root [[lindex $loads 0] getInst]
  set pin_box [[$block findBTerm $port] getBBox]
  set root_box [$root getBBox]
  set reach [expr {(abs([$root_box xMin] + [$root_box xMax] - [$pin_box xMin] - [$pin_box xMax]) + \
    abs([$root_box yMin] + [$root_box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2000.0}]
  puts [format "clock root: %s drives %s (%s) %.1f um from its pin, %d cells taken out" $port [$root getName] \
    [[$root getMaster] getName] $reach [llength $extra]]
  if {$reach > $clock_root_reach} {
    error "clock root: [$root getName] lies $reach um from pin $port"
  }
  set_dont_touch [$root getName]
}

# MACRO CLOCK DRIVERS
# Where macro_clock_driver names a cell, each tree buffer that drives only macro clock pins takes that cell. A
# macro's access time grows with the slew at its clock pin, and the tree builder sizes its leaves for the slew
# limit alone.
if {$macro_clock_driver ne ""} {
  set driver_master [[ord::get_db] findMaster $macro_clock_driver]
  if {$driver_master eq "NULL"} {
    error "macro clock drivers: no cell $macro_clock_driver"
  }
  set resized {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm A_CLK] getNet]
    if {$net eq "NULL"} {
      error "macro clock drivers: [$inst getName]/A_CLK is not connected"
    }
    set driver ""
    set macro_loads_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![[[$iterm getInst] getMaster] isBlock]} {
        set macro_loads_only 0
      }
    }
    if {$driver eq "" || !$macro_loads_only || ![string match clkbuf_* [$driver getName]]} continue
    if {[[$driver getMaster] getName] ne $macro_clock_driver && [lsearch -exact $resized [$driver getName]] < 0} {
      puts "macro clock drivers: [$driver getName] [[$driver getMaster] getName] to $macro_clock_driver"
      $driver swapMaster $driver_master
      lappend resized [$driver getName]
    }
  }
  puts "macro clock drivers: [llength $resized] tree buffers resized"
  detailed_placement
}

# Macro clock pins against their read registers as the tree built them, reported for comparison with the
# repaired tree, which the checks below limit
source scripts/macro_clocks.tcl
estimate_parasitics -placement
report_macro_clocks $::env(FLOW_OUT)/macro_clocks_tree.txt

# Registers, clock gates and the tree's buffers stay where the tree was built for them. Hold repair at the west
# inputs would else push registers out of the vector channel, up to 170 um from their leaf buffer.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match clkbuf_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Port budgets now count from the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/reset_paths.tcl
estimate_parasitics -placement

# REPAIR
repair_design

# The hooks add the options that keep registers where the tree clustered them.
set repair_options {}
source_hooks repair
repair_timing -setup {*}$repair_options {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options

# Shift paths into the scan inputs get their hold repair under the shift constraints, then the functional
# constraints stand again for the reports and later stages.
read_sdc $::env(FLOW_SHIFT_SDC)
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
read_sdc $::env(FLOW_SDC)
source flow/reset_paths.tcl
# Hold repair under the shift constraints does not see the reset assertion paths, which only the functional
# constraints time, and a delay that it adds on a scan output's wire lies on the reset path to that output too.
# Functional setup repair therefore runs again for what it broke, and functional hold repair for what that changed.
repair_timing -setup {*}$repair_options {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# CHECKS
# The tree keeps every clock gate, no net of the clock and scan_en trees drives over 8 pins, and each macro
# clock pin lies within the skew limit of its read registers.
set gates_after [llength [get_cells -filter "ref_name == $clock_gate_cell"]]
if {$gates_after != $gates_before} {
  error "clock tree: $gates_before clock gates before the tree, $gates_after after it"
}
source scripts/check_trees.tcl
check_tree clk 8
check_tree pclk 8
check_tree scan_en 8
check_tree test_mode 8
set macro_clock_limit 0.15
report_macro_clocks $::env(FLOW_OUT)/macro_clocks.txt $macro_clock_limit

write_db $::env(FLOW_OUT)/clock_tree.odb
write_def $::env(FLOW_OUT)/clock_tree.def
