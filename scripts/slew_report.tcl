namespace eval ::slew {
  variable failures {}
}

proc ::slew::stop {message} {
  puts "slew report: $message"
  exit 1
}

proc ::slew::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc ::slew::present {file} {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
  return $file
}

proc ::slew::number {name} {
  set value [setting $name]
  if {![string is double -strict $value] || $value <= 0} {
    stop "$name is $value, not a positive number"
  }
  return $value
}

# SETTINGS
set corner [::slew::setting SLEW_CORNER]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  ::slew::stop "corner $corner is not slow, typ or fast"
}
set cell_corner [dict get $cell_corners $corner]
set macro_corner [dict get $macro_corners $corner]
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set data_limit [::slew::number SLEW_LIMIT_DATA]
set clock_limit [::slew::number SLEW_LIMIT_CLOCK]
set fanout_limit [::slew::number SLEW_FANOUT_LIMIT]
set bins {0.1 0.2 0.4 0.6 0.8 1.0 1.5}

set def_file [::slew::present [::slew::setting SLEW_DEF]]
set sdc_file [::slew::present [::slew::setting SLEW_SDC]]
set signoff_out [::slew::setting SLEW_SIGNOFF]
set spef_file [::slew::present $signoff_out/parasitics/$cell_corner.spef]
set signoff_report [::slew::present $signoff_out/report.json]
set cell_library [::slew::present [::slew::setting SLEW_CELL_LIBRARY_DIR]/sg13g2_stdcell_$cell_corner.lib]
set macro_libraries [lmap name $macro_names {
  ::slew::present [::slew::setting SLEW_MACRO_LIBRARY_DIR]/${name}_$macro_corner.lib
}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef {*}[lmap name $macro_names { set _ $kit/sg13g2_sram/lef/$name.lef }]]
foreach file $lef_files {
  ::slew::present $file
}
set out [::slew::setting SLEW_OUT]
file mkdir $out

# The parasitics belong to the layout that sign-off extracted, which its report names by hash.
set channel [open $signoff_report]
set report_text [read $channel]
close $channel
if {![regexp {"[^"]*\.def": "([0-9a-f]{64})"} $report_text -> signoff_hash]} {
  ::slew::stop "$signoff_report names no DEF among its inputs"
}
if {[lindex [exec sha256sum $def_file] 0] ne $signoff_hash} {
  ::slew::stop "$def_file is not the layout that $signoff_out extracted"
}

# Sign-off's total power on its virus workload, which a repair's cost is weighed against.
package require json
if {[catch { dict get [json::json2dict $report_text] figures power_mw } virus_power] ||
    ![string is double -strict $virus_power]} {
  ::slew::stop "$signoff_report has no figures.power_mw"
}

# MACRO TABLES
# The highest input transition that each macro pin's tables are characterized to, by pin class (the bus name).
# A constraint table's constrained axis belongs to the pin that holds it and its related axis to the clock, and a
# delay table's input axis to its related pin.
proc ::slew::transition_ranges {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  set templates {}
  set ranges {}
  set stack {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{(.*)$} $line -> kind name rest]} {
      lappend stack [list $kind [string trim $name {" }] {}]
      if {[string first "\}" $rest] >= 0} {
        set stack [lrange $stack 0 end-1]
      }
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {![llength $stack]} continue
    lassign [lindex $stack end] kind name attributes
    if {[regexp {^\s*index_([12])\s*\(\s*"([^"]*)"} $line -> axis values]} {
      set values [lmap value [split $values ,] { string trim $value }]
      if {$kind eq "lu_table_template"} continue
      if {![dict exists $templates $name variable_$axis]} continue
      set variable [dict get $templates $name variable_$axis]
      set owner ""
      set related ""
      foreach group $stack {
        lassign $group group_kind group_name group_attributes
        if {$group_kind in {pin bus}} {
          set owner $group_name
        } elseif {$group_kind eq "timing" && [dict exists $group_attributes related_pin]} {
          set related [dict get $group_attributes related_pin]
        }
      }
      switch $variable {
        constrained_pin_transition { set pin $owner }
        related_pin_transition - input_net_transition { set pin $related }
        default { continue }
      }
      if {$pin eq ""} continue
      regsub {\[.*$} $pin {} class
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      if {[dict exists $ranges $class]} {
        lassign [dict get $ranges $class] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set ranges $class [list $low $high]
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?} $line -> key value]} {
      set value [string trim $value]
      lset stack end 2 [dict replace $attributes $key $value]
      if {$kind eq "lu_table_template" && [string match variable_* $key]} {
        dict set templates $name $key $value
      }
    }
  }
  return $ranges
}

set macro_ranges {}
foreach name $macro_names library $macro_libraries {
  set ranges [::slew::transition_ranges $library]
  if {![dict size $ranges]} {
    ::slew::stop "$library has no input transition index"
  }
  dict set macro_ranges $name $ranges
}

# DESIGN
set_cmd_units -time ns -capacitance pF
read_liberty $cell_library
foreach library $macro_libraries {
  read_liberty $library
}
foreach file $lef_files {
  read_lef $file
}
read_def $def_file

# The port budgets in the SDC measure the tree, so the wires are read before it and again after it, because the
# timer keeps the nets it reduced for that measure and a later set_load would not reach them.
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file
read_spef $spef_file

# ANNOTATION
# Only drivers whose net reaches nothing else (unread inputs, open Q_N pins) may lack parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> \
  unannotated listing partial]} {
  ::slew::stop "cannot read the parasitic annotation report"
}
set loaded 0
foreach name [lmap line [split $listing \n] { if {[string trim $line] eq ""} continue; string trim $line }] {
  if {[llength [set driver [get_pins -quiet $name]]]} {
    set net [$driver net]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    ::slew::stop "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ni {NULL {}} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
puts "annotation: $unannotated drivers without parasitics, $loaded of them with loads, $partial partial"
if {$loaded || $partial} {
  ::slew::stop "$spef_file leaves loaded nets unannotated"
}

# NETS
# Every signal pin of the block, a net's driver and its loads alike, is binned at the worse of its rise and fall
# slews. A net is a clock net where one of its pins lies in the clock network. Its fanout counts the instance
# inputs and output ports on it.
proc ::slew::pin_slew {pin} {
  set worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

set kinds {data clock}
foreach kind $kinds {
  set counts($kind) [lrepeat [expr {[llength $bins] + 1}] 0]
  set pin_count($kind) 0
  set net_count($kind) 0
  set over($kind) 0
  set over_nets($kind) 0
  set over_constant($kind) 0
  set worst($kind) {-1 - -}
}
set limits [dict create data $data_limit clock $clock_limit]
set no_slew {}
set fanouts {}
foreach net [get_nets *] {
  set members {}
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin eq "NULL"} continue
    lappend members $pin
    if {[get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port eq "NULL"} continue
    lappend members [sta::get_port_pin $port]
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  if {![llength $members]} continue
  set kind data
  foreach pin $members {
    if {[sta::is_clock $pin]} {
      set kind clock
      break
    }
  }
  set net_name [get_full_name $net]
  incr net_count($kind)
  if {$kind eq "data"} {
    lappend fanouts [list $loads $net_name]
  }
  set net_over 0
  foreach pin $members {
    set value [::slew::pin_slew $pin]
    if {$value eq ""} {
      lappend no_slew [get_full_name $pin]
      continue
    }
    incr pin_count($kind)
    set bin 0
    while {$bin < [llength $bins] && $value >= [lindex $bins $bin]} {
      incr bin
    }
    lset counts($kind) $bin [expr {[lindex $counts($kind) $bin] + 1}]
    if {$value > [dict get $limits $kind]} {
      incr over($kind)
      set net_over 1
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr over_constant($kind)
      }
    }
    if {$value > [lindex $worst($kind) 0]} {
      set worst($kind) [list $value [get_full_name $pin] $net_name]
    }
  }
  incr over_nets($kind) $net_over
}
foreach kind $kinds {
  if {!$pin_count($kind)} {
    lappend ::slew::failures "no $kind pin has a slew"
  }
}
if {![llength $fanouts]} {
  lappend ::slew::failures "no data net has a fanout"
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]
set fanout_over 0
set fanout_counts [dict create]
foreach entry $fanouts {
  dict incr fanout_counts [lindex $entry 0]
  if {[lindex $entry 0] > $fanout_limit} {
    incr fanout_over
  }
}

# MACRO PINS
# Worst slew at each input pin class of each macro type, over all its instances, against the highest input
# transition of that class's tables. Pins without tables (A_DLY, A_BIST_EN) have no such bound.
set macro_rows {}
foreach name $macro_names {
  set instances [get_cells -quiet -filter "ref_name == $name" *]
  if {![llength $instances]} {
    lappend ::slew::failures "no instance of $name"
    continue
  }
  set classes {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] ne "input"} continue
      set value [::slew::pin_slew $pin]
      if {$value eq ""} continue
      regsub {\[.*$} [get_property $pin lib_pin_name] {} class
      if {![dict exists $classes $class] || $value > [lindex [dict get $classes $class] 0]} {
        dict set classes $class [list $value [get_full_name $pin]]
      }
    }
  }
  if {![dict size $classes]} {
    lappend ::slew::failures "no input pin of $name has a slew"
    continue
  }
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] value pin
    set high -
    set beyond -
    if {[dict exists $macro_ranges $name $class]} {
      set high [lindex [dict get $macro_ranges $name $class] 1]
      set beyond [expr {$value > $high ? "yes" : "no"}]
    }
    lappend macro_rows [list $name [llength $instances] $class $value $high $beyond $pin]
  }
}
set macros_beyond [llength [lsearch -all -index 5 $macro_rows yes]]

# CELLS
# Area of the standard cells without fill, and the cells that repair added, known by the names it gives them.
# Hold repair names its buffers and delay cells hold<N>. Buffers and inverters named by the other repairs count
# as repair buffers, the port buffers (input<N>, output<N>) and the clock tree's do not.
set repair_prefixes {load_slew max_cap fanout rebuffer split wire}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set cell_total 0
set hold_cells 0
set delay_cells 0
set repair_counts [dict create]
foreach prefix $repair_prefixes {
  dict set repair_counts $prefix 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cell_total
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set master_name [$master getName]
  if {[string match sg13g2_dlygate* $master_name]} {
    incr delay_cells
  }
  regsub {^.*[./]} [$inst getName] {} leaf
  if {![regexp {^([a-z_]+)\d+$} $leaf -> prefix]} continue
  if {$prefix eq "hold"} {
    incr hold_cells
  } elseif {$prefix in $repair_prefixes && [regexp {^sg13g2_(buf|inv)_} $master_name]} {
    dict incr repair_counts $prefix
  }
}
set repair_buffers [tcl::mathop::+ {*}[dict values $repair_counts]]
if {!$cell_total} {
  lappend ::slew::failures "the layout has no standard cell"
}
if {!$hold_cells} {
  lappend ::slew::failures "no hold cell found by the name hold<N>"
}

# REQUEST PATH
# The scheduler's registered requests to the row macros' address pins: the worst path to each pin, and the nets
# that these paths pass through, by their slew.
set row_address {}
foreach instance [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" u_fetch_*.u_row*.u_macro] {
  foreach pin [get_pins -of_objects $instance] {
    if {[string match A_ADDR* [get_property $pin lib_pin_name]]} {
      lappend row_address $pin
    }
  }
}
set request_registers [get_cells -quiet u_position_*.request_*]
set request_ends {}
if {[llength $row_address] && [llength $request_registers]} {
  set request_ends [find_timing_paths -path_delay max -from $request_registers -to $row_address \
    -group_path_count 100000 -endpoint_path_count 1]
}
if {![llength $request_ends]} {
  lappend ::slew::failures "no path from the request registers to the row macros' address pins"
}
set request_nets {}
set request_worst_slack ""
foreach end $request_ends {
  set slack [get_property $end slack]
  if {$request_worst_slack eq "" || $slack < $request_worst_slack} {
    set request_worst_slack $slack
    set request_worst_end $end
  }
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $request_nets $net_name]} continue
    set loads [llength [lsearch -all -exact [lmap load [get_pins -of_objects $net] { get_property $load direction }] input]]
    set load_pf [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
    dict set request_nets $net_name [list [::slew::pin_slew $pin] $load_pf $loads [get_full_name $pin] \
      [get_property [$pin instance] ref_name]]
  }
}
set request_rows {}
dict for {net_name values} $request_nets {
  lappend request_rows [list $net_name {*}$values]
}
set request_rows [lsort -real -decreasing -index 1 $request_rows]
set request_over [llength [lmap row $request_rows { if {[lindex $row 1] <= $data_limit} continue; set row }]]
set request_load_rows [lsort -real -decreasing -index 2 $request_rows]

# REPORT
set report_file $out/$corner.txt
set channel [open $report_file w]
puts $channel "Slews, fanout and repair cells of $def_file at $cell_corner ($macro_corner for the macros)"
puts $channel "Parasitics $spef_file, constraints $sdc_file"
puts $channel "Cells $cell_library"
puts $channel [format "Virus power at sign-off %.2f mW (figures.power_mw of %s)" $virus_power $signoff_report]
puts $channel ""
puts $channel "Pins by slew (ns), drivers and loads, worse of rise and fall"
set header [format "%-6s" kind]
set edges [linsert $bins 0 0]
foreach low $edges high [concat $bins inf] {
  append header [format " %9s" [expr {$high eq "inf" ? ">$low" : "$low-$high"}]]
}
puts $channel "$header      pins  limit  over  constant  nets_over"
foreach kind $kinds {
  set line [format "%-6s" $kind]
  foreach count $counts($kind) {
    append line [format " %9d" $count]
  }
  puts $channel [format "%s %9d %6.3f %5d %9d %10d" $line $pin_count($kind) [dict get $limits $kind] $over($kind) \
    $over_constant($kind) $over_nets($kind)]
}
puts $channel ""
foreach kind $kinds {
  lassign $worst($kind) value pin net_name
  puts $channel [format "worst %-5s slew %.3f ns at %s (net %s), %d nets" $kind $value $pin $net_name \
    $net_count($kind)]
}
puts $channel "Over-limit pins held constant by case analysis are counted among the over-limit pins too."
puts $channel ""
puts $channel "Data nets by fanout, limit $fanout_limit: $fanout_over above it"
puts $channel "  fanout [join [lmap value [lsort -integer [dict keys $fanout_counts]] { format %6d $value }] {}]"
puts $channel "  nets   [join [lmap value [lsort -integer [dict keys $fanout_counts]] {
  format %6d [dict get $fanout_counts $value] }] {}]"
puts $channel "Largest:"
foreach entry [lrange $fanouts 0 4] {
  puts $channel [format "  %4d %s" {*}$entry]
}
puts $channel ""
puts $channel "Macro input slew by pin class against the highest input transition of its tables (ns)"
puts $channel [format "%-32s %5s %-12s %8s %8s %-7s %s" macro count class slew table beyond pin]
foreach row $macro_rows {
  lassign $row name count class value high beyond pin
  puts $channel [format "%-32s %5d %-12s %8.3f %8s %-7s %s" $name $count $class $value $high $beyond $pin]
}
puts $channel ""
puts $channel [format "Standard cells %d, area %.1f um2 (fill excluded), delay cells %d" $cell_total $cell_area \
  $delay_cells]
puts $channel "Hold cells (hold<N>) $hold_cells, repair buffers $repair_buffers:"
dict for {prefix count} $repair_counts {
  puts $channel [format "  %-10s %6d" $prefix $count]
}
puts $channel ""
puts $channel [format "Request path: %d endpoints, worst setup slack %.3f ns, %d nets over the data limit" \
  [llength $request_ends] $request_worst_slack $request_over]
puts $channel "Nets on the worst path to each address pin, by slew"
puts $channel [format "  %8s %8s %6s  %-22s %s" slew_ns load_pf loads cell driver]
foreach row [lrange $request_rows 0 9] {
  lassign $row net_name value load_pf loads pin cell
  puts $channel [format "  %8.3f %8.4f %6d  %-22s %s" $value $load_pf $loads $cell $pin]
}
puts $channel "Nets on these paths by load"
foreach row [lrange $request_load_rows 0 4] {
  lassign $row net_name value load_pf loads pin cell
  puts $channel [format "  %8.3f %8.4f %6d  %-22s %s" $value $load_pf $loads $cell $pin]
}
set line "Nets on these paths over"
foreach threshold {0.4 0.6 0.8 1.0} {
  append line [format " %.1f ns: %d," $threshold [llength [lmap row $request_rows {
    if {[lindex $row 1] <= $threshold} continue; set row }]]]
}
puts $channel [string trimright $line ,]
puts $channel ""
close $channel
report_checks -path_delay max -from $request_registers -to $row_address -group_path_count 1 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 3 >> $report_file

# SUMMARY
set summary [dict create generator scripts/slew_report.tcl corner $cell_corner def $def_file \
  signoff_report $signoff_report cell_library $cell_library virus_power_mw [format %.3f $virus_power]]
foreach kind $kinds {
  dict set summary ${kind}_pins $pin_count($kind)
  dict set summary ${kind}_nets $net_count($kind)
  foreach low $edges high [concat $bins inf] count $counts($kind) {
    dict set summary ${kind}_slew_bin_${low}_$high $count
  }
  dict set summary ${kind}_slew_worst_ns [format %.4f [lindex $worst($kind) 0]]
  dict set summary ${kind}_slew_worst_pin [lindex $worst($kind) 1]
  dict set summary ${kind}_slew_limit_ns [dict get $limits $kind]
  dict set summary ${kind}_slew_over_limit $over($kind)
  dict set summary ${kind}_slew_over_limit_constant $over_constant($kind)
  dict set summary ${kind}_nets_over_limit $over_nets($kind)
}
dict set summary data_fanout_max [lindex $fanouts 0 0]
dict set summary data_fanout_max_net [lindex $fanouts 0 1]
dict set summary data_fanout_limit $fanout_limit
dict set summary data_fanout_over_limit $fanout_over
foreach row $macro_rows {
  lassign $row name count class value high beyond
  regsub {^RM_IHPSG13_1P_} $name {} short
  regsub {_c2_bm_bist$} $short {} short
  dict set summary macro_${short}_${class}_slew_ns [format %.4f $value]
  dict set summary macro_${short}_${class}_table_ns $high
}
dict set summary macro_pin_classes_beyond_table $macros_beyond
dict set summary cell_count $cell_total
dict set summary cell_area_um2 [format %.1f $cell_area]
dict set summary hold_cells $hold_cells
dict set summary delay_cells $delay_cells
dict set summary repair_buffers $repair_buffers
dict for {prefix count} $repair_counts {
  dict set summary repair_buffers_$prefix $count
}
dict set summary request_endpoints [llength $request_ends]
dict set summary request_setup_slack_ns [format %.4f $request_worst_slack]
dict set summary request_slew_worst_ns [format %.4f [lindex $request_rows 0 1]]
dict set summary request_slew_worst_net [lindex $request_rows 0 0]
dict set summary request_load_worst_pf [format %.4f [lindex $request_load_rows 0 2]]
dict set summary request_load_worst_net [lindex $request_load_rows 0 0]
dict set summary request_nets_over_data_limit $request_over
set channel [open $out/$corner.summary w]
dict for {key value} $summary {
  puts $channel "$key $value"
}
close $channel

# LIMITS
foreach kind {data clock} {
  if {$over($kind) > 0} {
    lappend ::slew::failures "$over($kind) $kind pins over the [dict get $limits $kind] ns limit"
  }
}
if {$fanout_over > 0} {
  lappend ::slew::failures "$fanout_over data nets over a fanout of $fanout_limit"
}

if {[llength $no_slew]} {
  puts "slew report: [llength $no_slew] pins have no slew, among them [lrange $no_slew 0 4]"
}
if {[llength $::slew::failures]} {
  foreach failure $::slew::failures {
    puts "slew report: $failure"
  }
  puts "slew report: FAIL ($corner)"
  exit 1
}
puts "slew report: $report_file"
