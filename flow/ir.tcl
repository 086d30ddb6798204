proc refuse {message} {
  puts "ir: FAIL $message"
  exit 1
}

# The routed layout takes the workload's activity. A placed trial, before
# the straps are fixed, takes the standard-cell power density that the base
# block's routed layout drew at full load (IR_CELL_DENSITY, mW per um2 of
# cell area), since it has no extraction or activity yet.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "final"}]
if {$stage eq "final"} {
  set inputs [list $::env(BUILD_DIR)/final.odb $::env(BUILD_DIR)/final.spef $::env(IR_ACTIVITY)]
} else {
  set inputs [list $::env(BUILD_DIR)/$stage.odb]
}
foreach file [list {*}$inputs $::env(IR_BUMPS) {*}$::env(IR_LIBS)] {
  if {![file readable $file]} {
    refuse "no $file (the routed layout and its SPEF, the workload's activity from make power-runs, the bump array, and the typical views with the SRAM views from make macro-views)"
  }
}
read_db $::env(BUILD_DIR)/$stage.odb

# The SRAMs are read from their views without power groups. With the kit's
# views (1.345 pJ on every clock edge) the drop was that of sign-off with
# them, 3.11% on VDD, although the solver's total showed only the power set
# for the macros below (run r18).
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, and the grid analysis stops on
# a layer without one. They take M7's 0.4 ohm per square at their 40 nm
# width, the value that sign-off uses.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

if {$stage eq "final"} {
  read_spef $::env(BUILD_DIR)/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# cell power at full load: the testbench's sustained workload on the final netlist
if {$stage eq "final"} {
  namespace eval ::so {}
  source $::env(IR_ACTIVITY)
  set pins 0
  set active 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
      incr active
    }
  }
  if {$active < 0.95 * $pins} {
    refuse "$::env(IR_ACTIVITY) gives the activity of $active of $pins pins; it belongs to another netlist"
  }
} else {
  set density [expr {$::env(IR_CELL_DENSITY) * 1e-3}]
  set estimated 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * $area}]
    set estimated [expr {$estimated + $density * $area}]
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros at the specification's full-load power
set macro_power [list fakeregfile_128x64 0.0025 fakeregfile_64x64 0.0025 $::env(ID_MACRO) 0.0018]
set macro_total 0.0
set macro_liberty 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
    set liberty [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
    set macro_liberty [expr {$macro_liberty + [lindex $liberty 3]}]
  }
}
if {$macro_total == 0.0} {
  refuse "no SRAM macro found in the layout"
}
if {$stage eq "final"} {
  set power [sta::design_power [sta::cmd_scene]]
  set cell_power [expr {[lindex $power 3] - $macro_liberty}]
  puts [format "ir: standard cells %.2f mW from %d of %d pins' workload activity" [expr {$cell_power * 1e3}] $active $pins]
} else {
  set cell_power $estimated
  puts [format "ir: standard cells %.2f mW estimated on %.1f um2 of cells at %s mW per um2" \
    [expr {$cell_power * 1e3}] $cell_area $::env(IR_CELL_DENSITY)]
}
set full_load [expr {$cell_power + $macro_total}]
puts [format "ir: full load %.2f mW: standard cells %.2f mW, macros %.2f mW" \
  [expr {$full_load * 1e3}] [expr {$cell_power * 1e3}] [expr {$macro_total * 1e3}]]

# Each supply pin is a strap length on M9 under a bump pad of its own rail,
# and every bump of the array over the block lands on at least one of them.
set pad 25.0
set bumps {}
set bump_file [open $::env(IR_BUMPS)]
while {[gets $bump_file line] >= 0} {
  if {[llength $line] != 3 || [lindex $line 0] ni {VDD VSS}
      || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    refuse "$::env(IR_BUMPS): '$line' is not a bump (net, x and y in um)"
  }
  lappend bumps [list {*}$line 0]
}
close $bump_file
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    refuse "$net has no supply pins"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      set under -1
      for {set index 0} {$index < [llength $bumps]} {incr index} {
        lassign [lindex $bumps $index] bump_net bump_x bump_y
        if {$bump_net eq $net && abs($x - $bump_x) <= $pad / 2 && $low >= $bump_y - $pad / 2 - 0.001
            && $high <= $bump_y + $pad / 2 + 0.001} {
          set under $index
        }
      }
      if {$under < 0} {
        refuse [format "the %s pin at x %.2f um, y %.2f to %.2f um lies under no %s bump of %s" $net $x $low $high $net $::env(IR_BUMPS)]
      }
      lset bumps $under 3 1
    }
  }
}
foreach bump $bumps {
  if {![lindex $bump 3]} {
    refuse "no supply pin under the [lindex $bump 0] bump at [lindex $bump 1] [lindex $bump 2]"
  }
}

# Each net is fed over its block pins, the strap lengths under its bump pads,
# as sign-off feeds it. Single points collapse onto the one or two via nodes
# nearest to them and leave the rest of the pad unused.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Static drop is linear in current, so the specification's 3% at 1.25 times
# full load is 2.4% at full load.
set limit 2.4
set report [open $::env(BUILD_DIR)/ir_$stage.rpt w]
set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(BUILD_DIR)/ir_${stage}_$net.csv
  set worst -1.0
  set nodes 0
  set csv [open $::env(BUILD_DIR)/ir_${stage}_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ","] end]
    if {![string is double -strict $voltage]} {
      refuse "ir_${stage}_$net.csv: '$line' has no voltage"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $csv
  if {$nodes == 0 || $worst <= 0.0} {
    refuse "$net: the solver gave no drop over $nodes nodes"
  }
  set percent [expr {100 * $worst / $supply}]
  set verdict [expr {$percent <= $limit ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    set failed 1
  }
  set line [format "ir: %s worst static drop %.2f mV, %.2f%% of %.2f V at %.2f mW (limit %.1f%%); %.2f%% at 1.25 times full load (limit 3%%) %s" \
    $net [expr {$worst * 1e3}] $percent $supply [expr {$full_load * 1e3}] $limit [expr {1.25 * $percent}] $verdict]
  puts $line
  puts $report $line
}
close $report
exit $failed
