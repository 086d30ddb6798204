# Timing model of one corner, in a session of its own, since with several
# corners loaded the fast model takes the slow clock-to-output delays. The
# abstract goes with the typical corner.
read_db $::env(BUILD_DIR)/final.odb
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(SDC)
read_spef $::env(BUILD_DIR)/final.spef

file mkdir $::env(BUILD_DIR)/views
write_timing_model -library_name otley_vsr_$corner $::env(BUILD_DIR)/views/otley_vsr_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/views/otley_vsr.lef
}
