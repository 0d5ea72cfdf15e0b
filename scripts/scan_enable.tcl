# ============================================================================
# scan_enable.tcl
# scan_en network delay against its port budget
# ============================================================================

# HGE_DATABASE is a routed database and HGE_SPEF its parasitics. HGE_CORNER
# (slow or fast) names the one corner that this session loads.
# HGE_FUNC_SDC gives the functional constraints and HGE_SCAN_ENABLE_BUDGET
# the block's share of a clk scan port in ps. The report goes to
# HGE_SCAN_ENABLE_REPORT, and the last line printed is the verdict.

set corner   $::env(HGE_CORNER)
set budget   $::env(HGE_SCAN_ENABLE_BUDGET)
set report   $::env(HGE_SCAN_ENABLE_REPORT)
set failures {}
file delete -force $report

# Shift mode's share of a port, 10 ns less 30% and the setup uncertainty
set shift_budget 6973

proc note {text} {
  global report
  set handle [open $report a]
  puts $handle $text
  close $handle
}

proc miss {text} {
  global failures
  lappend failures $text
  note "FAIL: $text"
}

# An unconstrained path's slack is infinite
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

proc ps {value} {
  return [format %.1f $value]
}

if {[catch {

  # -------------------------------------------------------------------------
  # Design at one corner
  # -------------------------------------------------------------------------

  if {$corner ni {slow fast}} { error "corner $corner is neither slow nor fast" }
  if {![string is double -strict $budget] || $budget <= 0} { error "budget '$budget' is no time in ps" }
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(HGE_DATABASE)
  read_spef $::env(HGE_SPEF)

  # The functional constraints hold scan_en at 0, which would leave its
  # network untimed; they are read here with that one case analysis left
  # out and everything else as sign-off reads it
  set held 0
  rename ::set_case_analysis ::hge_set_case_analysis
  proc ::set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] eq "scan_en"} {
        incr ::held
      } else {
        lappend kept $object
      }
    }
    if {[llength $kept]} { ::hge_set_case_analysis $value $kept }
  }
  set ::clock_tree_built 1
  source $::env(HGE_FUNC_SDC)
  rename ::set_case_analysis {}
  rename ::hge_set_case_analysis ::set_case_analysis

  set period [get_property [get_clocks clk] period]
  note "scan_en network, mode func with scan_en free, corner $corner"
  note "database $::env(HGE_DATABASE)"
  note "parasitics $::env(HGE_SPEF)"
  note "constraints $::env(HGE_FUNC_SDC), clk period [ps $period] ps, scan_en case analysis left out $held times"
  note "budget [ps $budget] ps in mode func, $shift_budget ps in mode shift"

  # Pins get their properties only once the design is timed
  report_worst_slack -max

  # -------------------------------------------------------------------------
  # Scan enable pins
  # -------------------------------------------------------------------------

  # Every scan flop's SE and every clock gate's test enable SE, except
  # spare cells, whose inputs sit on tie cells
  set enables  {}
  set kinds    {}
  set tied     0
  set unlinked {}
  set tie_nets {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match SDFH* $master]} {
      set kind flop
    } elseif {[string match ICG* $master]} {
      set kind gate
    } else {
      continue
    }
    set pin [$cell find_pin SE]
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      lappend unlinked [get_full_name $pin]
      continue
    }
    # The scan_en nets carry thousands of pins, so each net is judged once
    set net_name [get_full_name $net]
    if {![dict exists $tie_nets $net_name]} {
      set is_tied 0
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} { set is_tied 1 }
      }
      dict set tie_nets $net_name $is_tied
    }
    if {[dict get $tie_nets $net_name]} {
      incr tied
      continue
    }
    set name [get_full_name $pin]
    dict set enables $name $pin
    dict set kinds $name $kind
  }
  set flop_count [llength [lsearch -all [dict values $kinds] flop]]
  set gate_count [llength [lsearch -all [dict values $kinds] gate]]
  note "pins: [dict size $enables] scan enables, $flop_count of scan flops and $gate_count of clock gates,\
        $tied tied spare pins left out"
  if {[llength $unlinked]} {
    miss "[llength $unlinked] scan enable pins are unconnected, [lindex $unlinked 0] first"
  }
  if {$flop_count == 0 || $gate_count == 0} {
    miss "no scan flop or no clock gate found"
  }

  # -------------------------------------------------------------------------
  # Paths from scan_en
  # -------------------------------------------------------------------------

  # A search frees the paths of the one before, so the drivers along the
  # latest path to each enable, the port included, are taken at once
  set port    [get_ports scan_en]
  set drivers [dict create scan_en 1]
  foreach delay {max min} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 10000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained]
    set start_arrival {}
    foreach end $ends {
      set name  [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      set points [get_property $end points]
      set first  [get_property [lindex $points 0] arrival]
      if {$delay eq "max"} {
        foreach point $points {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output"} { dict set drivers [get_full_name $pin] 1 }
        }
      }
      if {$start_arrival eq ""} { set start_arrival $first }
      if {abs($first - $start_arrival) > 0.01} {
        error "scan_en arrives at [ps $first] and [ps $start_arrival] ps on two $delay paths"
      }
      dict set slacks $delay $name $slack
    }
    if {$start_arrival eq ""} { error "no $delay path starts at scan_en" }
    dict set port_arrival $delay $start_arrival
  }

  # -------------------------------------------------------------------------
  # Parasitics of the network
  # -------------------------------------------------------------------------

  # The timer's annotation report: each line must be one of its three
  # kinds, and both counts must be there
  set listing $report.annotation
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set counts {}
  set unannotated {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      set section $kind
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict set unannotated [string map {\\ {}} $name] $section
    } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partially unannotated"} {
      continue
    } else {
      error "unparsed line in the annotation report: '$line'"
    }
  }
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind]} { error "the annotation report has no count of $kind drivers" }
  }
  set bare [lmap name [dict keys $unannotated] {
    if {![dict exists $drivers $name]} continue
    set name
  }]
  note "parasitics: [dict size $drivers] drivers in the network, [llength $bare] of them without parasitics;\
        [dict get $counts unannotated] unannotated and [dict get $counts {partially unannotated}] partially\
        unannotated drivers in the design"
  if {[llength $bare]} {
    miss "[llength $bare] drivers of the scan_en network have no or partial parasitics, [lindex $bare 0] first"
  }

  # -------------------------------------------------------------------------
  # Reach
  # -------------------------------------------------------------------------

  # Each enable reached and timed, and nothing else reached
  set untimed {}
  set missing {}
  dict for {name pin} $enables {
    if {![dict exists $slacks max $name]} {
      lappend missing $name
    } elseif {![timed [dict get $slacks max $name]]} {
      lappend untimed $name
    }
  }
  set others [lmap name [dict keys [dict get $slacks max]] {
    if {[dict exists $enables $name]} continue
    set name
  }]
  note "reached: [dict size [dict get $slacks max]] endpoints from scan_en, [llength $missing] enables not reached,\
        [llength $untimed] untimed, [llength $others] other endpoints"
  if {[llength $missing]} { miss "[llength $missing] scan enables are not reached from scan_en, [lindex $missing 0] first" }
  if {[llength $untimed]} { miss "[llength $untimed] scan enables have no timing check, [lindex $untimed 0] first" }
  if {[llength $others]} { miss "scan_en reaches [llength $others] other endpoints, [lindex $others 0] first" }

  # -------------------------------------------------------------------------
  # Insertion delay
  # -------------------------------------------------------------------------

  # From the port's external delay to the pin, the input driver included
  set latest  {}
  set earliest {}
  set table {}
  dict for {name pin} $enables {
    if {![dict exists $slacks max $name]} continue
    set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) \
                     - [dict get $port_arrival max]}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) \
                     - [dict get $port_arrival min]}]
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
    lappend table [list $name [dict get $kinds $name] $early $late]
  }
  if {$latest eq ""} { error "no insertion delay measured" }
  lassign $latest late worst_pin
  lassign $earliest early early_pin
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [dict get $enables $worst_pin]]] getLocation] x y
  set location [format "x %.1f y %.1f um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set over [llength [lmap row $table { if {[lindex $row 3] <= $budget} continue; set row }]]
  note "insertion delay: min [ps $early] ps at $early_pin, max [ps $late] ps at $worst_pin ($location),\
        $over pins over the budget"
  if {$late > $budget} {
    miss "insertion delay [ps $late] ps at $worst_pin exceeds the [ps $budget] ps budget by\
          [ps [expr {$late - $budget}]] ps, $over pins over"
  }
  foreach kind {flop gate} {
    set rows [lsearch -all -inline -index 1 $table $kind]
    if {![llength $rows]} continue
    set low  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    set high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
    note "insertion delay of ${kind}s: [ps $low] to [ps $high] ps over [llength $rows] pins"
  }
  note "shift mode margin: [ps [expr {$shift_budget - $late}]] ps"

  # Setup and hold against the port's budgets of the constraints
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set worst {}
    dict for {name slack} [dict get $slacks $delay] {
      if {![dict exists $enables $name] || ![timed $slack]} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
    }
    if {$worst eq ""} { error "no $check check on a scan enable" }
    lassign $worst slack name
    dict set worst_slack $check $slack
    note "$check slack: [ps $slack] ps at $name"
    if {$slack < 0} { miss "$check slack [ps $slack] ps at $name" }
  }

  # -------------------------------------------------------------------------
  # Detail
  # -------------------------------------------------------------------------

  note "latest 20 pins (pin, kind, min, max in ps):"
  foreach row [lrange [lsort -real -decreasing -index 3 $table] 0 19] {
    lassign $row name kind low high
    note "  $name $kind [ps $low] [ps $high]"
  }
  note "latest path:"
  report_checks -path_delay max -from $port -to [dict get $enables $worst_pin] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

} message]} {
  miss "error: $message"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
  puts "scan_enable: FAIL $corner [lindex $failures 0] ([llength $failures] failures, $report)"
  exit 1
}
puts [format "scan_enable: PASS %s insertion %s to %s ps of %s ps, %d pins, setup %s ps, hold %s ps" \
  $corner [ps $early] [ps $late] [ps $budget] [dict size $enables] \
  [ps [dict get $worst_slack setup]] [ps [dict get $worst_slack hold]]]
