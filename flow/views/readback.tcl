# ============================================================================
# readback.tcl
# Read one hand-off view back and check its ports
# ============================================================================

set kind $::env(HGE_KIND)
set view $::env(HGE_VIEW)
set name [file tail $view]

proc fail {message} {
  puts "readback: $::name FAIL $message"
  exit 1
}

# A read passes only without errors or warnings. Its messages are printed
# afterwards, so that the log keeps them.
proc quiet {command} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    set first [lindex [regexp -inline -line {^\[ERROR.*$} $text] 0]
    fail "[lindex $command 0]: $message $first"
  }
  set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL)[^\]]*\].*$} $text]
  if {[llength $complaints]} {
    fail "[lindex $command 0] gave [llength $complaints] warnings or errors, first: [lindex $complaints 0]"
  }
  return $text
}

# ---------------------------------------------------------------------------
# Ports of the RTL
# ---------------------------------------------------------------------------

set file [open $::env(HGE_PORTS)]
set reference [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  dict set reference [lindex $line 1] [lindex $line 0]
}
close $file
if {[dict size $reference] == 0} {
  fail "the RTL port list $::env(HGE_PORTS) is empty"
}

proc compare_ports {found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {port direction} $::reference {
    if {![dict exists $found $port]} {
      lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
      lappend turned "$port [dict get $found $port], RTL $direction"
    }
  }
  foreach port [dict keys $found] {
    if {![dict exists $::reference $port]} {
      lappend extra $port
    }
  }
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail [format "ports differ from the RTL: %d missing (%s), %d extra (%s), %d with another direction (%s)" \
      [llength $missing] [lrange $missing 0 4] [llength $extra] [lrange $extra 0 4] \
      [llength $turned] [join [lrange $turned 0 4] {, }]]
  }
  return [dict size $found]
}

proc direction_of {text} {
  switch -- [string tolower $text] {
    input - i            { return input }
    output - o           { return output }
    inout - bidirect - b { return inout }
    default              { return $text }
  }
}

proc write_result {text} {
  set file [open $::env(HGE_RESULT) w]
  puts $file $text
  close $file
  puts "readback: $::name $text"
}

# ---------------------------------------------------------------------------
# Netlist session
# ---------------------------------------------------------------------------

# The netlist, SPEF and SDC are read as a top would read them, on the kit's
# libraries of one corner
proc read_netlist {netlist corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  quiet [list read_verilog $netlist]
  quiet {link_design hge_top}
  if {[llength [get_cells -quiet *]] == 0} {
    fail "the netlist hge_top holds no instance"
  }
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

if {![file exists $view] || [file size $view] == 0} {
  fail "the view is missing or empty"
}

switch -- $kind {
  lef {
    read_lef $::env(TECH_LEF)
    quiet [list read_lef $view]
    set master [[ord::get_db] findMaster hge_top]
    if {$master eq "NULL"} {
      fail "the LEF holds no macro hge_top"
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$width <= 0 || $height <= 0} {
      fail "the macro has no size"
    }

    set found [dict create]
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[llength [$mterm getMPins]] == 0} {
        fail "pin [$mterm getName] has no shape"
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        dict set found [$mterm getName] [direction_of [$mterm getIoType]]
      }
    }
    if {[lsort $supply_pins] ne [lsort $::env(HGE_SUPPLIES)]} {
      fail "supply pins are '$supply_pins', not '$::env(HGE_SUPPLIES)'"
    }
    set count [compare_ports $found]
    write_result [format "OpenROAD, %d ports as the RTL, supplies %s, %.3f x %.3f um" \
      $count [join $supply_pins " and "] $width $height]
  }

  liberty {
    quiet [list read_liberty $view]
    set cells [get_lib_cells -quiet */hge_top]
    if {[llength $cells] != 1} {
      fail "the library holds [llength $cells] cells hge_top"
    }
    set found [dict create]
    foreach pin [get_lib_pins -of_objects $cells] {
      if {[$pin is_bus]} continue
      dict set found [get_full_name $pin] [direction_of [get_property $pin direction]]
    }
    set count [compare_ports $found]

    set arcs [[lindex $cells 0] timing_arc_sets]
    if {[llength $arcs] == 0} {
      fail "the cell has no timing arc"
    }
    write_result [format "OpenSTA, %d ports as the RTL, %d timing arc sets" $count [llength $arcs]]
  }

  netlist {
    read_netlist $view $::env(HGE_CORNER)
    set found [dict create]
    foreach port [get_ports *] {
      dict set found [get_full_name $port] [direction_of [get_property $port direction]]
    }
    set count [compare_ports $found]
    write_result [format "OpenSTA on the %s libraries, %d ports as the RTL, %d instances" \
      $::env(HGE_CORNER) $count [llength [get_cells *]]]
  }

  spef {
    read_netlist $::env(HGE_NETLIST) $::env(HGE_CORNER)

    # Port section, names through the name map where mapped
    set file [open $view]
    set names [dict create]
    set section ""
    set found [dict create]
    set design ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} continue
      if {[regexp {^\*(NAME_MAP|PORTS|D_NET)\M} $line -> section]} {
        if {$section eq "D_NET"} break
        continue
      }
      if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index port]} {
        dict set names $index $port
      } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\M} $line -> port direction]} {
        if {[dict exists $names $port]} {
          set port [dict get $names $port]
        }
        dict set found [string map {\\ {}} $port] [direction_of $direction]
      }
    }
    close $file
    if {$design ne "hge_top"} {
      fail "the SPEF is of design '$design', not hge_top"
    }
    set count [compare_ports $found]

    quiet [list read_spef $view]

    # A driver may go without parasitics only where it drives nothing
    set text [quiet {report_parasitic_annotation -report_unannotated}]
    if {![regexp -line {^Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
      fail "cannot read the annotation report"
    }
    if {$partial > 0} {
      fail "$partial drivers are partially annotated"
    }
    set listed 0
    set loaded {}
    foreach line [split $text "\n"] {
      if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue
      incr listed
      set pin [sta::find_pin $driver]
      if {$pin eq "NULL"} {
        fail "unannotated driver $driver is not in the netlist"
      }
      set net [$pin net]
      if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
        lappend loaded $driver
      }
    }
    if {$listed != $unannotated} {
      fail "the annotation report counts $unannotated unannotated drivers but lists $listed"
    }
    if {[llength $loaded]} {
      fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
    }
    write_result [format "OpenSTA against the netlist, %d ports as the RTL, every loaded driver annotated (%d unloaded without)" \
      $count $unannotated]
  }

  sdc {
    read_netlist $::env(HGE_NETLIST) slow
    quiet [list read_sdc $view]
    set clocks [all_clocks]
    if {[llength $clocks] == 0} {
      fail "the SDC creates no clock"
    }
    set names {}
    foreach clock $clocks {
      lappend names [get_full_name $clock]
    }
    write_result [format "OpenSTA against the netlist, without warnings, clocks %s" [join [lsort $names] " and "]]
  }

  default {
    fail "unknown kind $kind"
  }
}
