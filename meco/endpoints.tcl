# ============================================================================
# endpoints.tcl
# Every endpoint's worst slack in one mode, and the new flops' paths
# ============================================================================

# HGE_MECO_INPUT is a database in RESULTS_DIR, HGE_MECO_SDC its mode's
# constraints (a file in RESULTS_DIR), HGE_MECO_MODE the mode's name,
# HGE_MECO_SPEF the parasitics, HGE_MECO_ENDPOINTS the list written: one
# line a check, 'setup MODE slow PIN SLACK' or 'hold MODE fast PIN SLACK',
# in ps. HGE_MECO_FLOPS, if set, names flops whose clock arrivals and
# worst paths in and out are written to HGE_MECO_FLOP_REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(HGE_MECO_INPUT) $::env(HGE_MECO_SDC)
set_propagated_clock [all_clocks]
set mode $::env(HGE_MECO_MODE)

# In mode func, as in the routed ECO: scan_en is held, and a scan input
# is selected only in shift
if {$mode eq "func"} {
  set_false_path -hold -from [get_ports scan_en]
  set_false_path -setup -to [get_pins -hierarchical */SI]
}

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(HGE_MECO_SPEF)
}

set file [open $::env(HGE_MECO_ENDPOINTS).partial w]
set count 0
foreach {check delay scene} {setup max slow hold min fast} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    puts $file [list $check $mode $scene [get_full_name [get_property $path endpoint]] [format %.3f $slack]]
    incr count
  }
}
close $file
if {!$count} { error "endpoints: no endpoint" }
file rename -force $::env(HGE_MECO_ENDPOINTS).partial $::env(HGE_MECO_ENDPOINTS)
puts "endpoints: $count checks in mode $mode written to $::env(HGE_MECO_ENDPOINTS)"

# ---------------------------------------------------------------------------
# New flops
# ---------------------------------------------------------------------------

if {[info exists ::env(HGE_MECO_FLOPS)] && $::env(HGE_MECO_FLOPS) ne ""} {
  set report $::env(HGE_MECO_FLOP_REPORT)
  file delete -force $report
  foreach flop $::env(HGE_MECO_FLOPS) {
    set clock_pin [get_pins $flop/CLK]
    foreach {delay scene} {max slow min fast} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set handle [open $report a]
      puts $handle "== $flop mode $mode $check at $scene"
      close $handle
      report_checks -path_delay $delay -scenes $scene -to [get_pins "$flop/D $flop/SI"] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
      report_checks -path_delay $delay -scenes $scene -from $clock_pin \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
  }
  puts "endpoints: paths of [llength $::env(HGE_MECO_FLOPS)] flops written to $report"
}
