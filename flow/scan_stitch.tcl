# ============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and placement
# ============================================================================

read_db $::env(HGE_INPUT)

set db          [ord::get_db]
set block       [ord::get_db_block]
set core_chains $::env(HGE_SCAN_CHAINS)
set core_clock  clk
set config_clock cfg_clk
set async_ports  {rst_n cfg_rst_n}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc port_of {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# ---------------------------------------------------------------------------
# Clock domain of each flop
# ---------------------------------------------------------------------------

# Follow the clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port [port_of $net]
    if {$port ne ""} { return $port }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} { return "" }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Follow a data pin back through buffers and inverters to a flop or a port
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set port [port_of $net]
    if {$port ne ""} { return [list port $port] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop [$inst getName]] }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return {} }
    set net [[lindex [single_input $inst] 0] getNet]
  }
  return {}
}

set flops  {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni [list $core_clock $config_clock]} {
    error "Flop [$inst getName] has clock root '$root'"
  }
  lappend flops $inst
  dict set domain [$inst getName] $root
}

# ---------------------------------------------------------------------------
# Synchronizer stages
# ---------------------------------------------------------------------------

# A first stage samples an asynchronous reset or a flop of the other clock
# and feeds one flop alone, its second stage. Its chain successor must be
# that second stage, so that its output still feeds one flop.
proc sole_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[string match SDFH* [[$load_inst getMaster] getName]]} {
      if {[[$load getMTerm] getName] eq "D"} { return [$load_inst getName] }
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} [[$load_inst getMaster] getName]]} { return "" }
    set net [[$load_inst findITerm Y] getNet]
  }
  return ""
}

set successor [dict create]
set first_of  [dict create]
foreach inst $flops {
  set name [$inst getName]
  lassign [data_source [$inst findITerm D]] kind source
  if {($kind eq "port" && $source in $async_ports) || ($kind eq "flop" && [dict get $domain $source] ne [dict get $domain $name])} {
    set next [sole_successor $inst]
    if {$next ne ""} {
      dict set first_of  $name 1
      dict set successor $name $next
    }
  }
}
set seconds [dict values $successor]

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# A unit is a flop, or a first stage with its second stage, at the first's place
proc units_of {insts} {
  global successor seconds
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {$name in $seconds} continue
    lassign [$inst getLocation] x y
    set members [list $name]
    if {[dict exists $successor $name]} { lappend members [dict get $successor $name] }
    lappend units [list $x $y $members]
  }
  return $units
}

# Up the west half of a slice and down its east half, so that both ends of
# the chain lie near the south edge with the scan ports
proc serpentine {units} {
  set units  [lsort -integer -index 0 $units]
  set middle [expr {[llength $units] / 2}]
  set west   [lsort -integer -index 1 [lrange $units 0 [expr {$middle - 1}]]]
  set east   [lsort -integer -decreasing -index 1 [lrange $units $middle end]]
  set order  {}
  foreach unit [concat $west $east] { lappend order {*}[lindex $unit 2] }
  return $order
}

proc slices {units count} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 2]] }
  set units  [lsort -integer -index 0 $units]
  set chains {}
  set chain  {}
  set length 0
  set done   0
  foreach unit $units {
    lappend chain $unit
    incr length [llength [lindex $unit 2]]
    set target [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
    if {$done + $length >= $target && [llength $chains] < $count - 1} {
      lappend chains [serpentine $chain]
      incr done $length
      set chain  {}
      set length 0
    }
  }
  lappend chains [serpentine $chain]
  return $chains
}

set core_flops   {}
set config_flops {}
foreach inst $flops {
  if {[dict get $domain [$inst getName]] eq $core_clock} {
    lappend core_flops $inst
  } else {
    lappend config_flops $inst
  }
}

set chains [slices [units_of $core_flops] $core_chains]
lappend chains [serpentine [units_of $config_flops]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net behind an input port's buffer. Placement buffers only the ports
# that the RTL reads, so the scan inputs get theirs here, at the pin.
proc input_net {name} {
  set block [ord::get_db_block]
  set net   [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_buffered"]
      }
      return [$output getNet]
    }
  }
  regsub -all {[][]} $name _ base
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "input_${base}"]
  set pin    [[$block findBTerm $name] getBBox]
  set core   [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${base}_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set scan_enable [input_net scan_en]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} continue
  set enable [$inst findITerm SE]
  set old    [$enable getNet]
  if {$old ne "NULL" && $old ne $scan_enable} {
    $enable disconnect
    set driver [net_driver $old]
  }
  $enable connect $scan_enable
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(HGE_CHAIN_REPORT) w]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {![llength $order]} {
    error "Scan chain $chain is empty"
  }
  if {[lindex $order end] in [dict keys $first_of]} {
    error "Scan chain $chain ends on synchronizer stage [lindex $order end]"
  }

  set previous [input_net "scan_in\[$chain\]"]
  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The chain's last flop drives its scan output through a buffer that
  # replaces the RTL's constant, next to that flop
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  [net_driver $out_net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match "scan_out_buffer*" [$inst getName]]} {
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
    } else {
      $driver disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [[$block findInst [lindex $order end]] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts $report "chain $chain length [llength $order] first [lindex $order 0] last [lindex $order end]"
}
close $report

# Ties and buffers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend outputs $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads} continue
    foreach net $outputs { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr removed
  }
}

set lengths [lmap chain $chains {llength $chain}]
puts "Scan stitching: [llength $chains] chains, lengths $lengths"
write_db $::env(HGE_OUTPUT)
