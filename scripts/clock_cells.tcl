# CLOCK CELLS
# Every cell that drives a clock net, registers and macros aside: buffers, inverters and the clock gates, which
# count as sequential.
proc write_clock_cells {block path clock_gate_cell} {
  set dbu [$block getDefUnits]
  set clock_file [open $path w]
  puts $clock_file "instance\tmaster\tx_um\ty_um"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && [$master getName] ne $clock_gate_cell)} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set box [$inst getBBox]
      puts $clock_file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      break
    }
  }
  close $clock_file
}
