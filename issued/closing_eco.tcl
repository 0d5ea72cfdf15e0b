# ============================================================================
# closing_eco.tcl
# Release 1.4's last setup endpoints and cfg_clk scan enable branch
# ============================================================================

# HGE_PWR_INPUT is the touched-up database in RESULTS_DIR, HGE_PWR_SPEF its
# parasitics, HGE_PWR_OUTPUT the database written, HGE_PWR_REPORT the
# report and HGE_PWR_CHANGES the list of changed cells.
#
# Setup: the touch-up stage leaves endpoints that no faster flavour
# mends. The cells on their worst paths at SS are tried one drive up, in
# their family and flavour, one at a time, and a change stays where it
# lowers the setup debt at SS under the rule of the recovery stages (an
# endpoint below a margin must not get worse, and no pin may come near
# its slew limit), round after round until no endpoint is below the setup
# margin or a round keeps nothing.
#
# Scan enable: the functional constraints bound every path from clk into
# cfg_clk to one clk period, and scan_en is an input timed on clk, so its
# enables in the cfg_clk domain (the bridge's port side, its reset
# synchronizer and their clock gates) must settle within that period,
# where the balanced tree gives them the 595 ps of a clk scan port. They
# move to a branch of their own from the port buffer: one buffer for each
# group of at most 48 pins along the south edge, at the group's centre.
#
# Changed cells are legalized with every other cell locked, and the nets
# of new, resized and moved cells and of their neighbours are routed
# again. A signal net left without wires stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_PWR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# As in the routed ECO
set_false_path -hold -from [get_ports scan_en]
set_false_path -setup -to [get_pins -hierarchical */SI]

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(HGE_PWR_SPEF)
}
source [file join [file dirname [info script]] .. eco power_common.tcl]

set report [open $::env(HGE_PWR_REPORT) w]
proc note {text} {
  puts "closing: $text"
  puts $::report $text
  flush $::report
}

# Branch shape
set branch_group   48
set branch_master  BUFx12f_ASAP7_75t_L
set branch_prefix  scan_enable_config

lassign [figures "closing before"] setup_start hold_start
note [format "before: setup %.2f ps, hold %.2f ps; setup margin %s ps, hold margin %s ps, at both corners" \
        $setup_start $hold_start $setup_margin $hold_margin]
set allowed [slew_near_pins]
lassign [clock_network] trunk gates sram_gates
array set clock_cell {}
foreach inst [concat $trunk $gates] { set clock_cell([$inst getName]) 1 }
set timing [timing_instances]
array set timing_of {}
dict for {inst cell} $timing { set timing_of([get_full_name $cell]) $cell }

# ---------------------------------------------------------------------------
# Larger drives
# ---------------------------------------------------------------------------

# Next larger allowed master of the same family, flavour and pins, for
# every master in the database's libraries
proc larger_masters {} {
  set families [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      set parsed [drive_value $name]
      if {$parsed eq ""} continue
      lassign $parsed base flavour value
      if {[dont_use $name]} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      dict lappend families [list $base $flavour $pins] [list $value $name]
    }
  }
  set result [dict create]
  dict for {family members} $families {
    set members [lsort -real -index 0 $members]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set value [lindex $members $index 0]
      foreach other [lrange $members [expr {$index + 1}] end] {
        if {[lindex $other 0] > $value} {
          dict set result [lindex $members $index 1] [lindex $other 1]
          break
        }
      }
    }
  }
  return $result
}
set larger [larger_masters]

# Setup debt at SS: the sum of each endpoint's shortfall below the setup
# margin, in ps
proc setup_debt {} {
  set debt 0.0
  dict for {key slack} [endpoints_below $::setup_margin -1e30] {
    lassign $key scene check pin
    if {$scene eq "slow" && $check eq "setup"} { set debt [expr {$debt + $::setup_margin - $slack}] }
  }
  return $debt
}

# Cells on the worst paths at SS of the endpoints below the setup margin,
# from the capture end back, each with its next larger drive. A scan
# flop keeps its kind and takes the next drive of its own family, which
# the flow's list of cells not to use otherwise bars.
proc size_candidates {} {
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $::setup_margin] {
    foreach point [lreverse [get_property $path points]] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      lappend names [get_full_name [get_cells -of_objects $point_pin]]
    }
  }
  set candidates {}
  set seen [dict create]
  foreach name $names {
    if {[dict exists $seen $name] || ![info exists ::timing_of($name)]} continue
    dict set seen $name 1
    set cell $::timing_of($name)
    set inst [sta::sta_to_db_inst $cell]
    if {[info exists ::clock_cell([$inst getName])] || [[$inst getMaster] isBlock]} continue
    set master [get_property $cell ref_name]
    set kind [master_kind $master]
    if {$kind eq "gate"} continue
    if {$kind eq "flop"} {
      if {![regexp {^SDFHx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour] || $drive >= 4} continue
      set new "SDFHx[expr {$drive + 1}]_ASAP7_75t_$flavour"
      if {[[ord::get_db] findMaster $new] eq "NULL" || [get_lib_cells -quiet */$new] eq ""} continue
    } elseif {[dict exists $::larger $master]} {
      set new [dict get $::larger $master]
    } else {
      continue
    }
    lappend candidates [list $cell $master $new]
  }
  return $candidates
}

# One change at a time: a change stays where the setup debt at SS falls
# by more than the noise, no endpoint breaks the rule and no pin comes
# near its slew limit or breaks a slew or capacitance limit. Rounds run
# until the debt is gone or a round keeps nothing. Returns the kept
# changes.
proc size_rounds {} {
  set kept_changes {}
  for {set round 1} {$round <= 6} {incr round} {
    set debt [setup_debt]
    if {$debt <= 0.0} break
    set candidates [size_candidates]
    note [format "size round %d: setup debt %.2f ps at SS, %d cells on the worst paths with a larger drive" \
            $round $debt [llength $candidates]]
    set kept 0
    foreach item $candidates {
      lassign $item cell old new
      set before [endpoints_below $::setup_margin $::hold_margin]
      set violators_before [electrical_violators]
      replace_cell $cell $new
      set now [setup_debt]
      set breaks [rule_breaks $before]
      set slews [new_slew_pins $::allowed]
      set violators {}
      foreach name [electrical_violators] {
        if {$name ni $violators_before} { lappend violators $name }
      }
      if {$now < $debt - 0.05 && ![llength $breaks] && ![llength $slews] && ![llength $violators]} {
        note [format "  %s %s to %s kept, debt %.2f to %.2f ps" [get_full_name $cell] $old $new $debt $now]
        lappend kept_changes $item
        set debt $now
        incr kept
        if {$debt <= 0.0} break
      } else {
        replace_cell $cell $old
      }
    }
    note [format "size round %d: %d kept, setup debt %.2f ps" $round $kept $debt]
    if {!$kept} break
  }
  return $kept_changes
}

set start [placement_state]
set sized [size_rounds]
lassign [figures "closing sized"] setup_sized hold_sized
note [format "sizes: %d cells one drive up; setup %.2f ps, hold %.2f ps on the wires before" \
        [llength $sized] $setup_sized $hold_sized]

# The tries ran outside incremental global routing, which takes the wires
# of every net that a try touched; the kept sizes are made again inside it
foreach item [lreverse $sized] {
  lassign $item cell old new
  replace_cell $cell $old
}
remove_fillers
global_route -start_incremental
foreach item $sized {
  lassign $item cell old new
  replace_cell $cell $new
}

# ---------------------------------------------------------------------------
# Scan enable branch of cfg_clk
# ---------------------------------------------------------------------------

# Register and gate instances on cfg_clk: its port net through buffers,
# inverters and gates' GCLK
proc clock_domain_cells {port} {
  set cells {}
  set frontier [list [[$::block findBTerm $port] getNet]]
  array set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [info exists seen([$net getName])]} continue
      set seen([$net getName]) 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set kind [master_kind [[$inst getMaster] getName]]
        set pin [[$iterm getMTerm] getName]
        if {$kind in {buffer inverter}} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$kind eq "gate" && $pin eq "CLK"} {
          lappend cells $inst
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          lappend cells $inst
        }
      }
    }
    set frontier $next
  }
  return $cells
}

set bterm [$block findBTerm scan_en]
set loads [[$bterm getNet] getITerms]
if {[llength $loads] != 1} { error "closing: scan_en has [llength $loads] loads, not one port buffer" }
set port_buffer [[lindex $loads 0] getInst]
set root [[$port_buffer findITerm Y] getNet]
if {$root eq "NULL"} { error "closing: the scan_en port buffer drives nothing" }

set config_pins {}
foreach inst [clock_domain_cells cfg_clk] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "closing: [$inst getName]/SE is unconnected" }
  # Spare cells' enables sit on tie cells
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} continue
  if {![string match scan_enable_tree_* [$net getName]]} {
    error "closing: [$inst getName]/SE is on [$net getName], not on a leaf of the scan enable tree"
  }
  lappend config_pins [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $iterm]
}
if {![llength $config_pins]} { error "closing: no scan enable pin in the cfg_clk domain" }
set config_pins [lsort -integer -index 0 $config_pins]
set group_count [expr {([llength $config_pins] + $branch_group - 1) / $branch_group}]
set group_size  [expr {([llength $config_pins] + $group_count - 1) / $group_count}]

set master [[ord::get_db] findMaster $branch_master]
if {$master eq "NULL"} { error "closing: no master $branch_master" }
set old_nets [dict create]
dict set old_nets [$root getName] $root
set branch_nets {}
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $config_pins [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set name "${branch_prefix}_$group"
  if {[$block findInst "${name}_cell"] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "closing: $name exists already"
  }
  set inst [odb::dbInst_create $block $master "${name}_cell"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 2]
    set old [$iterm getNet]
    if {[$old isDoNotTouch]} { $old setDoNotTouch 0 }
    dict set old_nets [$old getName] $old
    $iterm disconnect
    $iterm connect $net
  }
  lappend branch_nets $net
  note [format "branch %s: %d enables, x %.1f to %.1f um, buffer at x %.1f y %.1f um" $name [llength $members] \
          [ord::dbu_to_microns [lindex $members 0 0]] [ord::dbu_to_microns [lindex $members end 0]] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect
note "scan enable: [llength $config_pins] enables of cfg_clk on $group_count branch buffers ($branch_master),\
      taken from [expr {[dict size $old_nets] - 1}] leaves of the tree"

# ---------------------------------------------------------------------------
# Legalize and route
# ---------------------------------------------------------------------------

# HGE_CLOSING_DRY = 1 stops here, before legalization, and writes nothing
if {[env_var_equals HGE_CLOSING_DRY 1]} {
  note "dry run: stopped before legalization, nothing written"
  close $report
  exit
}

legalize_changed $start
set nets [route_changed $start $::env(RESULTS_DIR)/8_6_closing_access.txt \
            [file join $::env(LOG_DIR) "$::env(HGE_PWR_LOG).log"] $::env(REPORTS_DIR)/8_6_closing_drc.rpt \
            [concat [dict values $old_nets] $branch_nets]]
note "routing: $nets nets routed again, no router violation"

set changes_file [open $::env(HGE_PWR_CHANGES) w]
foreach item $sized {
  lassign $item cell old new
  puts $changes_file [list [get_full_name $cell] $old $new]
}
foreach net $branch_nets {
  puts $changes_file [list "[$net getName]_cell" added $branch_master]
}
close $changes_file

# Every signal net with two or more connections keeps its wires
set open 0
foreach net [$::block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    note "net [$net getName] has no wires"
  }
}
if {$open} { error "closing: $open signal nets without wires" }
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HGE_PWR_OUTPUT)
