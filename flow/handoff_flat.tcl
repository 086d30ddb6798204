# The routed netlist with its parasitics, timed with the hand-off
# constraints of one mode and corner, as a top's flat timing would read it.
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set level $::env(LEVEL)
read_verilog $::env(HANDOFF)/$level.v
link_design $level
read_spef $::env(HANDOFF)/spef/${level}_$corner.spef
read_sdc $::env(HANDOFF)/constraints/${mode}_$corner.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_parasitic_annotation -report_unannotated

source [file join [file dirname [info script]] port_slack.tcl]
write_port_slacks $::env(CHECK_DIR)/flat_${mode}_$corner.tsv
puts "handoff_flat: $mode $corner: $level.v, ${level}_$corner.spef and ${mode}_$corner.sdc read and timed"
