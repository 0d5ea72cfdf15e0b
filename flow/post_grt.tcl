# ============================================================================
# post_grt.tcl
# Bounded setup repair on global-route parasitics
# ============================================================================

estimate_parasitics -global_routing
puts "after global routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Bounded in iterations, since each move reroutes its nets; the routed ECO
# repairs what is left on extracted parasitics
set repair_iterations 300
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp \
  -max_iterations $repair_iterations -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

write_guides $::env(RESULTS_DIR)/route.guide
