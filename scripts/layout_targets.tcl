read_db $::env(LAYOUT_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failed 0

proc verdict {ok} {
  if {$ok} {
    return ok
  }
  set ::failed 1
  return FAIL
}

# threshold flavour of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]
      || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    puts "layout_targets: FAIL [$inst getName] is not placed"
    exit 1
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "layout_targets: FAIL no standard cells in $::env(LAYOUT_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "layout_targets: slvt_share %.2f%% (%d of %d standard cells, limit 25%%) %s" \
  $share $slvt $cells [verdict [expr {$share <= 25.0}]]]

# Skew and insertion delay need a built tree, and on a routed layout its
# extracted parasitics.
foreach clock {gpu_clk fabric_clk} {
  foreach iterm [[$block findNet $clock] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      puts "layout_targets: FAIL $clock drives [[$iterm getInst] getName] directly, so $::env(LAYOUT_DB) has no clock tree to measure"
      exit 1
    }
  }
}
set routed [expr {[[$block findNet gpu_clk] getWire] ne "NULL"}]
if {$routed} {
  if {$::env(LAYOUT_SPEF) eq "" || ![file readable $::env(LAYOUT_SPEF)]} {
    puts "layout_targets: FAIL $::env(LAYOUT_DB) is routed and its SPEF ('$::env(LAYOUT_SPEF)') cannot be read"
    exit 1
  }
  read_spef -corner slow $::env(LAYOUT_SPEF)
  read_spef -corner fast $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# The SDC is read after the parasitics, so that its reference pins are the
# registers nearest the mean on the layout's own wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Port registers: a data input reaches the register's data pin, or its output
# reaches an output port. Clock gates and macros are no port registers. The
# clocks, resets, scan enable and scan mode reach every register or a
# synchronizer and make no port path.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {gpu_clk fabric_clk gpu_rst_n fabric_rst_n scan_en scan_mode}} {
    lappend inputs $port
  }
}
set registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set registers [$pin instance] 1
  }
}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
  dict set registers $cell 1
}
set clock_pins {}
foreach cell [dict keys $registers] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend clock_pins [$cell find_pin CLK]
}

# Each register's arrival is midway between its early and late clock
# arrival, and the mean is that of every register on the clock.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin $clock_pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      dict set arrivals $clock $corner [get_full_name $pin] [sta::time_sta_ui $seconds]
    }
  }
}
foreach clock {gpu_clk fabric_clk} {
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  foreach corner {slow fast} {
    if {![dict exists $arrivals $clock $corner]} {
      puts "layout_targets: FAIL $clock at $corner reaches no port register"
      set failed 1
      continue
    }
    set mean [mean_clock_arrival $clock $corner]
    set pins [dict get $arrivals $clock $corner]
    set worst ""
    set skew -1.0
    set over 0
    dict for {pin arrival} $pins {
      set offset [expr {abs($arrival - $mean)}]
      if {$offset > $skew} {
        set skew $offset
        set worst $pin
      }
      if {$offset > $limit} {
        incr over
      }
    }
    set times [dict values $pins]
    puts [format "layout_targets: %s %s port-register skew %.1f ps (limit %.2f ps) at %s, %.1f ps against the mean %.1f ps; insertion %.1f to %.1f ps over %d port registers, %d over %s" \
      $clock $corner $skew $limit $worst [dict get $pins $worst] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $pins] $over \
      [verdict [expr {$skew <= $limit}]]]
  }
}
exit $failed
