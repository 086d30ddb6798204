# SRAM input pins and their worst check slack
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set sram_pins {}
foreach inst [get_cells *] {
  if {[lsearch -exact $sram_masters [get_property $inst ref_name]] >= 0} {
    lappend sram_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
}
proc sram_slack {check scene} {
  set slack [dict create]
  set paths [find_timing_paths -path_delay $check -scenes $scene -to $::sram_pins \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 20]
  foreach path_end $paths {
    dict set slack [$path_end pin] [sta::time_sta_ui [$path_end slack]]
  }
  return $slack
}
proc count_below {slack limit} {
  set count 0
  dict for {pin value} $slack {
    if {$value < $limit} {
      incr count
    }
  }
  return $count
}
proc sram_summary {stage} {
  foreach {check scene} {max slow min slow min fast} {
    set slack [sram_slack $check $scene]
    set worst "none within 20 ps"
    if {[dict size $slack]} {
      set worst [format "%.1f ps" [tcl::mathfunc::min {*}[dict values $slack]]]
    }
    set line [format "%s: SRAM %s %s: %d inputs below 0, %d below 2 ps, worst %s" $stage \
      [expr {$check eq "max" ? "setup" : "hold"}] $scene \
      [count_below $slack 0.0] [count_below $slack 2.0] $worst]
    puts $line
    if {[info exists ::report]} {
      puts $::report $line
    }
  }
}
