# Extraction of the routed database for the recovery stage, in a session of
# its own. Extraction rewrites the router's wires in memory, so this session
# writes the SPEF only and never the database.
read_db $::env(BUILD_DIR)/route.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
