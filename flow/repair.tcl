# Timing repair after the clock tree and the scan stitch, at the slow and
# fast corners together.
read_db $::env(BUILD_DIR)/stitch.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/slack.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Port budgets count from the built tree, and the SDC picks the register
# nearest the mean clock arrival when it is read. It is read after the
# placement estimate, because with no wire load that register was 12.9 ps late
# on the routed mean at FF and input hold was repaired against it (run r18).
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)

# The scan enable is left free here so that the shift paths into SI are
# repaired with the functional ones. Its own paths are not timed, since each
# sign-off mode holds it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Port registers lie within 5% of the period of the registers' mean clock
# arrival at every corner (sign-off's clocks check: 45.5 ps at gpu_clk). In
# run r14, 6 of 246 were over at SS: a scan chain's last flop, which drives
# scan_out, early on a gated leaf (61 ps), and the ingress input registers on
# the free clock late (60 ps). The scan enable is free here, so the first
# and last flop of each chain count too: sign-off times scan_in and scan_out
# in the functional mode. Each port register more than 45% of that
# limit off the mean at SS on placement estimates is moved before the
# repairs, in up to three steps. A step is kept only where it brings the
# register nearer the mean and its clock pin stays under 40 ps of slew (the
# tree stage's bound). The scan enable, the scan mode and the resets reach
# every register or a synchronizer and make no port path.
proc clock_pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc port_register_pins {} {
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {gpu_clk fabric_clk gpu_rst_n fabric_rst_n scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    lappend outputs $port
  }
  set cells [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set cells [$pin instance] 1
    }
  }
  foreach cell [get_fanin -to $outputs -flat -only_cells] {
    dict set cells $cell 1
  }
  set clock_pins {}
  foreach cell [dict keys $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend clock_pins [get_full_name [$cell find_pin CLK]]
  }
  return $clock_pins
}

# A step gives a late register a clock buffer of its own beside it, fed one
# level higher in the tree than its present driver, or moves the input of
# its own buffer (from here or from the tree stage's slew pass) one level
# higher again. An early register gets a buffer of its
# own on its present net. Returns the undo command, or "" where the tree has
# no level higher.
proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc move_clock_pin {iterm late index} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$late && $driver ne "NULL" && [regexp {^clock_(port_trim|sink_buffer)_} [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set from [$input getNet]
    set upper [upper_net $from]
    if {$upper eq ""} {
      return ""
    }
    $input disconnect
    $input connect $upper
    return [list apply {{input net} {$input disconnect; $input connect $net}} $input $from]
  }
  set feed $net
  if {$late} {
    set feed [upper_net $net]
    if {$feed eq ""} {
      return ""
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "clock_port_trim_$index"]
  set trim_net [odb::dbNet_create $block "clock_port_trim_net_$index"]
  $trim_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $trim_net
  $iterm disconnect
  $iterm connect $trim_net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list apply {{iterm net buffer trim_net} {
    $iterm disconnect; $iterm connect $net; odb::dbInst_destroy $buffer; odb::dbNet_destroy $trim_net
  }} $iterm $net $buffer $trim_net]
}

# all registers of a round take their step together, with one estimate
estimate_parasitics -placement
set port_pins [port_register_pins]
set means [dict create]
set bounds [dict create]
foreach clock {gpu_clk fabric_clk} {
  dict set means $clock [mean_clock_arrival $clock slow]
  dict set bounds $clock [expr {0.45 * 0.05 * [get_property [get_clocks $clock] period]}]
}

# A unit gate whose port registers stay late after the tree stage moved it to
# the top of its chain takes the faster cells: its gate becomes ICGx4 and the
# buffers below it BUFx12f, both LVT. The shader output registers on
# u_replay.out_clk were 53 ps late at SS after the move, and one register
# buffer each on the upper net slowed that net instead (run r22).
set fast_gates [dict create]
foreach pin $port_pins {
  foreach clock {gpu_clk fabric_clk} {
    set arrival [clock_pin_arrival $pin $clock]
    if {$arrival eq "" || $arrival - [dict get $means $clock] <= [dict get $bounds $clock]} {
      continue
    }
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        dict set fast_gates $driver 1
        break
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
set faster 0
foreach gate [dict keys $fast_gates] {
  if {[regexp {root_gate} [$gate getName]]} {
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        lappend pending [[$inst findITerm Y] getNet]
        incr faster
      }
    }
  }
  puts "repair: [$gate getName] and its buffers take faster cells"
}
estimate_parasitics -placement

# Those registers were still 62 ps late with the faster cells (run r24). Their
# gate therefore takes its clock from the root gate's output, one buffer above
# the tree's first level, through a chain of BUFx4f where that brings its
# registers nearer the mean. Fed from the root gate's input, as in run r24,
# they lost the root gate's enable and failed the equivalence checks.
proc gate_offset {gate clock} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  # the gate's port registers where it has any, since its tree is not balanced
  set known [lmap pin $::port_pins {string map {\\ {}} $pin}]
  set ports [lmap pin $pins {expr {[string map {\\ {}} $pin] in $known ? $pin : [continue]}}]
  if {[llength $ports]} {
    set pins $ports
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_pin_arrival $pin $clock]}]
  }
  return [expr {$total / [llength $pins] - [mean_clock_arrival $clock slow]}]
}
set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set chain_index 0
foreach gate [dict keys $fast_gates] {
  if {[regexp {root_gate} [$gate getName]]} {
    continue
  }
  set root ""
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set root $driver
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$root eq ""} {
    continue
  }
  set clock gpu_clk
  set before [gate_offset $gate $clock]
  set original [[$gate findITerm CLK] getNet]
  # the chain stands beside the root gate, so that the root's output carries
  # one short wire more, and its last net runs to the gate
  set feed [[$root findITerm GCLK] getNet]
  lassign [$root getLocation] x y
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $feed
  estimate_parasitics -placement
  set offset [gate_offset $gate $clock]
  set length 0
  while {$offset < -5.0 && $length < 24} {
    set buffer [odb::dbInst_create $block $chain_master "clock_gate_chain_$chain_index"]
    set chain_net [odb::dbNet_create $block "clock_gate_chain_net_$chain_index"]
    $chain_net setSigType CLOCK
    incr chain_index
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $chain_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect $chain_net
    estimate_parasitics -placement
    incr length
    set last $offset
    set offset [gate_offset $gate $clock]
    if {$offset > 5.0 && abs($offset) > abs($last)} {
      set input [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $chain_net
      estimate_parasitics -placement
      incr length -1
      set offset $last
      break
    }
  }
  puts [format "repair: %s %.1f ps from the mean, %.1f ps beside %s through %d buffers" \
    [$gate getName] $before $offset [$root getName] $length]
}
foreach clock {gpu_clk fabric_clk} {
  dict set means $clock [mean_clock_arrival $clock slow]
}
estimate_parasitics -placement
puts "repair: [dict size $fast_gates] gates of late port registers, $faster buffers below them upsized"
set first [dict create]
set offsets [dict create]
foreach pin $port_pins {
  foreach clock {gpu_clk fabric_clk} {
    set arrival [clock_pin_arrival $pin $clock]
    if {$arrival ne ""} {
      dict set offsets $pin [list $clock [expr {$arrival - [dict get $means $clock]}]]
      dict set first $pin [lindex [dict get $offsets $pin] 1]
    }
  }
}
foreach clock {gpu_clk fabric_clk} {
  set count [llength [lsearch -all -index 0 [dict values $offsets] $clock]]
  puts [format "repair: %s, %d port registers, moved beyond %.1f ps" $clock $count [dict get $bounds $clock]]
}
set trim_index 0
set active [dict keys $offsets]
for {set round 0} {$round < 3} {incr round} {
  set undos [dict create]
  foreach pin $active {
    lassign [dict get $offsets $pin] clock offset
    if {abs($offset) <= [dict get $bounds $clock]} {
      continue
    }
    set undo [move_clock_pin [sta::sta_to_db_pin [sta::find_pin $pin]] [expr {$offset > 0}] $trim_index]
    incr trim_index
    if {$undo ne ""} {
      dict set undos $pin $undo
    }
  }
  if {![dict size $undos]} {
    break
  }
  estimate_parasitics -placement
  set undone 0
  set active {}
  dict for {pin undo} $undos {
    lassign [dict get $offsets $pin] clock offset
    set arrival [clock_pin_arrival $pin $clock]
    set slew [get_property [sta::find_pin $pin] slew_max]
    if {$arrival eq "" || abs($arrival - [dict get $means $clock]) >= abs($offset) || $slew > 40.0} {
      {*}$undo
      incr undone
    } else {
      dict set offsets $pin [list $clock [expr {$arrival - [dict get $means $clock]}]]
      lappend active $pin
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  puts "repair: round $round, [dict size $undos] port registers stepped, $undone of them undone"
}
set trimmed 0
dict for {pin entry} $offsets {
  lassign $entry clock offset
  if {$offset != [dict get $first $pin]} {
    puts [format "repair: %s moved from %.1f to %.1f ps off the mean" $pin [dict get $first $pin] $offset]
    incr trimmed
  } elseif {abs($offset) > [dict get $bounds $clock]} {
    puts [format "repair: %s %.1f ps off the mean, not moved" $pin $offset]
  }
}
puts "repair: $trimmed port registers moved on the tree"
remove_dead_clock_buffers repair

estimate_parasitics -placement
report_slack repair_before

# Setup first, then hold. The margin covers the difference between the
# placement estimate and the extracted figures; a wider one repaired
# thousands of shift paths that were met (r10).
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# Flops with setup to spare take the RVT flavour before hold repair. At SS
# the RVT SDFHx1 is 23 ps slower from clock to output and needs 12 ps more
# setup, and at FF its 8 ps later output covers much of the hold that buffers
# would buy. A trial on the stitched database of run r22 that swapped 15,353
# flops took this stage's hold buffers from 1,789 to 1,144. A flop is swapped
# where every path into and out of it
# keeps the setup margin with both of its ends swapped. The slacks are read
# before any swap, since each swap would make the next reading a new update.
set slower [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set room [expr {$::env(SETUP_MARGIN) + 35.0}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    continue
  }
  set data [sta::find_pin "[$inst getName]/D"]
  set output [sta::find_pin "[$inst getName]/QN"]
  if {$data eq "NULL" || $output eq "NULL"} {
    error "repair: no timing pins on [$inst getName]"
  }
  if {[get_property $data slack_max] > $room && [get_property $output slack_max] > $room} {
    lappend flops $inst
  }
}
foreach inst $flops {
  $inst swapMaster $slower
}
set flops_swapped [llength $flops]
estimate_parasitics -placement
puts "repair: $flops_swapped flops to RVT"
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
set before [llength [$block getInsts]]
# Hold is repaired to 0 here and with the flow's margin on the global routes,
# because the margin bought on placement estimates left 694 register paths of
# release 1.3 more than 6 ps long after routing (r21).
# HB4xp67 gives twice the hold delay of BUFx2 per unit of area at FF and three
# times per unit of energy, so the hold repair alone may use it. The repair
# stops once it backs a buffer out, and a second pass with BUFx2 finishes (r22).
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 0
puts "repair: [expr {[llength [$block getInsts]] - $before}] hold buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack repair
report_clock_skew
report_design_area
report_cell_usage

write_db $::env(BUILD_DIR)/repair.odb
