# Wire pieces joined on pins after detailed_route, then checked.
# The router cuts a wire at the edge of its routing tile (7 by 7 gcells, shifted
# between passes) and writes both pieces with a truncated end on the edge. A
# later session reads such an end on a pin as a connection of the tile that
# holds it, and stops with DRT-1231 where none of the pin's access points lies
# in that tile. Joining the two pieces leaves the metal unchanged. The stage then
# stops if any wire end or via on a pin is cut off from every access point of
# the pin by a tile edge, at any of the seven tile offsets.
set block [ord::get_db_block]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set tile 7
set dbu [$block getDbUnitsPerMicron]

# access points by master pin, relative to the cell origin
set master_access {}
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if {$mpin ne "NULL"} {
    dict lappend master_access "[[$mpin getMaster] getName]/[[$mpin getMTerm] getName]" \
      [list {*}[$point getPoint] [[$point getLayer] getName]]
  }
}

proc pin_access_shapes {term} {
  set shapes {}
  if {[string match *dbBTerm* $term]} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $shapes
  }
  set inst [$term getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "pin_access: [$inst getName] has orientation $orient"
  }
  foreach mpin [[$term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend shapes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}

proc pin_access_on {shapes layer x y} {
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    if {$name eq $layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc pin_access_points {term shapes} {
  global master_access
  set points {}
  if {[string match *dbBTerm* $term]} {
    foreach bpin [$term getBPins] {
      foreach point [$bpin getAccessPoints] {
        lappend points [list {*}[$point getPoint] [[$point getLayer] getName]]
      }
    }
    return $points
  }
  lassign [[$term getInst] getLocation] x y
  set key "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
  if {[dict exists $master_access $key]} {
    foreach point [dict get $master_access $key] {
      lassign $point dx dy layer
      if {[pin_access_on $shapes $layer [expr {$x + $dx}] [expr {$y + $dy}]]} {
        lappend points [list [expr {$x + $dx}] [expr {$y + $dy}] $layer]
      }
    }
  }
  return $points
}

# tiles that hold a coordinate, for one tile offset; a coordinate on a tile
# edge belongs to both tiles
proc pin_access_tiles {lines value offset} {
  global tile
  set gcell [lsearch -integer -sorted -bisect $lines $value]
  set tiles [list [expr {($gcell - $offset) / $tile}]]
  if {[lindex $lines $gcell] == $value && ($gcell - $offset) % $tile == 0} {
    lappend tiles [expr {($gcell - $offset) / $tile - 1}]
  }
  return $tiles
}

proc pin_access_separated {x y points} {
  global grid_x grid_y tile
  foreach point $points {
    if {[lindex $point 0] == $x && [lindex $point 1] == $y} {
      return 0
    }
  }
  for {set offset 0} {$offset < $tile} {incr offset} {
    foreach column [pin_access_tiles $grid_x $x $offset] {
      foreach row [pin_access_tiles $grid_y $y $offset] {
        set shared 0
        foreach point $points {
          lassign $point px py
          if {$column in [pin_access_tiles $grid_x $px $offset] && $row in [pin_access_tiles $grid_y $py $offset]} {
            set shared 1
            break
          }
        }
        if {!$shared} {
          return 1
        }
      }
    }
  }
  return 0
}

# decode a wire into paths of {layer type rule items}; the opcodes are path 0,
# point 4, point with extension 5, via 6, tech via 7, rect 8, rule 11, end 12
proc pin_access_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set items {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        if {[info exists layer]} {
          lappend paths [list $layer $type $rule $items]
        }
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule ""
        set items {}
      }
      4 {
        lappend items [list point {*}[$decoder getPoint] -1]
      }
      5 {
        lappend items [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend items [list via [$decoder getVia]]
      }
      7 {
        lappend items [list tech_via [$decoder getTechVia]]
      }
      8 {
        set index [$decoder getJunctionId]
        lappend items [list rect {*}[lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]]
      }
      11 {
        set rule [$decoder getRule]
      }
      default {
        error "pin_access: wire of [[$wire getNet] getName] has opcode $opcode"
      }
    }
  }
  if {[info exists layer]} {
    lappend paths [list $layer $type $rule $items]
  }
  return $paths
}

proc pin_access_encode {net paths} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule eq ""} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      switch [lindex $item 0] {
        point {
          lassign $item - x y extension
          if {$extension < 0} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $extension
          }
        }
        via {
          $encoder addVia [lindex $item 1]
        }
        tech_via {
          $encoder addTechVia [lindex $item 1]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
      }
    }
  }
  $encoder end
  if {[pin_access_paths [$net getWire]] ne $paths} {
    error "pin_access: wire of [$net getName] differs after it was written again"
  }
}

# a straight piece of two points: {layer type rule x0 y0 e0 x1 y1 e1}, or empty
proc pin_access_piece {path} {
  lassign $path layer type rule items
  if {[llength $items] != 2 || [lindex $items 0 0] ne "point" || [lindex $items 1 0] ne "point"} {
    return {}
  }
  return [list $layer $type $rule {*}[lrange [lindex $items 0] 1 3] {*}[lrange [lindex $items 1] 1 3]]
}

# join truncated pieces on pins, then check every net
set merge [expr {![info exists ::env(PIN_ACCESS_MERGE)] || $::env(PIN_ACCESS_MERGE)}]
set merged 0
set merged_nets 0
set separated 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set paths [pin_access_paths $wire]

  # wire points that the router reads as pin connections
  set ends {}
  set cuts {}
  foreach path $paths {
    lassign $path layer type rule items
    set last {}
    foreach item $items {
      switch [lindex $item 0] {
        point {
          lassign $item - x y extension
          if {$extension == 0} {
            lappend ends [list [$layer getName] $x $y]
          }
          set last [list $x $y]
        }
        via - tech_via {
          if {$last eq ""} {
            error "pin_access: wire of [$net getName] has a via before any point"
          }
          set via [lindex $item 1]
          foreach name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            lappend cuts [list $name {*}$last]
          }
        }
      }
    }
  }

  set terms {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set near 0
    foreach point [concat $ends $cuts] {
      lassign $point layer x y
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set near 1
        break
      }
    }
    if {$near} {
      set shapes [pin_access_shapes $term]
      lappend terms [list $term $shapes [pin_access_points $term $shapes]]
    }
  }
  if {[llength $terms] == 0} {
    continue
  }

  # two pieces of a straight wire that meet end to end on a pin become one
  # segment over the same metal
  set changed 0
  while {$merge} {
    set found 0
    for {set i 0} {$i < [llength $paths] && !$found} {incr i} {
      set first [pin_access_piece [lindex $paths $i]]
      if {$first eq ""} {
        continue
      }
      lassign $first layer type rule ax ay ae bx by be
      foreach {x y extension far_x far_y far_extension} [list $ax $ay $ae $bx $by $be $bx $by $be $ax $ay $ae] {
        if {$extension != 0 || ($ax == $bx && $ay == $by)} {
          continue
        }
        set on_pin 0
        foreach entry $terms {
          if {[pin_access_on [lindex $entry 1] [$layer getName] $x $y]} {
            set on_pin 1
          }
        }
        if {!$on_pin} {
          continue
        }
        for {set j 0} {$j < [llength $paths]} {incr j} {
          set second [pin_access_piece [lindex $paths $j]]
          if {$j == $i || $second eq "" || [lrange $second 0 2] ne [list $layer $type $rule]} {
            continue
          }
          lassign [lrange $second 3 end] cx cy ce dx dy de
          if {$cx == $x && $cy == $y} {
            lassign [list $dx $dy $de] other_x other_y other_extension
          } elseif {$dx == $x && $dy == $y} {
            lassign [list $cx $cy $ce] other_x other_y other_extension
          } else {
            continue
          }
          set straight [expr {($far_y == $y && $other_y == $y && ($far_x - $x) * ($other_x - $x) < 0)
            || ($far_x == $x && $other_x == $x && ($far_y - $y) * ($other_y - $y) < 0)}]
          if {!$straight} {
            continue
          }
          set joined [list $layer $type $rule [list [list point $far_x $far_y $far_extension] [list point $other_x $other_y $other_extension]]]
          set paths [lreplace $paths $i $i $joined]
          set paths [lreplace $paths $j $j]
          set found 1
          incr merged
          set changed 1
          break
        }
        if {$found} {
          break
        }
      }
    }
    if {!$found} {
      break
    }
  }
  if {$changed} {
    pin_access_encode $net $paths
    puts "pin_access: joined the pieces of [$net getName] on its pins"
    incr merged_nets
    set ends {}
    foreach path $paths {
      lassign $path layer type rule items
      foreach item $items {
        if {[lindex $item 0] eq "point" && [lindex $item 3] == 0} {
          lappend ends [list [$layer getName] [lindex $item 1] [lindex $item 2]]
        }
      }
    }
  }

  foreach point [concat $ends $cuts] {
    lassign $point layer x y
    foreach entry $terms {
      lassign $entry term shapes points
      if {[pin_access_on $shapes $layer $x $y] && [pin_access_separated $x $y $points]} {
        set name [expr {[string match *dbBTerm* $term] ? "PIN/[$term getName]" : "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
        puts "pin_access: wire point ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) on $layer of $name shares a router tile with none of its [llength $points] access points"
        incr separated
      }
    }
  }
}
puts "pin_access: $merged wire splits on pins joined in $merged_nets nets"
if {$separated > 0} {
  error "pin_access: $separated wire points on pins are cut off from their access points"
}
