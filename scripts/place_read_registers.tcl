# The placer pulls a read register toward the many loads of its output and away from the one macro pin that
# drives it, which puts the long wire into the SRAM read path. Each register is placed here in the two rows off its
# macro's pin edge, with its data pin in line with the macro pin, and held while the global placement runs.
proc read_register_of {iterm flop_master} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] getName] eq $flop_master && [[$load getMTerm] getName] eq "D"} {
      lappend found $load_inst
    } elseif {![[$load_inst getMaster] isBlock]} {
      error "read registers: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives [$load_inst getName] besides its register"
    }
  }
  if {[llength $found] > 1} {
    error "read registers: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives [llength $found] registers"
  }
  lindex $found 0
}

proc place_read_registers {block flop_master} {
  set db [ord::get_db]
  set master [$db findMaster $flop_master]
  set flop_width [$master getWidth]
  set data_offset ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "D"} {
      set box [$mterm getBBox]
      set data_offset [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set placed 0
  set held {}
  set ::read_bands {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]

    # PIN EDGE
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      set register [read_register_of $iterm $flop_master]
      if {$register eq ""} continue
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin] $register]
    }
    if {![llength $pins]} continue
    set pin_y [lindex $pins 0 1]
    set facing_south [expr {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])}]

    # ROWS
    # The two nearest row segments off the pin edge that span the macro's width.
    set candidates {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] > [$macro_box xMin] || [$row_box xMax] < [$macro_box xMax]} continue
      if {$facing_south && [$row_box yMax] <= [$macro_box yMin]} {
        lappend candidates [list [expr {[$macro_box yMin] - [$row_box yMax]}] $row]
      } elseif {!$facing_south && [$row_box yMin] >= [$macro_box yMax]} {
        lappend candidates [list [expr {[$row_box yMin] - [$macro_box yMax]}] $row]
      }
    }
    set rows [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 1] { lindex $entry 1 }]
    if {[llength $rows] != 2} {
      error "read registers: no two rows off the pin edge of [$inst getName]"
    }

    # REGISTERS
    # Neighbouring pins lie closer than a flop is wide, so the registers alternate between the two rows.
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin pin_x pin_y register
      set row [lindex $rows [expr {$index % 2}]]
      set row_box [$row getBBox]
      set x [expr {$pin_x - $data_offset}]
      set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
      set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $flop_width))}]
      $register setOrient [$row getOrient]
      $register setLocation $x [$row_box yMin]
      $register setPlacementStatus FIRM
      lappend held $register
      incr index
      incr placed
    }

    # BAND
    # The global placement keeps other cells out of the band off the pin edge that holds the registers, which
    # leaves its tracks to the macro's pin wires and the registers' own. The band is soft, so that repair can still
    # put buffers there.
    set depth [expr {round($::read_band * [$block getDefUnits])}]
    set halo [expr {round($::macro_halo_x * [$block getDefUnits])}]
    if {$facing_south} {
      set band [list [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $depth}] [expr {[$macro_box xMax] + $halo}] [$macro_box yMin]]
    } else {
      set band [list [expr {[$macro_box xMin] - $halo}] [$macro_box yMax] [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $depth}]]
    }
    set blockage [odb::dbBlockage_create $block {*}$band]
    $blockage setSoft
    lappend ::read_bands $blockage
  }
  puts "read registers: $placed placed at their macro pins, in bands of $::read_band um"
  return $held
}
