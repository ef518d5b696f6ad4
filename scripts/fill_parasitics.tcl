# Parasitics of the final layout without and with metal fill, for the fill timing (make fill-timing).
#
# The block carries no fill, and the chip's fill step adds it. The fill here follows the kit's metal fill rules of
# its KLayout fill macro, as read from it: squares of 3.5 um (Metal1 and Metal2) or 4.0 um (Metal3 to Metal5) and of
# 1.0 um in what is left, 1.5 um (Metal1, Metal2) or 2.0 um (Metal3 to Metal5) apart, and 0.42 um off any drawn
# metal of the layer. OpenROAD's fill command draws them from rules written here in its own format.
#
# The extraction leaves fill shapes out, so the fill is drawn as supply wires of VSS, which it counts. A grounded
# square loads a neighbouring wire with its whole coupling, a floating one with less, so the fill's setup cost
# here is an upper bound. Both extractions use the layout stages' rules and the technology LEF's via resistances.
proc fail {message} {
  puts "fill parasitics: $message"
  exit 1
}
foreach name {FILL_DEF FILL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set def_file $::env(FILL_DEF)
set out $::env(FILL_OUT)
if {![file isfile $def_file]} {
  fail "$def_file is missing"
}
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source scripts/routed_parasitics.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $def_file
set block [ord::get_db_block]
restore_cut_resistances $platform/lef/sg13g2_tech.lef

# WITHOUT FILL
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nofill.spef

# RULES
# layer: GDS layer, square sizes (largest first), space between fill squares, space to other metal
set rules {
  Metal1 {8 {3.5 1.0} 1.5 0.42}
  Metal2 {10 {3.5 1.0} 1.5 0.42}
  Metal3 {30 {4.0 1.0} 2.0 0.42}
  Metal4 {50 {4.0 1.0} 2.0 0.42}
  Metal5 {67 {4.0 1.0} 2.0 0.42}
}
set entries {}
dict for {layer rule} $rules {
  lassign $rule gds sizes space_fill space_other
  set size_list [join $sizes ", "]
  lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer $gds $layer $size_list $size_list $space_fill $space_other]
}
set channel [open $out/fill_rules.json w]
puts $channel "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
close $channel

# FILL
density_fill -rules $out/fill_rules.json
set vss [$block findNet VSS]
if {$vss eq "NULL"} {
  fail "the layout has no VSS net"
}
set swire [odb::dbSWire_create $vss ROUTED]
set counts {}
set areas {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set layer [$fill getTechLayer]
  odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  set name [$layer getName]
  dict incr counts $name
  if {![dict exists $areas $name]} {
    dict set areas $name 0.0
  }
  set um [$block getDefUnits]
  dict set areas $name [expr {[dict get $areas $name] + double([$rect dx]) * [$rect dy] / $um / $um}]
}
if {![dict size $counts]} {
  fail "the fill command drew no fill"
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set die [$block getDieArea]
set die_um2 [expr {double([$die dx]) * [$die dy] / [$block getDefUnits] / [$block getDefUnits]}]
set channel [open $out/fill_summary.tsv w]
puts $channel "layer\tsquares\tarea_um2\tdie_share_pct"
foreach layer [dict keys $rules] {
  if {![dict exists $counts $layer]} {
    fail "no fill on $layer"
  }
  puts $channel [format "%s\t%d\t%.1f\t%.2f" $layer [dict get $counts $layer] [dict get $areas $layer] \
    [expr {100.0 * [dict get $areas $layer] / $die_um2}]]
}
close $channel

# WITH FILL
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/fill.spef
puts "fill parasitics: [tcl::mathop::+ {*}[dict values $counts]] fill squares on [dict size $counts] layers"
