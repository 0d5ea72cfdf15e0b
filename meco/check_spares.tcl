# ============================================================================
# check_spares.tcl
# Release 2.1's spare cells, used as listed or tied
# ============================================================================

set problems {}
proc problem {message} {
  global problems
  lappend problems $message
}

proc finish {} {
  global problems
  foreach message [lrange $problems 0 19] { puts "spare_cells: $message" }
  if {[llength $problems] > 20} { puts "spare_cells: [expr {[llength $problems] - 20}] more problems" }
  if {[llength $problems]} {
    set count [llength $problems]
    puts "spare_cells: FAIL [lindex $problems 0] ($count [expr {$count == 1 ? "problem" : "problems"}])"
    exit 1
  }
  puts "spare_cells: PASS"
  exit 0
}

proc cannot_run {message} {
  puts "spare_cells: FAIL cannot run: $message"
  exit 1
}

# Release 2.0's check, with the spares that the change list names as
# used: each of those has no input on a tie cell and its output drives a
# load, and every other spare stays as release 2.0 left it
foreach name {HGE_DATABASE HGE_SPARE_REPORT HGE_MECO_CHANGES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { cannot_run "$name not set or missing" }
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# Cells are compared without their threshold flavour, since a flavour
# stage may put a spare flop, which is not dont_touch, in another one
proc cell_of {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} cell
  return $cell
}

set per_cluster [dict create]
set planned     [dict create]
set clusters    -1
set file [open $::env(HGE_SPARE_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^per cluster (\S+) (\d+)$} $line -> name count]} {
    dict set per_cluster [cell_of $name] $count
  } elseif {[regexp {^master\s+(\S+)\s+(\d+)$} $line -> name count]} {
    dict set planned [cell_of $name] $count
  } elseif {[regexp {^clusters\s+(\d+) } $line -> count]} {
    set clusters $count
  }
}
close $file
if {$clusters < 1 || ![dict size $per_cluster] || ![dict size $planned]} {
  cannot_run "no plan in $::env(HGE_SPARE_REPORT)"
}
dict for {name count} $per_cluster {
  if {![dict exists $planned $name] || [dict get $planned $name] != $count * $clusters} {
    cannot_run "plan lines disagree for $name"
  }
}

set used [dict create]
set file [open $::env(HGE_MECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^spare used  (\S+)  } $line -> name]} { dict set used $name 1 }
}
close $file
if {![dict size $used]} { cannot_run "no used spare in $::env(HGE_MECO_CHANGES)" }

if {[catch {read_db $::env(HGE_DATABASE)} message]} { cannot_run $message }
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "no block in $::env(HGE_DATABASE)" }

# ---------------------------------------------------------------------------
# Spare instances
# ---------------------------------------------------------------------------

set spares    [dict create]
set found     [dict create]
set members   [dict create]
set flavoured [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> label]} continue
  set master [[$inst getMaster] getName]
  dict set spares [$inst getName] $label
  dict incr found [cell_of $master]
  dict incr members $label,[cell_of $master]
  dict incr flavoured $master
}
if {![dict size $spares]} {
  problem "no spare cells in the database"
  finish
}

# Counts by master and by cluster
foreach name [lsort -unique [concat [dict keys $planned] [dict keys $found]]] {
  set want [expr {[dict exists $planned $name] ? [dict get $planned $name] : 0}]
  set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
  if {$want != $have} { problem "$name: $have spare cells, $want planned" }
}
set labels [lsort -unique [dict values $spares]]
if {[llength $labels] != $clusters} {
  problem "[llength $labels] clusters, $clusters planned"
}
foreach label $labels {
  dict for {name count} $per_cluster {
    set have [expr {[dict exists $members $label,$name] ? [dict get $members $label,$name] : 0}]
    if {$have != $count} { problem "$label has $have $name, $count planned" }
  }
}

# ---------------------------------------------------------------------------
# Pins, dont_touch and place
# ---------------------------------------------------------------------------

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

set core [$block getCoreArea]
dict for {name label} $spares {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  set is_tie  [string match TIELO* $master]
  set is_flop [string match SDF* $master]

  if {!$is_flop && ![$inst isDoNotTouch]} { problem "$name is not dont_touch" }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    problem "$name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "$name lies outside the core"
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin   "$name/[$mterm getName]"
    set net   [$iterm getNet]
    switch -- [$mterm getSigType] {
      POWER  { if {$net eq "NULL" || [$net getName] ne "VDD"} { problem "$pin is not on VDD" }; continue }
      GROUND { if {$net eq "NULL" || [$net getName] ne "VSS"} { problem "$pin is not on VSS" }; continue }
    }

    if {[dict exists $used $name]} {
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          problem "$pin of a used spare drives nothing"
        }
      } else {
        if {$net eq "NULL"} { problem "$pin of a used spare is open"; continue }
        foreach driver [net_driver $net] {
          if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            problem "$pin of a used spare is still on a tie cell"
          }
        }
      }
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT" && $is_tie} {
      # Every load of the tie net is a spare input of the same cluster
      if {$net eq "NULL"} { problem "$pin drives nothing"; continue }
      if {[llength [$net getBTerms]]} { problem "$pin drives a port" }
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set load_name [[$load getInst] getName]
        if {![dict exists $spares $load_name] || [dict get $spares $load_name] ne $label} {
          problem "$pin drives $load_name/[[$load getMTerm] getName], outside its cluster"
        }
      }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} { problem "$pin is connected to [$net getName]" }
    } else {
      # Each input, the flop's clock, scan enable and scan input included,
      # on its cluster's tie cell
      if {$net eq "NULL"} { problem "$pin is open"; continue }
      set drivers [net_driver $net]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        problem "$pin is on [$net getName], which has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
        continue
      }
      set driver [[lindex $drivers 0] getInst]
      set driver_master [[$driver getMaster] getName]
      if {[string match SDF* $driver_master] && [$mterm getName] eq "SI"} {
        problem "$pin follows [$driver getName] in a scan chain"
      } elseif {![string match TIELO* $driver_master] || ![dict exists $spares [$driver getName]] ||
                [dict get $spares [$driver getName]] ne $label} {
        problem "$pin is driven by [$driver getName] ($driver_master), not its cluster's tie cell"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

dict for {name flag} $used {
  if {![dict exists $spares $name]} { problem "used spare $name is not in the database" }
}
set total 0
dict for {name count} $found { incr total $count }
puts "spare_cells: [dict size $used] used as listed"
puts "spare_cells: $total cells in [llength $labels] clusters, [dict size $found] cells"
foreach master [lsort [dict keys $flavoured]] {
  puts [format "spare_cells: %-28s %5d" $master [dict get $flavoured $master]]
}
finish
