read_db $::env(BUILD_DIR)/cts.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops of each domain, traced through the clock gates by the timer
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set domain_flops [dict create gpu_clk [scan_flops gpu_clk] fabric_clk [scan_flops fabric_clk]]
set both [dict create]
foreach clock {gpu_clk fabric_clk} {
  foreach flop [dict get $domain_flops $clock] {
    dict incr both $flop
  }
}
dict for {flop count} $both {
  if {$count > 1} {
    error "stitch: [$flop getName] is clocked from both domains"
  }
}

# The chains are stitched after the clock tree, so that consecutive flops
# share a leaf clock net wherever they can: a shift path between two flops of
# one leaf sees almost no skew and needs no hold buffer. The flops of each
# leaf net form a cluster at the cluster's centre. The domain's clusters are
# cut into horizontal stripes of about equal flop count, one a chain, and
# each stripe is walked in rows of about eight microns, westward and eastward
# in turn over an even number of rows, so that a chain starts and ends on the
# east side, where the scan ports are. Inside a cluster the flops follow the
# row's direction.
proc order_chains {flops count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set members [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend members [expr {$net eq "NULL" ? "none" : [$net getName]}] $flop
  }
  set clusters {}
  dict for {net cluster} $members {
    set x 0
    set y 0
    set located {}
    foreach flop $cluster {
      lassign [$flop getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
      lappend located [list $flop $fx $fy]
    }
    set n [llength $cluster]
    lappend clusters [list $located [expr {$x / $n}] [expr {$y / $n}] $n]
  }
  set clusters [lsort -integer -index 1 [lsort -integer -index 2 $clusters]]
  set clusters [lsort -integer -index 2 $clusters]
  set total [llength $flops]
  set chains {}
  set taken 0
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    # clusters up to this chain's share of the flops
    set goal [expr {round(double($total) * ($chain + 1) / $count)}]
    set last $first
    set stripe {}
    while {$last < [llength $clusters] && ($chain == $count - 1 || $taken < $goal)} {
      set cluster [lindex $clusters $last]
      if {$chain < $count - 1 && $taken > 0 && $taken + [lindex $cluster 3] > $goal \
            && $goal - $taken < [lindex $cluster 3] / 2} {
        break
      }
      lappend stripe $cluster
      incr taken [lindex $cluster 3]
      incr last
    }
    set first $last
    set height [expr {double([lindex $stripe end 2] - [lindex $stripe 0 2]) / $dbu}]
    set rows [expr {max(2, 2 * round($height / 16.0))}]
    set per_row [expr {int(ceil(double([llength $stripe]) / $rows))}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set row_clusters [lrange $stripe [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
      set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
      foreach cluster [lsort -integer $direction -index 1 $row_clusters] {
        foreach member [lsort -integer $direction -index 1 [lindex $cluster 0]] {
          lappend order [lindex $member 0]
        }
      }
    }
    lappend chains $order
  }
  return $chains
}

proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on a synchronizer flop, whose output would then
# leave the block through scan_out. Inside a chain the scan multiplexer
# keeps it away from functional logic.
proc move_synchronizer_from_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position > 0 && [string match {*_sync.*} [[lindex $chain $position] getName]]} {
    incr position -1
  }
  if {$position == $last} {
    return $chain
  }
  set flop [lindex $chain $position]
  return [linsert [lreplace $chain $position $position] end $flop]
}

# chains 0 to 5 in gpu_clk, 6 and 7 in fabric_clk, matched to the ports by height
set chain_ports [dict create gpu_clk {0 1 2 3 4 5} fabric_clk {6 7}]
set chain_flops [dict create]
set chain_clock [dict create]
foreach clock {gpu_clk fabric_clk} {
  set indices [dict get $chain_ports $clock]
  set by_height [lsort -integer -index 1 [lmap index $indices {list $index [port_y "scan_in\[$index\]"]}]]
  set stripes [order_chains [dict get $domain_flops $clock] [llength $indices]]
  foreach stripe $stripes entry $by_height {
    set index [lindex $entry 0]
    dict set chain_flops $index [move_synchronizer_from_end $stripe]
    dict set chain_clock $index $clock
  }
}

# stitch: scan_in to the first SI, each QN to the next SI
proc connect_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

foreach index [lsort -integer [dict keys $chain_flops]] {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop [dict get $chain_flops $index] {
    connect_pin [$flop findITerm SI] $previous
    set previous [output_net $flop QN]
  }
}

# SDFH has QN only, so every flop inverts the shifted bit. A chain of odd
# length gets an inverter ahead of scan_out, so that scan_out repeats
# scan_in delayed by the chain length.
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_inverted [dict create]
set freed_nets {}
foreach index [lsort -integer [dict keys $chain_flops]] {
  set last [lindex [dict get $chain_flops $index] end]
  set data [output_net $last QN]
  dict set chain_inverted $index [expr {[llength [dict get $chain_flops $index]] % 2}]
  if {[dict get $chain_inverted $index]} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_invert_$index"]
    $inverter setLocation {*}[$last getLocation]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $data
    set data [odb::dbNet_create $block "scan_out_data_$index"]
    [$inverter findITerm Y] connect $data
  }

  # the port is driven by a tie, directly or through a buffer
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [$driver getInst]
  set driver_input [$driver_inst findITerm A]
  if {[string match BUF* [[$driver_inst getMaster] getName]] && $driver_input ne "NULL"} {
    lappend freed_nets [$driver_input getNet]
    connect_pin $driver_input $data
  } else {
    $driver disconnect
    lappend freed_nets [$driver getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $data
    [$buffer findITerm Y] connect $port_net
  }
}

# ties left without a load
foreach net [lsort -unique $freed_nets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } elseif {![$iterm isSpecial]} {
      incr loads
    }
  }
  if {!$loads} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Buffer tree for scan_en by recursive bisection of its loads: leaves of up
# to 32 enable pins, then groups of 12, and the root beside the port. The
# enable is constant in both modes, so only slew bounds the leaves. Leaves of
# 64 took 293 buffers and 44 um2 against 585 and 65 um2, but the global-route
# repair then hung 378 BUFx16f on their nets, about 120 um2 (run r26).
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect [lrange $sorted $half end] $limit]]
}

set enable_net [$block findNet scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
}
set level 0
set enable_buffers 0
set limit 32
set master [$db findMaster BUFx4_ASAP7_75t_R]
while {1} {
  set groups [bisect $sinks $limit]
  set next {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set x 0
    set y 0
    foreach sink $group {
      connect_pin [lindex $sink 0] $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr enable_buffers
  }
  if {[llength $next] == 1} {
    break
  }
  set sinks $next
  set limit 12
  set master [$db findMaster BUFx8_ASAP7_75t_R]
  incr level
}
set root [[lindex $next 0 0] getInst]
[$root findITerm A] connect $enable_net
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
$root setLocation [expr {[$core xMax] - [[$root getMaster] getWidth]}] [$port_box yMin]
puts "stitch: scan_en drives [expr {$level + 1}] levels of $enable_buffers buffers"

# port buffers; scan_mode is held by case analysis, which buffer_ports skips
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set mode_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_mode -buffer_name scan_mode_buffer \
  -location [list [expr {double([$core xMax]) / $dbu - 1.0}] [expr {double([$mode_box yMin]) / $dbu}]]

# One tie cell drove the port buffers of all constant outputs, and its net
# along the south edge broke the slew limit (0.38 ns against 0.32, r13). Each
# such buffer gets a tie of its own beside it.
set shared_ties {}
set own_ties 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set shared [$input getNet]
    set tie NULL
    foreach driver [$shared getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie $driver
      }
    }
    if {$tie eq "NULL" || [llength [$shared getITerms]] <= 2} {
      continue
    }
    lappend shared_ties $shared
    # numbered names, since bus brackets in a new name do not survive SPEF
    set own [odb::dbInst_create $block [[$tie getInst] getMaster] "port_tie_$own_ties"]
    set net [odb::dbNet_create $block "port_tie_net_$own_ties"]
    $own setLocation {*}[$buffer getLocation]
    $own setPlacementStatus PLACED
    $input disconnect
    $input connect $net
    [$own findITerm [[$tie getMTerm] getName]] connect $net
    incr own_ties
  }
}
foreach net [lsort -unique $shared_ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts "stitch: $own_ties constant outputs have a tie cell of their own"

# legal rows and supplies
detailed_placement
global_connect
check_placement -verbose

# hand-off description
set description [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $index]
  puts $description [format "chain %d clock %s length %d scan_in scan_in\[%d\] scan_out scan_out\[%d\] output_inverter %s" \
    $index [dict get $chain_clock $index] [llength $flops] $index $index \
    [expr {[dict get $chain_inverted $index] ? "yes" : "no"}]]
  puts $description "position inverted flop"
  set position 0
  foreach flop $flops {
    puts $description "$position [expr {$position % 2}] [$flop getName]"
    incr position
  }
  puts $description ""
  puts [format "stitch: chain %d in %s, %d flops, output inverter %s" $index [dict get $chain_clock $index] \
    [llength $flops] [expr {[dict get $chain_inverted $index] ? "yes" : "no"}]]
}
close $description

write_db $::env(BUILD_DIR)/stitch.odb
