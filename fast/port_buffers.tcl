# ============================================================================
# port_buffers.tcl
# Input port buffers moved to their pins after global placement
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

set report [open $::env(HGE_PORT_REPORT) w]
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

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$buffer getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin] + $edge_inset), [$core xMax] - $width - $edge_inset)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin] + $edge_inset), [$core yMax] - $height - $edge_inset)}]

  lassign [$buffer getLocation] old_x old_y
  set step [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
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
