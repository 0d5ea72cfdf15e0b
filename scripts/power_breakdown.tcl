# ============================================================================
# power_breakdown.tcl
# Standard-cell power by group, flavour and unit
# ============================================================================

# Environment: HGE_DATABASE, HGE_SDC, HGE_SPEF, HGE_LIBERTY (files of one
# corner), HGE_CORNER (its name in the report), HGE_VCD and HGE_SCOPE
# (optional; without them leakage alone is reported), HGE_REPORT.
#
# Flat synthesis keeps unit names on registers, clock gates and SRAMs only.
# A combinational cell is given the unit of the nearest register, clock gate
# or SRAM that it drives (breadth first over its fan-out, all sinks at
# once), or of the output port that it drives. The clock trunk is every
# buffer and inverter reached from a clock port before a clock gate,
# register or SRAM, and a flop clocked from the trunk is ungated. Each unit
# row sums its gates, gated flops and logic.

proc fail {message} {
  puts "power_breakdown: FAIL $message"
  exit 1
}

foreach variable {HGE_DATABASE HGE_SDC HGE_SPEF HGE_LIBERTY HGE_CORNER HGE_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "cannot run: $variable is not set"
  }
}
foreach file [concat $::env(HGE_DATABASE) $::env(HGE_SDC) $::env(HGE_SPEF) $::env(HGE_LIBERTY)] {
  if {![file exists $file]} { fail "cannot run: no file $file" }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach library $::env(HGE_LIBERTY) {
  read_liberty $library
}
read_db  $::env(HGE_DATABASE)
read_sdc $::env(HGE_SDC)
read_spef $::env(HGE_SPEF)

set block [ord::get_db_block]
set activity "none, leakage only"
if {[info exists ::env(HGE_VCD)] && $::env(HGE_VCD) ne ""} {
  if {![file exists $::env(HGE_VCD)]} { fail "cannot run: no file $::env(HGE_VCD)" }
  read_vcd -scope $::env(HGE_SCOPE) $::env(HGE_VCD)
  set activity $::env(HGE_VCD)
}

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { return physical }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { return flop }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} { return buffer }
  return logic
}

proc flavour_of {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    return [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  return other
}

# Unit of a named register, gate or SRAM
set units {
  u_binner     binner
  u_issue      issue
  g_lane\[0\]  lane0
  g_lane\[1\]  lane1
  u_axi_read   axi_read
  u_out        output
  u_regs       registers
  u_cfg_bridge registers
}
proc unit_of_name {name} {
  set plain [string map {\\ {}} $name]
  foreach {prefix unit} $::units {
    if {[string first [string map {\\ {}} $prefix] $plain] == 0} { return $unit }
  }
  return other
}

# Clones carry numbered names, so a gate takes the unit that most of its
# registers and SRAMs belong to
proc unit_of_gate {inst} {
  set votes [dict create]
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      dict incr votes [unit_of_name [[$iterm getInst] getName]]
    }
  }
  set best other
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  return $best
}

proc unit_of_port {name} {
  if {[string match axi_* $name]} { return axi_read }
  if {[string match cfg_* $name]} { return registers }
  if {[string match ftr_* $name]} { return output }
  if {[string match smp_* $name]} { return binner }
  return other
}

array set kind {}
array set group {}
foreach inst [$block getInsts] {
  set kind($inst) [kind_of [$inst getMaster]]
}

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------

set frontier {}
foreach name {clk cfg_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no clock port $name" }
  lappend frontier [$bterm getNet]
}
set trunk 0
array set trunk_net {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set trunk_net($net) 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {$kind($inst) ne "buffer" || [info exists group($inst)]} continue
      set group($inst) clock_trunk
      incr trunk
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# Sinks first, then their fan-in, one level at a time
set frontier {}
foreach inst [$block getInsts] {
  switch $kind($inst) {
    gate   { set group($inst) gates;  set unit($inst) [unit_of_gate $inst]; lappend frontier $inst }
    flop   {
      set group($inst) flops
      set unit($inst) [unit_of_name [$inst getName]]
      lappend frontier $inst
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL" && [info exists trunk_net([$iterm getNet])]} {
          set group($inst) ungated_flops
        }
      }
    }
    macro  { set unit($inst) [unit_of_name [$inst getName]]; lappend frontier $inst }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[info exists unit($inst)] || [info exists group($inst)]} continue
    if {$kind($inst) ni {logic buffer}} continue
    set unit($inst) [unit_of_port [$bterm getName]]
    set group($inst) logic
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach sink $frontier {
    foreach iterm [$sink getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        set inst [$driver getInst]
        if {[info exists group($inst)] || $kind($inst) ni {logic buffer}} continue
        set group($inst) logic
        set unit($inst) $unit($sink)
        lappend next $inst
      }
    }
  }
  set frontier $next
}

# ---------------------------------------------------------------------------
# Power per instance
# ---------------------------------------------------------------------------

set scene [lindex [sta::scenes] 0]
set unit_names {binner issue lane0 lane1 axi_read output registers other}
set rows {clock_trunk ungated_flops}
foreach name $unit_names {
  lappend rows ${name}.gates ${name}.flops ${name}.logic $name
}
foreach row [concat $rows total] {
  foreach part {internal switching leakage count} { set sum($row,$part) 0.0 }
}
foreach flavour {LVT RVT SLVT other} {
  set leakage($flavour) 0.0
  set cells($flavour) 0
}
set unassigned 0
set timed 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {$kind($inst) in {physical macro}} continue
  incr timed
  lassign [sta::instance_power $cell $scene] internal switching leakage_w total
  if {![info exists group($inst)]} {
    set group($inst) logic
    set unit($inst) other
    incr unassigned
  }
  set row $group($inst)
  set targets [list $row total]
  if {$row in {gates flops logic}} {
    set targets [list $unit($inst).$row $unit($inst) total]
  }
  foreach target $targets {
    set sum($target,internal)   [expr {$sum($target,internal) + $internal}]
    set sum($target,switching)  [expr {$sum($target,switching) + $switching}]
    set sum($target,leakage)    [expr {$sum($target,leakage) + $leakage_w}]
    set sum($target,count)      [expr {$sum($target,count) + 1}]
  }
  set flavour [flavour_of [[$inst getMaster] getName]]
  set leakage($flavour) [expr {$leakage($flavour) + $leakage_w}]
  incr cells($flavour)
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set stream [open $::env(HGE_REPORT) w]
puts $stream "Standard-cell power by group"
puts $stream ""
puts $stream "Database    $::env(HGE_DATABASE)"
puts $stream "Parasitics  $::env(HGE_SPEF)"
puts $stream "Corner      $::env(HGE_CORNER)"
puts $stream "Activity    $activity"
puts $stream ""
# Without activity the dynamic columns are the tool's defaults, and only
# leakage is reported
set dynamic [expr {$activity ne "none, leakage only"}]
puts $stream [format "%-20s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
puts $stream [format "%-20s %7s %10s %10s %10s %10s" "" "" mW mW mW mW]
foreach row [concat $rows total] {
  set total [expr {$sum($row,internal) + $sum($row,switching) + $sum($row,leakage)}]
  if {$dynamic} {
    puts $stream [format "%-20s %7d %10.4f %10.4f %10.5f %10.4f" $row [expr {int($sum($row,count))}] \
      [expr {1e3 * $sum($row,internal)}] [expr {1e3 * $sum($row,switching)}] \
      [expr {1e3 * $sum($row,leakage)}] [expr {1e3 * $total}]]
  } else {
    puts $stream [format "%-20s %7d %10s %10s %10.5f %10s" $row [expr {int($sum($row,count))}] \
      - - [expr {1e3 * $sum($row,leakage)}] -]
  }
  puts [format "power_breakdown: %s internal_mw %.6f switching_mw %.6f leakage_mw %.6f total_mw %.6f cells %d" \
    $row [expr {1e3 * $sum($row,internal)}] [expr {1e3 * $sum($row,switching)}] \
    [expr {1e3 * $sum($row,leakage)}] [expr {1e3 * $total}] [expr {int($sum($row,count))}]]
}
puts $stream ""
puts $stream "Leakage by threshold flavour"
puts $stream ""
puts $stream [format "%-8s %7s %12s" flavour cells "leakage uW"]
foreach flavour {LVT RVT SLVT other} {
  puts $stream [format "%-8s %7d %12.3f" $flavour $cells($flavour) [expr {1e6 * $leakage($flavour)}]]
  puts [format "power_breakdown: flavour %s cells %d leakage_uw %.4f" $flavour $cells($flavour) \
    [expr {1e6 * $leakage($flavour)}]]
}
puts $stream ""
puts $stream "$trunk clock trunk cells; $unassigned logic cells drive no register, gate, SRAM or output (unit other)"
close $stream
set expected 0
foreach inst [$block getInsts] {
  if {$kind($inst) ni {physical macro}} { incr expected }
}
if {$timed != $expected} { fail "$timed cells timed, $expected in the database" }
puts "power_breakdown: $trunk trunk cells, $unassigned unassigned logic cells"
puts "power_breakdown: PASS"
