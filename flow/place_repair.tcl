# ============================================================================
# place_repair.tcl
# Setup repair of the legal placement before the clock tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# scan_en reaches every flop and clock gate. Under its functional case
# analysis the earlier repair left it one unbuffered net; from here on the
# flow times it, and the shift paths, as signals.
unset_case_analysis [get_ports scan_en]
# scan_en changes only in scan shift. Both sign-off modes hold it
# constant; make scan-enable times its network on the routed database
# against the port budget. Here its paths are kept for hold alone.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper

# Setup only: with ideal clocks the hold picture is not yet real, and hold
# repair waits for the built tree

puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
