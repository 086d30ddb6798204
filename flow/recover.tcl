# Power recovery on the routed database. Standard cells with timing to spare
# take a higher threshold flavour of the same footprint, so no wire moves.
# The layout's own extraction is read from flow/route_spef.tcl, because
# extracting here would rewrite the router's wires in memory.
set start [clock seconds]
read_db $::env(BUILD_DIR)/route.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]

# The SPEF is read before the constraints, whose port budgets take their
# reference register from the clock arrivals at the time they are read, and
# again after them, or the output loads that they set are timed wrongly.
read_spef -corner slow $::env(BUILD_DIR)/route.spef
read_spef -corner fast $::env(BUILD_DIR)/route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(BUILD_DIR)/route.spef
read_spef -corner fast $::env(BUILD_DIR)/route.spef

# As in the repair stages, the scan enable is left free, so that the shift
# paths into SI are held with the functional ones. Its own paths are not
# timed, since each sign-off mode holds it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts [format "recover: constraints read at %d s" [expr {[clock seconds] - $start}]]

# Setup keeps 10 ps at SS, hold the flow's margin at both corners, and slew
# stays 20% under Liberty's 320 ps. On the release 1.3 layout this session's
# slack was within 0.32 ps of sign-off's at SS and 0.04 ps at FF on every
# endpoint under 30 ps.
set setup_margin 10.0
set hold_margin $::env(HOLD_MARGIN)
set slew_limit [expr {0.8 * 320.0}]

# worst and total negative slack by corner, with electrical misses
proc timing_summary {label} {
  foreach {check scene} {max slow min slow min fast} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    set paths [find_timing_paths -path_delay $check -scenes $scene \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path_end $paths {
      set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
    }
    puts [format "recover: %s %s %s WNS %.1f ps TNS %.1f ps (%d)" $label \
      [expr {$check eq "max" ? "setup" : "hold"}] $scene $worst $tns [llength $paths]]
  }
  puts [format "recover: %s slew over 320 ps: %d pins, capacitance over the limit: %d pins" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_summary before

# port registers too far from the mean first, by flavours of their clock
# buffers; then setup misses, by faster flavours on their paths; the recovery
# below then keeps what these leave
source flow/port_skew.tcl
timing_summary "after port skew"
source flow/setup_swap.tcl
timing_summary "after setup swaps"

# candidates: LVT and SLVT cells off the clock network, without tie cells
set db [ord::get_db]
set candidates [dict create]
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    continue
  }
  if {[$master getType] ne "CORE" || [string match TIE* $base]} {
    continue
  }
  set pins {}
  set outputs {}
  set on_clock 0
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[$pin net] eq "NULL"} {
      continue
    }
    set output [expr {[sta::pin_direction $pin] eq "output"}]
    if {[sta::is_clock $pin]} {
      set on_clock [expr {$on_clock || $output}]
      continue
    }
    lappend pins $pin
    if {$output} {
      lappend outputs $pin
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
  dict set candidates $inst [list $base $flavour $targets $pins $outputs]
}
puts [format "recover: %d candidates, %d clock network cells left as they are, %d s" [dict size $candidates] $clock_cells [expr {[clock seconds] - $start}]]

# worst setup and hold slack through a cell
proc cell_slack {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [lindex [dict get $::candidates $inst] 3] {
    set value [sta::pin_property $pin slack_max]
    if {$value ne "INF" && $value < $setup} {
      set setup $value
    }
    set value [sta::pin_property $pin slack_min]
    if {$value ne "INF" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# worst slew on a cell's output nets
proc cell_slew {inst} {
  set slew 0.0
  foreach pin [lindex [dict get $::candidates $inst] 4] {
    foreach load [sta::net_pins [$pin net]] {
      set slew [expr {max($slew, [sta::pin_property $load slew_max])}]
    }
  }
  return $slew
}

proc swap {inst flavour} {
  set base [lindex [dict get $::candidates $inst] 0]
  $inst swapMaster [$::db findMaster ${base}_ASAP7_75t_$flavour]
}

# Endpoints under a bound keep their slack. A swap can still reach one from
# beside its path, through a load on one of its nets or a register on the
# clock network of its launch or capture register, or of the reference
# register of a port's budget, which the checks through the cell do not see.
# Such an endpoint may lose 0.05 ps where it stays at or above zero: a swap
# on a clock net moves an edge by a few hundredths of a picosecond.
proc slack_floor {key bound} {
  if {![dict exists $::reference $key]} {
    return [expr {$bound - 0.05}]
  }
  set before [dict get $::reference $key]
  if {$before < 0.0} {
    return $before
  }
  return [expr {max(0.0, min($bound, $before) - 0.05)}]
}
set bounds [list max slow $setup_margin min slow $hold_margin min fast $hold_margin]
proc endpoints_under {} {
  set found {}
  foreach {check scene bound} $::bounds {
    foreach path_end [find_timing_paths -path_delay $check -scenes $scene \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound] {
      lappend found [list "$check $scene [get_full_name [$path_end pin]]" $bound \
        [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]]
    }
  }
  return $found
}
set reference [dict create]
foreach entry [endpoints_under] {
  dict set reference [lindex $entry 0] [lindex $entry 2]
}

# The nets of the clock network that reach a pin, back to the clock port:
# each driver's clock inputs are followed, so a clock gate's enable is not.
set clock_net_cache [dict create]
proc clock_nets_to {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::clock_net_cache $key]} {
    return [dict get $::clock_net_cache $key]
  }
  set nets [dict create]
  set todo [list $pin]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [get_full_name $current]] || [$current is_top_level_port] || [$current net] eq "NULL"} {
      continue
    }
    dict set seen [get_full_name $current] 1
    set net [$current net]
    dict set nets $net 1
    foreach other [sta::net_pins $net] {
      if {[$other is_top_level_port] || [sta::pin_direction $other] ne "output"} {
        continue
      }
      foreach input [get_pins -of_objects [$other instance]] {
        if {[sta::pin_direction $input] eq "input" && [sta::is_clock $input]} {
          lappend todo $input
        }
      }
    }
  }
  set nets [dict keys $nets]
  dict set ::clock_net_cache $key $nets
  return $nets
}

# A port's budget is set against the clock arrival at a reference register
# (at_mean_arrival in the constraints), so a path from or to a port also
# depends on the clock network that reaches that register.
set reference_nets {}
foreach name [array names ::clock_arrival::chosen] {
  lappend reference_nets {*}[clock_nets_to $::clock_arrival::chosen($name)]
}
puts [format "recover: %d reference registers, %d nets on their clock paths" \
  [llength [array names ::clock_arrival::chosen]] [llength $reference_nets]]

# The swapped cells on the nets of a path, and on the clock networks of its
# launch and capture registers: a cell there changes the path's slack
# through a pin capacitance on one of those nets.
proc cells_beside {pins} {
  set nets [dict create]
  set ports 0
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    if {[$pin is_top_level_port]} {
      set ports 1
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[sta::pin_direction $clock_pin] eq "input" && [sta::is_clock $clock_pin]} {
        foreach net [clock_nets_to $clock_pin] {
          dict set nets $net 1
        }
      }
    }
  }
  if {$ports} {
    foreach net $::reference_nets {
      dict set nets $net 1
    }
  }
  foreach pin $pins {
    if {[$pin net] ne "NULL"} {
      dict set nets [$pin net] 1
    }
  }
  set cells [dict create]
  foreach net [dict keys $nets] {
    foreach pin [sta::net_pins $net] {
      if {![$pin is_top_level_port]} {
        dict set cells [sta::sta_to_db_inst [$pin instance]] 1
      }
    }
  }
  return [dict keys $cells]
}

# Batches by setup slack through the cell, from the loosest down to the
# margin. A cell that breaks a bound is put back, half of the breaking cells
# at a time and the tightest first, so that a path with several swaps keeps
# those that fit. An SLVT cell put back from R may take L in a later batch.
set thresholds [list 400 250 170 120 90 70 55 45 $setup_margin]
set swapped [dict create]
set tried [dict create]
set batch_index 0
foreach threshold $thresholds {
  if {$threshold < $setup_margin} {
    continue
  }
  incr batch_index
  set batch [dict create]
  dict for {inst entry} $candidates {
    lassign $entry base flavour targets
    set next ""
    foreach target $targets {
      if {![dict exists $tried $inst,$target]} {
        set next $target
        break
      }
    }
    if {$next eq "" || [dict exists $swapped $inst]} {
      continue
    }
    lassign [cell_slack $inst] setup hold
    if {$setup >= $threshold && $hold >= $hold_margin} {
      dict set batch $inst [list $next $setup]
    }
  }
  dict for {inst entry} $batch {
    lassign $entry target
    dict set tried $inst,$target 1
    swap $inst $target
  }
  set undone 0
  set kept $batch
  while {[dict size $kept]} {
    set breaking {}
    dict for {inst entry} $kept {
      lassign [cell_slack $inst] setup hold
      if {$setup < $setup_margin || $hold < $hold_margin || [cell_slew $inst] > $slew_limit} {
        lappend breaking [list $inst [lindex $entry 1]]
      }
    }
    if {![llength $breaking]} {
      break
    }
    set breaking [lsort -real -index 1 $breaking]
    set count [expr {[llength $breaking] <= 20 ? [llength $breaking] : ([llength $breaking] + 1) / 2}]
    foreach item [lrange $breaking 0 [expr {$count - 1}]] {
      set inst [lindex $item 0]
      swap $inst [lindex [dict get $candidates $inst] 1]
      dict unset kept $inst
      incr undone
    }
  }
  dict for {inst entry} $kept {
    dict set swapped $inst [lindex $entry 0]
  }
  # Endpoints that the batch reached from beside their paths. Where an
  # endpoint stays under its floor with no swapped cell found beside it, the
  # whole batch is put back, once.
  set batch_back 0
  while 1 {
    set beside 0
    set unexplained {}
    foreach entry [endpoints_under] {
      lassign $entry key bound slack pins
      if {$slack >= [slack_floor $key $bound]} {
        continue
      }
      set found 0
      foreach inst [cells_beside $pins] {
        if {[dict exists $swapped $inst]} {
          swap $inst [lindex [dict get $candidates $inst] 1]
          dict unset swapped $inst
          incr beside
          incr found
        }
      }
      if {!$found} {
        lappend unexplained [format "%s at %.3f ps" $key $slack]
      }
    }
    if {!$beside && [llength $unexplained] && !$batch_back} {
      set batch_back 1
      foreach inst [dict keys $kept] {
        if {[dict exists $swapped $inst]} {
          swap $inst [lindex [dict get $candidates $inst] 1]
          dict unset swapped $inst
          incr beside
        }
      }
      puts [format "recover: batch %d put back whole (%d cells): no swapped cell beside %s" $batch_index $beside [join $unexplained ", "]]
    }
    if {!$beside} {
      break
    }
    incr undone $beside
  }
  puts [format "recover: batch %d at %s ps, %d swapped, %d put back, %d kept in all, %d s" $batch_index $threshold \
    [dict size $batch] $undone [dict size $swapped] [expr {[clock seconds] - $start}]]
}

# every endpoint under a bound as before, or the stage fails
set worse 0
foreach entry [endpoints_under] {
  lassign $entry key bound slack
  if {$slack < [slack_floor $key $bound]} {
    puts [format "recover: %s at %.3f ps, under its floor of %.3f ps" $key $slack [slack_floor $key $bound]]
    incr worse
  }
}
if {$worse} {
  error "recover: $worse endpoints under a bound lost slack"
}

# counts by class and change
proc cell_class {base} {
  if {[regexp {^(S?DF|DHL|DLL)} $base]} {
    return register
  }
  if {[regexp {^(BUF|INV|HB)} $base]} {
    return buffer
  }
  return logic
}
set counts [dict create]
dict for {inst target} $swapped {
  lassign [dict get $candidates $inst] base flavour
  dict incr counts "[cell_class $base] $flavour to $target"
}
foreach key [lsort [dict keys $counts]] {
  puts [format "recover: %-22s %6d" $key [dict get $counts $key]]
}
timing_summary after

# fillers again, each with the implant of its new neighbours
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "recover: $fillers fillers removed"
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/recover.odb
puts [format "recover: done in %d s" [expr {[clock seconds] - $start}]]
