# SRAM check margin as an ECO on the routed database of the release. Only the
# SRAM inputs that miss their hold check with the margin are mended, by
# threshold swaps in front of them and, where those are not enough, by a buffer
# in a free site beside the macro. Only the nets that the buffers change lose
# their wires, and eco/route.tcl routes them in a session of its own.
read_db $::env(START_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# The release's own extraction, read at both corners. Extracting in this
# session would rewrite the router's wires in memory and drop its patches.
# The parasitics come before the constraints, whose port budgets take their
# reference register from the clock arrivals at the time they are read.
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(BUILD_DIR) $::env(ECO_DIR)
source flow/slack.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_DIR)/eco.rpt w]

# as in the repair stages, the shift paths stay in view
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_slack eco_before

source eco/sram_checks.tcl
puts "eco: [llength $sram_pins] SRAM input pins"
sram_summary eco_before

# Setup into the SRAMs has hundreds of picoseconds to spare on the release
# layout, so the stage repairs hold only and stops on a setup miss.
set setup_misses [count_below [sram_slack max slow] 0.0]
if {$setup_misses > 0} {
  close $report
  error "eco: $setup_misses SRAM inputs miss setup with the margin"
}

# the inputs to mend: hold below 0 at either corner
set targets [dict create]
foreach scene {slow fast} {
  dict for {pin value} [sram_slack min $scene] {
    if {$value < 0.0} {
      dict set targets $pin 1
    }
  }
}
# by name, so that a rerun mends them and names the new cells in the same order
set by_name {}
foreach pin [dict keys $targets] {
  lappend by_name [list [get_full_name $pin] $pin]
}
set targets {}
foreach entry [lsort -index 0 $by_name] {
  lappend targets [lindex $entry 1]
}
puts $report "SRAM inputs below 0 with the margin: [llength $targets]"
foreach pin $targets {
  puts $report "  [get_full_name $pin]"
}

# Threshold swaps first. A slower flavour of a buffer or inverter keeps the
# cell's footprint and pin shapes, so no wire moves and the release's
# parasitics stay exact. From each SRAM pin back, a cell is swapped until the
# pin's hold slack reaches the guard, as far as the first cell that is neither
# a buffer nor an inverter.
set guard 1.0
proc slower_master {name} {
  foreach {from to} {SL L L R} {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" slower]} {
      return [[ord::get_db] findMaster $slower]
    }
  }
  return NULL
}
proc pin_slack {pin} {
  set worst 1e9
  foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}]
    }
  }
  return $worst
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return NULL
}
set remaining {}
foreach pin $targets {
  set iterm [sta::sta_to_db_pin $pin]
  while {[pin_slack $pin] < $guard} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set before [[$driver getMaster] getName]
    set slower [slower_master $before]
    if {$slower ne "NULL"} {
      $driver swapMaster $slower
      puts $report "resized [$driver getName] $before -> [$slower getName]"
      continue
    }
    set iterm [$driver findITerm A]
  }
  set slack [pin_slack $pin]
  puts $report [format "  %s: %.2f ps after swaps" [get_full_name $pin] $slack]
  if {$slack < $guard} {
    lappend remaining $pin
  }
}
set targets $remaining
sram_summary eco_swapped
report_slack eco_swapped
set setup_worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1] 0] slack]]
if {$setup_worst < 0.0} {
  close $report
  error "eco: the swaps leave setup at [format %.1f $setup_worst] ps"
}
if {[llength $targets] == 0} {
  puts $report "every SRAM input meets its check after the swaps; no net changes"
  close $report
  write_db $::env(ECO_DIR)/eco_placed.odb
  exit 0
}
puts $report "SRAM inputs that take a buffer: [llength $targets]"

# every instance's master and place, and every net's pins
proc snapshot {} {
  set insts [dict create]
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
lassign [snapshot] insts_before nets_before

# The global router follows every edit from here, so that it routes exactly
# the changed nets at the end and keeps every other net's guides.
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# One buffer in front of each missing input, 2 um west of its pin. The SRAM
# pins lie on the macros' west edges.
set buffer_cell BUFx2_ASAP7_75t_R
set offset [expr {round(2.0 * $dbu)}]
set count 0
set buffers {}
foreach pin $targets {
  incr count
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {double([$box xMin] - $offset) / $dbu}]
  set y [expr {double(([$box yMin] + [$box yMax]) / 2) / $dbu}]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
    -buffer_name eco_sram_hold_$count -net_name eco_sram_hold_net_$count
  # the tool may append a number to the names, so the buffer is found as the driver
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend buffers [[$iterm getInst] getName]
    }
  }
}

# Fillers under and beside each new buffer make room, 3 um either side in its
# row and the rows above and below. Every other cell is locked in place.
set halo [expr {round(3.0 * $dbu)}]
set freed 0
foreach name $buffers {
  set cell [[$block findInst $name] getBBox]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  set x0 [expr {[$cell xMin] - $halo}]
  set x1 [expr {[$cell xMax] + $halo}]
  set y0 [expr {[$cell yMin] - $height}]
  set y1 [expr {[$cell yMax] + $height}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr freed
    }
  }
}
puts "eco: $freed fillers removed beside [llength $buffers] buffers"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
estimate_parasitics -placement
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $buffers {
  set inst [$block findInst $name]
  puts $report "inserted $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# Changed nets are estimated from placement, every other net keeps its
# extracted parasitics.
suppress_message STA 1650
suppress_message STA 1651
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
unsuppress_message STA 1650
unsuppress_message STA 1651
sram_summary eco_placed
report_slack eco_placed

# nets whose pins changed lose their wires
lassign [snapshot] insts_after nets_after
set reroute {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend reroute $name
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "rerouted $name"
}
puts "eco: [llength $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt

write_db $::env(ECO_DIR)/eco_placed.odb
close $report
