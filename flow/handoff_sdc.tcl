# The committed constraints count each port budget from the clock arrival at
# one register near the mean, which sign-off's sdc.tcl picks at run time. The
# timer reads that arrival late for every -max delay and early for every -min
# delay. The hand-off copy of one mode and corner writes both arrivals of the
# register as numbers, measured here on the final layout timed as sign-off
# times it.
read_db $::env(LAYOUT).odb
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(LAYOUT).spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set stream [open $::env(SDC)]
set source_lines [split [read $stream] "\n"]
close $stream

set stream [open $::env(SIGNOFF_REPORT)]
set report [read $stream]
close $stream
set corner [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]

# Splits one command line into words at the outer level, keeping brackets,
# braces and quotes whole.
proc command_words {line} {
  set words {}
  set word ""
  set depth 0
  set quoted 0
  foreach char [split $line ""] {
    if {!$quoted && $depth == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
        set word ""
      }
      continue
    }
    append word $char
    switch -- $char {
      "\[" - "\{" {
        if {!$quoted} {
          incr depth
        }
      }
      "\]" - "\}" {
        if {!$quoted} {
          incr depth -1
        }
      }
      "\"" {
        if {$depth == 0} {
          set quoted [expr {!$quoted}]
        }
      }
    }
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# reference registers named in the constraints
set references {}
foreach line $source_lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  set words [at_mean_arrival $clock]
  if {[lindex $words end-1] ne "-reference_pin"} {
    error "handoff_sdc: $clock has no propagated arrival at its registers"
  }
  set pin [lindex $words end]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  if {![regexp "\"clock_arrival_${clock}_$::env(HANDOFF_MODE)_${corner}_ns\": (\[0-9.e+-\]+)" $report -> signoff_mean]} {
    error "handoff_sdc: $::env(SIGNOFF_REPORT) has no clock_arrival_${clock}_$::env(HANDOFF_MODE)_${corner}_ns"
  }
  set signoff_mean [expr {$signoff_mean * 1000}]
  puts [format "handoff_sdc: %s %s %s reference %s, late %.1f ps, early %.1f ps, mean %.1f ps (sign-off's run %.1f ps)" \
    $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $clock [get_full_name $pin] $late $early $mean $signoff_mean]
  # a different mean means that this session does not time the clock tree as sign-off did
  if {abs($mean - $signoff_mean) > 0.5} {
    error "handoff_sdc: $clock mean arrival $mean ps against sign-off's $signoff_mean ps"
  }
  dict set references $name [list $clock [regsub {_outside$} $name {}] [get_full_name $pin] $late $early]
}
if {![dict size $references]} {
  error "handoff_sdc: $::env(SDC) resolves no clock arrival"
}

set lines [list "# $::env(HANDOFF_MODE) mode at the $::env(HANDOFF_CORNER) corner, with the clock arrivals of the final layout"]
foreach line $source_lines {
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    lappend lines "# Clocks are timed through the built tree. Port budgets count from the" \
      "# arrival of the clock at one register near the mean, late for a -max" \
      "# delay and early for a -min delay (ps)." "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name]} {
    lassign [dict get $references $name] clock prefix pin late early
    lappend lines "# $clock at $pin" [format "set %s_late %.3f" $prefix $late] [format "set %s_early %.3f" $prefix $early]
    continue
  }
  if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
    if {[string match {*at_mean_arrival*} $line] || [string match {*mean_clock_arrival*} $line]} {
      error "handoff_sdc: cannot resolve: $line"
    }
    lappend lines $line
    continue
  }

  # a port delay against a reference: the delay takes the arrival as a number
  set words [command_words $line]
  set index [lsearch -regexp $words {^\{\*\}\$\w+$}]
  if {$index < 0} {
    lappend lines $line
    continue
  }
  set name [string range [lindex $words $index] 4 end]
  if {![dict exists $references $name]} {
    error "handoff_sdc: $name is no resolved arrival: $line"
  }
  lassign [dict get $references $name] clock prefix
  set side [expr {"-max" in $words ? "max" : "-min" in $words ? "min" : ""}]
  if {$side eq ""} {
    error "handoff_sdc: the delay needs -max or -min, since the two take different arrivals: $line"
  }
  set arrival [dict get {max late min early} $side]
  set value [lsearch -start [expr {$index + 1}] -not -regexp $words {^-(max|min|add_delay|rise|fall)$}]
  if {$value < 0} {
    error "handoff_sdc: no delay in: $line"
  }
  set delay [lindex $words $value]
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  set variable "\$${prefix}_$arrival"
  if {$delay eq "0"} {
    set resolved [expr {$sign eq "+" ? $variable : "\[expr {-$variable}\]"}]
  } elseif {[regexp {^\[expr \{(.*)\}\]$} $delay -> body]} {
    set resolved "\[expr {$body $sign $variable}\]"
  } else {
    set resolved "\[expr {$delay $sign $variable}\]"
  }
  set words [lreplace $words $value $value $resolved]
  set words [lreplace $words $index $index -clock $clock]
  regexp {^\s*} $line indent
  lappend lines "$indent[join $words { }]"
}

set stream [open $::env(HANDOFF_SDC) w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "handoff_sdc: wrote $::env(HANDOFF_SDC)"

# port slacks under the committed constraints, for the read-back to compare
source [file join [file dirname [info script]] port_slack.tcl]
write_port_slacks $::env(PORT_SLACKS)
