# Extraction and slack of the routed hold ECO, read as the final stage reads
# it. The stage stops if a hold endpoint is still below the edit session's
# limit or setup through a changed cell is below 0 on the extracted wires.
set start [clock seconds]
read_db $::env(BUILD_DIR)/hold_eco.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source flow/slack.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/hold_eco.spef
read_spef -corner slow $::env(BUILD_DIR)/hold_eco.spef
read_spef -corner fast $::env(BUILD_DIR)/hold_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(BUILD_DIR)/hold_eco.spef
read_spef -corner fast $::env(BUILD_DIR)/hold_eco.spef

# as in the edit session, the shift paths into SI stay in view
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_slack hold_eco_extracted

# the limit of the edit session
set limit 0.0
if {[info exists ::env(HOLD_ECO_GUARD)]} {
  set limit [expr {min(0.0, $::env(HOLD_ECO_GUARD))}]
}
set worse 0
foreach scene {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $limit} {
      puts [format "hold_eco_extract: hold %s %s at %.2f ps" $scene [get_full_name [$path_end pin]] $slack]
      incr worse
    }
  }
}
set channel [open $::env(BUILD_DIR)/hold_eco_cells.txt]
set cells [split [string trim [read $channel]] \n]
close $channel
foreach name $cells {
  set line "hold_eco_extract: $name"
  foreach {check scene} {max slow min slow min fast} {
    set paths [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 \
                 -through [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
    append line [format ", %s %s %.2f ps" [expr {$check eq "max" ? "setup" : "hold"}] $scene $slack]
    if {$check eq "max" && $slack < 0.0} {
      incr worse
    }
  }
  puts $line
}
# no pin over Liberty's slew limit at either corner: the edit session mends
# tie loads over it, and buffers it adds must not break it
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses} {
  puts "hold_eco_extract: $slew_misses pins over the slew limit"
  report_check_types -max_slew -violators
}
if {$worse || $slew_misses} {
  error "hold_eco_extract: $worse hold endpoints or changed cells below 0, $slew_misses pins over the slew limit"
}
puts [format "hold_eco_extract: %d changed cells, every hold endpoint at or above 0 and no slew over the limit, %d s" \
  [llength $cells] [expr {[clock seconds] - $start}]]
