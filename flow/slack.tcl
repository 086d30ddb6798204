# setup slack at the slow corner and hold slack at both, by clock
proc report_slack {stage} {
  set report [open $::env(BUILD_DIR)/${stage}_timing.rpt w]
  foreach clock {gpu_clk fabric_clk} {
    set line [format "%s: %s" $stage $clock]
    foreach {check scene} {max slow min slow min fast} {
      # each search frees the paths of the one before
      set worst [find_timing_paths -path_group $clock -path_delay $check -scenes $scene -group_path_count 1]
      set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
      set paths [find_timing_paths -path_group $clock -path_delay $check -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path_end $paths {
        set tns [expr {$tns + [$path_end slack]}]
      }
      append line [format ", %s %s WNS %.1f ps TNS %.1f ps (%d)" \
        [expr {$check eq "max" ? "setup" : "hold"}] $scene \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $paths]]
    }
    puts $line
    puts $report $line
  }
  close $report
}

# hold slack of every endpoint at one corner below a bound, worst path each,
# for the comparison with sign-off's own table (scripts/hold_view.py)
proc write_hold_endpoints {path scene {bound 0.1}} {
  set stream [open $path w]
  puts $stream "endpoint\tstartpoint\tslack_ns"
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max [expr {$bound * 1000.0}]]
  foreach path_end $paths {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $stream [format "%s\t%s\t%.6f" $end $start [expr {[sta::time_sta_ui [$path_end slack]] / 1000.0}]]
  }
  close $stream
}

# Clock buffers whose output drives no pin, left by the gate and register
# moves of the tree and repair stages, still switch at the clock rate: they
# are removed, and so in turn are buffers that drove only them. Nineteen were
# left in the layout of run r26.
proc remove_dead_clock_buffers {stage} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend dead [list $inst $net]
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach item $dead {
      lassign $item inst net
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "$stage: [llength $removed] clock buffers without a load removed: $removed"
}
