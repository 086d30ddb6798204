# picture of the block for the README, drawn inside the GUI's own loop
read_db $::env(PICTURE_DB)

proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # units in the highlight colours, for placement pictures
  if {[info exists ::env(PICTURE_UNITS)]} {
    set groups {u_bitmap 0 u_replay 1 u_resolve 2 u_record 3 u_ingress 4 u_w_fifo 5 u_r_fifo 5 u_axi_manager 6 u_plane 7}
    foreach inst [[ord::get_db_block] getInsts] {
      set unit [lindex [split [$inst getName] .] 0]
      if {[dict exists $groups $unit]} {
        gui::highlight_inst [$inst getName] [dict get $groups $unit]
      }
    }
  }

  # each bump named by its rail at its place, over its pad's supply pins
  set bumps [open $::env(BUILD_DIR)/bumps.txt]
  while {[gets $bumps line] >= 0} {
    lassign $line net x y
    add_label -position [list $x $y] -anchor center -color [expr {$net eq "VDD" ? "red" : "cyan"}] -size 20 $net
  }
  close $bumps
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 600.0}] $::env(PICTURE)
}

gui::show "draw_picture" false
