# Hold misses left after routing are mended on the routed database, first by
# threshold swaps in front of the pin and then, where those are not enough, by
# a buffer beside it. A tie cell whose net breaks the slew limit at a load
# gets a tie of its own beside that load. Only the nets that these edits
# change lose their wires, and flow/hold_eco_route.tcl routes them in a
# session of its own. Without a miss the input is copied through unchanged.
set start [clock seconds]
file delete $::env(BUILD_DIR)/hold_eco.odb $::env(BUILD_DIR)/hold_eco_placed.odb $::env(BUILD_DIR)/hold_eco_cells.txt
# the recovered database, or HOLD_ECO_INPUT where a stage before this one
# wrote another
set input [expr {[info exists ::env(HOLD_ECO_INPUT)] ? $::env(HOLD_ECO_INPUT) : "$::env(BUILD_DIR)/recover.odb"}]
read_db $input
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

# Recovery swaps thresholds only and moves no wire, so the extraction of the
# routed database holds for its result. The SPEF is read before the
# constraints, whose port budgets take their reference register from the
# clock arrivals, and again after them for the output loads they set.
set spef $::env(BUILD_DIR)/route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $spef
read_spef -corner fast $spef

# as in the repair stages, the shift paths into SI stay in view
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_slack hold_eco_before

# Every endpoint below the limit is mended to the guard. HOLD_ECO_GUARD is
# for trials only and make never sets it, so the stage hash follows this file.
# A negative guard lets misses down to it stand.
set guard 1.0
if {[info exists ::env(HOLD_ECO_GUARD)]} {
  set guard $::env(HOLD_ECO_GUARD)
}
set limit [expr {min(0.0, $guard)}]
set report [open $::env(BUILD_DIR)/hold_eco.rpt w]
puts $report [format "guard %.2f ps, endpoints below %.2f ps are mended" $guard $limit]

proc hold_misses {bound} {
  set found [dict create]
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $bound] {
      dict set found [get_full_name [$path_end pin]] [$path_end pin]
    }
  }
  return $found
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

proc db_term {pin} {
  if {[$pin is_top_level_port]} {
    return [sta::sta_to_db_port $pin]
  }
  return [sta::sta_to_db_pin $pin]
}

# worst setup slack of the paths through a cell
proc cell_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    set value [sta::pin_property $pin slack_max]
    if {$value ne "INF"} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

# by name, so that a rerun mends them and names the new cells in the same order
set misses [hold_misses $limit]
set targets {}
foreach name [lsort [dict keys $misses]] {
  lappend targets [dict get $misses $name]
  puts $report [format "target %s: %.2f ps" $name [pin_slack [dict get $misses $name]]]
}
puts "hold_eco: [llength $targets] endpoints below [format %.2f $limit] ps"

# Loads of tie cells over Liberty's 320 ps slew at either corner. A tie has
# no drive to speak of, and one placed far from its load broke the limit on
# the derivative's axi_awlen[7] port buffer (357 ps after routing, r38).
set slew_limit 320.0
set tie_loads {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach output [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[sta::pin_direction $output] ne "output" || [$output net] eq "NULL"} {
      continue
    }
    foreach pin [sta::net_pins [$output net]] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
        continue
      }
      set slew [sta::pin_property $pin slew_max]
      if {$slew > $slew_limit} {
        lappend tie_loads [list [sta::sta_to_db_pin $pin] [sta::sta_to_db_pin $output]]
        puts $report [format "tie load %s: %.1f ps slew from %s" [get_full_name $pin] $slew [$inst getName]]
      }
    }
  }
}
puts "hold_eco: [llength $tie_loads] tie cell loads over [format %.0f $slew_limit] ps of slew"

if {[llength $targets] == 0 && [llength $tie_loads] == 0} {
  puts $report "no endpoint misses; [file tail $input] copied unchanged"
  close $report
  set source [open $input rb]
  set output [open $::env(BUILD_DIR)/hold_eco.odb wb]
  fcopy $source $output
  close $source
  close $output
  puts "hold_eco: no endpoint misses, [file tail $input] copied unchanged to hold_eco.odb"
  exit 0
}

# Threshold swaps first, from the pin back along buffers and inverters. A
# slower flavour keeps the footprint and pin shapes, so no wire moves and the
# extraction stays exact. A swap that takes setup through the cell below 0 is
# put back, and the walk stops there. Clock tree cells are never swapped.
proc slower_master {name} {
  foreach {from to} {SL L L R} {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" slower]} {
      return [[ord::get_db] findMaster $slower]
    }
  }
  return NULL
}
proc driver_of {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return NULL
}
proc on_clock {inst} {
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}
set changed [dict create]
set remaining {}
foreach pin $targets {
  set term [db_term $pin]
  while {[pin_slack $pin] < $guard} {
    set driver [driver_of [$term getNet]]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {[on_clock $driver]} {
      break
    }
    set before [$driver getMaster]
    set slower [slower_master [$before getName]]
    if {$slower eq "NULL"} {
      set term [$driver findITerm A]
      continue
    }
    $driver swapMaster $slower
    if {[cell_setup $driver] < 0.0} {
      $driver swapMaster $before
      break
    }
    dict set changed [$driver getName] 1
    puts $report "resized [$driver getName] [$before getName] -> [$slower getName]"
  }
  set slack [pin_slack $pin]
  puts $report [format "  %s: %.2f ps after swaps" [get_full_name $pin] $slack]
  if {$slack < $guard} {
    lappend remaining $pin
  }
}
puts "hold_eco: [dict size $changed] cells swapped, [llength $remaining] endpoints take a buffer"
report_slack hold_eco_swapped

# The fillers on either side of a swapped cell, up to the next cell, are
# placed again with the implant of their new neighbour.
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set refilled 0
dict for {name -} $changed {
  set box [[$block findInst $name] getBBox]
  set row {}
  if {[dict exists $fillers [$box yMin]]} {
    set row [dict get $fillers [$box yMin]]
  }
  foreach {edge side} [list [$box xMin] 1 [$box xMax] 0] {
    set found 1
    while {$found} {
      set found 0
      foreach entry $row {
        lassign $entry x0 x1 filler
        if {[lindex $entry $side] == $edge} {
          odb::dbInst_destroy $filler
          set row [lsearch -all -inline -not -exact $row $entry]
          set edge [expr {$side ? $x0 : $x1}]
          incr refilled
          set found 1
          break
        }
      }
    }
  }
  dict set fillers [$box yMin] $row
}
if {$refilled} {
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
}
puts "hold_eco: $refilled fillers beside swapped cells placed again"

# every target meets the guard, every changed cell keeps setup at or above 0,
# and no endpoint is left below the limit, or the stage stops
proc check_result {stage} {
  set worse 0
  foreach pin $::targets {
    set slack [pin_slack $pin]
    if {$slack < $::guard} {
      puts [format "hold_eco: %s at %.2f ps, under the guard" [get_full_name $pin] $slack]
      incr worse
    }
  }
  foreach name [lsort [dict keys $::changed]] {
    set setup [cell_setup [$::block findInst $name]]
    if {$setup < 0.0} {
      puts [format "hold_eco: setup through %s at %.2f ps" $name $setup]
      incr worse
    }
  }
  dict for {name pin} [hold_misses $::limit] {
    puts [format "hold_eco: %s still below the limit at %.2f ps" $name [pin_slack $pin]]
    incr worse
  }
  if {$worse} {
    close $::report
    error "hold_eco: $worse endpoints or changed cells not mended after $stage"
  }
}

if {[llength $remaining] == 0 && [llength $tie_loads] == 0} {
  check_result swaps
  check_placement -verbose
  write_db $::env(BUILD_DIR)/hold_eco.odb
  set channel [open $::env(BUILD_DIR)/hold_eco_cells.txt w]
  puts $channel [join [lsort [dict keys $changed]] \n]
  close $channel
  puts $report "every target meets the guard after the swaps; no net changes"
  close $report
  puts [format "hold_eco: done without a net change in %d s" [expr {[clock seconds] - $start}]]
  exit 0
}

# The global router follows every edit from here, so that it routes exactly
# the changed nets at the end and keeps every other net's guides.
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# One buffer in front of each remaining pin, placed at the pin, or 2 um
# outside a macro's edge for a macro pin.
set buffer_cell BUFx2_ASAP7_75t_R
set offset [expr {round(2.0 * $dbu)}]
set count 0
set buffers {}
set reroute {}
foreach pin $remaining {
  incr count
  set term [db_term $pin]
  set original [$term getNet]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![string match *dbBTerm* $term] && [[[$term getInst] getMaster] isBlock]} {
    set macro [[$term getInst] getBBox]
    set gaps [list [expr {$x - [$macro xMin]}] W [expr {[$macro xMax] - $x}] E \
                [expr {$y - [$macro yMin]}] S [expr {[$macro yMax] - $y}] N]
    switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
      W { set x [expr {[$macro xMin] - $offset}] }
      E { set x [expr {[$macro xMax] + $offset}] }
      S { set y [expr {[$macro yMin] - $offset}] }
      N { set y [expr {[$macro yMax] + $offset}] }
    }
  }
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco_$count -net_name hold_eco_net_$count
  # the tool appends a number to the names, so the buffer is found as the driver
  set buffer [driver_of [$term getNet]]
  lappend buffers $buffer
  dict set changed [$buffer getName] 1
  lappend reroute [$original getName] [[$term getNet] getName]
}

# A tie of its own beside each tie load over the slew limit; a tie left
# without a load goes, with its net.
set tie_count 0
set old_ties {}
foreach entry $tie_loads {
  lassign $entry load driver
  incr tie_count
  set tie [odb::dbInst_create $block [[$driver getInst] getMaster] "hold_eco_tie_$tie_count"]
  set net [odb::dbNet_create $block "hold_eco_tie_net_$tie_count"]
  $tie setLocation {*}[[$load getInst] getLocation]
  $tie setPlacementStatus PLACED
  $load disconnect
  $load connect $net
  [$tie findITerm [[$driver getMTerm] getName]] connect $net
  lappend buffers $tie
  lappend reroute [$net getName]
  lappend old_ties [$driver getInst]
  dict set changed [$tie getName] 1
}
foreach old [lsort -unique $old_ties] {
  set loads 0
  set old_net NULL
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set old_net [$iterm getNet]
      foreach other [$old_net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
  }
  if {$loads == 0} {
    puts $report "removed [$old getName], left without a load"
    set reroute [lsearch -all -inline -not -exact $reroute [$old_net getName]]
    odb::dbInst_destroy $old
    if {$old_net ne "NULL"} {
      odb::dbNet_destroy $old_net
    }
  } else {
    lappend reroute [$old_net getName]
  }
}
puts "hold_eco: $tie_count tie cells placed beside their loads"

# Fillers under and beside each new buffer make room, 3 um either side in its
# row and the rows above and below. Every other cell is locked in place.
set halo [expr {round(3.0 * $dbu)}]
set freed 0
foreach buffer $buffers {
  set cell [$buffer getBBox]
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
puts "hold_eco: $freed fillers removed beside [llength $buffers] buffers and ties"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer $buffers {
  puts $report "inserted [$buffer getName] [[$buffer getMaster] getName] at [$buffer getLocation]"
}

# The changed nets take a placement estimate, every other net keeps its
# extracted parasitics. Reading the SPEF again instead leaves a changed net
# with its old wire and without the buffer's pin, so the wire delay in front
# of the buffer is lost. The estimate reads more hold than the routed wires
# give (+34.7 ps at FF against +5.3 ps extracted for one buffer on a 9 fF
# net), so flow/hold_eco_extract.tcl checks the routed result.
est::set_parasitics_src placement
foreach buffer $buffers {
  foreach net [get_nets -of_objects [sta::find_instance [$buffer getName]]] {
    est::estimate_parasitic_net $net
  }
}
foreach pin $remaining {
  puts $report [format "  %s: %.2f ps with its buffer" [get_full_name $pin] [pin_slack $pin]]
}
report_slack hold_eco_placed
check_result buffers

# the changed nets lose their wires and get new guides
foreach name [lsort -unique $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "rerouted $name"
}
puts "hold_eco: [llength [lsort -unique $reroute]] nets to route again"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/hold_eco_congestion.rpt

write_db $::env(BUILD_DIR)/hold_eco_placed.odb
set channel [open $::env(BUILD_DIR)/hold_eco_cells.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
close $report
puts [format "hold_eco: edits done in %d s" [expr {[clock seconds] - $start}]]
