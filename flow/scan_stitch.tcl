source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# DOMAINS
# Chains never cross clocks: each flop goes to the chains of the one clock that reaches it. The timer names
# cells without the escapes that the database keeps.
set core_names [lmap cell [all_registers -clock [get_clocks clk] -cells] { string map {\\ ""} [get_full_name $cell] }]
set apb_names [lmap cell [all_registers -clock [get_clocks pclk] -cells] { string map {\\ ""} [get_full_name $cell] }]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} continue
  set name [string map {\\ ""} [$inst getName]]
  set in_core [expr {$name in $core_names}]
  set in_apb [expr {$name in $apb_names}]
  if {$in_core == $in_apb} {
    error "scan stitch: $name is clocked by [expr {$in_core ? "both clocks" : "neither clock"}]"
  }
  lassign [$inst getLocation] x y
  if {$in_core} {
    lappend core_flops [list $inst $x $y]
  } else {
    lappend apb_flops [list $inst $x $y]
  }
}

# ORDER
# A chain runs north in the west half of its strip and back south in the east half, in bands two rows high, so
# that it starts and ends near the test pins on the south edge.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc u_order {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $by_x $half end] $band -1]
}

# A synchronizer's first stage may settle late, so it never ends a chain: it moves one place up instead.
proc move_synchronizer {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *first_stage* [[lindex $chain $i 0] getName]]} break
  }
  if {$i == $last} {
    return $chain
  }
  set keep [lindex $chain $i]
  concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list $keep]
}

set chains {}
set core_sorted [lsort -integer -index 1 $core_flops]
set count [llength $core_sorted]
for {set i 0} {$i < $scan_chains_core} {incr i} {
  set first [expr {$i * $count / $scan_chains_core}]
  set last [expr {($i + 1) * $count / $scan_chains_core - 1}]
  lappend chains [move_synchronizer [u_order [lrange $core_sorted $first $last] $band]]
}
lappend chains [move_synchronizer [u_order $apb_flops $band]]

# STITCH
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
set index 0
foreach chain $chains {
  set clock [expr {$index < $scan_chains_core ? "clk" : "pclk"}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $block [$inst findITerm Q] "[$inst getName]_scan"]
  }

  # The scan output is tied low in the RTL, behind a buffer or straight from a tie cell.
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [llength [[$driver getMaster] getMTerms]] == 4 && [$driver findITerm A] ne "NULL"} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }

  puts $report [format "%d\t%s\t%d\t%s\t%s" $index $clock [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr index
}
close $report

# Ties left without a load once the scan outputs are driven
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
    break
  }
}

write_db $::env(FLOW_OUT)/scan_stitch.odb
write_def $::env(FLOW_OUT)/scan_stitch.def
