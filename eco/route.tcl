# Detailed route of the ECO's changed nets, in a session of its own. Every
# other net keeps its wires and guides, and with wires present the router
# routes only the nets without wires in its first three passes; later passes
# repair markers. A failed route leaves the router's state stale, so a retry
# always starts a new session from the placed ECO database.
read_db $::env(ECO_DIR)/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set report [open $::env(ECO_DIR)/eco_route.rpt a]

# Nets named by an earlier attempt's DRT-1231 (a pin whose access point moved
# away from the net's old wire) lose their wires too. They keep their guides.
set freed_file $::env(ECO_DIR)/eco_freed_nets.txt
if {[file exists $freed_file]} {
  set channel [open $freed_file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
}

# nets left without wires by the edit session or above
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set attempt $::env(ECO_ATTEMPT)
puts $report "attempt $attempt: $unrouted nets to route"
set drc $::env(ECO_DIR)/eco_drc.rpt
set log $::env(ECO_DIR)/eco_route_$attempt.log
file delete $drc
if {$unrouted > 0 && [catch {tee -file $log "detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1"} error]} {
  set channel [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {[llength $pins] == 0} {
    close $report
    error $error
  }
  set channel [open $freed_file a]
  foreach {match pin} $pins {
    # the router prints the database's names, brackets escaped as stored
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $term_name] getNet]
    puts $channel [$net getName]
    puts $report "attempt $attempt: no access point at $pin, net [$net getName] freed for the next attempt"
  }
  close $channel
  close $report
  puts "eco_route: attempt $attempt stopped at DRT-1231"
  exit 3
}

set markers 0
if {[file exists $drc]} {
  set channel [open $drc]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$unrouted > 0} {
  puts $report "attempt $attempt: detailed route ended with $markers markers"
}
if {$markers > 0} {
  close $report
  write_db $::env(ECO_DIR)/eco_markers.odb
  error "eco_route: detailed route ended with $markers markers"
}
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt

# fillers in the gaps, then supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(ECO_DIR)/eco.odb
write_def $::env(ECO_DIR)/eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_DIR)/eco.v
close $report
