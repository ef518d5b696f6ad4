source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS
# Each flop is replaced by its scan twin under the same name and on the same nets. The scan data input stays open
# until the chains are stitched after global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $flop_cell} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

# CLOCK GATES
# Inferred gates come with a tied test enable; every gate takes scan_en, so that shift clocks every flop.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set iterm [$inst findITerm SCE]
  if {[$iterm getNet] ne $scan_enable} {
    $iterm disconnect
    $iterm connect $scan_enable
  }
  incr gates
}

# UNLOADED TIES
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

# CHECK
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [list $scan_flop_cell $clock_gate_cell]} continue
  if {[$master isSequential]} {
    puts "scan swap: [$inst getName] ([$master getName]) is a register without a scan twin"
    incr left
  }
}
if {$left} {
  error "scan swap: $left registers have no scan twin"
}
puts "scan swap: [llength $flops] flops to $scan_flop_cell, $gates clock gates on scan_en"

write_db $::env(FLOW_OUT)/scan_swap.odb
write_def $::env(FLOW_OUT)/scan_swap.def
