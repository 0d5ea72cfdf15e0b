# ============================================================================
# functional_eco.tcl
# Release 2.2: beats of reads on AR, added cells
# ============================================================================

# Release 2.2's change as a functional ECO on release 2.1's final
# database. A beat whose ID sits in the AR output register or skid, or
# enters them from a lane at the edge that takes the beat, is a stray. The
# new logic is added as new cells, each placed on a free site beside the
# pins that it serves; every existing cell keeps its master, place and
# orientation, and the spares keep their ties. Fill cells on the new
# cells' sites give way. The touched nets, and the nets whose M1 and M2
# wires cross a new cell, lose their wires and are routed again
# incrementally on M2 to M5 while every other net is held fixed, so M6
# and above stay as drawn. The stage writes its change list and release
# 2.2's scan chain report.
#
# Logic, in release 2.1's netlist terms (every flop is SDFHx1, QN only).
# The skid and the ID that a lane hands over at the edge are merged into
# one second candidate first, since a lane is given AR only while the
# skid is empty. For candidate A (AR output register) or 2 (second) and
# bit i, e is the equality of axi_rid and the candidate's ID, one XOR2 or
# XNOR2 as the inputs' polarities give:
#
#   second_n_i   = AOI22(skid_valid, skid_id_i, skid_valid_n, accept_id_i)
#   second_valid = NAND2(skid_valid_n, accept_n)
#   low_A_n      = NAND3(e_A0, e_A1, e_A2)
#   high_A_n     = NAND3(e_A3, e_A4, arvalid)
#   low_2_n      = NAND3(e_20, e_21, e_22)
#   high_2_n     = NAND3(e_23, e_24, second_valid)
#   id_waiting   = OAI22(low_A_n, high_A_n, low_2_n, high_2_n)
#   waiting_n    = beat_waiting flop, on the R input register's gated clock
#   beat_valid_n = NAND2(beat_valid, waiting_n), to the lanes' R valid NOR2
#                  in place of the beat valid flop's QN
#   not_outstanding = OAI21(mux_low, mux_high, waiting_n), to the response
#                  events in place of the mux's NOR2
#
# The gated clock is the enable, so the flop's D is id_waiting alone.
# axi_rid arrives late (490 ps of the 800 ps period outside), so the
# comparison sits beside the port buffers and leaves axi_rid two gates and
# an OAI22 from the flop. Every existing net that the change reads is
# read by one small cell beside that net's driver; the registered IDs
# travel to the comparison from strong taps, since they arrive early.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(HGE_ISSUED_START)] 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# HGE_ISSUED_STOP_BEFORE_ROUTE = 1 places and wires the new cells, reports
# the new paths on placement parasitics and stops before any routing
set stop_before_route [expr {[info exists ::env(HGE_ISSUED_STOP_BEFORE_ROUTE)] && $::env(HGE_ISSUED_STOP_BEFORE_ROUTE) eq "1"}]

set changes [open $::env(HGE_ISSUED_CHANGES).partial w]
proc note {args} {
  global changes
  puts $changes [join $args "  "]
}
proc fail {message} {
  puts "issued: FAIL $message"
  error "issued: $message"
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------

# A patch rectangle's four offsets follow its opcode in the wire's data;
# the decoder's own accessor takes output arguments that Tcl cannot pass
proc rect_offsets {wire index} {
  if {[$wire getOpcode $index] != 14} { fail "no patch rectangle at $index of [[$wire getNet] getName]" }
  set offsets {}
  for {set k 0} {$k < 4} {incr k} { lappend offsets [$wire getData [expr {$index + $k}]] }
  return $offsets
}

# Each net's wire as text, to see that a held wire is written back unchanged
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set layer [$decoder getLayer]
    set name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    switch -- $op \
      $odb::dbWireDecoder_POINT { lappend text "p$name:[$decoder getPoint]" } \
      $odb::dbWireDecoder_POINT_EXT { lappend text "e$name:[$decoder getPoint_ext]" } \
      $odb::dbWireDecoder_VIA { lappend text "v[[$decoder getVia] getName]" } \
      $odb::dbWireDecoder_TECH_VIA { lappend text "t[[$decoder getTechVia] getName]" } \
      $odb::dbWireDecoder_RECT { lappend text "r$name:[rect_offsets $wire [$decoder getJunctionId]]" } \
      $odb::dbWireDecoder_JUNCTION { lappend text "j$name:[$decoder getJunctionValue]" } \
      default { lappend text "o$op$name" }
  }
  return [join $text " "]
}

# Each net's shapes by layer: segments with their end extensions, vias
# by name at their point, and patches at their point
proc wire_shapes {net} {
  set shapes [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [expr {$op == $odb::dbWireDecoder_POINT ? [concat [$decoder getPoint] -] : [$decoder getPoint_ext]}]
        if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
          dict lappend shapes $layer [lsort [list $last $point]]
        }
        set last $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict lappend shapes [$via getName] [lrange $last 0 1]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set last [concat [lrange $last 0 1] -]
      } \
      $odb::dbWireDecoder_RECT {
        dict lappend shapes $layer [list [lrange $last 0 1] [rect_offsets $wire [$decoder getJunctionId]]]
      }
  }
  dict for {key items} $shapes { dict set shapes $key [lsort $items] }
  return $shapes
}

# Every net's shapes and every cell's place, for the checks after routing
array set shapes_before {}
array set cell_before {}
if {!$stop_before_route} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set shapes_before([$net getName]) [wire_shapes $net]
  }
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# ---------------------------------------------------------------------------
# Release 2.1's cells and nets
# ---------------------------------------------------------------------------

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no cell $name in the start database" }
  return $inst
}
proc iterm_of {name pin} {
  set iterm [[inst_of $name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on $name" }
  return $iterm
}
proc net_of {name pin} {
  set net [[iterm_of $name $pin] getNet]
  if {$net eq "NULL"} { fail "pin $name/$pin has no net" }
  return $net
}
proc master_of {name} {
  return [[[inst_of $name] getMaster] getName]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  fail "net [$net getName] has no driving cell"
}
proc expect {name pattern role} {
  if {![string match $pattern [master_of $name]]} { fail "$role $name is [master_of $name], not $pattern" }
}

# A net's source above any buffers that repair put in
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}
proc source_driver {net} {
  return [driver_of [source_net $net]]
}

# Location of a cell's centre in um
proc centre_of {name} {
  global dbu
  set box [[inst_of $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# R input register: the beat's ID as each flop of it takes axi_rid. Each
# D net must come from its port through buffers only. The change reads
# the port's own net, ahead of the port buffer and its long wire to the
# register, since the port's budget leaves the comparison little time.
set bits {0 1 2 3 4}
foreach bit $bits {
  set beat_flop($bit) [format {u_axi_read.beat_id\[%d\]$_DFFE_PP_} $bit]
  set rid($bit) [source_net [net_of $beat_flop($bit) D]]
  set port ""
  foreach bterm [$rid($bit) getBTerms] { set port $bterm }
  if {$port eq "" || [$port getName] ne "axi_rid\[$bit\]"} { fail "beat_id\[$bit\]'s D does not come from axi_rid\[$bit\]" }
  set rid_pin($bit) [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
}
proc pin_point {bit} {
  global rid_pin dbu
  set box $rid_pin($bit)
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# AR output register and skid: QN of each ID flop and of each valid flop
foreach bit $bits {
  set ar_flop($bit)   [format {u_axi_read.axi_arid\[%d\]$_DFFE_PP_} $bit]
  set skid_flop($bit) [format {u_axi_read.skid_id\[%d\]$_DFFE_PP_} $bit]
}
set ar_valid_flop   {u_axi_read.axi_arvalid$_SDFF_PP0_}
set skid_valid_flop {u_axi_read.skid_valid$_SDFF_PP0_}

# Accept: each skid ID flop's D is AO21(load, accept_id, NOR2(skid_n, load)),
# the skid's load taken from its driver above buffers, and the load is
# NOR2(accept_n, output_free) with output_free = OR2(arvalid_n, arready)
set load_source ""
foreach bit $bits {
  set gate [source_driver [net_of $skid_flop($bit) D]]
  expect $gate AO21x* "skid_id\[$bit\]'s next state"
  set hold_gate [source_driver [net_of $gate B]]
  expect $hold_gate NOR2* "skid_id\[$bit\]'s hold term"
  set skid_source [source_net [net_of $skid_flop($bit) QN]]
  set hold_inputs [list [source_net [net_of $hold_gate A]] [source_net [net_of $hold_gate B]]]
  if {[lsearch -exact $hold_inputs $skid_source] < 0} { fail "skid_id\[$bit\]'s hold term does not read the flop" }
  set bit_load [lindex $hold_inputs [expr {1 - [lsearch -exact $hold_inputs $skid_source]}]]
  if {$load_source eq ""} { set load_source $bit_load }
  if {$bit_load ne $load_source} { fail "skid_id\[$bit\] has another load term" }
  set pins [list A1 A2]
  set on_load [lsearch -exact [list [source_net [net_of $gate A1]] [source_net [net_of $gate A2]]] $load_source]
  if {$on_load < 0} { fail "skid_id\[$bit\]'s AO21 does not take the load" }
  set accept_id($bit) [net_of $gate [lindex $pins [expr {1 - $on_load}]]]
}
set load_gate [driver_of $load_source]
expect $load_gate NOR2* "the skid's load"
set accept_n ""
set ar_valid_source [source_net [net_of $ar_valid_flop QN]]
foreach pin {A B} {
  set input [net_of $load_gate $pin]
  set gate [source_driver $input]
  set free 0
  if {[string match OR2* [master_of $gate]]} {
    foreach gate_pin {A B} {
      if {[source_net [net_of $gate $gate_pin]] eq $ar_valid_source} { set free 1 }
    }
  }
  if {!$free} { set accept_n $input }
}
if {$accept_n eq ""} { fail "no accept term at the skid's load" }

# AXI read unit's response event: OA211(A1 error, A2 not outstanding,
# B beat valid, C not reset), as release 2.1's stray flop also reads it.
# The not-outstanding term is a NOR2 of the ID mux's two halves. Its load
# on the lanes' R valid path is a NOR2 with the beat valid flop's QN.
set event_flop {u_axi_read.error_event$_SDFF_PP0_}
set valid_flop {u_axi_read.beat_valid$_SDFF_PP0_}
set event_gate [source_driver [net_of $event_flop D]]
expect $event_gate OA211* "the response event's D"
set not_outstanding [net_of $event_gate A2]
set beat_valid      [net_of $event_gate B]
set outstanding_gate [driver_of $not_outstanding]
expect $outstanding_gate NOR2* "the not-outstanding term"
set mux_low  [net_of $outstanding_gate A]
set mux_high [net_of $outstanding_gate B]
set valid_source [source_net [net_of $valid_flop QN]]
set valid_gate ""
set valid_pin ""
set other_loads {}
foreach iterm [$not_outstanding getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  set pin  [[$iterm getMTerm] getName]
  set other [expr {$pin eq "A" ? "B" : "A"}]
  if {[string match NOR2* [master_of $name]] && [source_net [net_of $name $other]] eq $valid_source} {
    if {$valid_gate ne ""} { fail "two R valid NOR2s on [$not_outstanding getName]" }
    set valid_gate $name
    set valid_pin $other
  } else {
    lappend other_loads [list $name $pin]
  }
}
if {$valid_gate eq ""} { fail "no R valid NOR2 on [$not_outstanding getName]" }

# Clock: the ICG of the R input register, above any clock buffers, with
# its clones on the same enable, and the leaf nets under them that clock
# flops. A leaf with wires on M6 or above is not taken, since its wires
# are routed again on M4 and M5.
set clock_net [net_of $beat_flop(0) CLK]
set gate_cell [driver_of $clock_net]
while {![string match ICG* [master_of $gate_cell]]} {
  if {![regexp {^(BUF|INV|CKINV|HB)} [master_of $gate_cell]]} { fail "the R input register's clock is not gated" }
  set gate_cell [driver_of [net_of $gate_cell A]]
}
set enable_source [source_net [net_of $gate_cell ENA]]
set gate_cells {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable ne "NULL" && [source_net $enable] eq $enable_source} { lappend gate_cells [$inst getName] }
}
proc high_layers {net} {
  set high 0
  dict for {layer shapes} [wire_shapes $net] {
    if {$layer in {M6 M7 M8 M9 V5 V6 V7 V8 VIA56 VIA67 VIA78 VIA89}} { set high 1 }
  }
  return $high
}
set leaf_flops [dict create]
set pending [lmap gate $gate_cells {net_of $gate GCLK}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {![high_layers $net]} { dict set leaf_flops [$inst getName] $net }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {![dict size $leaf_flops]} { fail "no leaf of $gate_cells below M6" }

# Scan: the new flop takes its predecessor's place ahead of the next flop
proc chain_successor {flop} {
  set found {}
  foreach iterm [[net_of $flop QN] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [[$iterm getInst] getName]
    }
  }
  if {[llength $found] != 1} { fail "$flop has [llength $found] scan successors" }
  return [lindex $found 0]
}


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# A netlist holds cells and nets in one name space, so a new net, named
# by its function like the cell that drives it, takes the suffix _net
proc new_net {function} {
  set block [ord::get_db_block]
  set name ${function}_net
  if {[$block findNet $name] ne "NULL"} { fail "net $name already exists" }
  if {[$block findInst $name] ne "NULL"} { fail "net $name would share a cell's name" }
  set net [odb::dbNet_create $block $name]
  note "net made" $name
  touch $net
  return $net
}

# Moves a pin onto a net, noting the net it leaves. A dont_touch flag on
# a cell or net is lifted for the edit and set again at the end.
array set guarded {}
proc unguard {object kind} {
  global guarded
  if {[$object isDoNotTouch]} {
    set guarded($kind:[$object getName]) $object
    $object setDoNotTouch 0
  }
}
proc wire_pin {name pin net} {
  set iterm [iterm_of $name $pin]
  unguard [$iterm getInst] cell
  unguard $net net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    unguard $old net
    note "pin moved" "$name/$pin" "from [$old getName]" "to [$net getName]"
    touch $old
    $iterm disconnect
  } else {
    note "pin joined" "$name/$pin" "to [$net getName]"
  }
  $iterm connect $net
  touch $net
}

# Inputs in the function's order onto the master's pins, output on Y
set pin_maps [dict create INV {A} BUF {A} XOR2 {A B} XNOR2 {A B} NAND2 {A B} NAND3 {A B C} \
  AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2} OAI21 {A1 A2 B}]
proc wire_gate {name function inputs output} {
  global pin_maps
  foreach pin [dict get $pin_maps $function] input $inputs {
    if {$input eq ""} { fail "$name has no net for $pin" }
    wire_pin $name $pin $input
  }
  wire_pin $name Y $output
  note "gate" $name $function [$output getName]
  return $name
}

# The router keeps to M2 to M5 (clock nets M4 to M5, as the flow's lower
# bound). Nets that keep their wires are not routed again, so congestion
# of their global routes on the fewer layers does not stop the step.
proc start_routing {} {
  global stop_before_route
  if {$stop_before_route} return
  set_routing_layers -signal M2-M5 -clock M4-M5
  global_route -start_incremental -allow_congestion
}

# ---------------------------------------------------------------------------
# Timing before the change
# ---------------------------------------------------------------------------

estimate_parasitics -placement
# Static timing takes a bus bit's net by its plain name and other names
# with their brackets escaped
proc sta_net {net} {
  set name [$net getName]
  if {![catch {get_nets $name} found] && [llength $found]} { return $found }
  return [get_nets [string map {[ \\[ ] \\]} $name]]
}
proc sta_cell {name} {
  if {![catch {get_cells $name} found] && [llength $found]} { return $found }
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

# Worst slack of each endpoint among the paths through a net, or from or
# to a set of cells, as endpoint and slack pairs. Endpoints on new cells
# are the change's own and are left out.
proc endpoint_slacks {how objects delay scene {own 0}} {
  set paths [find_timing_paths $how $objects -path_delay $delay -scenes $scene \
               -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set found [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    if {!$own && [string match issued_* $endpoint]} continue
    set slack [expr {$slack * 1.0}]
    if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} { dict set found $endpoint $slack }
  }
  return $found
}
proc worst_of {slacks} {
  set worst ""
  dict for {endpoint slack} $slacks {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Existing nets that the change reads or rewires, and the flops of the
# new flop's clock leaf, with their endpoints' slacks at SS (setup) and
# FF (hold)
set read_nets [list {*}[lmap bit $bits {set rid($bit)}] {*}[lmap bit $bits {net_of $beat_flop($bit) D}] {*}[lmap bit $bits {net_of $ar_flop($bit) QN}] \
  {*}[lmap bit $bits {net_of $skid_flop($bit) QN}] {*}[lmap bit $bits {set accept_id($bit)}] \
  [net_of $ar_valid_flop QN] [net_of $skid_valid_flop QN] $accept_n $mux_low $mux_high $not_outstanding $beat_valid]
proc measure {} {
  global read_nets leaf_cells
  set result [dict create]
  foreach net $read_nets {
    set object [sta_net $net]
    dict set result "through [$net getName]" [list [endpoint_slacks -through $object max slow] [endpoint_slacks -through $object min fast]]
  }
  set cells [get_cells -quiet {}]
  foreach name $leaf_cells { set cells [concat $cells [sta_cell $name]] }
  dict set result "from clock leaf" [list [endpoint_slacks -from $cells max slow] [endpoint_slacks -from $cells min fast]]
  dict set result "to clock leaf" [list [endpoint_slacks -to $cells max slow] [endpoint_slacks -to $cells min fast]]
  return $result
}

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

# The new flop: on beat_id[0]'s leaf of the R input register's gated
# clock, beside that leaf's flop nearest the ID's ports. axi_rid's
# minimum input delay is 0 ps, and at FF that leaf's clock comes about
# 60 ps after the input's reference clock, so the D path needs that much
# delay as well. The 80 um from the ports to that leaf give part of it
# as wire delay, which grows less than gate delay from FF to SS; leaves
# nearer the ports left the D path's hold short at FF.
set rid_source_points [lmap bit $bits {pin_point $bit}]
lassign [middle $rid_source_points] sx sy
set beat_leaf [net_of $beat_flop(0) CLK]
set anchor_flop ""
set best_distance 1e9
dict for {name net} $leaf_flops {
  if {$net ne $beat_leaf} continue
  lassign [centre_of $name] fx fy
  set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set anchor_flop $name
  }
}
if {$anchor_flop eq ""} { fail "beat_id\[0\]'s clock leaf [$beat_leaf getName] has wires on M6 or above" }
set flop_point [centre_of $anchor_flop]
lassign $flop_point wx wy
set waiting_clock [dict get $leaf_flops $anchor_flop]

# The flop enters a chain between two flops of its own clock leaf, the
# pair nearest to it, so that each chain hop sees that leaf's skew only
set predecessor ""
set best_distance 1e9
dict for {name net} $leaf_flops {
  if {$net ne $waiting_clock} continue
  set output [[[inst_of $name] findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set successors {}
  foreach other [$output getITerms] {
    if {[$other isInputSignal] && [[$other getMTerm] getName] eq "SI"} { lappend successors [[$other getInst] getName] }
  }
  if {[llength $successors] != 1} continue
  set successor [lindex $successors 0]
  if {![dict exists $leaf_flops $successor] || [dict get $leaf_flops $successor] ne $net} continue
  lassign [centre_of $name] px py
  set distance [expr {abs($px - $wx) + abs($py - $wy)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set predecessor $name
  }
}
if {$predecessor eq ""} { fail "no chain hop between two flops of the leaf [$waiting_clock getName]" }
set successor [chain_successor $predecessor]
set leaf_cells {}
foreach iterm [$waiting_clock getITerms] {
  if {[$iterm isInputSignal]} { lappend leaf_cells [[$iterm getInst] getName] }
}

# The comparison sits beside the port buffers, a tenth of the way toward
# the flop, and its BUFx4f drives the rest of the way
array set rid_load {}
foreach bit $bits {
  set loads {}
  foreach iterm [$rid($bit) getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [centre_of [[$iterm getInst] getName]] }
  }
  if {![llength $loads]} { fail "axi_rid\[$bit\] has no load" }
  set rid_load($bit) [middle $loads]
}
proc toward {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
}
set port_side     [middle [lmap bit $bits {set rid_load($bit)}]]
set compare_point [toward $port_side $flop_point 0.1]
set drive_point   [toward $port_side $flop_point 0.2]

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

# Masters by role. The path from axi_rid to the new flop is SLVT, with a
# BUFx2 beside the flop for the D path's hold at FF; taps of registered
# nets are small LVT cells beside their drivers, and each long run from
# the AR register and the skid to the comparison gets an LVT BUFx4f half
# way. XNOR2x2 buffers its inputs, which keeps its fastest arc at FF
# closer to its slowest at SS than XNOR2x1's.
set masters [dict create \
  rid_tap     INVx1_ASAP7_75t_SL \
  id_tap      BUFx2_ASAP7_75t_L \
  valid_tap   INVx1_ASAP7_75t_L \
  local_inv   INVx1_ASAP7_75t_L \
  local_buf   BUFx2_ASAP7_75t_L \
  merge       AOI22x1_ASAP7_75t_L \
  merge_valid NAND2x1_ASAP7_75t_L \
  haul        BUFx4f_ASAP7_75t_L \
  compare     XNOR2x2_ASAP7_75t_SL \
  reduce      NAND3x1_ASAP7_75t_SL \
  final       OAI22x1_ASAP7_75t_SL \
  final_drive BUFx4f_ASAP7_75t_SL \
  hold        BUFx2_ASAP7_75t_SL \
  flop        SDFHx1_ASAP7_75t_L \
  waiting_tap BUFx4f_ASAP7_75t_L \
  valid_nand  NAND2x1_ASAP7_75t_L \
  stray       OAI21x1_ASAP7_75t_SL]

# A planned cell: master and target centre in um
set planned [dict create]
proc plan {name role point} {
  global planned masters
  if {[dict exists $planned $name]} { fail "cell $name planned twice" }
  dict set planned $name [list [dict get $masters $role] {*}$point]
  return $name
}
proc halfway {from to} {
  return [toward $from $to 0.5]
}

set waiting_flop [plan issued_beat_waiting flop $flop_point]
plan issued_waiting_tap waiting_tap $flop_point
plan issued_id_waiting final $compare_point
plan issued_id_drive final_drive $drive_point
plan issued_id_hold hold $flop_point
foreach bit $bits {
  set ar_point [centre_of [driver_of [net_of $ar_flop($bit) QN]]]
  set second_point [centre_of [driver_of $accept_id($bit)]]
  plan issued_rid_tap_$bit rid_tap $rid_load($bit)
  plan issued_ar_tap_$bit id_tap $ar_point
  plan issued_ar_haul_$bit haul [halfway $ar_point $compare_point]
  plan issued_ar_equal_$bit compare $compare_point
  plan issued_skid_tap_$bit local_inv [centre_of [driver_of [net_of $skid_flop($bit) QN]]]
  plan issued_second_$bit merge $second_point
  plan issued_second_haul_$bit haul [halfway $second_point $compare_point]
  plan issued_second_equal_$bit compare $compare_point
}
set ar_valid_point [centre_of [driver_of [net_of $ar_valid_flop QN]]]
plan issued_ar_valid_tap valid_tap $ar_valid_point
plan issued_ar_valid_haul haul [halfway $ar_valid_point $compare_point]
set skid_valid_point [centre_of [driver_of [net_of $skid_valid_flop QN]]]
plan issued_skid_valid_tap local_inv $skid_valid_point
plan issued_skid_valid_n_tap local_buf $skid_valid_point
set accept_point [centre_of [driver_of $accept_n]]
plan issued_accept_n_tap local_buf $accept_point
plan issued_second_valid merge_valid $accept_point
plan issued_second_valid_haul haul [halfway $accept_point $compare_point]
foreach name {ar_low ar_high second_low second_high} {
  plan issued_$name reduce $compare_point
}
plan issued_beat_valid_n valid_nand [middle [list [centre_of [driver_of $beat_valid]] [centre_of $valid_gate]]]
plan issued_not_outstanding stray [centre_of $outstanding_gate]

set slacks_before [measure]

# Fill and decap cells within a window around each target give way, so
# that the new cells find free sites near their targets. Free sites lie
# under decaps mostly, since fill takes only the gaps that decaps leave.
set window_x 5.0
set window_y 2.5
set removed_fill [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} continue
  lassign [centre_of [$inst getName]] fx fy
  dict for {name entry} $planned {
    lassign $entry - tx ty
    if {abs($fx - $tx) <= $window_x && abs($fy - $ty) <= $window_y} {
      dict set removed_fill [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "issued: [dict size $removed_fill] fill and decap cells cleared around [dict size $planned] targets"

start_routing

# Cells made at their targets, on the supply nets
set power_net  [$block findNet VDD]
set ground_net [$block findNet VSS]
if {$power_net eq "NULL" || $ground_net eq "NULL"} { fail "no VDD or VSS net" }
set new_cells [dict create]
dict for {name entry} $planned {
  lassign $entry master_name tx ty
  if {[$block findInst $name] ne "NULL"} { fail "cell $name already exists" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($tx * $dbu - [$master getWidth] / 2.0)}] [expr {round($ty * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch -- [$iterm getSigType] {
      POWER  { $iterm connect $power_net }
      GROUND { $iterm connect $ground_net }
    }
  }
  dict set new_cells $name $inst
}

# Only the new cells move: every other cell is locked around the
# legalisation and given its own status back after it
array set status_before {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  set status_before([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists status_before([$inst getName])]} { $inst setPlacementStatus $status_before([$inst getName]) }
}
array unset status_before

# Each new cell lies near its target
set worst_move 0.0
dict for {name inst} $new_cells {
  lassign [dict get $planned $name] master_name tx ty
  lassign [centre_of $name] cx cy
  set move [expr {abs($cx - $tx) + abs($cy - $ty)}]
  if {$move > $worst_move} { set worst_move $move }
  if {$move > 2 * ($window_x + $window_y)} { fail "$name lies [format %.1f $move] um from its target" }
  note "cell added" $name $master_name [format %.3f $cx] [format %.3f $cy] [$inst getOrient] "moved [format %.2f $move] um"
}
puts "issued: [dict size $new_cells] cells added, at most [format %.1f $worst_move] um from their targets"

# Fill and decap cells that no new cell overlaps come back as they were
set boxes [lmap inst [dict values $new_cells] {$inst getBBox}]
set fill_back 0
dict for {name entry} $removed_fill {
  lassign $entry master x y orient status
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $boxes {
    if {$x < [$box xMax] && $x_end > [$box xMin] && $y < [$box yMax] && $y_end > [$box yMin]} { set clear 0 ; break }
  }
  if {!$clear} {
    note "fill removed" $name [$master getName]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  foreach iterm [$inst getITerms] {
    switch -- [$iterm getSigType] {
      POWER  { $iterm connect $power_net }
      GROUND { $iterm connect $ground_net }
    }
  }
  incr fill_back
}
set fill_removed [expr {[dict size $removed_fill] - $fill_back}]
puts "issued: $fill_removed fill and decap cells removed under the new cells, $fill_back put back"

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

# Taps of axi_rid beside the port buffers, inverting
foreach bit $bits {
  set rid_n($bit) [new_net issued_rid_n_$bit]
  wire_gate issued_rid_tap_$bit INV [list $rid($bit)] $rid_n($bit)
}

# AR register: each ID flop's QN through a BUFx2 beside it and a BUFx4f
# half way, so the candidate arrives inverted like axi_rid's tap
foreach bit $bits {
  set near [new_net issued_ar_id_n_$bit]
  wire_gate issued_ar_tap_$bit BUF [list [net_of $ar_flop($bit) QN]] $near
  set ar_id_n($bit) [new_net issued_ar_far_n_$bit]
  wire_gate issued_ar_haul_$bit BUF [list $near] $ar_id_n($bit)
}
set near [new_net issued_ar_valid]
wire_gate issued_ar_valid_tap INV [list [net_of $ar_valid_flop QN]] $near
set ar_valid [new_net issued_ar_valid_far]
wire_gate issued_ar_valid_haul BUF [list $near] $ar_valid

# Second candidate, merged beside the accept term:
# second_n = AOI22(skid_valid, skid_id, skid_valid_n, accept_id) and
# second_valid = NAND2(skid_valid_n, accept_n)
set skid_valid_n [new_net issued_skid_valid_n]
wire_gate issued_skid_valid_n_tap BUF [list [net_of $skid_valid_flop QN]] $skid_valid_n
set skid_valid [new_net issued_skid_valid]
wire_gate issued_skid_valid_tap INV [list $skid_valid_n] $skid_valid
set accept_n_tap [new_net issued_accept_n]
wire_gate issued_accept_n_tap BUF [list $accept_n] $accept_n_tap
foreach bit $bits {
  set skid_id [new_net issued_skid_id_$bit]
  wire_gate issued_skid_tap_$bit INV [list [net_of $skid_flop($bit) QN]] $skid_id
  set near [new_net issued_second_n_$bit]
  wire_gate issued_second_$bit AOI22 [list $skid_valid $skid_id $skid_valid_n $accept_id($bit)] $near
  set second_n($bit) [new_net issued_second_far_n_$bit]
  wire_gate issued_second_haul_$bit BUF [list $near] $second_n($bit)
}
set near [new_net issued_second_valid]
wire_gate issued_second_valid NAND2 [list $skid_valid_n $accept_n_tap] $near
set second_valid [new_net issued_second_valid_far]
wire_gate issued_second_valid_haul BUF [list $near] $second_valid

# Equality of each bit: both inputs inverted, so an XNOR2 with axi_rid on A
foreach bit $bits {
  set ar_equal($bit) [new_net issued_ar_equal_$bit]
  wire_gate issued_ar_equal_$bit XNOR2 [list $rid_n($bit) $ar_id_n($bit)] $ar_equal($bit)
  set second_equal($bit) [new_net issued_second_equal_$bit]
  wire_gate issued_second_equal_$bit XNOR2 [list $rid_n($bit) $second_n($bit)] $second_equal($bit)
}

# Reduction: two NAND3s a candidate, the valid on the last one, and one OAI22
set ar_low_n [new_net issued_ar_low_n]
wire_gate issued_ar_low NAND3 [list $ar_equal(0) $ar_equal(1) $ar_equal(2)] $ar_low_n
set ar_high_n [new_net issued_ar_high_n]
wire_gate issued_ar_high NAND3 [list $ar_equal(3) $ar_equal(4) $ar_valid] $ar_high_n
set second_low_n [new_net issued_second_low_n]
wire_gate issued_second_low NAND3 [list $second_equal(0) $second_equal(1) $second_equal(2)] $second_low_n
set second_high_n [new_net issued_second_high_n]
wire_gate issued_second_high NAND3 [list $second_equal(3) $second_equal(4) $second_valid] $second_high_n
set id_waiting [new_net issued_id_waiting]
wire_gate issued_id_waiting OAI22 [list $ar_low_n $ar_high_n $second_low_n $second_high_n] $id_waiting
set id_waiting_far [new_net issued_id_waiting_far]
wire_gate issued_id_drive BUF [list $id_waiting] $id_waiting_far
set id_waiting_held [new_net issued_id_waiting_held]
wire_gate issued_id_hold BUF [list $id_waiting_far] $id_waiting_held

# The flop, on its leaf of the R input register's gated clock, between
# its predecessor and successor in their chain
set waiting_n [new_net issued_beat_waiting_n]
wire_pin $waiting_flop D $id_waiting_held
wire_pin $waiting_flop CLK $waiting_clock
wire_pin $waiting_flop SE [net_of $predecessor SE]
wire_pin $waiting_flop SI [net_of $predecessor QN]
wire_pin $waiting_flop QN $waiting_n
wire_pin $successor SI $waiting_n
note "chain hop" $predecessor $waiting_flop $successor
set waiting_far [new_net issued_beat_waiting_far_n]
wire_gate issued_waiting_tap BUF [list $waiting_n] $waiting_far

# A beat is outstanding only when its ID is outstanding and was not
# waiting. The lanes' R valid NOR2 keeps the mux's term, which is their
# critical input, and takes the flop on its beat valid input instead:
# NAND2(beat valid, waiting_n). The response events read the mux's term
# ORed with the flop from an OAI21 beside the old NOR2.
set beat_valid_n [new_net issued_beat_valid_n]
wire_gate issued_beat_valid_n NAND2 [list $beat_valid $waiting_far] $beat_valid_n
wire_pin $valid_gate $valid_pin $beat_valid_n
set stray [new_net issued_not_outstanding]
wire_gate issued_not_outstanding OAI21 [list $mux_low $mux_high $waiting_far] $stray
foreach load $other_loads {
  wire_pin {*}$load $stray
}

foreach key [array names guarded] {
  $guarded($key) setDoNotTouch 1
}
puts "issued: [dict size $new_cells] cells added, [dict size $touched] nets touched"

# ---------------------------------------------------------------------------
# Scan chain report
# ---------------------------------------------------------------------------

# The chain that holds the new flop grows by one
proc chain_end {flop} {
  set seen 0
  set name $flop
  while {$seen < 5000} {
    incr seen
    set net [net_of $name QN]
    set next ""
    set pending [list $net]
    set visited [dict create]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending net]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return $chain }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend pending $out }
        }
      }
    }
    if {$next eq ""} { fail "the chain after $name ends without a scan output" }
    set name $next
  }
  fail "no chain end within 5000 flops of $flop"
}
set grown_chain [chain_end $waiting_flop]
set input [open $::env(HGE_ISSUED_CHAINS_IN)]
set output [open $::env(HGE_ISSUED_CHAINS).partial w]
puts $output "# Generated by issued/functional_eco.tcl from release 2.1's chain report"
set seen_chains 0
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[regexp {^chain (\d+) length (\d+) first (\S+) last (\S+)$} $line -> chain length first last]} {
    incr seen_chains
    if {$chain == $grown_chain} {
      incr length
      if {$last eq $predecessor} { set last $waiting_flop }
      note "chain grown" $chain "length $length"
    }
    puts $output "chain $chain length $length first $first last $last"
  } else {
    puts $output $line
  }
}
close $input
close $output
if {!$seen_chains} { fail "no chain in $::env(HGE_ISSUED_CHAINS_IN)" }
file rename -force $::env(HGE_ISSUED_CHAINS).partial $::env(HGE_ISSUED_CHAINS)


# ---------------------------------------------------------------------------
# New paths on placement parasitics
# ---------------------------------------------------------------------------

# Setup at SS and hold at FF through every new cell's output, each
# existing endpoint's loss through the nets that the change reads or
# rewires and around the clock leaf, and the full paths of the new flop;
# a report only, which routing and sign-off supersede
estimate_parasitics -placement
set slacks_after [measure]
set report $::env(HGE_ISSUED_TIMING)
file delete -force $report
set handle [open $report w]
puts $handle "Generated by issued/functional_eco.tcl on placement parasitics, slacks in ps"
puts $handle ""
puts $handle "New nets: worst setup and hold slack at SS and FF of the paths through each"
puts $handle [format "  %-32s %8s %8s %8s %8s" net "setup SS" "hold FF" "setup FF" "hold SS"]
set worst_new_setup ""
set worst_new_hold ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict values $touched]] {
  if {![string match issued_* [$net getName]]} continue
  set object [sta_net $net]
  set setup [worst_of [endpoint_slacks -through $object max slow 1]]
  set hold  [worst_of [endpoint_slacks -through $object min fast 1]]
  set setup_fast [worst_of [endpoint_slacks -through $object max fast 1]]
  set hold_slow  [worst_of [endpoint_slacks -through $object min slow 1]]
  puts $handle [format "  %-32s %8s %8s %8s %8s" [$net getName] $setup $hold $setup_fast $hold_slow]
  if {$setup ne "none" && ($worst_new_setup eq "" || $setup < $worst_new_setup)} { set worst_new_setup $setup }
  if {$hold ne "none" && ($worst_new_hold eq "" || $hold < $worst_new_hold)} { set worst_new_hold $hold }
}
puts $handle ""
puts $handle "Existing endpoints: worst slack before and after, and the largest loss of one endpoint"
set losses {}
dict for {key pair} $slacks_before {
  lassign $pair setup_before hold_before
  lassign [dict get $slacks_after $key] setup_after hold_after
  set line [format "  %-40s" $key]
  foreach check {setup hold} before [list $setup_before $hold_before] after [list $setup_after $hold_after] {
    set loss 0.0
    set lost ""
    dict for {endpoint slack} $before {
      if {![dict exists $after $endpoint]} continue
      set change [expr {$slack - [dict get $after $endpoint]}]
      if {$change > $loss} {
        set loss $change
        set lost $endpoint
      }
      lappend losses [list $change $check $endpoint $slack [dict get $after $endpoint]]
    }
    append line [format "  %s %8s %8s loss %5.1f" $check [worst_of $before] [worst_of $after] $loss]
  }
  puts $handle $line
}
# Largest losses, of all endpoints and of those left under 100 ps
foreach {title limit} {"Largest losses of existing endpoints" 1e9 "Largest losses of existing endpoints left under 100 ps" 100.0} {
  puts $handle ""
  puts $handle "$title (loss, check, endpoint, before, after)"
  set seen [dict create]
  set listed 0
  foreach entry [lsort -real -decreasing -index 0 $losses] {
    lassign $entry change check endpoint before after
    if {$after >= $limit || [dict exists $seen $check:$endpoint]} continue
    dict set seen $check:$endpoint 1
    puts $handle [format "  %5.1f  %-5s %-60s %8.1f %8.1f" $change $check $endpoint $before $after]
    if {[incr listed] == 12} break
  }
}
puts $handle ""
close $handle
foreach {delay scene} {max slow min fast} {
  foreach pins [list "$waiting_flop/D" "$waiting_flop/SI" "$successor/SI"] {
    report_checks -path_delay $delay -scenes $scene -to [get_pins $pins] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
  report_checks -path_delay $delay -scenes $scene -through [sta_net $stray] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay $delay -scenes $scene -through [sta_net $beat_valid_n] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay $delay -scenes $scene -from [get_pins $waiting_flop/CLK] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins $waiting_flop/D]]
set setup_slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
set paths [find_timing_paths -path_delay min -scenes fast -to [get_pins "$waiting_flop/D $waiting_flop/SI $successor/SI"]]
set hold_slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
note "estimate" "setup slow [format %.1f $setup_slack]" "hold fast [format %.1f $hold_slack]" \
  "new nets setup $worst_new_setup hold $worst_new_hold"
puts "issued: new flop's D at SS [format %.1f $setup_slack] ps, its hops at FF [format %.1f $hold_slack] ps, on placement parasitics"
puts "issued: new nets worst setup at SS $worst_new_setup ps, hold at FF $worst_new_hold ps"


# ---------------------------------------------------------------------------
# Nets over the new cells
# ---------------------------------------------------------------------------

# A held wire on M1 or M2, or a V1 or V2 via, over a new cell or within a
# track of its outline would block the router's access to the new pins,
# so such nets lose their wires too. A net that also has wires on M6 and
# above keeps its wire, since the router stays below M6; the stage then
# reports it. Nets are screened first by their pins' box, widened by
# 10 um for the router's detours.
proc crossing_nets {boxes halo {reach 10000}} {
  global touched
  set crossing {}
  set blocked {}
  set near [lmap box $boxes {list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    set hit 0
    foreach area $near {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] - $reach <= $x1 && [$box xMax] + $reach >= $x0 && [$box yMin] - $reach <= $y1 && [$box yMax] + $reach >= $y0} { set hit 1 ; break }
    }
    if {!$hit} continue
    set hit 0
    dict for {key items} [wire_shapes $net] {
      set is_wire [expr {$key in {M1 M2}}]
      if {!$is_wire && ![regexp {^VIA(12|23)} $key]} continue
      foreach item $items {
        if {$is_wire && [llength [lindex $item 1]] != 4} {
          lassign [lindex $item 0] xa ya
          lassign [lindex $item 1] xb yb
        } elseif {$is_wire} {
          lassign [lindex $item 0] xa ya
          lassign [lindex $item 0] xb yb
        } else {
          lassign $item xa ya
          lassign $item xb yb
        }
        foreach area $near {
          lassign $area x0 y0 x1 y1
          if {min($xa, $xb) <= $x1 && max($xa, $xb) >= $x0 && min($ya, $yb) <= $y1 && max($ya, $yb) >= $y0} { set hit 1 ; break }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {!$hit} continue
    if {[high_layers $net]} { lappend blocked $net } else { lappend crossing $net }
  }
  return [list $crossing $blocked]
}
lassign [crossing_nets [lmap inst [dict values $new_cells] {$inst getBBox}] 100] crossing blocked
foreach net $crossing {
  note "net released" [$net getName] "crosses a new cell"
}
foreach net $blocked {
  note "net kept" [$net getName] "crosses a new cell, wires on M6 and above"
}
puts "issued: [llength $crossing] nets cross the new cells and are routed again, [llength $blocked] kept for their wires on M6 and above"

# The wired netlist, for the cone check
write_verilog $::env(HGE_ISSUED_NETLIST)

if {$stop_before_route} {
  close $changes
  file rename -force $::env(HGE_ISSUED_CHANGES).partial $::env(HGE_ISSUED_CHANGES)
  write_db $::env(HGE_ISSUED_WIRED)
  puts "issued: STOPPED before routing"
  exit 0
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# A released net keeps its pins, which the global router takes as no
# change: it gives such a net no guides, and the detailed router leaves it
# open. Each released net is therefore made again under its own name, with
# its pins, type and rule, and the global router routes it as a new net.
proc remake_net {net} {
  global touched guarded
  set block [ord::get_db_block]
  set name [$net getName]
  set sig_type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set held [expr {[$net isDoNotTouch] || [info exists guarded(net:$name)]}]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  $net setDoNotTouch 0
  foreach iterm $iterms {
    unguard [$iterm getInst] cell
    $iterm disconnect
  }
  foreach bterm $bterms { $bterm disconnect }
  odb::dbNet_destroy $net
  set new [odb::dbNet_create $block $name]
  $new setSigType $sig_type
  if {$rule ne "NULL"} { $new setNonDefaultRule $rule }
  foreach iterm $iterms { $iterm connect $new }
  foreach bterm $bterms { $bterm connect $new }
  if {$held} { set guarded(net:$name) $new }
  dict set touched $name $new
  return $new
}
set crossing [lmap net $crossing {remake_net $net}]
foreach key [array names guarded] {
  $guarded($key) setDoNotTouch 1
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "issued: $destroyed wires removed, [llength $crossing] released nets made again"
global_route -end_incremental -allow_congestion
set unguided {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  fail "[llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
}
puts "issued: every touched net has a global route"
if {[info exists ::env(HGE_ISSUED_STOP_AFTER_GLOBAL_ROUTE)] && $::env(HGE_ISSUED_STOP_AFTER_GLOBAL_ROUTE) eq "1"} {
  puts "issued: STOPPED after global routing"
  exit 0
}

# Every untouched net is held fixed while the router runs, without its
# guides, since the detailed router checks every guide against the layer
# range and release 2.1's guides reach M7. The router stays on M2 to M5.
proc recode_wire {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer]] } \
      $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue]] } \
      $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_VWIRE { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_POINT { lappend ops [list point {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getTechVia]] } \
      $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
      $odb::dbWireDecoder_RULE { lappend ops [list rule [$decoder getRule]] } \
      $odb::dbWireDecoder_RECT { lappend ops [list rect {*}[rect_offsets $wire [$decoder getJunctionId]]] } \
      default { fail "wire of [$net getName] holds opcode $op, which the stage cannot copy" }
  }

  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  for {set i 0} {$i < [llength $ops]} {incr i} {
    set entry [lindex $ops $i]
    set rule {}
    if {[lindex $entry 0] in {path junction short vwire} && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
      set rule [list [lindex $ops [incr i] 1]]
    }
    set values [lrange $entry 1 end]
    switch -- [lindex $entry 0] {
      path - junction { $encoder newPath [lindex $values 0] $type {*}$rule }
      short           { $encoder newPathShort {*}$values $type {*}$rule }
      vwire           { $encoder newPathVirtualWire {*}$values $type {*}$rule }
      point - point_ext { $encoder addPoint {*}$values }
      via             { $encoder addVia {*}$values }
      tech_via        { $encoder addTechVia {*}$values }
      iterm           { $encoder addITerm {*}$values }
      bterm           { $encoder addBTerm {*}$values }
      rect            { $encoder addRect {*}$values }
      rule            { fail "wire of [$net getName] has a rule without a path" }
    }
  }
  $encoder end
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set text [wire_text $net]
  recode_wire $net FIXED
  if {[wire_text $net] ne $text} { fail "wire of [$net getName] changed when held fixed" }
  $net clearGuides
  lappend held $net
}
puts "issued: [llength $held] untouched nets held fixed"

set drc_report $::env(REPORTS_DIR)/7_1_issued_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
if {[catch {detailed_route {*}$route_args} message]} {
  fail "detailed routing stopped: $message"
}
if {![file exists $drc_report]} { fail "the router wrote no violation report" }
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "*violation type*" $line]} { incr violations }
}
close $report
puts "issued: $violations router violations"
if {$violations} { fail "$violations router violations left; see $drc_report" }

# Held nets back to routed, as release 2.1 wrote them
foreach net $held {
  set text [wire_text $net]
  recode_wire $net ROUTED
  if {[wire_text $net] ne $text} { fail "wire of [$net getName] changed when released" }
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every start cell keeps master, place and orientation; the new cells are
# the only cells added and fill and decaps under them the only cells removed
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)]} {
    puts "issued: cell $name is new"
    incr cells_changed
  } elseif {$cell_before($name) ne $now} {
    puts "issued: cell $name changed from $cell_before($name) to $now"
    incr cells_changed
  }
}
foreach name [array names cell_before] {
  if {[$block findInst $name] eq "NULL" && !([dict exists $removed_fill $name] && [regexp {^(FILLER|DECAP)} [lindex $cell_before($name) 0]])} {
    puts "issued: cell $name is gone"
    incr cells_changed
  }
}
if {[llength [$block getInsts]] != [array size cell_before] + [dict size $new_cells] - $fill_removed} { incr cells_changed }
if {$cells_changed} { fail "$cells_changed cells added, removed, moved or resized beyond the change" }

# Nets whose wires changed, the touched ones first, and the layers on
# which their shapes changed. Shapes are compared as segments, vias and
# patches, since the router may write an unchanged wire in another path
# order.
set changed_layers [dict create]
set rerouted 0
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set before [expr {[info exists shapes_before($name)] ? $shapes_before($name) : [dict create]}]
  set after [wire_shapes $net]
  set changed 0
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old_shapes [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new_shapes [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old_shapes ne $new_shapes} {
      dict incr changed_layers $layer
      set changed 1
    }
  }
  if {!$changed} continue
  incr rerouted
  if {[dict exists $touched $name]} {
    note "net rerouted" $name touched
  } else {
    note "net rerouted" $name neighbour
    incr neighbours
  }
}
dict for {layer count} $changed_layers {
  note "layer changed" $layer "nets $count"
}
note "summary" "cells added [dict size $new_cells]" "fill removed $fill_removed" "nets touched [dict size $touched]" "nets rerouted $rerouted" "neighbours $neighbours"
puts "issued: $rerouted nets rerouted, $neighbours of them untouched neighbours"
puts "issued: wires changed on [lsort [dict keys $changed_layers]]"
foreach layer [dict keys $changed_layers] {
  if {$layer in {M6 M7 M8 M9 VIA56 VIA67 VIA78 VIA89}} { fail "wires changed on $layer, which the change keeps as drawn" }
}

close $changes
file rename -force $::env(HGE_ISSUED_CHANGES).partial $::env(HGE_ISSUED_CHANGES)
write_db $::env(HGE_ISSUED_OUTPUT)
puts "issued: PASS"
