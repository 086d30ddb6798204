# Timing and slew ECO on the routed database. Only the misses of the extracted
# layout are repaired, and only the nets that the repair changes are routed
# again: every other wire stays as the route stage left it.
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
set report [open $::env(BUILD_DIR)/eco.rpt w]

# as in the repair and route stages, the shift paths stay in view
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Extraction rewrites the router's wires in memory (its patches are lost),
# and the detailed router then saw over a million markers on unchanged nets.
# The starting parasitics therefore come from sign-off's SPEF of this layout
# (ECO_SPEF) or from an extraction in a session of its own, with the same
# rules. ASAP7 has one set of rules, read at both corners.
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
} else {
  set spef $::env(BUILD_DIR)/eco_before.spef
  set script [open $::env(BUILD_DIR)/eco_extract.tcl w]
  puts $script "read_db $::env(BUILD_DIR)/route.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $script "write_spef $spef"
  close $script
  exec openroad -no_init -exit -threads [ord::thread_count] $::env(BUILD_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
}
read_spef -corner slow $spef
read_spef -corner fast $spef
report_slack eco_before

# setup and hold endpoints below zero, and pins over their slew or load limit
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set lines [split [sta::redirect_string_end] \n]
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc misses {} {
  set count [llength [slew_pins]]
  foreach {check scene} {max slow min slow min fast} {
    incr count [llength [find_timing_paths -path_delay $check -scenes $scene \
                           -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  }
  return $count
}
proc add_slack {stage} {
  set file [open $::env(BUILD_DIR)/${stage}_timing.rpt]
  puts -nonewline $::report [read $file]
  close $file
  puts $::report "$stage: [llength [slew_pins]] pins over the slew or load limit"
}
add_slack eco_before
if {[misses] == 0} {
  puts $report "no miss on the extracted layout, route.odb passed unchanged"
  close $report
  file copy -force $::env(BUILD_DIR)/route.odb $::env(BUILD_DIR)/eco.odb
  exit 0
}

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

remove_fillers
lassign [snapshot] insts_before nets_before

# The global router follows every edit from here on, so that it routes
# exactly the changed nets again at the end.
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# A tie cell that drives the port buffers of several constant outputs along
# the south edge exceeds the slew limit on its long net, and repair_design
# leaves constant nets alone. Each load gets a tie cell of its own.
set tie_nets {}
foreach pin [slew_pins] {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    continue
  }
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend tie_nets $net
    }
  }
}
set ties 0
foreach net [lsort -unique $tie_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_master [[$driver getInst] getMaster]
  set tie_output [[$driver getMTerm] getName]
  foreach load [$net getITerms] {
    if {$load eq $driver} {
      continue
    }
    incr ties
    set tie [odb::dbInst_create $block $tie_master eco_tie_$ties]
    $tie setLocation {*}[[$load getInst] getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block eco_tie_net_$ties]
    $load disconnect
    $load connect $tie_net
    [$tie findITerm $tie_output] connect $tie_net
  }
  set old_tie [$driver getInst]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $old_tie
}
puts "eco: $ties tie cells for [llength [lsort -unique $tie_nets]] constant nets"

# Sign-off holds clock pins to 60 ps of slew at the typical corner, and the
# repairs below skip clock nets. A clock driver whose sinks pass 64 ps at the
# slow corner (about 57 ps typical) takes the SLVT flavour of its size, and a
# larger size only where that is not enough. Both change the pin shapes, so
# its nets are routed again.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_limit 64.0
set clock_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_limit} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend clock_sinks [[$iterm getInst] getName] $pin
    }
  }
}
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
dict for {name pins} $clock_sinks {
  set inst [$block findInst $name]
  set before [[$inst getMaster] getName]
  set slew_before [worst_slew $pins]
  if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $before -> size flavour]} {
    puts $report "clock driver $name $before: [format %.1f $slew_before] ps, not a buffer"
    continue
  }
  set candidates [list ${size}_ASAP7_75t_SL]
  foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    lappend candidates ${larger}_ASAP7_75t_$flavour ${larger}_ASAP7_75t_SL
  }
  foreach master $candidates {
    if {$master eq $before || [[ord::get_db] findMaster $master] eq "NULL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[worst_slew $pins] <= $clock_limit} {
      break
    }
  }
  set line "clock driver $name $before -> [[$inst getMaster] getName]: [llength $pins] sinks,\
    [format %.1f $slew_before] -> [format %.1f [worst_slew $pins]] ps at the slow corner"
  puts $report $line
  puts "eco: $line"
}
puts "eco: [dict size $clock_sinks] clock drivers over $clock_limit ps"

# Nets that the repair changes are estimated from placement, and every other
# net keeps its extracted parasitics. The margins cover the difference
# between that estimate and the routed wire.
estimate_parasitics -placement
suppress_message STA 1650
read_spef -corner slow $spef
read_spef -corner fast $spef
unsuppress_message STA 1650
# Buffer removal is left out: the global router then joins the routes of
# the two nets around the buffer, and routed nets have none, which stops it
# with GRT-0703.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
# Sign-off read the one hold miss of r14 3.6 ps better than this session
# does, so a margin of 1 ps suffices. At 3 ps, the r13 ECO put 25 of its 43
# hold buffers among the input buffers at the west edge, where the router
# did not end clean.
repair_timing -hold -hold_margin 1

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

# A cell that changed only its threshold flavour keeps its pin shapes, so
# its wires stay. Every other new, resized or moved cell, and every net
# whose pins changed, is routed again.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
lassign [snapshot] insts_after nets_after
set reroute {}
dict for {name state} $insts_after {
  set inst [$block findInst $name]
  if {[dict exists $insts_before $name]} {
    set before [dict get $insts_before $name]
    if {$before eq $state} {
      continue
    }
    set old_master [[ord::get_db] findMaster [lindex $before 0]]
    set new_master [$inst getMaster]
    if {$old_master ne $new_master} {
      puts $report "resized $name [lindex $before 0] -> [$new_master getName]"
    }
    if {[lrange $before 1 end] eq [lrange $state 1 end]
        && [footprint $old_master] eq [footprint $new_master]} {
      continue
    }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
      puts $report "moved $name [lrange $before 1 end] -> [lrange $state 1 end]"
    }
  } else {
    puts $report "inserted $name [lindex $state 0]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
dict for {name state} $insts_before {
  if {![dict exists $insts_after $name]} {
    puts $report "removed $name [lindex $state 0]"
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The global router routes the changed nets and also takes the wires off
# every net that it saw change.
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt

# The detailed router takes up every net that has guides, wired or not, so
# the nets that keep their wires lose their guides and only the changed nets
# are routed. With ECO_FULL_ROUTE set, every signal wire is taken off instead
# and the whole block is routed again along its global routes: routing only
# the changed nets ended with 64 to 519 markers in three attempts (r13, r14),
# each at the seams between old and new wires.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$full_route && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $report "rerouted [$net getName]"
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
write_db $::env(BUILD_DIR)/eco_unrouted.odb

# marker boxes and the nets named in them, from a router report
proc read_markers {file} {
  set found {}
  if {![file exists $file]} {
    return $found
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" $line]} {
      set nets {}
    } elseif {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets [string map {\\ {}} $name]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend found [list $x0 $y0 $x1 $y1] $nets
    }
  }
  close $channel
  return $found
}

# Nets that lose their wires get guides from a plain global route, which
# gives every net guides, so the nets that keep their wires lose them again.
proc route_again {nets round} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $::report "round $round: rerouted [$net getName]"
  }
  puts "eco: round $round routes [llength $nets] nets again"
  global_route -congestion_report_file $::env(BUILD_DIR)/eco_congestion_$round.rpt
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
}

# The router settles at a few markers by its 30th pass and makes more after
# it, on both r13 attempts. It therefore stops at pass 32, and each later
# round frees the nets of the markers and every signal net with a pin within
# 1.5 um of them.
# The first pass can also stop with DRT-1231 at a pin of an untouched net
# whose wire meets the pin in one routing tile while all its access points
# lie in the next. That net is then routed again too, and the round repeated.
proc route_detail {drc} {
  detailed_route \
    -output_drc $drc \
    -droute_end_iter 32 \
    -drc_report_iter_step 5 \
    -verbose 1
}
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.5 * $dbu)}]
set round 1
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set drc $::env(BUILD_DIR)/eco_drc_$round.rpt
  set log $::env(BUILD_DIR)/eco_route_$attempt.log
  file delete $drc
  if {[catch {tee -file $log "route_detail $drc"} error]} {
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0} {
      error $error
    }
    set nets {}
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        puts $report "round $round: no access point at $pin"
        lappend nets [[$inst findITerm $term_name] getNet]
      }
    }
    if {[llength $nets] == 0} {
      error $error
    }
    route_again $nets $round
    continue
  }
  set found [read_markers $drc]
  set markers [expr {[llength $found] / 2}]
  puts $report "detailed route, round $round: $markers markers"
  flush $report
  if {$markers == 0 || $round == 3} {
    break
  }
  incr round

  # marker nets and their neighbours
  set freed [dict create]
  set zones {}
  foreach {box nets} $found {
    set signal {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend signal $net
      }
    }
    # a leaf clock net is freed only where no signal net shares the marker
    if {[llength $signal] == 0} {
      foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend signal $net
        }
      }
    }
    foreach net $signal {
      dict set freed [$net getName] $net
    }
    lassign $box x0 y0 x1 y1
    lappend zones [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set near 0
    foreach {zx0 zy0 zx1 zy1} $zones {
      if {[$cell xMax] >= $zx0 && [$cell xMin] <= $zx1 && [$cell yMax] >= $zy0 && [$cell yMin] <= $zy1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set pin [$iterm getBBox]
        set near 0
        foreach {zx0 zy0 zx1 zy1} $zones {
          if {[$pin xMax] >= $zx0 && [$pin xMin] <= $zx1 && [$pin yMax] >= $zy0 && [$pin yMin] <= $zy1} {
            set near 1
            break
          }
        }
        if {!$near} {
          continue
        }
      }
      dict set freed [$net getName] $net
    }
  }
  route_again [dict values $freed] $round
}
if {![info exists markers]} {
  close $report
  puts "eco: detailed route stopped at DRT-1231 in every attempt"
  exit 1
}
if {$markers > 0} {
  close $report
  write_db $::env(BUILD_DIR)/eco_markers.odb
  puts "eco: detailed route ended with $markers markers"
  exit 1
}
check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/eco.odb

# slack of the routed result, extracted after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco.spef
read_spef -corner slow $::env(BUILD_DIR)/eco.spef
read_spef -corner fast $::env(BUILD_DIR)/eco.spef
report_slack eco
add_slack eco
close $report
