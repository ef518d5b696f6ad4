set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

# DESIGN
read_db $::env(FLOW_IN)

# EXTRACTION
source scripts/routed_parasitics.tcl
extract_routed $::env(FLOW_SPEF_OUT)
