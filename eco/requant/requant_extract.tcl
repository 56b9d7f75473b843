# =============================================================================
# requant_extract.tcl          Parasitics of a routed database
# =============================================================================

# extract_parasitics rewrites every wire and drops the router's patches, so
# it runs in a session of its own that writes only the SPEF.
source eco/requant_setup.tcl
set_thread_count $num_threads

read_db $::env(REQUANT_ODB)
requant_extract $::env(REQUANT_SPEF)
