read_db $::env(BUILD_DIR)/synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A level's outline is sized at its RTL freeze, 3:2 at 52% of the frozen
# netlist's cells and macros (specification, Floorplan), and then given in
# rows and sites. Before the freeze it follows the netlist at that share.
set row_height 0.27
set site_width 0.054
set margin 1.08
if {$::env(CORE_ROWS) ne ""} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set rows [expr {round(sqrt($core_area / 1.5) / $row_height)}]
  set sites [expr {round(1.5 * $rows * $row_height / $site_width)}]
  puts "floorplan: sized from the netlist at $::env(CORE_UTILIZATION)%: $rows rows of $sites sites"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2 after scan swap, macros %.1f um2, core %.2f x %.2f um, %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by unit, master and index
proc find_macros {unit master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${unit}.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set depth_macros [find_macros u_tile_store fakeregfile_128x64]
set tag_macros [find_macros u_tile_store fakeregfile_64x64]
set id_macros [find_macros u_id_store $::env(ID_MACRO)]
if {[llength $depth_macros] != 6 || [llength $tag_macros] != 6 || [llength $id_macros] != 2} {
  error "floorplan: expected 6 depth, 6 tag and 2 ID macros, found $depth_macros $tag_macros $id_macros"
}

# tag macros come out slot-major, band order is tag index first
set tag_by_index {}
foreach k {0 1 2} {
  lappend tag_by_index [lindex $tag_macros $k] [lindex $tag_macros [expr {$k + 3}]]
}

# north band: lane groups [D0 D1 T0.0 T0.1] [D2 D3 T1.0 T1.1] [D4 D5 T2.0 T2.1]
set band_order {}
foreach k {0 1 2} {
  lappend band_order [lindex $depth_macros [expr {2 * $k}]] [lindex $depth_macros [expr {2 * $k + 1}]]
  lappend band_order [lindex $tag_by_index [expr {2 * $k}]] [lindex $tag_by_index [expr {2 * $k + 1}]]
}

# Pins sit on each macro's west edge, so the west macro of every pair is
# mirrored and the pair shares one pin channel. Pairs abut back to back.
# place_macro snaps the pins onto M4 tracks, so the band starts one track
# lower to stay inside the core.
set channel 8.0
set m4_pitch 0.048
set band_length 0.0
foreach name $band_order {
  set band_length [expr {$band_length + [macro_width $name]}]
}
set band_length [expr {$band_length + 6 * $channel}]
set x [expr {$core_ux - $band_length}]
set band_channels {}
foreach {west east} $band_order {
  place_macro -macro_name $west -orientation MY \
    -location [list $x [expr {$core_uy - [macro_height $west] - $m4_pitch}]]
  set x [expr {$x + [macro_width $west]}]
  lappend band_channels [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  place_macro -macro_name $east -orientation R0 \
    -location [list $x [expr {$core_uy - [macro_height $east] - $m4_pitch}]]
  set x [expr {$x + [macro_width $east]}]
}
set band_bottom [expr {$core_uy - [macro_height [lindex $depth_macros 0]] - $m4_pitch}]

# south-west: ID macros mirrored with pins to the east, slot 0 on the edge
set x $core_lx
set id_channels {}
foreach name $id_macros {
  place_macro -macro_name $name -orientation MY -location [list $x $core_ly]
  set x [expr {$x + [macro_width $name]}]
  lappend id_channels [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
}
set id_east [lindex $id_channels end 0]
set id_top [expr {$core_ly + [macro_height [lindex $id_macros 0]]}]

# keep-outs
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

proc soft_blockage {lx ly ux uy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

# The global placer keeps logic out of the pin channels and their mouths,
# which the macro nets need for routing. Repair buffers may still go there.
set mouth 6.0
foreach channel_span $band_channels {
  lassign $channel_span lx ux
  soft_blockage $lx [expr {$band_bottom - $mouth}] $ux $core_uy
}
lassign [lindex $id_channels 0] lx ux
soft_blockage $lx $core_ly $ux [expr {$id_top + $mouth}]

# pins by interface
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set west_pins [ports_matching {rast_* gpu_clk gpu_rst_n}]
set east_pins [ports_matching {shd_* sts_* scan_*}]
set west_low [expr {$id_top + $halo}]
set east_high [expr {$band_bottom - $halo}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $west_low $core_uy]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $core_ly $east_high]

# AXI4 channels west to east, each span in proportion to its pins
set axi_channels [list \
  [ports_matching {axi_aw*}] \
  [ports_matching {axi_w*}] \
  [concat [ports_matching {axi_b*}] [ports_matching {fabric_clk fabric_rst_n}]] \
  [ports_matching {axi_ar*}] \
  [ports_matching {axi_r*}]]
set axi_count 0
foreach pins $axi_channels {
  incr axi_count [llength $pins]
}
set x [expr {$id_east + $halo}]
set pitch [expr {($core_ux - $x) / $axi_count}]
foreach pins $axi_channels {
  set span_end [expr {$x + $pitch * [llength $pins]}]
  set_io_pin_constraint -pin_names $pins -region [format "bottom:%.2f-%.2f" $x $span_end]
  set x $span_end
}

place_pins -hor_layers M4 -ver_layers M5


write_db $::env(BUILD_DIR)/floorplan.odb
