source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FREE AREA
# Cluster centres keep clear of every macro and its halo, with room for a cluster around them.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set cluster_margin 15.0
set keepouts {}
set row_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $macro_halo_x - $cluster_margin}] [expr {$y1 - $macro_halo_y - $cluster_margin}] \
    [expr {$x2 + $macro_halo_x + $cluster_margin}] [expr {$y2 + $macro_halo_y + $cluster_margin}]]
  if {[[$inst getMaster] getName] eq $row_macro} {
    lappend row_macros [list [$inst getName] $y1 $y2]
  }
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}
}

proc free_point {x y} {
  global keepouts core_box cluster_margin
  lassign $core_box cx1 cy1 cx2 cy2
  set candidates [list [list $x $y]]
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    lappend candidates [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate px py
    if {$px < $cx1 + $cluster_margin || $px > $cx2 - $cluster_margin
        || $py < $cy1 + $cluster_margin || $py > $cy2 - $cluster_margin} continue
    set clear 1
    foreach box $keepouts {
      if {[inside $px $py $box]} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq ""} {
    error "spares: no free place near ($x, $y)"
  }
  lrange $best 1 2
}

# DENSITY
# Cell area of the global placement in square bins. A cluster takes the least crowded free place within its
# search radius, because one dropped into a full stretch of a channel pushed its neighbours into the routing
# hot spots at the channel's ends.
set density_bin 10.0
set area_by_bin [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {int($x / $dbu / $density_bin)}] [expr {int($y / $dbu / $density_bin)}]]
  dict incr area_by_bin $key [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

proc crowding {x y} {
  global area_by_bin density_bin
  set area 0
  set column [expr {int($x / $density_bin)}]
  set row [expr {int($y / $density_bin)}]
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {[dict exists $area_by_bin $key]} {
        incr area [dict get $area_by_bin $key]
      }
    }
  }
  return $area
}

proc roomy_point {x y radius} {
  global keepouts density_bin
  lassign [free_point $x $y] best_x best_y
  set best [list [crowding $best_x $best_y] 0.0]
  set steps [expr {int($radius / $density_bin)}]
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      set px [expr {$x + $i * $density_bin}]
      set py [expr {$y + $j * $density_bin}]
      if {[lrange [free_point $px $py] 0 1] ne [list $px $py]} continue
      set score [list [crowding $px $py] [expr {hypot($i, $j)}]]
      if {[lindex $score 0] < [lindex $best 0]
          || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best $score
        set best_x $px
        set best_y $py
      }
    }
  }
  list $best_x $best_y
}

set centres {}

# UNIFORM
lassign $core_box cx1 cy1 cx2 cy2
lassign $spare_uniform_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$cx1 + ($column + 0.5) * ($cx2 - $cx1) / $columns}]
    set y [expr {$cy1 + ($row + 0.5) * ($cy2 - $cy1) / $rows}]
    lappend centres [list uniform {*}[roomy_point $x $y $spare_search]]
  }
}

# CHANNELS
# A frame's channel lies between its two macro rows. Its clusters alternate between a quarter and three
# quarters of its height, to reach both rows of read registers.
foreach frame {u_fetch_next u_fetch_prev} {
  set edges {}
  foreach macro $row_macros {
    lassign $macro name y1 y2
    if {[string match $frame.* $name]} {
      lappend edges [list $y1 $y2]
    }
  }
  set edges [lsort -unique -real -index 0 $edges]
  if {[llength $edges] != 2} {
    error "spares: the row macros of $frame form [llength $edges] rows, not 2"
  }
  set bottom [lindex $edges 0 1]
  set top [lindex $edges 1 0]
  for {set i 0} {$i < $spare_channel_clusters} {incr i} {
    set x [expr {$cx1 + ($i + 0.5) * ($cx2 - $cx1) / $spare_channel_clusters}]
    set y [expr {$bottom + (($i % 2) ? 0.75 : 0.25) * ($top - $bottom)}]
    lappend centres [list channel {*}[roomy_point $x $y $spare_search]]
  }
}

# UNITS
# Clusters beside a unit go to the densest bins of its placed cells, at the middle of the cells in each bin. A
# bin whose middle lies within half a bin of another cluster is passed over, so that clusters do not merge.
foreach {region unit} $spare_units {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend bins [list [expr {int($x / $spare_unit_bin)}] [expr {int($y / $spare_unit_bin)}]] [list $x $y]
  }
  set ranked {}
  dict for {key points} $bins {
    lappend ranked [list [llength $points] $points]
  }
  set wanted [set spare_${region}_clusters]
  set found 0
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    if {$found == $wanted} break
    set sum_x 0.0
    set sum_y 0.0
    foreach point [lindex $entry 1] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set points [lindex $entry 0]
    lassign [roomy_point [expr {$sum_x / $points}] [expr {$sum_y / $points}] $spare_unit_search] x y
    set crowded 0
    foreach centre $centres {
      if {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y) < $spare_unit_bin / 2.0} {
        set crowded 1
        break
      }
    }
    if {$crowded} continue
    lappend centres [list $region $x $y]
    incr found
  }
  if {$found < $wanted} {
    error "spares: $unit leaves room for $found clusters, not $wanted"
  }
}

# CLUSTERS
# Cells go in short rows around the centre and detailed placement legalizes them. Every input takes a tie-low
# cell of the cluster, at most spare_tie_fanout pins each, and each flop has a tie of its own. Outputs stay open.
# Combinational spares, ties and tie nets are dont_touch, which keeps them from buffer removal, resizing and
# the tie repairs. Spare flops are left free of it, because a dont_touch flop stops the tree builder.
set row_length 30.0
set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set tie_master [$db findMaster $spare_tie_cell]
set numbers [dict create]
set created 0
set tie_count 0

proc type_of {master_name} {
  regsub {_[0-9]+$} [string map {sg13g2_ ""} $master_name] ""
}

foreach centre $centres {
  lassign $centre region centre_x centre_y
  dict incr numbers $region
  set cluster "${spare_prefix}_${region}_[expr {[dict get $numbers $region] - 1}]"

  set members {}
  foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${cluster}_[type_of $master_name]_$k"]
      lappend members $inst
      incr created
    }
  }

  set groups {}
  set group {}
  foreach inst $members {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
        lappend pins $iterm
      }
    }
    if {[[$inst getMaster] isSequential]} {
      lappend groups $pins
      continue
    }
    foreach iterm $pins {
      if {[llength $group] == $spare_tie_fanout} {
        lappend groups $group
        set group {}
      }
      lappend group $iterm
    }
  }
  if {[llength $group]} {
    lappend groups $group
  }

  set ties {}
  set index 0
  foreach group $groups {
    if {[llength $group] > $spare_tie_fanout} {
      error "spares: [llength $group] pins on one tie of $cluster"
    }
    set tie [odb::dbInst_create $block $tie_master "${cluster}_tielo_$index"]
    set net [odb::dbNet_create $block "${cluster}_tie_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $tie setDoNotTouch true
    $net setDoNotTouch true
    lappend ties $tie
    incr index
    incr tie_count
  }
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch true
    }
  }

  set x 0.0
  set row 0
  foreach inst [concat $members $ties] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x > 0.0 && $x + $width > $row_length} {
      set x 0.0
      incr row
    }
    set place_x [expr {$centre_x - $row_length / 2.0 + $x}]
    set place_y [expr {$centre_y + ($row - 1.5) * $row_pitch}]
    $inst setLocation [expr {round($place_x * $dbu)}] [expr {round($place_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  puts [format "spares: %s at (%.1f, %.1f) um, %d cells, %d ties" $cluster $centre_x $centre_y \
    [llength $members] [llength $ties]]
}

global_connect
puts "spares: $created cells and $tie_count ties in [llength $centres] clusters"

write_db $::env(FLOW_OUT)/spares.odb
write_def $::env(FLOW_OUT)/spares.def
