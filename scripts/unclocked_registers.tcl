# Registers that no clock reaches, spare flops aside, whose clock pins are tied low on purpose
proc unclocked_registers {spare_prefix} {
  set clocked [dict create]
  foreach cell [all_registers -cells -clock [all_clocks]] {
    dict set clocked [get_full_name $cell] 1
  }
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict exists $clocked $name] || [string match ${spare_prefix}_* $name]} continue
    lappend found $name
  }
  return $found
}
