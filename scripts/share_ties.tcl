set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LOADS
# Every input pin on the net of a tie cell is a load: a macro pin is keyed by its macro, any other pin by a band
# five rows high. The tie cells and their nets go, and the loads get shared ties below.
set band_height 20.0
set loads_by_level [dict create]
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set loads {}
  foreach tie [get_cells -quiet -filter "ref_name == $master"] {
    # Spare cells keep the ties of their own cluster.
    if {[string match ${::spare_prefix}_* [get_full_name $tie]]} continue
    set net [get_nets -of_objects [get_pins [get_full_name $tie]/$port]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
      set band [expr {int($y / $dbu / $band_height)}]
      lappend loads [list $owner $band [expr {$x / double($dbu)}] $iterm $x $y]
    }
    set db_net [sta::sta_to_db_net $net]
    foreach iterm [$db_net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy [sta::sta_to_db_inst $tie]
    odb::dbNet_destroy $db_net
  }
  dict set loads_by_level $master $loads
}

# GROUPS
# Loads are taken by macro or band from west to east. A group closes at the kit's fanout limit, or where the
# next load lies over the reach from the group's first load.
set tie_fanout 8
set tie_reach 50.0

proc tie_groups {loads fanout reach} {
  set ordered [lsort -index 0 [lsort -integer -index 1 [lsort -real -index 2 $loads]]]
  set groups {}
  set group {}
  foreach load $ordered {
    lassign $load owner band x
    if {[llength $group]} {
      lassign [lindex $group 0] first_owner first_band first_x
      if {[llength $group] == $fanout || $owner ne $first_owner || $band != $first_band || $x - $first_x > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# TIES
# Each group gets one tie cell at the middle of its pins; detailed placement then finds it a legal site. The
# shared ties and their nets are kept from later repairs, which would else give each pin a tie of its own again.
set count 0
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set groups [tie_groups [dict get $loads_by_level $master] $tie_fanout $tie_reach]
  foreach group $groups {
    set name "tie_shared_$count"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load owner band x iterm load_x load_y
      $iterm connect $net
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    $tie setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $tie setPlacementStatus PLACED
    set_dont_touch [list $name ${name}_net]
    incr count
  }
  puts "share ties: $master drives [llength [dict get $loads_by_level $master]] pins from [llength $groups] cells"
}
