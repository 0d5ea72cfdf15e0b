# ============================================================================
# routed_nets.tcl
# Signal nets without wires in a routed database
# ============================================================================

# Environment: HGE_DATABASE (required). Every signal net with two or more
# connections must have a wire. An ECO stage that takes a net's wires and
# routes nothing again leaves the net open, which static timing of the
# database alone does not show.

proc fail {message} {
  puts "routed_nets: $message"
  puts "routed_nets: FAIL"
  exit 1
}

if {![info exists ::env(HGE_DATABASE)] || ![file exists $::env(HGE_DATABASE)]} {
  fail "cannot run: no database"
}
read_db $::env(HGE_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "cannot run: no block in $::env(HGE_DATABASE)" }

set nets 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set sigtype [$net getSigType]
  if {$sigtype eq "POWER" || $sigtype eq "GROUND"} continue
  set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$connections < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {$nets == 0} { fail "no signal net with two or more connections" }
foreach name [lrange $open 0 19] { puts "routed_nets: no wire: $name" }
puts "routed_nets: [llength $open] of $nets signal nets without wires"
if {[llength $open]} {
  puts "routed_nets: FAIL"
  exit 1
}
puts "routed_nets: PASS"
