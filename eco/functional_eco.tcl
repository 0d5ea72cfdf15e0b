# ============================================================================
# functional_eco.tcl
# Functional patch on the released routed database
# ============================================================================

# HGE_ECO_START is the released database in RESULTS_DIR, HGE_ECO_EDITS the
# edits written by cone_patch.py, HGE_ECO_OUTPUT the patched database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_ECO_START) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Each start cell's master and place
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

set new_cells {}
set touched {}
set old_nets {}
set ties 0

# Names with brackets are stored escaped in the database
proc find_cell {name} {
  set block [ord::get_db_block]
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$cell eq "NULL"} { error "eco: no cell $name" }
  return $cell
}

proc find_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set iterm [[find_cell $name] findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
      set net [$bterm getNet]
    }
    constant {
      set high [lindex $args 0]
      set master [[ord::get_db] findMaster [expr {$high ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set cell [odb::dbInst_create $block $master "eco_tie_$::ties"]
      set net [odb::dbNet_create $block "eco_tie_net_$::ties"]
      incr ::ties
      [$cell findITerm [expr {$high ? "H" : "L"}]] connect $net
      lappend ::new_cells $cell
    }
    default {
      error "eco: unknown source kind $kind"
    }
  }
  if {$net eq "NULL"} { error "eco: no net for $kind $args" }
  return $net
}

proc eco_cell {name type pin output} {
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} { error "eco: no master $type" }
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $output]
  [$cell findITerm $pin] connect $net
  lappend ::new_cells $cell
}

proc eco_connect {name pin args} {
  set net [find_net {*}$args]
  [[find_cell $name] findITerm $pin] connect $net
}

proc eco_reconnect {name pin args} {
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets $old
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  set net [find_net {*}$args]
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

source $::env(HGE_ECO_EDITS)
puts "eco: [llength $new_cells] cells added, [llength $old_nets] register pins moved to new cones"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# New cells start at the weighted mean of their placed neighbours' pins,
# each pin weighted by one over its net's other pins, so that a cell sits by
# the register it feeds rather than in the middle of a wide net. A few
# passes let chains of new cells settle between their ends.
proc neighbour_centre {cell} {
  set x 0.0
  set y 0.0
  set weight 0.0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set points {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      if {$found} { lappend points $bx $by }
    }
    if {![llength $points]} continue
    set share [expr {2.0 / [llength $points]}]
    foreach {px py} $points {
      set x [expr {$x + $share * $px}]
      set y [expr {$y + $share * $py}]
      set weight [expr {$weight + $share}]
    }
  }
  if {$weight == 0.0} { return {} }
  return [list [expr {int($x / $weight)}] [expr {int($y / $weight)}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $new_cells {
    set centre [neighbour_centre $cell]
    if {![llength $centre]} continue
    $cell setLocation {*}$centre
    $cell setPlacementStatus PLACED
  }
}
foreach cell $new_cells {
  if {![$cell isPlaced]} { error "eco: [$cell getName] has no placed neighbour" }
}

# The patch names a signal by its unbuffered source, such as the reset
# register's output, whose buffer tree the routed database already has. Each
# new input takes the copy in that tree whose driver is nearest, as the old
# cones did, rather than loading the root.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        lappend copies [$output getNet]
      }
    }
  }
  return $copies
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return {}
}

array set copies_of {}
set moved_inputs 0
foreach cell $new_cells {
  set box [$cell getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$cell getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match eco_* [$net getName]]} continue
    set name [$net getName]
    if {![info exists copies_of($name)]} { set copies_of($name) [buffered_copies $net] }
    set best $net
    set best_distance ""
    foreach copy $copies_of($name) {
      set centre [driver_centre $copy]
      if {![llength $centre]} continue
      set distance [expr {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] $best
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs new inputs moved to the nearest buffered copy of their signal"

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------

# A gate of the old cones goes once nothing reads it; registers, macros and
# ports stay whatever they drive
proc is_load {iterm} {
  return [expr {[$iterm getIoType] ne "OUTPUT"}]
}

# Nets go by name, since a handle to a destroyed net is not safe
set removed {}
set queue {}
foreach net $old_nets { lappend queue [$net getName] }
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} { incr loads } else { set driver [$iterm getInst] }
  }
  if {$loads} continue
  if {$driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[is_load $iterm]} continue
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    foreach load [$other getITerms] {
      if {[is_load $load]} { incr outputs }
    }
    if {[llength [$other getBTerms]]} { incr outputs }
  }
  if {$outputs} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[is_load $iterm]} { lappend inputs $other }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach other $inputs {
    dict set touched [$other getName] $other
    lappend queue [$other getName]
  }
}
puts "eco: [llength $removed] dead cells removed"
set file [open $::env(REPORTS_DIR)/7_1_removed_cells.txt w]
foreach entry $removed { puts $file [join $entry " "] }
close $file

for {set pass 0} {$pass < 2} {incr pass} {
  foreach cell $new_cells {
    set centre [neighbour_centre $cell]
    if {[llength $centre]} { $cell setLocation {*}$centre }
  }
}

global_connect

array set is_new {}
foreach cell $new_cells { set is_new($cell) 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[info exists is_new($inst)]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

# A new cell can take the access points of its neighbours' pins, and the
# router then stops with DRT-1231 on nets that were not touched, so every
# net of a cell in the same row within 0.3 um of a new cell is routed again
set bin [ord::microns_to_dbu 5.0]
set reach [ord::microns_to_dbu 0.3]
array set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
}
set neighbours 0
foreach cell $new_cells {
  set box [$cell getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] + 1}]
  set y1 [expr {[$box yMax] - 1}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists bins($bx,$by)]} continue
      foreach other $bins($bx,$by) {
        if {$other eq $cell} continue
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
    }
  }
}

# Pins that stopped an earlier attempt of this step
set access_list $::env(RESULTS_DIR)/7_1_access.txt
set listed 0
if {[file exists $access_list]} {
  set file [open $access_list]
  foreach pin [split [string trim [read $file]] "\n"] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "eco: no cell for listed pin $pin" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
      incr listed
    }
  }
  close $file
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route, $neighbours of neighbours, $listed of listed pins, $destroyed wires removed"
set file [open $::env(REPORTS_DIR)/7_1_rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
global_route -end_incremental

# A pin without access point stops the router with DRT-1231; the pins are
# listed for the step's next attempt, which routes their cells' nets again
set drc_report $::env(REPORTS_DIR)/7_1_functional_drc.rpt
file delete -force $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set pins {}
  set log [open $::env(LOG_DIR)/7_1_functional.log]
  while {[gets $log line] >= 0} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $log
  if {![llength $pins]} { error "eco: DRT-1231, but no pin found in the log" }
  set file [open $access_list a]
  foreach pin [lsort -unique $pins] { puts $file $pin }
  close $file
  error "eco: [llength $pins] pins without access point, listed for the next attempt"
}
if {![file exists $drc_report]} { error "eco: the router wrote no violation report" }
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "*violation type*" $line]} { incr violations }
}
close $report
puts "eco: $violations router violations"
if {$violations} { error "eco: $violations router violations left (see $drc_report)" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_ECO_OUTPUT)

# Start cells other than fill that moved or changed master. Fill cells are
# placed again under new names, so they are left out.
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  if {![info exists before($name)]} continue
  if {$before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} { lappend changed $name }
}
puts "eco: [llength $changed] start cells moved or resized"
if {[llength $changed]} {
  file delete $::env(RESULTS_DIR)/$::env(HGE_ECO_OUTPUT)
  error "eco: start cells moved or resized, first [lrange $changed 0 4]"
}
