# Port-register skew on the routed database, mended by threshold flavours of
# the clock buffers above each port register that is too far from the mean.
# Sourced by flow/recover.tcl once its constraints and parasitics are read,
# ahead of the setup step, which then takes back the setup that an earlier
# capture clock costs an input path. Without a port register over the target
# nothing changes.
#
# Sign-off's clocks check holds each port register's clock arrival (midway
# between early and late) within 5% of the period of the mean arrival of all
# registers, at every corner. The repair stage balances port registers at SS
# on placement estimates. The wire from a branch buffer to a sink buffer
# delays the same at every corner while cells speed up at FF, so a register
# fed through a long wire lies further from the mean at FF than at SS: in run
# r38 the derivative's ingress registers on one branch were 22 ps late at SS
# and 46 ps late at FF (the limit is 45.45 ps), behind 44 ps of wire.
#
# A port register more than the target (80% of the limit) from the mean at
# SS or FF takes, in each round, the lowest buffer or inverter on its clock
# path, below its unit's clock gate, that has not been tried: the next faster
# flavour (R to L, L to SL) for a late register, the next slower one for an
# early register. A round is kept where the excess over the target, summed
# over the registers and corners over it, falls and the worst deviation of
# any port register at either corner does not grow; otherwise its swaps are
# put back and the walk goes one level higher. A slower flavour must keep the
# slew at its loads at or under the larger of its value before and 40 ps (the
# tree stage's bound). Pin shapes and wires stay where they are.

namespace eval port_skew {
  variable target_share 0.8
  variable max_rounds 8
  variable slew_bound 40.0
  variable report_file $::env(BUILD_DIR)/port_skew.rpt
  variable excluded_inputs {gpu_clk fabric_clk gpu_rst_n fabric_rst_n scan_en scan_mode}
}

# The clock pins of the port registers: a data input reaches the register's
# data pin, or its output reaches an output port. Clock gates and macros are
# no port registers; the clocks, resets, scan enable and scan mode make no
# port path. This is the choice of the clocks check and of make layout-targets.
proc port_skew::register_pins {} {
  variable excluded_inputs
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $excluded_inputs} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set cells [$pin instance] 1
    }
  }
  foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
    dict set cells $cell 1
  }
  set pins {}
  foreach cell [dict keys $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins [$cell find_pin CLK]
  }
  return $pins
}

# {clock {pin {corner deviation}}} in ps, and the limit of each clock
proc port_skew::deviations {pins} {
  set found [dict create]
  foreach clock {gpu_clk fabric_clk} {
    set means [dict create]
    foreach corner {slow fast} {
      dict set means $corner [mean_clock_arrival $clock $corner]
    }
    sta::worst_slack_cmd max
    foreach pin $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times $clock]} {
        continue
      }
      dict for {corner seconds} [dict get $times $clock] {
        dict set found $clock [get_full_name $pin] $corner \
          [expr {[sta::time_sta_ui $seconds] - [dict get $means $corner]}]
      }
    }
  }
  return $found
}

proc port_skew::limit {clock} {
  return [expr {0.05 * [get_property [get_clocks $clock] period]}]
}

# the excess over the target summed, the worst share of the limit, and the
# registers over the target as {clock pin direction}
proc port_skew::score {devs} {
  variable target_share
  set excess 0.0
  set worst 0.0
  set over {}
  dict for {clock pins} $devs {
    set limit [limit $clock]
    set target [expr {$target_share * $limit}]
    dict for {pin corners} $pins {
      set late 0
      set early 0
      dict for {corner dev} $corners {
        set worst [expr {max($worst, abs($dev) / $limit)}]
        if {abs($dev) > $target} {
          set excess [expr {$excess + abs($dev) - $target}]
          if {$dev > 0} {
            set late 1
          } else {
            set early 1
          }
        }
      }
      # a register late at one corner and early at the other is left alone
      if {$late != $early} {
        lappend over [list $clock $pin [expr {$late ? "faster" : "slower"}]]
      }
    }
  }
  return [list $excess $worst $over]
}

proc port_skew::next_master {name direction} {
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  foreach {from to} $steps {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
      return [[ord::get_db] findMaster $other]
    }
  }
  return NULL
}

# the lowest untried buffer or inverter on a register's clock path that has
# a flavour in the direction, below the first clock gate
proc port_skew::next_cell {pin_name direction tried} {
  variable pin_objects
  set iterm [sta::sta_to_db_pin [dict get $pin_objects $pin_name]]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    if {![dict exists $tried [$inst getName]] && [next_master $master $direction] ne "NULL"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc port_skew::output_slew {inst} {
  set slew 0.0
  set output [[sta::find_instance [$inst getName]] find_pin Y]
  foreach load [sta::net_pins [$output net]] {
    set slew [expr {max($slew, [sta::pin_property $load slew_max])}]
  }
  return $slew
}

proc port_skew::run {} {
  variable max_rounds
  variable slew_bound
  variable report_file
  variable target_share
  set report [open $report_file w]
  puts $report "# Port-register skew step of the recovery stage (flow/port_skew.tcl)"
  variable pin_objects
  set pins [register_pins]
  set pin_objects [dict create]
  foreach pin $pins {
    dict set pin_objects [get_full_name $pin] $pin
  }
  set devs [deviations $pins]
  lassign [score $devs] excess worst over
  set line [format "port skew: %d port registers, worst %.1f%% of the limit, %d over the target of %.0f%%, excess %.2f ps" \
    [llength $pins] [expr {100.0 * $worst}] [llength $over] [expr {100.0 * $target_share}] $excess]
  puts "recover: $line"
  puts $report $line
  foreach item $over {
    lassign $item clock pin direction
    puts $report [format "  over: %s %s %s" $clock $pin [dict get $devs $clock $pin]]
  }
  set tried [dict create]
  set kept 0
  for {set round 1} {$round <= $max_rounds && [llength $over]} {incr round} {
    set swaps [dict create]
    foreach item $over {
      lassign $item clock pin direction
      set inst [next_cell $pin $direction $tried]
      if {$inst eq ""} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $swaps $name] && [lindex [dict get $swaps $name] 2] ne $direction} {
        # wanted faster by one register and slower by another
        dict unset swaps $name
        dict set tried $name 1
        continue
      }
      dict set swaps $name [list $inst [$inst getMaster] $direction]
    }
    if {![dict size $swaps]} {
      break
    }
    set slews [dict create]
    dict for {name entry} $swaps {
      lassign $entry inst master direction
      dict set tried $name 1
      dict set slews $name [output_slew $inst]
      $inst swapMaster [next_master [$master getName] $direction]
    }
    set new_devs [deviations $pins]
    lassign [score $new_devs] new_excess new_worst new_over
    set slew_ok 1
    dict for {name entry} $swaps {
      lassign $entry inst master direction
      if {$direction eq "slower" && [output_slew $inst] > max([dict get $slews $name], $slew_bound)} {
        set slew_ok 0
      }
    }
    set keep [expr {$slew_ok && $new_excess < $excess - 0.01 && $new_worst <= $worst + 1e-6}]
    set line [format "port skew: round %d, %d swaps, excess %.2f to %.2f ps, worst %.1f%% to %.1f%% of the limit, %s" \
      $round [dict size $swaps] $excess $new_excess [expr {100.0 * $worst}] [expr {100.0 * $new_worst}] \
      [expr {$keep ? "kept" : "put back"}]]
    puts "recover: $line"
    puts $report $line
    dict for {name entry} $swaps {
      lassign $entry inst master direction
      puts $report [format "  %s %s to %s" $name [$master getName] [[$inst getMaster] getName]]
    }
    if {$keep} {
      set devs $new_devs
      set excess $new_excess
      set worst $new_worst
      set over $new_over
      incr kept [dict size $swaps]
    } else {
      dict for {name entry} $swaps {
        lassign $entry inst master direction
        $inst swapMaster $master
      }
    }
  }
  set devs [deviations $pins]
  lassign [score $devs] excess worst over
  foreach clock [dict keys $devs] {
    foreach corner {slow fast} {
      set far 0.0
      set far_pin ""
      dict for {pin corners} [dict get $devs $clock] {
        if {[dict exists $corners $corner] && abs([dict get $corners $corner]) > abs($far)} {
          set far [dict get $corners $corner]
          set far_pin $pin
        }
      }
      set line [format "port skew: %s %s worst %.1f ps (limit %.2f ps) at %s" $clock $corner $far [limit $clock] $far_pin]
      puts "recover: $line"
      puts $report $line
    }
  }
  set line [format "port skew: %d swaps kept, %d port registers still over the target" $kept [llength $over]]
  puts "recover: $line"
  puts $report $line
  close $report
}

port_skew::run
