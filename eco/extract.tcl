# Extraction and slack of the routed ECO database, as the final stage reads
# the release: the SPEF is read at each corner.
read_db $::env(ECO_DIR)/eco.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/eco.spef
read_spef -corner slow $::env(ECO_DIR)/eco.spef
read_spef -corner fast $::env(ECO_DIR)/eco.spef

# constraints after the parasitics, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(BUILD_DIR) $::env(ECO_DIR)
source flow/slack.tcl
set report [open $::env(ECO_DIR)/eco_extracted.rpt w]

source eco/sram_checks.tcl
sram_summary eco
report_slack eco
report_design_area
report_cell_usage
close $report
