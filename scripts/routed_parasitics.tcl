# The layout stages source the platform's RC script, which sets every via layer to a tenth of the technology
# LEF's resistance, and the database keeps those values. Extraction puts the LEF's values back first, so that
# the routed wires carry the via resistance that sign-off extracts with.
proc restore_cut_resistances {lef_file} {
  set lef [open $lef_file]
  set layer ""
  set cut 0
  set cuts {}
  foreach line [split [read $lef] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {[llength $words] == 2} {
          set layer [lindex $words 1]
          set cut 0
        }
      }
      END { set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut} { dict set cuts $layer [lindex $words 1] }
      }
    }
  }
  close $lef
  if {![dict size $cuts]} {
    error "parasitics: no cut resistance in $lef_file"
  }
  dict for {name ohms} $cuts {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "parasitics: cut layer $name of $lef_file is not in the database"
    }
    puts [format "parasitics: cut %s %.3f ohm, the database had %.3f" $name $ohms [$layer getResistance]]
    $layer setResistance $ohms
  }
}

proc extract_routed {spef} {
  restore_cut_resistances $::platform/lef/sg13g2_tech.lef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# Extracts the routed wires with their coupling and has timing read them back for each corner. Extraction
# drops the router's patches, so it follows the writing of the database.
proc read_routed_parasitics {spef} {
  extract_routed $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
