read_db $::env(BUILD_DIR)/hold_eco.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slack.tcl

# Written before extraction, which drops the router's patches. The netlist
# leaves out taps and fillers, which have no function.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/final.v

# slack on the extracted layout
# ASAP7 has one set of extraction rules; the SPEF is read at each corner, or
# the fast corner keeps the slow one's annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner slow $::env(BUILD_DIR)/final.spef
read_spef -corner fast $::env(BUILD_DIR)/final.spef

# The constraints come after the parasitics, as sign-off reads them, so that
# the input budgets count from the same register. The SPEF is read again
# because the SDC's output loads are timed wrongly until it is.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(BUILD_DIR)/final.spef
read_spef -corner fast $::env(BUILD_DIR)/final.spef
report_slack final
write_hold_endpoints $::env(BUILD_DIR)/final_hold_fast.tsv fast
report_clock_skew
report_design_area
report_cell_usage
