# ============================================================================
# ports.tcl
# Port list of the RTL top module
# ============================================================================

# Kit cells that the RTL instantiates (clock gates, SRAMs) are black boxes
foreach library $::env(HGE_LIBERTY) {
  yosys read_liberty -lib $library
}
yosys read_slang -D SYNTHESIS --ignore-assertions --top $::env(HGE_TOP) {*}$::env(HGE_RTL)
yosys tee -q -o $::env(HGE_PORTS).list portlist $::env(HGE_TOP)

# ---------------------------------------------------------------------------
# One line per bit
# ---------------------------------------------------------------------------

# portlist gives every port a range, [0:0] for a single bit
set file [open $::env(HGE_PORTS).list]
set lines [split [read $file] "\n"]
close $file

set bits {}
foreach line $lines {
  if {[regexp {^module\s} $line] || [string trim $line] eq ""} continue
  if {![regexp {^(input|output|inout)\s+\[(-?\d+):(-?\d+)\]\s+(\S+)$} $line -> direction left right name]} {
    error "ports: cannot read the portlist line '$line'"
  }
  if {$left == 0 && $right == 0} {
    lappend bits "$direction $name"
    continue
  }
  set low [expr {min($left, $right)}]
  set high [expr {max($left, $right)}]
  for {set index $low} {$index <= $high} {incr index} {
    lappend bits "$direction $name\[$index\]"
  }
}
if {[llength $bits] == 0} {
  error "ports: $::env(HGE_TOP) has no port"
}

set file [open $::env(HGE_PORTS) w]
puts $file [join [lsort -index 1 $bits] "\n"]
close $file
file delete $::env(HGE_PORTS).list
