# Walks the tree of a port's net through buffers, inverters, delay cells and the clock inputs of clock gates,
# and fails where a net of the tree drives more than the fanout limit. Antenna diodes are no loads. Returns
# the nets of the tree.
proc check_tree {port limit} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set tree {}
  set widest 0
  set leaves 0
  set cells 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antennanp* $master]} continue
      incr loads
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master] && $pin in {A CLK}} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr leaves
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  puts "tree of $port: $leaves leaf pins, $cells cells, at most $widest loads on a net"
  if {$widest > $limit} {
    error "the tree of $port has $widest loads on net $widest_net, over $limit"
  }
  return $tree
}
