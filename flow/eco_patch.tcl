source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# PATCH FILE
# The patch names instances and nets as the RTL does. The database keeps brackets inside a name escaped, as the
# flow's netlist gave them.
proc stored_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc patch_error {line_number message} {
  error "eco patch: line $line_number: $message"
}

set spare_masters {}
foreach {master_name count} $spare_cells {
  lappend spare_masters $master_name
}

set declared {}
set uses {}
set reconnects {}
set max_layer Metal4
set file [open $::env(ECO_PATCH)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  regsub {#.*$} $line "" line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} {
        patch_error $line_number "a net line names one net"
      }
      lappend declared [stored_name [lindex $words 1]]
    }
    use {
      lappend uses [list $line_number {*}[lrange $words 1 end]]
    }
    max_layer {
      if {[llength $words] != 2} {
        patch_error $line_number "a max_layer line names one routing layer"
      }
      set max_layer [lindex $words 1]
    }
    reconnect {
      if {[llength $words] != 4} {
        patch_error $line_number "a reconnect line names an instance, a pin and a net"
      }
      lappend reconnects [list $line_number {*}[lrange $words 1 end]]
    }
    default {
      patch_error $line_number "'[lindex $words 0]' is no patch line: only net, use, reconnect and max_layer lines are\
        allowed, because a metal-only change moves, adds, removes and resizes no cell"
    }
  }
}
close $file

# LAYER CEILING
# The patched nets are meant to route no higher than Metal4 unless the patch names another layer, so that a
# change orders the masks of the lower layers only.
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $signal_layer_bottom] getRoutingLevel]
set top_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
set ceiling [$tech findLayer $max_layer]
if {$ceiling eq "NULL" || [$ceiling getType] ne "ROUTING"} {
  error "eco patch: max_layer $max_layer is no routing layer"
}
set ceiling_level [$ceiling getRoutingLevel]
if {$ceiling_level < $bottom_level || $ceiling_level > $top_level} {
  error "eco patch: max_layer $max_layer lies outside the signal layers $signal_layer_bottom to $signal_layer_top"
}
puts "eco patch: nets route from $signal_layer_bottom to $max_layer"

proc find_net {line_number name} {
  global block declared
  set stored [stored_name $name]
  set net [$block findNet $stored]
  if {$net eq "NULL"} {
    if {$stored ni $declared} {
      patch_error $line_number "net $name does not exist and is not declared"
    }
    set net [odb::dbNet_create $block $stored]
  }
  return $net
}

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

foreach name $declared {
  if {[$block findNet $name] ne "NULL"} {
    error "eco patch: declared net $name already exists"
  }
}

# CHECKS
# Every line is checked before the first connection changes.
set touched [dict create]
set used_spares {}
foreach entry $uses {
  set line_number [lindex $entry 0]
  set words [lrange $entry 1 end]
  lassign $words spare function
  if {$function eq "" || [string first = $function] >= 0} {
    patch_error $line_number "a use line gives the spare's function after its name"
  }
  set inst [$block findInst [stored_name $spare]]
  if {$inst eq "NULL"} {
    patch_error $line_number "no instance $spare"
  }
  set master [$inst getMaster]
  if {![string match "${spare_prefix}_*" [$inst getName]] || [$master getName] ni $spare_masters} {
    patch_error $line_number "$spare is no spare cell ([$master getName]); only spares may take a function"
  }
  if {$spare in $used_spares} {
    patch_error $line_number "$spare is used twice"
  }
  lappend used_spares $spare
  set pins_at 2
  if {[lindex $words 2] eq "as"} {
    set pins_at 4
  }
  set listed {}
  foreach assignment [lrange $words $pins_at end] {
    if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $assignment -> pin net_name]} {
      patch_error $line_number "'$assignment' is not PIN=NET"
    }
    if {[$inst findITerm $pin] eq "NULL"} {
      patch_error $line_number "[$master getName] has no pin $pin"
    }
    if {[dict exists $listed $pin]} {
      patch_error $line_number "pin $pin is listed twice"
    }
    dict set listed $pin $net_name
  }
  foreach pin [signal_pins $master] {
    if {![dict exists $listed $pin]} {
      patch_error $line_number "$spare: pin $pin has no net"
    }
  }
}
foreach entry $reconnects {
  lassign $entry line_number inst_name pin net_name
  set inst [$block findInst [stored_name $inst_name]]
  if {$inst eq "NULL"} {
    patch_error $line_number "no instance $inst_name"
  }
  if {[string match "${spare_prefix}_*" [$inst getName]]} {
    patch_error $line_number "$inst_name is a spare: a use line gives all of its pins"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    patch_error $line_number "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getIoType] ne "INPUT"} {
    patch_error $line_number "$inst_name/$pin is not an input: only inputs move to another net"
  }
}

# CONNECTIONS
global_route -start_incremental

# Clock, scan-enable and tie nets are dont_touch. It is lifted while their pins change and set again after.
set held {}

proc touch {net} {
  global touched held
  if {$net ne "NULL"} {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch false
    }
    dict set touched [$net getName] $net
  }
}

foreach entry $uses {
  set line_number [lindex $entry 0]
  set words [lrange $entry 1 end]
  lassign $words spare function
  set inst [$block findInst [stored_name $spare]]
  $inst setDoNotTouch false
  set pins_at 2
  if {[lindex $words 2] eq "as"} {
    set new_name [stored_name [lindex $words 3]]
    if {[$block findInst $new_name] ne "NULL"} {
      patch_error $line_number "an instance [lindex $words 3] exists already"
    }
    $inst rename $new_name
    set pins_at 4
  }
  foreach assignment [lrange $words $pins_at end] {
    regexp {^([A-Za-z0-9_]+)=(\S+)$} $assignment -> pin net_name
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {$net_name ne "-"} {
      set net [find_net $line_number $net_name]
      touch $net
    }
    $iterm disconnect
    if {$net_name ne "-"} {
      $iterm connect $net
    }
  }
  puts "eco patch: [$inst getName] ([[$inst getMaster] getName]) takes $function"
}
foreach entry $reconnects {
  lassign $entry line_number inst_name pin net_name
  set iterm [[$block findInst [stored_name $inst_name]] findITerm $pin]
  touch [$iterm getNet]
  set net [find_net $line_number $net_name]
  touch $net
  $iterm disconnect
  $iterm connect $net
  puts "eco patch: $inst_name/$pin moves to $net_name"
}

# Nets that the patch leaves without a driver or a load would be wires to nowhere.
dict for {name net} $touched {
  set inputs 0
  set outputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  incr outputs [llength [$net getBTerms]]
  if {$outputs == 0 && $inputs > 0} {
    error "eco patch: net $name has loads and no driver"
  }
  if {$outputs > 0 && $inputs == 0 && ![string match "${spare_prefix}_*_tie_*" $name]} {
    error "eco patch: net $name has a driver and no load"
  }
}

# ROUTING
# Only the touched nets lose their wires. The router then routes them and repairs what they disturb.
set rerouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
set file [open $::env(FLOW_OUT)/eco_patch_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
puts "eco patch: [llength $used_spares] spares used, [llength $reconnects] pins moved, [llength $rerouted] nets rerouted"

# The global route of the freed nets takes the ceiling as its layer range. The detailed router's top layer stays
# at the top signal layer, because every net with wire above it would be routed anew, and the design did not
# close that way. The router's layer choice left the freed nets' guides, so the hooks hold those nets alone to the
# ceiling, and the check below stops the stage where that did not hold.
set_routing_layers -signal $signal_layer_bottom-$max_layer -clock $signal_layer_bottom-$max_layer
set ceiling_nets [lmap name $rerouted {$block findNet $name}]
source_hooks eco_route
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $::env(FLOW_OUT)/eco_patch_drc.rpt

# CEILING CHECK
set microns [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set above {}
foreach net $ceiling_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco patch: net [$net getName] has no wire after detailed routing"
    }
    continue
  }
  set length 0
  set segments 0
  set vias 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] > $ceiling_level} {
        incr vias
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $ceiling_level} {
      incr segments
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  if {$segments > 0 || $vias > 0} {
    lappend above [format "%s (wire %.1f um, vias %d)" [$net getName] [expr {double($length) / $microns}] $vias]
  }
}
if {[llength $above] > 0} {
  error "eco patch: rerouted nets above the ceiling $max_layer: [join $above {, }]"
}
puts "eco patch: [llength $ceiling_nets] rerouted nets, none above $max_layer"

foreach net [lsort -unique $held] {
  $net setDoNotTouch true
}

set file [open $::env(FLOW_OUT)/eco_patch_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_violations [check_antennas -report_file $::env(FLOW_OUT)/eco_patch_antenna.rpt]
puts "eco patch: $router_violations router violations, $antenna_violations antenna violations"
check_placement -verbose

write_db $::env(FLOW_OUT)/eco_patch.odb

# Extraction drops the router's patches, so it follows the writing of the database. The own clock and reset
# checks read these parasitics, as they read the flow's for release 1.2.
source scripts/routed_parasitics.tcl
extract_routed $::env(FLOW_OUT)/eco.spef
