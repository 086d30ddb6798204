# Timing ECO on the routed database: the slack is read from the extracted
# layout, the misses are repaired at the slow and fast corners together, and
# the signal nets are routed again on the same placement. Where nothing
# misses, the routed database passes through unchanged. Its first run (r13)
# read -49.8 ps after routing again against -34.4 ps before, so the final
# stage does not take it; the rerouted wires of untouched nets move too.
read_db $::env(BUILD_DIR)/route.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slack.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# as in the repair and route stages, the shift paths stay in view
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# ASAP7 has one set of extraction rules, read at both corners
proc extract_both {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  read_spef -corner slow $::env(BUILD_DIR)/$name.spef
  read_spef -corner fast $::env(BUILD_DIR)/$name.spef
}
define_process_corner -ext_model_index 0 X
extract_both eco_before
report_slack eco_before

proc misses {} {
  set count 0
  foreach {check scene} {max slow min slow min fast} {
    incr count [llength [find_timing_paths -path_delay $check -scenes $scene \
                           -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  }
  return $count
}
if {[misses] == 0} {
  puts "eco: no setup or hold miss on the extracted layout; the routed database passes unchanged"
  write_db $::env(BUILD_DIR)/eco.odb
  exit 0
}

# every instance's master and place, and every net's pins, before the edits
proc snapshot {} {
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

remove_fillers
lassign [snapshot] insts_before nets_before

# Nets that the repair changes are estimated from placement; every other net
# keeps its extracted parasitics. The global router's incremental mode failed
# on the routed database (RSZ-0074 on a route tree, then GRT-0703 on a pin),
# so the signal nets are routed again in full below, on the same placement.
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD_DIR)/eco_before.spef
read_spef -corner fast $::env(BUILD_DIR)/eco_before.spef
# The margins cover the difference between this estimate of the changed nets
# and their routed wires.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

# Unchanged cells stay where they are: only new and resized cells move.
lassign [snapshot] insts_repaired
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
      && [dict get $insts_before $name] eq [dict get $insts_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# What changed, then every signal wire removed; supplies stay.
lassign [snapshot] insts_after nets_after
set changed 0
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    incr changed
  }
}
set added [expr {[dict size $insts_after] - [dict size $insts_before]}]
puts "eco: $added instances added, $changed new, resized or moved"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt
detailed_route \
  -output_drc $::env(BUILD_DIR)/eco_drc.rpt \
  -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

extract_both eco_after
report_slack eco
write_db $::env(BUILD_DIR)/eco.odb
