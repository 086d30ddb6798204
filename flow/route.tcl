# Detailed route of the globally routed and repaired database, then fillers.
read_db $::env(BUILD_DIR)/groute.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)

# ASAP7 has no antenna rules, so this is a check only
check_antennas -report_file $::env(BUILD_DIR)/route_antennas_global.rpt

# detailed route, within the layers set above
detailed_route \
  -output_drc $::env(BUILD_DIR)/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# wire pieces split on pins at the router's tile edges, joined and checked
source flow/pin_access.tcl
check_antennas -report_file $::env(BUILD_DIR)/route_antennas.rpt

# the routed database before the fillers, for a look after a failure
write_db $::env(BUILD_DIR)/route_unfilled.odb

# filler cells after routing, then supplies
# the cells come in three threshold flavours, and each row segment takes
# fillers of its neighbours' implant
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $::env(BUILD_DIR)/route.odb
