proc stop {message} {
  puts "eco nets: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc present {file} {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
  return $file
}

# SETTINGS
set corner [setting ECO_NETS_CORNER]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  stop "corner $corner is not slow, typ or fast"
}
set def_file [present [setting ECO_NETS_DEF]]
set spef_file [present [setting ECO_NETS_SPEF]]
set sdc_file [present [setting ECO_NETS_SDC]]
set net_list [present [setting ECO_NETS_LIST]]
set spare_list [present [setting ECO_NETS_SPARES]]
set out_file [setting ECO_NETS_OUT]

# Sign-off's parasitics belong to the layout that its report names by hash.
if {[info exists ::env(ECO_NETS_SIGNOFF)] && $::env(ECO_NETS_SIGNOFF) ne ""} {
  set channel [open [present $::env(ECO_NETS_SIGNOFF)/report.json]]
  set report_text [read $channel]
  close $channel
  if {![regexp {"[^"]*\.def": "([0-9a-f]{64})"} $report_text -> signoff_hash]} {
    stop "$::env(ECO_NETS_SIGNOFF)/report.json names no DEF among its inputs"
  }
  if {[lindex [exec sha256sum $def_file] 0] ne $signoff_hash} {
    stop "$def_file is not the layout that $::env(ECO_NETS_SIGNOFF) extracted"
  }
}

# DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef [present $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
read_lef [present $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
read_liberty [present $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef [present $kit/sg13g2_sram/lef/$macro.lef]
  read_liberty [present $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib]
}
read_def $def_file
read_sdc $sdc_file
read_spef $spef_file

set out [open $out_file w]

# NETS
# Worst slew and the pin capacitance each net drives, with the sinks' clock arrival where the net is a clock.
set channel [open $net_list]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    stop "net $name is not in $def_file"
  }
  set worst 0.0
  set pins [get_pins -quiet -of_objects $net]
  set sinks 0
  set arrivals {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {[get_property $pin direction] eq "input"} {
      incr sinks
      if {[get_property $pin is_clock]} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
          lappend arrivals $arrival
        }
      }
    }
  }
  set spread ""
  if {[llength $arrivals]} {
    set sorted [lsort -real $arrivals]
    set spread [format "%.4f %.4f" [lindex $sorted 0] [lindex $sorted end]]
  }
  puts $out [format "net\t%s\t%d\t%.4f\t%s" $name $sinks $worst $spread]
}

# PATHS
# The worst setup and hold path through each output of the used spares.
set channel [open $spare_list]
set spares [split [string trim [read $channel]] \n]
close $channel
foreach spare $spares {
  if {$spare eq ""} continue
  set inst [get_cells -quiet $spare]
  if {$inst eq ""} {
    stop "cell $spare is not in $def_file"
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      if {![llength $ends]} {
        puts $out [format "path\t%s\t%s\tnone\t\t" [get_full_name $pin] $check]
        continue
      }
      set end [lindex $ends 0]
      puts $out [format "path\t%s\t%s\t%.4f\t%s\t%s" [get_full_name $pin] $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
close $out
puts "eco nets: [llength $names] nets and [llength $spares] spares written to $out_file"
