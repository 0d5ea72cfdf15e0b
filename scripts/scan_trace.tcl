# ============================================================================
# scan_trace.tcl
# Trace every scan chain and compare it with the stitch report
# ============================================================================

read_db $::env(HGE_DATABASE)

set block [ord::get_db_block]
set chain_count 17

# ---------------------------------------------------------------------------
# Stitch report
# ---------------------------------------------------------------------------

set reported [dict create]
set report [open $::env(HGE_CHAIN_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain (\d+) length (\d+) first (\S+) last (\S+)$} $line -> chain length first last]} {
    dict set reported $chain [list $length $first $last]
  }
}
close $report

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the inversion parity up to it
proc scan_loads {net parity} {
  set found   {}
  set seen    [dict create]
  set pending [list [list $net $parity]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop [$inst getName] $parity]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$parity ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set trace   [open $::env(HGE_CHAIN_TRACE) w]
set include [open $::env(HGE_CHAIN_INCLUDE) w]
set chained [dict create]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops  {}
  set parity 0
  set status ok
  set place  "scan_in\[$chain\]"
  set bterm  [$block findBTerm "scan_in\[$chain\]"]
  set net    NULL
  if {$bterm ne "NULL"} { set net [$bterm getNet] }

  while {1} {
    if {$net eq "NULL"} {
      set status "open after $place"
      break
    }
    set loads [scan_loads $net $parity]
    if {[llength $loads] == 0} {
      set status "open after $place"
      break
    }
    if {[llength $loads] > 1} {
      set status "forks after $place into [lmap load $loads {lindex $load 1}]"
      break
    }
    lassign [lindex $loads 0] kind name parity
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        set status "reaches $name after $place"
      }
      break
    }
    if {[dict exists $chained $name]} {
      set status "reaches $name twice after $place"
      break
    }
    dict set chained $name $chain
    lappend flops $name
    set parity [expr {$parity ^ 1}]
    set place  $name
    set net    [[[$block findInst $name] findITerm QN] getNet]
  }

  # Compare with the stitch report
  set traced [llength $flops]
  if {![dict exists $reported $chain]} {
    puts $trace "chain $chain FAIL no line in the chain report"
    set length $traced
  } else {
    lassign [dict get $reported $chain] length first last
    if {$status ne "ok"} {
      puts $trace "chain $chain FAIL trace $status"
    } elseif {$traced != $length} {
      puts $trace "chain $chain FAIL traced length $traced, reported $length"
    } elseif {[lindex $flops 0] ne $first || [lindex $flops end] ne $last} {
      puts $trace "chain $chain FAIL traced ends [lindex $flops 0] and [lindex $flops end] differ from the report"
    } else {
      puts $trace "chain $chain ok length $length parity $parity"
    }
  }
  if {$status ne "ok"} {
    set parity [expr {$length % 2}]
  }
  puts $include "length\[$chain\] = $length;"
  puts $include "parity\[$chain\] = $parity;"
}

# ---------------------------------------------------------------------------
# Flops outside every chain
# ---------------------------------------------------------------------------

# Spare cells of release 2.0: named spare_*, every input on a tie-low cell
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

set outside {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $chained [$inst getName]]} {
    if {[is_spare $inst]} {
      incr spare_flops
      continue
    }
    lappend outside [$inst getName]
  }
}
puts $trace "spare flops, tied and outside the chains: $spare_flops"
if {[llength $outside]} {
  puts $trace "coverage FAIL [llength $outside] flops outside every chain, first [lindex $outside 0]"
} else {
  puts $trace "coverage ok [dict size $chained] flops on chains"
}

close $trace
close $include
