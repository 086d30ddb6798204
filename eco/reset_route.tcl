# Detailed route of the nets that eco/reset_handshake.tcl left without wires,
# in a fresh session, as in the hold ECO stage. The result stands in for the
# recovered database of the layout, with fillers and supplies.
set start [clock seconds]
read_db $::env(BUILD_DIR)/eco_reset_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_reset_route: $unrouted nets to route"
if {$unrouted == 0} {
  error "eco_reset_route: the patched database has no net to route"
}

set drc $::env(BUILD_DIR)/eco_reset_drc.rpt
file delete $drc
detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
puts [format "eco_reset_route: detailed route done at %d s" [expr {[clock seconds] - $start}]]

# wire pieces split on pins at the router's tile edges, joined and checked
source flow/pin_access.tcl

set channel [open $drc]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "eco_reset_route: detailed route ended with $markers markers"
if {$markers > 0} {
  write_db $::env(BUILD_DIR)/eco_reset_markers.odb
  error "eco_reset_route: detailed route ended with $markers markers"
}
check_antennas -report_file $::env(BUILD_DIR)/eco_reset_antennas.rpt

# fillers in the gaps, then supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/recover.odb
puts [format "eco_reset_route: done in %d s" [expr {[clock seconds] - $start}]]
