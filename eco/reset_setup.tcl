# Setup misses that the patch's routing left, mended as in the recovery stage by
# faster flavours on each endpoint's worst path (flow/setup_swap.tcl), on the
# patched database with its own extraction. Wires stay where they are, so
# that extraction holds for the hold ECO stage, which reads the result.
read_db $::env(BUILD_DIR)/recover.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set spef $::env(BUILD_DIR)/route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source flow/slack.tcl
report_slack eco_reset_setup_before
source flow/setup_swap.tcl
report_slack eco_reset_setup_after
write_db $::env(BUILD_DIR)/recover_setup.odb
