# The block as a top sees it: the abstract and one timing model under a top
# that wires every port straight through, timed with the hand-off
# constraints, and compared port by port with the layout timed alike.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_lef $::env(TECH_LEF)
set level $::env(LEVEL)
read_lef $::env(HANDOFF)/$level.lef
# A model is a pair, the latest arcs for setup and the earliest for hold. The
# tool's own model is one file for both.
if {$::env(MODEL_MAX) eq $::env(MODEL_MIN)} {
  read_liberty $::env(MODEL_MAX)
} else {
  read_liberty -max $::env(MODEL_MAX)
  read_liberty -min $::env(MODEL_MIN)
}
set model_path $::env(MODEL_MAX)
set model_names [lsort -unique [list [file tail $::env(MODEL_MAX)] [file tail $::env(MODEL_MIN)]]]
# the kit's views, since the constraints name a driving cell and derate the
# macros by name
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# top netlist from the abstract's pins
set directions [dict create]
set bits [dict create]
foreach mterm [[[ord::get_db] findMaster $level] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set label [file rootname [file tail $model_path]]
set top_path $::env(CHECK_DIR)/top_$label.v
set stream [open $top_path w]
puts $stream "module ${level}_top ([join [dict keys $directions] {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $level u_block ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream
read_verilog $top_path
link_design ${level}_top
read_sdc $::env(HANDOFF)/constraints/${mode}_$corner.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# the models carry the block's own derates
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
puts "handoff_top: $mode $corner: read the abstract, [join $model_names { and }] ([dict size $directions] ports) and ${mode}_$corner.sdc under a top"

source [file join [file dirname [info script]] port_slack.tcl]
set top_table $::env(CHECK_DIR)/top_${mode}_$corner.tsv
write_port_slacks $top_table

proc read_table {path} {
  set stream [open $path]
  gets $stream
  set rows {}
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] port direction setup hold
    dict set rows $port [list $direction $setup $hold]
  }
  close $stream
  return $rows
}
set top [read_table $top_table]
set flat [read_table $::env(CHECK_DIR)/flat_${mode}_$corner.tsv]
set committed [read_table $::env(COMMITTED)]

proc interface {port} {
  foreach {pattern name} {rast_* rast shd_* shd/sts sts_* shd/sts axi_* axi scan_* scan *_rst_n reset} {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return $port
}

# A check that the layout has and the model lacks is lost. Model minus
# layout above 0 is optimism of the model; the hand-off constraints must
# give the committed slack.
set lost {}
set model_differences {}
set sdc_differences {}
set table [open $::env(CHECK_DIR)/differences_${mode}_$corner.tsv w]
puts $table "port\tinterface\tcheck\tcommitted\tflat\tmodel\tmodel_minus_flat\tflat_minus_committed"
dict for {port row} $flat {
  lassign $row direction flat_setup flat_hold
  lassign [expr {[dict exists $committed $port] ? [dict get $committed $port] : {- none none}}] - committed_setup committed_hold
  lassign [expr {[dict exists $top $port] ? [dict get $top $port] : {- none none}}] - top_setup top_hold
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] top_slack [list $top_setup $top_hold] \
      committed_slack [list $committed_setup $committed_hold] {
    if {$flat_slack eq "none" && $committed_slack eq "none"} {
      continue
    }
    if {$flat_slack eq "none" || $committed_slack eq "none"} {
      lappend sdc_differences [list inf $port $check]
      set sdc_difference none
    } else {
      set sdc_difference [format %.1f [expr {$flat_slack - $committed_slack}]]
      lappend sdc_differences [list [expr {abs($sdc_difference)}] $port $check $sdc_difference]
    }
    set model_difference none
    if {$flat_slack ne "none" && $top_slack eq "none"} {
      lappend lost "$port $check"
    } elseif {$flat_slack ne "none"} {
      set model_difference [format %.1f [expr {$top_slack - $flat_slack}]]
      lappend model_differences [list $model_difference $port $check]
    }
    puts $table [join [list $port [interface $port] $check $committed_slack $flat_slack $top_slack $model_difference $sdc_difference] "\t"]
  }
}
close $table

set status 0
if {[llength $model_differences]} {
  set ordered [lsort -real -index 0 $model_differences]
  lassign [lindex $ordered 0] low low_port low_check
  lassign [lindex $ordered end] high high_port high_check
  puts [format "handoff_top: %s %s: %d port checks compared, model minus layout from %.1f ps (%s %s) to %.1f ps (%s %s)" \
    $mode $corner [llength $model_differences] $low $low_port $low_check $high $high_port $high_check]
}
if {[llength $sdc_differences]} {
  set worst [lindex [lsort -real -index 0 $sdc_differences] end]
  lassign $worst size port check difference
  puts [format "handoff_top: %s %s: %d port checks, hand-off constraints minus committed ones at most %s ps (%s %s)" \
    $mode $corner [llength $sdc_differences] [expr {$size eq "inf" ? "a lost check" : $size}] $port $check]
}
if {[llength $lost]} {
  puts "handoff_top: FAIL $mode $corner: [llength $lost] port checks of the layout are missing under the model, first [lrange $lost 0 4]"
  set status 1
}

# bounds of the read-back; a fold run takes the model as the tool wrote it
if {![info exists ::env(FOLD_MAX)]} {
  set model_bound 2.0
  set sdc_bound 1.0
  if {[llength $model_differences] && $high > $model_bound} {
    puts [format "handoff_top: FAIL %s %s: the model reads %s %s %.1f ps more optimistic than the layout, beyond %.1f ps" \
      $mode $corner $high_port $high_check $high $model_bound]
    set status 1
  }
  if {[llength $sdc_differences] && $size eq "inf"} {
    puts "handoff_top: FAIL $mode $corner: $port $check is timed under only one of the hand-off and committed constraints"
    set status 1
  } elseif {[llength $sdc_differences] && $size > $sdc_bound} {
    puts [format "handoff_top: FAIL %s %s: under the hand-off constraints %s %s is %s ps off the committed constraints, beyond %.1f ps" \
      $mode $corner $port $check $difference $sdc_bound]
    set status 1
  }
  exit $status
}
if {$status} {
  exit 1
}

# Fold: where the model reads a port more optimistic than the layout, its
# arcs of that port move by the difference. An input's checks grow in both
# files. An output's clock-to-output arcs grow in the file for setup and
# shrink in the file for hold, since the tool writes them from the latest
# path alone.
set folds {}
foreach entry $model_differences {
  lassign $entry difference port check
  if {$difference > 0} {
    dict set folds $port $check $difference
  }
}
proc shift_values {line amount} {
  if {![regexp {^(\s*values\(")(.*)("\);\s*)$} $line -> head numbers tail]} {
    return $line
  }
  set moved [lmap number [split $numbers ","] {format %.5f [expr {[string trim $number] + $amount}]}]
  return "$head[join $moved {,}]$tail"
}
set stream [open $model_path]
set source_lines [split [read $stream] "\n"]
close $stream
foreach side {max min} {
  set lines {}
  set port ""
  set group {}
  set folded 0
  foreach line $source_lines {
    if {[regexp {^library\s*\((\w+)\)(.*)$} $line -> name rest]} {
      set line "library (${name}_$side)$rest"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set port $name
    }
    if {![llength $group] && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
      set group [list $line]
      continue
    }
    if {![llength $group]} {
      lappend lines $line
      continue
    }
    lappend group $line
    if {$line ne "$indent\}"} {
      continue
    }

    # one whole timing group
    set type ""
    regexp {timing_type : (\w+);} [join $group "\n"] -> type
    set setup [expr {[dict exists $folds $port setup] ? [dict get $folds $port setup] : 0}]
    set hold [expr {[dict exists $folds $port hold] ? [dict get $folds $port hold] : 0}]
    if {[string match setup_* $type] || [string match recovery_* $type]} {
      set amount $setup
    } elseif {[string match hold_* $type] || [string match removal_* $type]} {
      set amount $hold
    } elseif {$type in {rising_edge falling_edge combinational}} {
      set amount [expr {$side eq "max" ? $setup : -$hold}]
    } else {
      set amount 0
    }
    set section ""
    foreach member $group {
      regexp {^\s*(\w+)\(.*\{\s*$} $member -> section
      lappend lines [expr {$amount != 0 && $section in {rise_constraint fall_constraint cell_rise cell_fall} ? [shift_values $member $amount] : $member}]
    }
    if {$amount != 0} {
      incr folded
    }
    set group {}
  }
  set stream [open $::env([dict get {max FOLD_MAX min FOLD_MIN} $side]) w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
  dict set counts $side $folded
}

set stream [open $::env(CHECK_DIR)/folds_${mode}_$corner.tsv w]
puts $stream "port\tinterface\tcheck\tps"
set largest {0 - -}
set count 0
dict for {port checks} $folds {
  dict for {check difference} $checks {
    incr count
    puts $stream [join [list $port [interface $port] $check $difference] "\t"]
    if {$difference > [lindex $largest 0]} {
      set largest [list $difference $port $check]
    }
  }
}
close $stream
puts [format "handoff_top: %s %s: %d port checks folded into %d and %d timing groups of %s and %s, the largest %.1f ps at %s %s" \
  $mode $corner $count [dict get $counts max] [dict get $counts min] [file tail $::env(FOLD_MAX)] [file tail $::env(FOLD_MIN)] {*}$largest]
