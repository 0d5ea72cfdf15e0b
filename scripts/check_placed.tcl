# ============================================================================
# check_placed.tcl
# Constraint, macro and supply checks on a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HGE_DATABASE)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------

# Every object query of the SDC must find something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::hge_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::hge_COMMAND {*}$args]
    if {![llength $found]} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

source $::env(HGE_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::hge_$command ::$command
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
# The clock pins of release 2.0's spare flops are tied low, so they are
# the only unclocked register pins allowed
set kept {}
set spare_clocks 0
foreach line [split $setup_report \n] {
  if {[regexp {^\s*(spare_[0-9]+_SDFH[^/]*)/CLK\s*$} $line -> name]} {
    set inst [[ord::get_db_block] findInst $name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
      }
    }
    if {$tied} {
      incr spare_clocks
      continue
    }
  }
  lappend kept $line
}
set lines $kept
set kept {}
foreach line $lines {
  if {[regexp {There (are|is) ([0-9]+) unclocked register/latch pins?} $line -> verb count] && $count == $spare_clocks} {
    continue
  }
  lappend kept $line
}
set kept [join $kept \n]
puts "Spare flop clocks, tied low: $spare_clocks"
if {[string trim $kept] ne ""} {
  puts $setup_report
  fail "check_setup reports unconstrained or unclocked items"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
  fail "no macros found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Cells added by placement join the supplies by the grid's own rules, and
# unlegalized cells are judged on the grid alone
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply net $net: $message"
  }
}

if {$failures} {
  error "$failures placed-design checks failed"
}
puts "Placed-design checks passed"
