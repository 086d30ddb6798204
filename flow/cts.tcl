read_db $::env(BUILD_DIR)/place.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slack.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at the signal layers' resistance. The
# trunks route on M5, which has less than half of it.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off and hung on the
# register tree once it is built.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# The SRAMs sit below the root clock gates, whose clock input is the port.
set root_nets [dict create]
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  dict set root_nets $net $port
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set root_nets [[$inst findITerm GCLK] getNet] $port
    }
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || ![dict exists $root_nets $net]} {
      continue
    }
    lappend macro_clock_pins [list $iterm [dict get $root_nets $net] $net]
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# One tree a clock, with the clock gates' branches balanced against the rest.
# The builder splits every gated net into leaves of at most 15 sinks whatever
# the buffers, so a FIFO entry's 132 flops took about 25 buffers. With BUFx8
# and BUFx12 at every level the tree was 2,525 buffers and 552 um2, and its
# leaves drove 8 clock pins each (run r21). Smaller branch buffers and leaves
# of 20 sinks within 50 um took the same placement to 347 um2 and 29% less
# clock power at SS; leaves of 30 sinks left 4,800 clock pins over the slew
# bound below (run r22).
clock_tree_synthesis \
  -root_buf BUFx6f_ASAP7_75t_L \
  -tree_buf BUFx8_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
estimate_parasitics -placement
set ::clock_tree_built 1

# buffer outputs of the tree below a root net, down to the unit clock gates
proc tree_taps {root} {
  set taps {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend taps [list $inst $output]
      lappend pending $output
    }
  }
  return $taps
}

# Each SRAM gets a clock buffer of its own beside its pins, so that its
# 25 fF clock pins stay off the tree's nets. The buffer joins the tap whose
# arrival is nearest the target, with 0.2 ps added for each micron of wire.
# The pick is then corrected by the error measured at the SRAM pins, twice.
proc mid_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock slow]} {
    puts "cts: no $clock arrival at $pin: $times"
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc pick_tap {taps target x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival]
    }
  }
  return [lrange $best 1 2]
}

set lead 50.0
set taps [dict create]
set means [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm port root
  if {[dict exists $taps $root]} {
    continue
  }
  dict set means $port [mean_clock_arrival $port slow]
  dict set taps $root {}
  foreach tap [tree_taps $root] {
    lassign $tap inst net
    set arrival [mid_arrival "[$inst getName]/Y" $port]
    if {$arrival ne ""} {
      dict lappend taps $root [list $net $arrival {*}[$inst getLocation]]
    }
  }
}

set macro_pins [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm port root
  dict lappend macro_pins [list [$iterm getInst] $port $root] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_buffers {}
set index 0
dict for {key iterms} $macro_pins {
  lassign $key macro port root
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [pick_tap [dict get $taps $root] [expr {[dict get $means $port] - $lead - 30.0}] $x $y] tap_net tap_arrival
  set buffer [odb::dbInst_create $block $buffer_master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $port $tap_arrival [lindex $iterms 0] $root]
  incr index
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 2} {incr round} {
  set corrected {}
  foreach entry $macro_buffers {
    lassign $entry buffer port tap_arrival iterm root
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set error [expr {[mid_arrival $pin $port] - ([dict get $means $port] - $lead)}]
    lassign [$buffer getLocation] x y
    lassign [pick_tap [dict get $taps $root] [expr {$tap_arrival - $error}] $x $y] tap_net tap_arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap_net
    lappend corrected [list $buffer $port $tap_arrival $iterm $root]
  }
  set macro_buffers $corrected
  estimate_parasitics -placement
}
foreach entry $macro_clock_pins {
  lassign $entry iterm port root
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "cts: %s %.1f ps from the registers' mean" $pin [expr {[mid_arrival $pin $port] - [dict get $means $port]}]]
}

# The gates on the free clocks beside the root gates (the ingress input gate)
# are balanced by the tree against a root gate's whole tree, which put the
# input registers about 50 ps after the registers' mean (port-register skew
# 49.8 ps against 45.5 ps, first routed layout of the root gates). Each such
# gate takes its clock from the point of the buffer chain ahead of it that
# brings its registers nearest the mean.
proc gate_sinks {gate} {
  set pins {}
  set output [expr {[string match ICG* [[$gate getMaster] getName]] ? "GCLK" : "Y"}]
  set pending [list [[$gate findITerm $output] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc sinks_mean {pins clock} {
  set sample [lrange $pins 0 31]
  set total 0.0
  foreach pin $sample {
    set total [expr {$total + [mid_arrival $pin $clock]}]
  }
  return [expr {$total / [llength $sample]}]
}

# Moves a gate's clock input up the buffer chain above it to the point that
# brings its registers nearest the mean, and back where that is no nearer.
proc move_gate_up {gate port mean} {
  set pins [gate_sinks $gate]
  set excess [expr {[sinks_mean $pins $port] - $mean}]
  set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
  set net [[$gate findITerm $input] getNet]

  # the chain of buffer outputs from the port down to the gate
  set chain {}
  set driver_net $net
  while {1} {
    set driver [$driver_net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && $driver_net ne $net} {
      # the root gate's own output, one level above its first buffer
      lappend chain [list $driver_net [mid_arrival "[[$driver getInst] getName]/GCLK" $port]]
      break
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    lappend chain [list $driver_net [mid_arrival "[$buffer getName]/Y" $port]]
    set driver_net [[$buffer findITerm A] getNet]
  }
  if {[llength $chain] < 2} {
    return
  }
  set now [lindex $chain 0 1]
  set best [lindex $chain 0]
  foreach link $chain {
    if {abs([lindex $link 1] - ($now - $excess)) < abs([lindex $best 1] - ($now - $excess))} {
      set best $link
    }
  }
  if {[lindex $best 0] eq $net} {
    return
  }
  set clock_pin [$gate findITerm $input]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  estimate_parasitics -placement
  set after [expr {[sinks_mean $pins $port] - $mean}]
  if {abs($after) >= abs($excess)} {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set after $excess
  }
  puts [format "cts: %s registers %.1f ps from the mean, %.1f ps after moving its clock %.1f ps earlier" \
    [$gate getName] $excess $after [expr {$now - [lindex $best 1]}]]
}

foreach port $clock_ports {
  set mean [mean_clock_arrival $port slow]
  foreach tap [tree_taps [[$block findBTerm $port] getNet]] {
    set net [lindex $tap 1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      # a root gate, whose tree holds the unit gates, stays where the tree put it
      set pins [gate_sinks $inst]
      if {[llength $pins] && ![llength [lsearch -all -glob $pins *_icg/CLK]]} {
        move_gate_up $inst $port $mean
      }
    }
  }
}

# The builder's delay buffers that balance a unit gate, or the registers of a
# net that also feeds gates, against the rest of the tree overshoot with the
# smaller buffers: the shader output registers sat 74 ps and the reset
# controller's 104 ps after the registers' mean at SS, and 100 of the 247 port
# registers missed the port-skew limit of 5% of the period (run r22). Every
# unit gate and register group whose registers are more than 15 ps late moves
# up its chain.
foreach port $clock_ports {
  set mean [mean_clock_arrival $port slow]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] && ![string match clkbuf_regs_* [$inst getName]]} {
      continue
    }
    set pins [gate_sinks $inst]
    if {![llength $pins] || [llength [lsearch -all -glob $pins *_icg/CLK]]} {
      continue
    }
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin [lindex $pins 0]] vertices] 0]
    if {![dict exists [::clock_arrival::at_vertex $vertex rise 1] $port]} {
      continue
    }
    if {[sinks_mean $pins $port] - $mean > 15.0} {
      move_gate_up $inst $port $mean
    }
  }
}

# Clock buffers that drive a slow edge, at their output or at a register's
# clock pin, are upsized one size a round. The clock pins' limit is 60 ps at
# TT after routing. Release 1.3's tree, held to 38 ps at SS on placement
# estimates, read 28.8 ps at TT routed (run r20), and TT slews are about 0.74
# of SS ones on this tree (run r22). A bound of 45 ps at SS still left 6
# record pipeline pins at 61.4 ps at TT after routing (run r24), so it is 40.
set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slew_bound 40.0
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set sink_slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[[$iterm getNet] getFirstOutput] getInst] getName]
    set slew [get_property $pin slew_max]
    if {![dict exists $sink_slews $driver] || $slew > [dict get $sink_slews $driver]} {
      dict set sink_slews $driver $slew
    }
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match {clkbuf_*} [$inst getName]] && ![string match {delaybuf_*} [$inst getName]]} {
      continue
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/Y"] slew_max]
    if {[dict exists $sink_slews [$inst getName]]} {
      set slew [expr {max($slew, [dict get $sink_slews [$inst getName]])}]
    }
    if {$slew > $slew_bound} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr swapped
    }
  }
  estimate_parasitics -placement
  incr upsized $swapped
  if {!$swapped} {
    break
  }
}
puts "cts: $upsized clock buffers upsized for slew"

# A register hung on a trunk net far from its driver keeps the trunk's slow
# edge: u_tile_store.rec_slot_q on a net of eleven leaf buffers read 67 ps at
# TT against the 60 ps limit of clock pins (run r14), although its driver was
# already the largest buffer. Such a register gets a buffer of its own beside
# it; buffer inputs are not register clock pins, and the buffer's edge is
# sharp.
set sink_buffers 0
set sink_master BUFx4f_ASAP7_75t_L
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_bound} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set buffer_name "clock_sink_buffer_$sink_buffers"
  insert_buffer -buffer_cell $sink_master -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name "clock_sink_$sink_buffers"
  [$iterm getNet] setSigType CLOCK
  puts [format "cts: %s at %.1f ps gets %s" $name $slew $buffer_name]
  incr sink_buffers
}
estimate_parasitics -placement
puts "cts: $sink_buffers register clock pins buffered for slew"

# The clock nets' routing rule is the route stage's.

# the tree as built; timing repair follows the stitch, in its own stage
remove_dead_clock_buffers cts
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_design_area

write_db $::env(BUILD_DIR)/cts.odb
