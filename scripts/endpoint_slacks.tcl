# ============================================================================
# endpoint_slacks.tcl
# Worst slack of every timing endpoint of a routed database
# ============================================================================

# HGE_PWR_INPUT is the database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_ENDPOINTS the list written: one line a check, 'setup
# slow PIN SLACK' or 'hold fast PIN SLACK', in ps, with the functional
# constraints and the stages' false paths.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_PWR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# As in the routed ECO
set_false_path -hold -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(HGE_PWR_SPEF)
}

set file [open $::env(HGE_ENDPOINTS).partial w]
set count 0
foreach {check delay scene} {setup max slow hold min fast} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    puts $file [list $check $scene [get_full_name [get_property $path endpoint]] [format %.3f $slack]]
    incr count
  }
}
close $file
if {!$count} { error "endpoint_slacks: no endpoint" }
file rename -force $::env(HGE_ENDPOINTS).partial $::env(HGE_ENDPOINTS)
puts "endpoint_slacks: $count checks written to $::env(HGE_ENDPOINTS)"
