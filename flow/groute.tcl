# Global route with the timing repair on its parasitics; the detailed route
# is the next stage.
read_db $::env(BUILD_DIR)/repair.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slack.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Clock nets route on M5 and M6 (CLOCK_LAYERS) with the default rule. Twice
# the width is not a legal wire there (the width tables of M5 and M6 start at
# 0.024 and 0.12 um, and 0.032 and 0.16 um; r12). A rule of the layer width and
# twice the spacing made global routing take the clock nets the long way: the
# record pipeline's S3 clock net at the second tree level carried 50 fF against
# 14 fF without the rule, and hold at global route read -116.7 ps against
# +15.6 ps (r13). Setting clock_rule to spacing brings that rule back.
set clock_rule none
if {$clock_rule eq "spacing"} {
  set widths {}
  set spacings {}
  foreach name {M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set dbu [$block getDbUnitsPerMicron]
    lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_spacing -width $widths -spacing $spacings
  assign_ndr -ndr clock_spacing -all_clocks
}

# M1 carries the cell pins and rails, so signal routes start on M2
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25

# global route
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# the constraints after the global-route parasitics, as in the repair stage,
# so that the input budgets count from the routed tree's mean
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing

# as in the repair stage, the shift paths stay in view
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_slack route_global

# timing repair on the global routes, then the moved cells rerouted; the slew
# margin covers the extracted wires, which put 52 pins 5% over the 0.32 ns
# limit at FF after a repair without one, and 9 pins up to 0.328 ns at SS
# after a repair with a 15% margin (run r14), so extraction reads up to 20%
# above the global-route estimate on long nets. With 25% one 88-pin net of
# the R FIFO read 0.349 ns at FF after routing (run r24).
repair_design -slew_margin 35
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
# The hold margin here is 3 ps wider than after the tree: with the stage's
# own margin one shift path (scan_in[0] to a W FIFO word) missed by 0.8 ps
# at FF after detailed routing and extraction (run r14).
# hold cells as in the repair stage
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN) + 3}]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN) + 3}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack route_repaired
write_hold_endpoints $::env(BUILD_DIR)/groute_hold_fast.tsv fast
write_db $::env(BUILD_DIR)/groute.odb

