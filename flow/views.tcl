# Timing model of one corner and mode, in a session of its own, since with
# several corners loaded the fast model takes the slow clock-to-output delays.
# The abstract goes with the typical corner of the functional mode.
read_db $::env(LAYOUT).odb
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(BUILD_DIR)/views"}]
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::timing_views 1
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The models are written without the SDC's driving cells, so that the top
# counts its own drivers once. shift.sdc sets them unconditionally, so the
# command is turned off for this session.
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
read_spef $::env(LAYOUT).spef

# The tool writes the model without the derates, with the clock-to-output
# delay of the latest path alone, and with every input check counted from the
# clock's latency inside the block. make handoff folds what that leaves out
# into the arcs after timing the model against the netlist.
file mkdir $view_dir
set level $::env(LEVEL)
set model [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $model $view_dir/$model.lib
if {$corner ne "typical" || $mode ne "func"} {
  exit
}

# abstract
set lef_path $view_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_path.tool

# The tool covers every occupied layer, implants and M9 included, with one
# blockage, which hides the supply pads. The blockages are written again:
# M1 to M7 and M8 over the whole outline, and on M9 the straps between the
# pads, so that the top reaches the pads and routes nothing over the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set blockages {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  lappend blockages "    LAYER $layer ;" "      RECT $outline ;"
}
lappend blockages "    LAYER M9 ;"
foreach net {VDD VSS} {
  set pads {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      # M9 straps run north and south, so a pad cuts a strap into pieces along y
      set pieces [list [list [$box yMin] [$box yMax]]]
      foreach pad $pads {
        lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
        if {$pad_x0 >= [$box xMax] || $pad_x1 <= [$box xMin]} {
          continue
        }
        set cut {}
        foreach piece $pieces {
          lassign $piece y0 y1
          if {$pad_y1 <= $y0 || $pad_y0 >= $y1} {
            lappend cut $piece
            continue
          }
          if {$pad_y0 > $y0} {
            lappend cut [list $y0 $pad_y0]
          }
          if {$pad_y1 < $y1} {
            lappend cut [list $pad_y1 $y1]
          }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        lappend blockages [format "      RECT %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([lindex $piece 0]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([lindex $piece 1]) / $dbu}]]
      }
    }
  }
}

set stream [open $lef_path.tool]
set tool_lines [split [read $stream] "\n"]
close $stream
set lines {}
set inside 0
foreach line $tool_lines {
  if {[string trim $line] eq "OBS"} {
    set inside 1
    lappend lines $line {*}$blockages
  } elseif {$inside && [string trim $line] eq "END"} {
    set inside 0
    lappend lines $line
  } elseif {!$inside} {
    lappend lines $line
  }
}
if {[lsearch -exact $lines "    LAYER M9 ;"] < 0} {
  error "views: no OBS section in the tool's abstract"
}
set stream [open $lef_path w]
puts -nonewline $stream [join $lines "\n"]
close $stream
file delete $lef_path.tool
