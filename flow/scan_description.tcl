# Scan chains of the final layout, traced from the connectivity rather than
# taken from the stitch stage, since repair adds buffers on the shift paths
# after it.
read_db $::env(LAYOUT).odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a net through buffers and inverters. Gives the flop or
# port that drives it and the number of inversions on the way.
proc trace_back {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_description: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      return [list flop $inst $inversions]
    }
    if {[string match INV* $cell]} {
      incr inversions
    } elseif {![string match BUF* $cell] && ![string match HB* $cell]} {
      error "scan_description: [$net getName] is driven by $cell ([$inst getName]), not by a scan path"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the clock port behind a flop, through the tree's buffers and gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set inst [[driver_of $net] getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# predecessor of every scan flop
set next_of [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_description: the scan input of [$inst getName] is unconnected"
  }
  lassign [trace_back $net] kind from inversions
  set key [expr {$kind eq "port" ? $from : [$from getName]}]
  if {[dict exists $next_of $key]} {
    error "scan_description: $key feeds two scan inputs"
  }
  dict set next_of $key [list $inst $inversions]
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set description [open $::env(SCAN_DESCRIPTION) w]
set chained 0
foreach scan_out $ports {
  set index [string range $scan_out 9 end-1]
  set scan_in "scan_in\[$index\]"
  lassign [trace_back [[$block findBTerm $scan_out] getNet]] kind last out_inversions
  if {$kind ne "flop"} {
    error "scan_description: $scan_out is not driven by a scan flop"
  }

  # walk from scan_in; inverted is 1 where a flop holds the complement of the bit shifted in
  set flops {}
  set key $scan_in
  set inverted 0
  while {[dict exists $next_of $key]} {
    lassign [dict get $next_of $key] flop inversions
    dict unset next_of $key
    set inverted [expr {(([llength $flops] ? !$inverted : 0) + $inversions) % 2}]
    lappend flops [list $flop $inverted]
    set key [$flop getName]
  }
  if {![llength $flops] || [lindex $flops end 0] ne $last} {
    error "scan_description: the chain from $scan_in does not end at the flop that drives $scan_out"
  }
  set clocks [lsort -unique [lmap entry $flops {clock_port [lindex $entry 0]}]]
  if {[llength $clocks] != 1} {
    error "scan_description: chain $index is clocked by $clocks"
  }
  set out_inverted [expr {(!$inverted + $out_inversions) % 2}]
  puts $description [format "chain %s clock %s length %d scan_in %s scan_out %s scan_out_inverted %s" \
    $index $clocks [llength $flops] $scan_in $scan_out [expr {$out_inverted ? "yes" : "no"}]]
  puts $description "position inverted cell instance"
  set position 0
  foreach entry $flops {
    lassign $entry flop flop_inverted
    puts $description "$position $flop_inverted [[$flop getMaster] getName] [sta_name $flop]"
    incr position
  }
  puts $description ""
  incr chained [llength $flops]
  puts [format "scan_description: chain %s in %s, %d flops, scan_out %s" $index $clocks [llength $flops] \
    [expr {$out_inverted ? "inverted" : "not inverted"}]]
}
close $description

if {[dict size $next_of]} {
  error "scan_description: [dict size $next_of] scan inputs are fed from outside every chain, first [lindex [dict keys $next_of] 0]"
}
if {$chained != $flop_count} {
  error "scan_description: $chained of $flop_count scan flops are on a chain"
}
puts "scan_description: $chained scan flops on [llength $ports] chains"
