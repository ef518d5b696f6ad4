namespace eval ::paths {
  variable groups {}
  variable full_paths {}
  variable failures {}
}

proc ::paths::stop {message} {
  puts "path groups: $message"
  exit 1
}

proc ::paths::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc ::paths::present {file} {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
  return $file
}

# SETTINGS
set corner [::paths::setting PATHS_CORNER]
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  ::paths::stop "corner $corner is neither slow nor fast"
}
set cell_corner [dict get $cell_corners $corner]
set macro_corner [dict get $macro_corners $corner]
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set netlist [::paths::present [::paths::setting PATHS_NETLIST]]
set def_file [::paths::present [::paths::setting PATHS_DEF]]
set sdc_file [::paths::present [::paths::setting PATHS_SDC]]
set group_file [::paths::present [::paths::setting PATHS_GROUPS]]
set signoff_out [::paths::setting PATHS_SIGNOFF]
set spef_file [::paths::present $signoff_out/parasitics/$cell_corner.spef]
set signoff_report [::paths::present $signoff_out/report.json]
set cell_library [::paths::present [::paths::setting PATHS_CELL_LIBRARY_DIR]/sg13g2_stdcell_$cell_corner.lib]
set macro_libraries [lmap name $macro_names {
  ::paths::present $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$macro_corner.lib
}]
set out [file join [::paths::setting PATHS_OUT] $corner]
file mkdir $out

# The parasitics belong to the layout that sign-off extracted, which its report names by hash.
set channel [open $signoff_report]
set report_text [read $channel]
close $channel
if {![regexp {"[^"]*\.def": "([0-9a-f]{64})"} $report_text -> signoff_hash]} {
  ::paths::stop "$signoff_report names no DEF among its inputs"
}
set def_hash [lindex [exec sha256sum $def_file] 0]
if {$def_hash ne $signoff_hash} {
  ::paths::stop "$def_file is not the layout that $signoff_out extracted"
}

# DESIGN
set_cmd_units -time ns
read_liberty $cell_library
foreach library $macro_libraries {
  read_liberty $library
}
read_verilog $netlist
link_design mci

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
  ::paths::stop "cannot read the parasitic annotation report"
}
set names [lmap line [split $listing \n] { if {[string trim $line] eq ""} continue; string trim $line }]
if {[llength $names] != $unannotated} {
  ::paths::stop "the annotation report lists [llength $names] of $unannotated unannotated drivers"
}
set loaded 0
foreach name $names {
  if {[llength [set driver [get_pins -quiet $name]]]} {
    set net [$driver net]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    ::paths::stop "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ni {NULL {}} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
puts "annotation: $unannotated drivers without parasitics, $loaded of them with loads, $partial partial"
if {$loaded || $partial} {
  ::paths::stop "$spef_file leaves loaded nets unannotated"
}

# QUERIES
proc ::paths::cells {args} {
  set found {}
  foreach pattern $args {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "no instance matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc ::paths::ports {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc ::paths::cell_pins {instances pins} {
  set found {}
  foreach cell [cells $instances] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $pins} {
        lappend found $pin
      }
    }
  }
  if {![llength $found]} {
    error "no pin $pins on the instances $instances"
  }
  return $found
}

proc ::paths::macro_pins {instances pins} {
  set macros {}
  foreach cell [get_cells -quiet $instances] {
    if {[get_property $cell ref_name] in $::macro_names} {
      lappend macros $cell
    }
  }
  if {![llength $macros]} {
    error "no macro matches $instances"
  }
  set found {}
  foreach pattern $pins {
    set matched {}
    foreach macro $macros {
      lappend matched {*}[get_pins -quiet [get_full_name $macro]/$pattern]
    }
    if {![llength $matched]} {
      error "no pin $pattern on the macros $instances"
    }
    lappend found {*}$matched
  }
  return $found
}

proc ::paths::clocks {args} {
  set found {}
  foreach name $args {
    set matched [get_clocks -quiet $name]
    if {![llength $matched]} {
      error "no clock $name"
    }
    lappend found {*}$matched
  }
  return $found
}

proc ::paths::registers {clock} {
  set found [all_registers -clock [clocks $clock]]
  if {![llength $found]} {
    error "no register is clocked by $clock"
  }
  return $found
}

# GROUPS
# A group names the checks it must find, what it holds, and one or more searches whose paths it unites. A search
# gives -from, -through and -to, each with the query that finds its objects.
proc ::paths::group {name checks contents args} {
  variable groups
  if {[dict exists $groups $name]} {
    error "group $name is defined twice"
  }
  dict set groups $name [list $checks $contents $args]
}

proc ::paths::full_path {args} {
  variable full_paths
  lappend full_paths {*}$args
}

namespace eval ::paths [list source $group_file]
if {![dict size $::paths::groups]} {
  ::paths::stop "$group_file defines no group"
}

proc ::paths::options {search} {
  set options {}
  foreach {option query} $search {
    if {$option ni {-from -through -to}} {
      error "$option is not -from, -through or -to"
    }
    lappend options $option [namespace eval ::paths $query]
  }
  return $options
}

# The worst path to each endpoint, over all searches of a group: {endpoint {slack start role}}.
proc ::paths::ends {side searches} {
  set found {}
  foreach options $searches {
    foreach end [find_timing_paths -path_delay $side {*}$options -group_path_count 100000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
        dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]] [$end check_role]]
      }
    }
  }
  return $found
}

set rows {}
set searched {}
dict for {name definition} $::paths::groups {
  lassign $definition checks contents searches
  if {[catch { set options [lmap search $searches { ::paths::options $search }] } message]} {
    lappend ::paths::failures "$name: $message"
    continue
  }
  dict set searched $name $options
  set row [list $name $corner]
  set counts {}
  foreach {side check} {max setup min hold} {
    set ends [::paths::ends $side $options]
    lappend counts [dict size $ends]
    if {![dict size $ends]} {
      if {$check in $checks} {
        lappend ::paths::failures "$name: no $check path"
      }
      lappend row - - - -
      continue
    }
    set worst {}
    dict for {endpoint found} $ends {
      if {$worst eq "" || [lindex $found 0] < [lindex $worst 0]} {
        set worst [list {*}$found $endpoint]
      }
    }
    lassign $worst slack start role endpoint
    lappend row [format %.3f $slack] $role $start $endpoint
  }
  lappend rows [list {*}$row {*}$counts $contents]
}

# TABLE
set header {group corner setup_ns setup_check setup_start setup_end hold_ns hold_check hold_start hold_end setup_paths
  hold_paths contents}
set channel [open $out/groups.tsv w]
foreach row [linsert $rows 0 $header] {
  puts $channel [join $row \t]
}
close $channel

set shown [lsearch -all -not -exact $header contents]
set widths [lmap column $shown { string length [lindex $header $column] }]
foreach row $rows {
  set widths [lmap column $shown width $widths { expr {max($width, [string length [lindex $row $column]])} }]
}
set channel [open $out/groups.txt w]
foreach row [linsert $rows 0 $header] {
  set line [join [lmap column $shown width $widths { format %-*s $width [lindex $row $column] }] "  "]
  puts $channel [string trimright $line]
  puts [string trimright $line]
}
close $channel

# FULL PATHS
set channel [open $out/full_paths.rpt w]
close $channel
foreach name $::paths::full_paths {
  if {![dict exists $searched $name]} {
    lappend ::paths::failures "full path: no group $name"
    continue
  }
  foreach options [dict get $searched $name] {
    set channel [open $out/full_paths.rpt a]
    puts $channel "Group $name, corner $cell_corner, worst setup path\n"
    close $channel
    report_checks -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {capacitance slew fanout input_pin net} -digits 3 >> $out/full_paths.rpt
  }
}

# CROSS-CHECK
# The whole block's worst slacks must be sign-off's for the same mode and corner.
set tolerance 0.005
foreach {side check} {max setup min hold} {
  set own [worst_slack -$side]
  if {![regexp "\"${check}_slack_func_${cell_corner}_ns\": (\[-0-9.eE+\]+)" $report_text -> signoff]} {
    lappend ::paths::failures "cross-check: $signoff_report has no $check slack for func at $cell_corner"
    continue
  }
  set difference [string map {-0.000000 0.000000} [format %.6f [expr {$own - $signoff}]]]
  puts [format "cross-check %s %s: own %.6f ns, sign-off %.6f ns, difference %s ns" $check $cell_corner $own $signoff \
    $difference]
  if {abs($own - $signoff) > $tolerance} {
    lappend ::paths::failures "cross-check: $check slack differs from sign-off's by more than $tolerance ns"
  }
}

if {[llength $::paths::failures]} {
  foreach failure $::paths::failures {
    puts "path groups: $failure"
  }
  puts "path groups: FAIL ($corner)"
  exit 1
}
puts "path groups: [llength $rows] groups written to $out"
