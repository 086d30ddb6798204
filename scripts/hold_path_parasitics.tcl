read_db $::env(VIEW_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(VIEW_OUT)
file mkdir $out

# parasitics and constraints in the order of the stage that the view stands for
set ::clock_tree_built 1
if {$::env(VIEW_SPEF) eq "global_route"} {
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2-M7 0.25
  estimate_parasitics -global_routing
  read_sdc $::env(SDC)
  estimate_parasitics -global_routing -spef_file $out/parasitics.spef
  set length_flag -global_route
} else {
  read_spef -corner slow $::env(VIEW_SPEF)
  read_spef -corner fast $::env(VIEW_SPEF)
  read_sdc $::env(SDC)
  read_spef -corner slow $::env(VIEW_SPEF)
  read_spef -corner fast $::env(VIEW_SPEF)
  set length_flag -detailed_route
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# worst hold path at FF into each endpoint, with both clock paths
set stream [open $::env(VIEW_ENDPOINTS) r]
set endpoints [split [string trim [read $stream]] "\n"]
close $stream
set report $out/paths.rpt
file delete $report
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    puts "hold_path_parasitics: FAIL no pin $endpoint"
    exit 1
  }
  report_checks -path_delay min -scenes fast -format full_clock_expanded -to $pin \
    -fields {slew cap fanout input_pin net} -digits 4 -group_path_count 1 >> $report
}

# every net that the reported paths pass through
set stream [open $report r]
set lines [split [read $stream] "\n"]
close $stream
set nets [dict create]
foreach line $lines {
  if {![regexp {[v^] (\S+) \((\S+)\)$} $line -> name cell]} {
    continue
  }
  # a port's net is reached from the load pin below it
  if {$cell eq "in" || $cell eq "out"} {
    continue
  }
  set object [get_nets -quiet -of_objects [get_pins $name]]
  if {$object eq ""} {
    puts "hold_path_parasitics: FAIL no net on $name"
    exit 1
  }
  dict set nets [get_full_name $object] $object
}
set stream [open $out/nets.txt w]
puts $stream [join [dict keys $nets] "\n"]
close $stream

# Lengths of every net, for the totals and for the nets of the other view. A
# SPEF read onto a database without detailed wires gives zero lengths here.
report_wire_length -net [get_nets *] $length_flag -verbose -file $out/lengths.csv
puts "hold_path_parasitics: [llength $endpoints] endpoints, [dict size $nets] nets"
