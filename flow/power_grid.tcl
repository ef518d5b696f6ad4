source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_vertical -pitch $strap_pitch_vertical \
  -offset [expr {$strap_pitch_vertical / 4.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_horizontal -pitch $strap_pitch_horizontal \
  -offset [expr {$strap_pitch_horizontal / 4.0}]

# The channels hold most of the clock buffers, so their TopMetal2 straps are denser: one channel strap lies midway
# between each two core straps inside a channel. The core straps lie a quarter pitch apart, from a quarter pitch
# above the core's edge.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set strap_step [expr {$strap_pitch_horizontal / 2.0}]
if {$strap_step / 2.0 - ($strap_width_horizontal + $strap_width_channel) / 2.0 < 5.0} {
  error "power grid: a channel strap midway between core straps would lie under 5.0 um from them"
}
set channels {}
foreach frame {u_fetch_prev u_fetch_next} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $row_macro || [string first $frame [$inst getName]] < 0} continue
    set box [$inst getBBox]
    lappend edges [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -unique -integer -index 0 $edges]
  if {[llength $rows] != 2} {
    error "power grid: the $frame macros do not form two rows"
  }
  lappend channels [list [lindex $rows 0 1] [lindex $rows 1 0]]
}
foreach channel $channels {
  lassign $channel bottom top
  # Offsets from the core's edge of the lowest and the highest midway line that hold a whole strap in the channel
  set low [expr {($bottom / double($dbu) - $core_bottom) + $strap_width_channel / 2.0}]
  set high [expr {($top / double($dbu) - $core_bottom) - $strap_width_channel / 2.0}]
  set first [expr {ceil($low / $strap_step) * $strap_step}]
  set last [expr {floor($high / $strap_step) * $strap_step}]
  set count [expr {int(round(($last - $first) / $strap_step)) + 1}]
  if {$count < 1} {
    error "power grid: no channel strap fits between y = [expr {$bottom / double($dbu)}] and [expr {$top / double($dbu)}] um"
  }
  # A stripe's strap count counts pairs, so each net's straps are laid apart, every other midway line.
  foreach net_name {VDD VSS} start [list $first [expr {$first + $strap_step}]] \
    number [list [expr {($count + 1) / 2}] [expr {$count / 2}]] {
    if {$number > 0} {
      add_pdn_stripe -grid core -layer TopMetal2 -nets $net_name -width $strap_width_channel \
        -pitch $strap_pitch_horizontal -offset $start -number_of_straps $number
    }
  }
  puts [format "power grid: %d channel straps from y = %.2f to %.2f um" $count [expr {$core_bottom + $first}] \
    [expr {$core_bottom + $last}]]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The memories' supply pins run upright on Metal4; Metal5 stripes cross them and rise to TopMetal1.
define_pdn_grid -name memories -macro -cells [list $row_macro $vector_macro] -grid_over_boundary
add_pdn_stripe -grid memories -layer $strap_layer_macro -width $strap_width_macro -pitch $strap_pitch_macro \
  -offset [expr {$strap_pitch_macro / 4.0}]
add_pdn_connect -grid memories -layers [list Metal4 $strap_layer_macro]
add_pdn_connect -grid memories -layers [list $strap_layer_macro TopMetal1]

pdngen

# SUPPLY TAPS
# Three taps per rail on the north edge and two on the south edge, each VDD tap beside its VSS tap. From each tap
# a TopMetal2 trunk runs upright into the block and joins the horizontal straps of its own net.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $net setSpecial
}

set half [expr {round($trunk_width * $dbu / 2.0)}]
set gap [expr {round($trunk_spacing * $dbu)}]
set pair_offset [expr {$half + $gap / 2}]
set depth [expr {round($trunk_depth * $dbu)}]
set tap_depth_dbu [expr {round($tap_depth * $dbu)}]

# A trunk ends on the far edge of its net's horizontal strap nearest the trunk depth, so that no strap of the
# other net lies just beyond its end.
proc strap_edges {block net_name layer length} {
  set edges {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box dx] >= $length} {
        lappend edges [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $edges
}

proc trunk_end {edges target edge} {
  set best ""
  foreach strap $edges {
    lassign $strap low high
    set middle [expr {($low + $high) / 2}]
    if {$best eq "" || abs($middle - $target) < abs(([lindex $best 0] + [lindex $best 1]) / 2 - $target)} {
      set best $strap
    }
  }
  if {$best eq ""} {
    error "power grid: no horizontal TopMetal2 strap for a trunk to end on"
  }
  expr {$edge eq "north" ? [lindex $best 0] : [lindex $best 1]}
}

set trunks {}
set long_strap [expr {[$core dx] / 2}]
foreach {edge numerator denominator} {north 1 6 north 3 6 north 5 6 south 1 4 south 3 4} {
  set center [expr {round($die_width * $numerator / $denominator * $dbu / 10.0) * 10}]
  foreach net_name {VDD VSS} x [list [expr {$center - $pair_offset}] [expr {$center + $pair_offset}]] {
    set edges [strap_edges $block $net_name $top_metal2 $long_strap]
    if {$edge eq "north"} {
      set y_low [trunk_end $edges [expr {[$die yMax] - $depth}] north]
      set y_high [$die yMax]
      set pin_low [expr {[$die yMax] - $tap_depth_dbu}]
      set pin_high [$die yMax]
    } else {
      set y_low [$die yMin]
      set y_high [trunk_end $edges [expr {[$die yMin] + $depth}] south]
      set pin_low [$die yMin]
      set pin_high [expr {[$die yMin] + $tap_depth_dbu}]
    }
    lappend trunks [list $net_name [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high]
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $top_metal2 [expr {$x - $half}] $pin_low [expr {$x + $half}] $pin_high
    $pin setPlacementStatus FIRM
    puts [format "power grid: %s tap on the %s edge at x = %.2f um, trunk from y = %.2f to %.2f um" $net_name $edge \
      [expr {$x / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
  }
}

# Where a trunk crosses a TopMetal2 strap of the other net, the strap is cut with a gap on each side of the
# trunk, and the strap's vias to TopMetal1 inside the gap go with it.
foreach trunk $trunks {
  lassign $trunk net_name x1 y1 x2 y2
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set left [expr {$x1 - $gap}]
  set right [expr {$x2 + $gap}]
  set bottom [expr {$y1 - $gap}]
  set top [expr {$y2 + $gap}]
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set via_top [expr {$via ne "NULL" ? [$via getTopLayer] : [[$box getTechVia] getTopLayer]}]
        if {$via_top eq $top_metal2} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $top_metal2} continue
      set pieces {}
      if {[$box xMin] < $left} {
        lappend pieces [list [$box xMin] $left]
      }
      if {[$box xMax] > $right} {
        lappend pieces [list $right [$box xMax]]
      }
      set low [$box yMin]
      set high [$box yMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $top_metal2 [lindex $piece 0] $low [lindex $piece 1] $high $type
      }
    }
  }
}
foreach trunk $trunks {
  lassign $trunk net_name x1 y1 x2 y2
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
}

# CHECKS
# Straps of the two rails on one layer never touch, and every supply wire joins its taps.
set boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2 Metal5}} {
        lappend boxes [list $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach first $boxes {
  lassign $first net layer x1 y1 x2 y2
  if {$net ne "VDD"} continue
  foreach second $boxes {
    lassign $second other other_layer u1 v1 u2 v2
    if {$other eq "VSS" && $other_layer eq $layer && $x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      error "power grid: VDD and VSS touch on $layer near ([expr {$x1 / $dbu}], [expr {$y1 / $dbu}])"
    }
  }
}

# No shape of the other net, via or wire, comes within TopMetal2's spacing of a trunk.
set spacing [$top_metal2 getSpacing]
foreach trunk $trunks {
  lassign $trunk net_name x1 y1 x2 y2
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        if {[$shape getTechLayer] ne $top_metal2} continue
        if {[$shape xMax] + $spacing > $x1 && [$shape xMin] - $spacing < $x2 &&
            [$shape yMax] + $spacing > $y1 && [$shape yMin] - $spacing < $y2} {
          error "power grid: $other comes within [expr {$spacing / double($dbu)}] um of the $net_name trunk\
            at x = [expr {($x1 + $x2) / 2.0 / $dbu}] um"
        }
      }
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)/power_grid.odb
write_def $::env(FLOW_OUT)/power_grid.def
