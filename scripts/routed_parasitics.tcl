# Extracts the routed wires with their coupling and has timing read them back for each corner. Extraction
# drops the router's patches, so it follows the writing of the database.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
