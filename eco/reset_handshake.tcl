# Reset-handshake mend as an ECO on a routed database built before it. The
# patches of eco/reset_patch.v, mapped by yosys into $ECO_PATCH_DIR, sit in
# front of the D pins of the registers whose next state the mend changes, one
# for each side of the reset controller. Its cells go in free sites beside those registers, and only
# the nets that they touch lose their wires; eco/reset_route.tcl routes them.
set start [clock seconds]
read_db $::env(ECO_START)/recover.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slack.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start's own extraction, before and after the constraints as in the
# recovery stage
set spef $::env(ECO_START)/route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_slack eco_reset_before
set report [open $::env(BUILD_DIR)/eco_reset.rpt w]

# registers of the reset controller by their RTL name and bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_reset_ctrl\.(.+)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco_reset: no register u_reset_ctrl.$name"
  }
  return [dict get $::registers $name]
}

# Each side's patch: its QN inputs by register, and its outputs by the
# registers whose D pins they drive. A port X_qn reads register X, except
# where named here; X_d is the D net of the first register of X as it stands.
set groups {fabric gpu}
set qn_sources {ack_seen u_ack_sync.q}
set targets [dict create \
  fabric {fabric_state[0] fabric_state[0] fabric_state[1] fabric_state[1] fabric_state[2] fabric_state[2]
          link_ack link_ack fabric_link_run fabric_link_run fabric_root_wake fabric_root_wake
          fabric_dwell[0] fabric_dwell[0] fabric_dwell[1] fabric_dwell[1] fabric_dwell[2] fabric_dwell[2]
          fabric_dwell[3] fabric_dwell[3]} \
  gpu {gpu_state[0] gpu_state[0] gpu_state[1] gpu_state[1] gpu_state[2] gpu_state[2]
       gpu_reset {gpu_reset gpu_root_reset} link_run link_run gpu_root_wake gpu_root_wake
       stale_offer stale_offer gpu_dwell[0] gpu_dwell[0] gpu_dwell[1] gpu_dwell[1] gpu_dwell[2] gpu_dwell[2]
       gpu_wait[0] gpu_wait[0] gpu_wait[1] gpu_wait[1] gpu_wait[2] gpu_wait[2] gpu_wait[3] gpu_wait[3]}]

# the mapped patches: cells with pins by name, and assigns
proc read_patch {group} {
  set channel [open $::env(ECO_PATCH_DIR)/reset_patch_$group.v]
  set netlist [read $channel]
  close $channel
  set cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist]
  if {![llength $cells]} {
    error "eco_reset: no cells in the $group patch"
  }
  return [list $cells [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $netlist]]
}

set port_nets [dict create]
set touched [dict create]
set d_pins [dict create]
set group_registers [dict create]
set unpatched 0
foreach group $groups {
  # outputs take over the D pins; a D net named after an RTL signal keeps its
  # name on the patched net, as in the resynthesized netlist
  foreach {key names} [dict get $targets $group] {
    regexp {^([a-z_]+)(\[[0-9]\])?$} $key -> base index
    set pins {}
    foreach name $names {
      set d_pin [[register $name] findITerm D]
      lappend pins $d_pin
      dict lappend group_registers $group [register $name]
    }
    set old [[lindex $pins 0] getNet]
    foreach d_pin $pins {
      if {[$d_pin getNet] ne $old} {
        error "eco_reset: the registers of $key have different D nets"
      }
    }
    dict set port_nets "$group:${base}_d$index" $old
    set old_name [$old getName]
    set new_name "eco_reset_${base}[string map {[ _ ] {}} $index]"
    if {[string match u_reset_ctrl.* $old_name]} {
      incr unpatched
      $old rename "eco_reset_unpatched_$unpatched"
      set new_name $old_name
    }
    set new [odb::dbNet_create $block $new_name]
    foreach d_pin $pins {
      $d_pin disconnect
      $d_pin connect $new
      dict set d_pins [[$d_pin getInst] getName] $d_pin
      puts $report "[[$d_pin getInst] getName]/D: [$old getName] -> [$new getName]"
    }
    dict set port_nets "$group:${base}_patched$index" $new
    dict set touched [$old getName] 1
    dict set touched [$new getName] 1
  }
}

# Nets inside a patch take its names with a prefix. An input X_qn is the QN
# net of register X. An output that yosys assigns from a wire shares that
# wire's net.
proc patch_net {group name} {
  set name [string map {\\ {}} $name]
  if {[dict exists $::port_nets $group:$name]} {
    return [dict get $::port_nets $group:$name]
  }
  if {[regexp {^([a-z_]+)_qn(\[[0-9]\])?$} $name -> base index]} {
    set source [expr {[dict exists $::qn_sources $base] ? [dict get $::qn_sources $base] : $base}]
    set net [[[register $source$index] findITerm QN] getNet]
    dict set ::port_nets $group:$name $net
    dict set ::touched [$net getName] 1
    return $net
  }
  if {[regexp {_(d|patched)(\[[0-9]\])?$} $name]} {
    error "eco_reset: the $group patch has a port $name with no register"
  }
  set db_name "eco_reset_${group}_net[string map {[ _ ] {} . _} $name]"
  set net [$::block findNet $db_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $db_name]
  }
  dict set ::touched $db_name 1
  return $net
}

set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# each side's cells start at the centre of the registers that it patches
set new_cells {}
set centres [dict create]
foreach group $groups {
  lassign [read_patch $group] cells aliases
  foreach {match target source} $aliases {
    set target [string map {\\ {}} $target]
    set source [string map {\\ {}} $source]
    if {![dict exists $port_nets $group:$target] || [dict exists $port_nets $group:$source]} {
      error "eco_reset: the $group patch assigns $target from $source, which this stage cannot map"
    }
    dict set port_nets $group:$source [dict get $port_nets $group:$target]
  }
  set x_sum 0
  set y_sum 0
  set members [lsort -unique [dict get $group_registers $group]]
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre_x [expr {$x_sum / [llength $members]}]
  set centre_y [expr {$y_sum / [llength $members]}]
  set index 0
  foreach {match master_name instance pins} $cells {
    incr index
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco_reset: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_reset_${group}_$index"]
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_reset: $master_name has no pin $pin"
      }
      $iterm connect [patch_net $group [string trim $net_name]]
    }
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict lappend centres "$centre_x $centre_y" $inst
  }
  puts [format "eco_reset: %s patch of %d cells at %.1f %.1f um" $group $index \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}
puts "eco_reset: [llength $new_cells] patch cells, [dict size $d_pins] D pins patched"
dict for {port net} $port_nets {
  if {[llength [$net getITerms]] < 2} {
    error "eco_reset: patch port $port on [$net getName] has no load or no driver"
  }
}

# Fillers in a window around each centre make room: the window grows until
# their area is four times that of the cells placed there. Every other cell
# is locked in place.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers $inst
  }
}
dict for {centre cells} $centres {
  lassign $centre centre_x centre_y
  set patch_area 0
  foreach inst $cells {
    set box [$inst getBBox]
    incr patch_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  for {set half [expr {round(4.0 * $dbu)}]} {1} {set half [expr {$half * 3 / 2}]} {
    set chosen {}
    set area 0
    foreach inst $fillers {
      set box [$inst getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) < $half && abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) < $half} {
        lappend chosen $inst
        incr area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      }
    }
    if {$area >= 4 * $patch_area || $half > 40 * $dbu} {
      break
    }
  }
  if {$area < 4 * $patch_area} {
    error "eco_reset: only [expr {double($area) / $dbu / $dbu}] um2 of fillers within 40 um of [llength $cells] patch cells"
  }
  set removed [dict create]
  foreach inst $chosen {
    dict set removed $inst 1
    odb::dbInst_destroy $inst
  }
  set fillers [lmap inst $fillers {expr {[dict exists $removed $inst] ? [continue] : $inst}}]
  puts [format "eco_reset: %d fillers removed within %.1f um (%.2f um2 for %.2f um2 of patch)" [llength $chosen] \
    [expr {double($half) / $dbu}] [expr {double($area) / $dbu / $dbu}] [expr {double($patch_area) / $dbu / $dbu}]]
}
set patch_cells [dict create]
foreach inst $new_cells {
  dict set patch_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the patched registers, whose slack the extraction session reports
set channel [open $::env(BUILD_DIR)/eco_reset_registers.txt w]
puts $channel [join [lsort [dict keys $d_pins]] \n]
close $channel

# the touched nets lose their wires and get new guides
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "rerouted $name"
}
puts "eco_reset: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco_reset_congestion.rpt

write_db $::env(BUILD_DIR)/eco_reset_placed.odb
close $report
puts [format "eco_reset: edits done in %d s" [expr {[clock seconds] - $start}]]
