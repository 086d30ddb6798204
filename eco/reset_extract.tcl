# Extraction of the patched database for the hold ECO stage, which reads it
# as the recovered layout's, and the slack on it. Extraction rewrites the
# router's wires in memory, so this session never writes the database.
read_db $::env(BUILD_DIR)/recover.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slack.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
read_spef -corner slow $::env(BUILD_DIR)/route.spef
read_spef -corner fast $::env(BUILD_DIR)/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(BUILD_DIR)/route.spef
read_spef -corner fast $::env(BUILD_DIR)/route.spef
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_slack eco_reset_extracted

# The patched registers must keep setup; hold is mended by the hold ECO stage
# that follows.
set channel [open $::env(BUILD_DIR)/eco_reset_registers.txt]
set registers [split [string trim [read $channel]] \n]
close $channel
set report [open $::env(BUILD_DIR)/eco_reset_extracted.rpt w]
set worst_setup 1e9
foreach name $registers {
  set pin [[sta::find_instance $name] find_pin D]
  foreach {check scene} {max slow min slow min fast} {
    set paths [find_timing_paths -path_delay $check -scenes $scene -to $pin -group_path_count 1]
    if {![llength $paths]} {
      close $report
      error "eco_reset_extract: no $check path to [get_full_name $pin] at $scene"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts $report [format "%s %s %s %.1f ps" [get_full_name $pin] [expr {$check eq "max" ? "setup" : "hold"}] $scene $slack]
    if {$check eq "max"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    }
  }
}
close $report
puts [format "eco_reset_extract: %d patched registers, worst setup %.1f ps" [llength $registers] $worst_setup]
if {$worst_setup < 0.0} {
  error [format "eco_reset_extract: a patched register misses setup by %.1f ps" [expr {-$worst_setup}]]
}
