# The hand-off abstract against the final layout: every pin's shapes, the
# edge and layer of each signal pin, the supply pins under the bumps and the
# blockages.
read_db $::env(LAYOUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set problems {}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# abstract
set level $::env(LEVEL)
read_lef -library $::env(HANDOFF)/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "handoff_abstract: the abstract has no macro $level"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "size [um [$master getWidth]] x [um [$master getHeight]] against the die's [um [$die dx]] x [um [$die dy]]"
}

proc shapes {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

# each signal pin: the layout's shapes, one edge and a routing layer that the
# plan gives it
set edges {
  rast_ west gpu_clk west gpu_rst_n west
  shd_ east sts_ east scan_ east
  axi_ south fabric_clk south fabric_rst_n south
}
set checked 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "$name is not in the abstract"
    continue
  }
  set layout_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend layout_boxes {*}[$bpin getBoxes]
  }
  set abstract_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend abstract_boxes {*}[$mpin getGeometry]
  }
  if {[shapes $layout_boxes] ne [shapes $abstract_boxes]} {
    lappend problems "$name: abstract [shapes $abstract_boxes], layout [shapes $layout_boxes]"
  }
  incr checked
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {prefix side} $edges {
    if {[string match $prefix* $name]} {
      set edge $side
    }
  }
  foreach box $abstract_boxes {
    set layer [[$box getTechLayer] getName]
    dict incr pin_layers $layer
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      lappend problems "$name is on $layer"
    }
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : \
      [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$side ne $edge} {
      lappend problems "$name is on the $side edge, planned $edge"
    }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend problems "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
}

# supply pins: on M9, each under a bump of its own net, and every bump served
# half of the 25 um landing pad under each bump (specification, Power grid)
set pad_half 12.5
set bumps {}
set stream [open $::env(BUMPS)]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 3} {
    lappend bumps $line
  }
}
close $stream
set served {}
set supply_shapes 0
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    lappend problems "no $net pin in the abstract"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr supply_shapes
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set under ""
      foreach bump $bumps {
        lassign $bump bump_net bump_x bump_y
        if {$bump_net eq $net && abs($x - $bump_x) <= $pad_half && abs($y - $bump_y) <= $pad_half} {
          set under $bump
        }
      }
      if {[[$box getTechLayer] getName] ne "M9" || $under eq ""} {
        lappend problems "$net pin on [[$box getTechLayer] getName] at $x $y is under no $net bump"
      } else {
        dict set served $under 1
      }
    }
  }
}
foreach bump $bumps {
  if {![dict exists $served $bump]} {
    lappend problems "bump $bump has no supply pin"
  }
}

# blockages: M1 to M8 over the whole outline, the M9 straps clear of the pads
set covered {}
set blockage_count 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  incr blockage_count
  if {$layer in {M1 M2 M3 M4 M5 M6 M7 M8}} {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      dict set covered $layer 1
    }
  } elseif {$layer eq "M9"} {
    foreach net {VDD VSS} {
      foreach mpin [[$master findMTerm $net] getMPins] {
        foreach pad [$mpin getGeometry] {
          if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
            lappend problems "M9 blockage over the $net pad at [um [$pad xMin]] [um [$pad yMin]]"
          }
        }
      }
    }
  } else {
    lappend problems "blockage on $layer"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $covered $layer]} {
    lappend problems "$layer is not blocked over the whole outline"
  }
}
puts "handoff_abstract: abstract $checked pins against the layout, signal pins on [lsort [dict keys $pin_layers]], $supply_shapes supply shapes under [llength $bumps] bumps, $blockage_count blockages"
set pin_file [open $::env(CHECK_DIR)/lef_problems.txt w]
puts $pin_file [join $problems "\n"]
close $pin_file
foreach problem [lrange $problems 0 19] {
  puts "handoff_abstract: FAIL $problem"
}

if {[llength $problems]} {
  puts "handoff_abstract: FAIL [llength $problems] differences between the abstract and the layout"
  exit 1
}
