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
# TopMetal1 straps run out to the die edge, where the supply taps sit on them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_vertical -pitch $strap_pitch_vertical \
  -offset [expr {$strap_pitch_vertical / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_horizontal -pitch $strap_pitch_horizontal \
  -offset [expr {$strap_pitch_horizontal / 4.0}]

# The channels hold most of the clock buffers, so their TopMetal2 straps are denser.
set core [$block getCoreArea]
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
  set count [expr {int(($top - $bottom) / ($strap_pitch_channel * $dbu))}]
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_horizontal -pitch $strap_pitch_channel \
    -offset [expr {($bottom - [$core yMin]) / double($dbu) + $strap_pitch_channel / 2.0}] -number_of_straps $count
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
# Three taps per rail on the north edge and two on the south edge, each VDD tap beside its VSS tap. A tap is a
# TopMetal2 pin on the TopMetal1 strap nearest its place, joined by the via that the grid uses there.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

set straps {}
set tap_via ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && $tap_via eq ""} {
          set top [$via getTopLayer]
          set bottom [$via getBottomLayer]
          if {$top eq $top_metal2 && $bottom eq $top_metal1} {
            set tap_via $via
          }
        }
        continue
      }
      if {[$box getTechLayer] ne $top_metal1} continue
      if {[$box yMax] < [$die yMax] || [$box yMin] > [$die yMin]} continue
      lappend straps [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
if {$tap_via eq ""} {
  error "power grid: no via between TopMetal1 and TopMetal2 to reuse at the taps"
}

proc nearest_strap {straps net_name x} {
  set best ""
  foreach strap $straps {
    lassign $strap name center
    if {$name ne $net_name} continue
    if {$best eq "" || abs($center - $x) < abs($best - $x)} {
      set best $center
    }
  }
  if {$best eq ""} {
    error "power grid: no $net_name strap reaches the die edge"
  }
  return $best
}

set tap_half [expr {round($tap_width * $dbu / 2.0)}]
set tap_depth_dbu [expr {round($tap_depth * $dbu)}]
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

set taps {north 1 6 north 3 6 north 5 6 south 1 4 south 3 4}
foreach {edge numerator denominator} $taps {
  set target [expr {round($die_width * $numerator / $denominator * $dbu)}]
  set vdd_x [nearest_strap $straps VDD $target]
  set vss_x [nearest_strap $straps VSS $vdd_x]
  foreach net_name {VDD VSS} x [list $vdd_x $vss_x] {
    set net [$block findNet $net_name]
    if {$edge eq "north"} {
      set y_low [expr {[$die yMax] - $tap_depth_dbu}]
      set y_high [$die yMax]
    } else {
      set y_low [$die yMin]
      set y_high [expr {[$die yMin] + $tap_depth_dbu}]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal2 [expr {$x - $tap_half}] $y_low [expr {$x + $tap_half}] $y_high STRIPE
    odb::dbSBox_create $swire $tap_via $x [expr {($y_low + $y_high) / 2}] STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $top_metal2 [expr {$x - $tap_half}] $y_low [expr {$x + $tap_half}] $y_high
    $pin setPlacementStatus FIRM
    puts [format "power grid: %s tap on the %s edge at x = %.2f um" $net_name $edge [expr {$x / double($dbu)}]]
  }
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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)/power_grid.odb
write_def $::env(FLOW_OUT)/power_grid.def
