# Setup misses left after routing, mended on the routed database by faster
# threshold flavours of the same footprint (R to L, L to SL). Pin shapes and
# wires stay where they are, so the extraction of the routed database still
# holds. Sourced by flow/recover.tcl once its constraints and parasitics are
# read, before the power recovery, which then keeps every endpoint at or above
# what this step leaves. Without an endpoint under the guard nothing changes.
#
# For the worst endpoint under the guard, each cell of its worst path (the
# launch register, the logic and buffers, the capture register; never a cell
# of the clock network) is tried in its next faster flavour. The swap that
# gains the endpoint most is kept, so long as hold through the cell stays at
# or above the smaller of its value before and the flow's hold margin, at
# both corners. This repeats until the endpoint reaches the guard or no swap
# gains, and then the next worst endpoint is taken.

namespace eval setup_swap {
  # Every endpoint under the guard at SS is mended to it. The guard leaves
  # room for the hold ECO's buffers and their routing, which move
  # neighbouring wires.
  variable guard 5.0
  variable hold_margin $::env(HOLD_MARGIN)
  variable report_file $::env(BUILD_DIR)/setup_swap.rpt
  # cells tried on a path in one step
  variable tries_per_step 24
  variable max_steps 400
  # A swap also changes the input capacitance that its drivers see, so an
  # endpoint beside a swapped path may move a little: the step fails where
  # one ends more than this under the smaller of its value before and the
  # guard (setup) or the hold margin (hold). The hold ECO that follows mends
  # every hold endpoint under 0.
  variable tolerance 1.0
}

proc setup_swap::faster_master {name} {
  foreach {from to} {R L L SL} {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" faster]} {
      return [[ord::get_db] findMaster $faster]
    }
  }
  return NULL
}

# worst hold slack through a cell, both corners
proc setup_swap::cell_hold {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    set value [sta::pin_property $pin slack_min]
    if {$value ne "INF"} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

proc setup_swap::endpoint_slack {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# setup slack of every endpoint under a bound, by name
proc setup_swap::endpoints_under {bound} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $bound] {
    dict set found [get_full_name [$path_end pin]] [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
  }
  return $found
}

# hold slack of every endpoint under a bound at either corner, by name
proc setup_swap::hold_under {bound} {
  set found [dict create]
  foreach scene {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $bound] {
      set name "$scene [get_full_name [$path_end pin]]"
      dict set found $name [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $found
}

# a clock gate or clock buffer: a swap there moves clock edges
proc setup_swap::drives_clock {sta_inst} {
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# the cells of an endpoint's worst path that may take a faster flavour
proc setup_swap::path_cells {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set cells [dict create]
  foreach path_pin [[[lindex $paths 0] path] pins] {
    if {[$path_pin is_top_level_port] || [sta::is_clock $path_pin]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst [$path_pin instance]]
    if {[drives_clock [$path_pin instance]]} {
      continue
    }
    if {[faster_master [[$db_inst getMaster] getName]] ne "NULL"} {
      dict set cells [$db_inst getName] $db_inst
    }
  }
  return [dict values $cells]
}

proc setup_swap::run {} {
  variable guard
  variable hold_margin
  variable report_file
  variable tries_per_step
  variable max_steps
  variable tolerance
  set start [clock seconds]
  set report [open $report_file w]
  puts $report [format "guard %.1f ps at SS; hold through a swapped cell kept at min(before, %s ps)" $guard $hold_margin]

  set under [endpoints_under $guard]
  puts [format "setup_swap: %d endpoints under %.1f ps at SS" [dict size $under] $guard]
  if {![dict size $under]} {
    puts $report "no endpoint under the guard; no cell changes"
    close $report
    return
  }
  dict for {name entry} $under {
    puts $report [format "target %s: %.2f ps" $name [lindex $entry 1]]
  }
  set setup_before $under
  set hold_before [hold_under $hold_margin]

  set swapped [dict create]
  set done [dict create]
  set steps 0
  while {$steps < $max_steps} {
    # the worst endpoint under the guard that can still gain
    set worst ""
    set worst_slack 1e9
    dict for {name entry} [endpoints_under $guard] {
      if {[dict exists $done $name]} {
        continue
      }
      set slack [lindex $entry 1]
      if {$slack < $worst_slack} {
        set worst $name
        set worst_slack $slack
        set worst_pin [lindex $entry 0]
      }
    }
    if {$worst eq ""} {
      break
    }
    incr steps
    set best ""
    set best_slack $worst_slack
    set tried 0
    foreach db_inst [path_cells $worst_pin] {
      if {$tried >= $tries_per_step} {
        break
      }
      incr tried
      set sta_inst [sta::find_instance [$db_inst getName]]
      set before [$db_inst getMaster]
      set faster [faster_master [$before getName]]
      set hold_floor [expr {min([cell_hold $sta_inst], $hold_margin)}]
      $db_inst swapMaster $faster
      set slack [endpoint_slack $worst_pin]
      set hold [cell_hold $sta_inst]
      $db_inst swapMaster $before
      if {$hold >= $hold_floor - 0.005 && $slack > $best_slack + 0.05} {
        set best $db_inst
        set best_slack $slack
        set best_master $faster
      }
    }
    if {$best eq ""} {
      dict set done $worst 1
      puts $report [format "endpoint %s left at %.2f ps: no swap on its path gains" $worst $worst_slack]
      continue
    }
    set from [[$best getMaster] getName]
    $best swapMaster $best_master
    if {![dict exists $swapped [$best getName]]} {
      dict set swapped [$best getName] $from
    }
    puts $report [format "%s: %s %s -> %s, %.2f -> %.2f ps" $worst [$best getName] $from [$best_master getName] $worst_slack $best_slack]
  }

  # no endpoint ends more than the tolerance under the smaller of its value
  # before and the guard (setup) or the hold margin (hold); else the step fails
  set worse 0
  dict for {name entry} [endpoints_under $guard] {
    set slack [lindex $entry 1]
    set floor [expr {([dict exists $setup_before $name] ? min([lindex [dict get $setup_before $name] 1], $guard) : $guard) - $tolerance}]
    if {$slack < $floor} {
      puts [format "setup_swap: setup at %s %.3f ps, under its floor of %.3f ps" $name $slack $floor]
      incr worse
    }
  }
  dict for {name slack} [hold_under $hold_margin] {
    set floor [expr {([dict exists $hold_before $name] ? min([dict get $hold_before $name], $hold_margin) : $hold_margin) - $tolerance}]
    if {$slack < $floor} {
      puts [format "setup_swap: hold at %s %.3f ps, under its floor of %.3f ps" $name $slack $floor]
      incr worse
    }
  }
  set left [endpoints_under $guard]
  puts $report [format "%d cells swapped in %d steps; %d endpoints under %.1f ps after, worst %.2f ps" \
    [dict size $swapped] $steps [dict size $left] $guard [worst_setup]]
  close $report
  puts [format "setup_swap: %d cells swapped in %d steps, %d endpoints under %.1f ps after, worst %.2f ps, %d s" \
    [dict size $swapped] $steps [dict size $left] $guard [worst_setup] [expr {[clock seconds] - $start}]]
  if {$worse} {
    error "setup_swap: $worse endpoints fell under their floors"
  }
}

# worst setup slack at SS over every path group
proc setup_swap::worst_setup {} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

setup_swap::run
