# ============================================================================
# port_buffers.tcl
# Input port buffers at their pins, ftr_ready's pin at its loads
# ============================================================================

read_db $::env(HGE_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The core clock's functional inputs. Global placement pulls each port
# buffer towards its loads, so the outside driver sees the long wire: in
# run R18 ftr_ready took 86.5 ps from its pin to its buffer, 96 um away.
# At the pin the buffer drives that wire instead.
set port_pattern {^(smp_valid|smp_data\[\d+\]|ftr_ready|axi_arready|axi_rvalid|axi_rdata\[\d+\]|axi_rid\[\d+\]|axi_rresp\[\d+\]|axi_rlast)$}
set edge_inset [expr {round(0.5 * $dbu)}]

# An unread input (axi_rlast, axi_rresp[0]) has no buffer and is left
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return NULL }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} { return UNREAD }
  if {[llength $iterms] != 1} { return NULL }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
  return $inst
}

proc pin_center {bterm} {
  set box [lindex [$bterm getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$box getTechLayer] getName] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
}

proc place_at_pin {inst bterm} {
  global block dbu edge_inset
  set core [$block getCoreArea]
  lassign [pin_center $bterm] pin_x pin_y
  set master [$inst getMaster]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin] + $edge_inset), [$core xMax] - [$master getWidth] - $edge_inset)}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin] + $edge_inset), [$core yMax] - [$master getHeight] - $edge_inset)}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
}

set report [open $::env(HGE_PORT_REPORT) w]

# ---------------------------------------------------------------------------
# Pin swap
# ---------------------------------------------------------------------------

# ftr_ready selects the next value of every ftr_* output register and
# the FIFOs' pop, which lie at the middle of the east edge, while the
# edge's pin order put its pin at the north-east corner, 75 um from them.
# It trades places with ftr_data[36], the output pin nearest its loads'
# centre at global placement, whose register path keeps more than 150 ps.
set swap_port    ftr_ready
set swap_partner {ftr_data[36]}

set swap_bterm  [$block findBTerm $swap_port]
set swap_buffer [port_buffer $swap_bterm]
if {$swap_buffer eq "NULL" || $swap_buffer eq "UNREAD"} { error "port buffers: $swap_port has no port buffer" }
set load_x 0
set load_y 0
set loads 0
foreach iterm [[[$swap_buffer findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  incr load_x $x
  incr load_y $y
  incr loads
}
if {$loads == 0} { error "port buffers: $swap_port drives no load" }
set load_x [expr {$load_x / $loads}]
set load_y [expr {$load_y / $loads}]

set partner [$block findBTerm $swap_partner]
if {$partner eq "NULL"} { error "port buffers: no port $swap_partner" }

lassign [pin_center $swap_bterm] swap_x swap_y layer width height
lassign [pin_center $partner] partner_x partner_y
set micron [expr {double($dbu)}]
foreach {name x y} [list $swap_port $partner_x $partner_y [$partner getName] $swap_x $swap_y] {
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
    -pin_size [list [expr {$width / $micron}] [expr {$height / $micron}]] -force_to_die_boundary
}
lassign [pin_center $swap_bterm] new_x new_y
if {abs($new_x - $partner_x) > 1 || abs($new_y - $partner_y) > 1} { error "port buffers: $swap_port did not move" }

# The partner's output buffer follows its pin
set partner_net [$partner getNet]
set partner_buffer NULL
foreach iterm [$partner_net getITerms] {
  if {[$iterm isOutputSignal]} { set partner_buffer [$iterm getInst] }
}
if {$partner_buffer eq "NULL"} { error "port buffers: [$partner getName] has no output buffer" }
set step [place_at_pin $partner_buffer $partner]
puts $report [format "pin swap         %s to %.2f %.2f, %s to %.2f %.2f, loads' centre %.2f %.2f, %.1f um from the pin" \
  $swap_port [expr {$partner_x / $micron}] [expr {$partner_y / $micron}] \
  [$partner getName] [expr {$swap_x / $micron}] [expr {$swap_y / $micron}] \
  [expr {$load_x / $micron}] [expr {$load_y / $micron}] \
  [expr {(abs($partner_x - $load_x) + abs($partner_y - $load_y)) / $micron}]]
puts $report [format "%-16s %-24s moved %7.1f um with its pin" [$partner getName] [$partner_buffer getName] $step]

# ---------------------------------------------------------------------------
# Input buffers
# ---------------------------------------------------------------------------

set moved 0
set unread 0
set distance 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp $port_pattern $name]} continue
  set buffer [port_buffer $bterm]
  if {$buffer eq "NULL"} { error "port buffers: input $name has no single port buffer" }
  if {$buffer eq "UNREAD"} {
    puts $report [format "%-16s unread" $name]
    incr unread
    continue
  }

  set step [place_at_pin $buffer $bterm]
  lassign [$buffer getLocation] x y
  puts $report [format "%-16s %-24s moved %7.1f um to %7.2f %7.2f" \
    $name [$buffer getName] $step [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set distance [expr {$distance + $step}]
  incr moved
}
close $report

if {$moved == 0} { error "port buffers: no input port matched" }
puts [format "Port buffers: %d input buffers moved to their pins, %.1f um on average, %d inputs unread" \
  $moved [expr {$distance / $moved}] $unread]
write_db $::env(HGE_OUTPUT)
