# Detailed route of the nets that flow/hold_eco.tcl left without wires, in a
# fresh session. Every other net keeps its wires and guides, and with wires
# present the router routes only the nets without them in its first passes.
set start [clock seconds]
read_db $::env(BUILD_DIR)/hold_eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "hold_eco_route: $unrouted nets to route"
if {$unrouted == 0} {
  error "hold_eco_route: the edited database has no net to route"
}

set drc $::env(BUILD_DIR)/hold_eco_drc.rpt
file delete $drc
detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
puts [format "hold_eco_route: detailed route done at %d s" [expr {[clock seconds] - $start}]]

# wire pieces split on pins at the router's tile edges, joined and checked
source flow/pin_access.tcl
puts [format "hold_eco_route: wire pieces checked at %d s" [expr {[clock seconds] - $start}]]

set channel [open $drc]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "hold_eco_route: detailed route ended with $markers markers"
if {$markers > 0} {
  write_db $::env(BUILD_DIR)/hold_eco_markers.odb
  error "hold_eco_route: detailed route ended with $markers markers"
}
check_antennas -report_file $::env(BUILD_DIR)/hold_eco_antennas.rpt

# fillers in the gaps, then supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/hold_eco.odb
puts [format "hold_eco_route: done in %d s" [expr {[clock seconds] - $start}]]
