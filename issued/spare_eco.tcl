# ============================================================================
# spare_eco.tcl
# Release 2.2: beats of reads on AR, wired onto spares
# ============================================================================

# Release 2.2's change as a metal-only ECO on release 2.1's final
# database. A beat whose ID sits in the AR output register or skid, or
# enters them from a lane at the edge that takes the beat, is a stray. The
# new logic is mapped by hand onto spare cells that release 2.1 left
# unused; no cell is added, removed, moved, resized or changed in flavour.
# Used spare pins leave their cluster's tie net, the touched nets lose
# their wires, and those nets are routed again incrementally on M2 to M5
# while every other net is held fixed, so M6 and above stay as drawn. The
# stage writes its change list and release 2.2's scan chain report.
#
# Logic, in release 2.1's netlist terms (every flop is SDFHx1, QN only).
# The skid and the ID that a lane hands over at the edge are merged into
# one second candidate first, since a lane is given AR only while the
# skid is empty. For candidate A (AR output register) or 2 (second) and
# bit i, e is the equality and d the mismatch of axi_rid and the
# candidate's ID, each one XOR2 or XNOR2 as the inputs' polarities give:
#
#   second_n_i   = AOI22(skid_valid, skid_id_i, skid_valid_n, accept_id_i)
#   second_valid = NAND2(skid_valid_n, accept_n)
#   a, b         = NAND2(e_A0, e_A1), NAND2(e_A2, e_A3)
#   x            = NOR2(a, b)
#   r            = NOR2(d_A4, arvalid_n)
#   ar_waiting_n = NAND2(x, r)
#   p, q         = NOR2(d_20, d_21), NOR2(d_22, d_23)
#   second_id_n  = NAND2(p, q)
#   second_top_n = NAND2(e_24, second_valid)
#   id_waiting   = OAI21(second_id_n, second_top_n, ar_waiting_n)
#   waiting_n    = beat_waiting flop, on the R input register's gated clock
#   beat_valid_n = NAND2(beat_valid, waiting_n), to the lanes' R valid NOR2
#                  in place of the beat valid flop's QN
#   not_outstanding = OAI21(mux_low, mux_high, waiting_n), to the response
#                  events in place of the mux's NOR2
#
# The gated clock is the enable, so the flop's D is id_waiting alone. Every
# existing net that the comparators read is read by a spare beside that
# net's driver (an INVx2, a BUFx2 or the merge's AOI22), whose output
# alone travels to them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(HGE_ISSUED_START)] 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# HGE_ISSUED_STOP_BEFORE_ROUTE = 1 wires the spares, reports the new paths
# on placement parasitics and stops before any routing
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
# Spare clusters
# ---------------------------------------------------------------------------

array set cluster_cells {}
array set cluster_x {}
array set cluster_y {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> cluster kind]} continue
  lappend cluster_cells($cluster) [$inst getName]
  set box [$inst getBBox]
  lappend cluster_x($cluster) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend cluster_y($cluster) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {![array size cluster_cells]} { fail "no spare cells in the start database" }
array set cluster_centre {}
foreach cluster [array names cluster_cells] {
  set cluster_centre($cluster) [list \
    [expr {[tcl::mathop::+ {*}$cluster_x($cluster)] / [llength $cluster_x($cluster)]}] \
    [expr {[tcl::mathop::+ {*}$cluster_y($cluster)] / [llength $cluster_y($cluster)]}]]
}

# A spare is free while every input is on its cluster's tie-low net and no
# output has a net; release 2.1's used spares fail this
proc spare_free {name} {
  set inst [inst_of $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
      continue
    }
    if {![$iterm isInputSignal]} continue
    if {$net eq "NULL"} { return 0 }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { return 0 }
  }
  return 1
}

# The free spare nearest a point among kinds, each with a distance
# penalty in um, as {name kind}. A kind other than the function's own
# cell stands in only where its penalty still leaves it nearest.
array set taken {}
proc pick_spare {kinds x y} {
  global cluster_cells cluster_centre taken
  set best ""
  set best_kind ""
  set best_distance 1e9
  foreach cluster [array names cluster_cells] {
    lassign $cluster_centre($cluster) cx cy
    foreach {kind penalty} $kinds {
      set distance [expr {abs($cx - $x) + abs($cy - $y) + $penalty}]
      if {$distance >= $best_distance} continue
      foreach name $cluster_cells($cluster) {
        if {![string match "spare_${cluster}_${kind}*" $name]} continue
        if {[info exists taken($name)] || ![spare_free $name]} continue
        set best $name
        set best_kind $kind
        set best_distance $distance
        break
      }
    }
  }
  if {$best eq ""} { fail "no free spare among $kinds" }
  set taken($best) 1
  return [list $best $best_kind]
}
proc distance_to_spare {kind x y} {
  global cluster_cells cluster_centre taken
  set best 1e9
  foreach cluster [array names cluster_cells] {
    lassign $cluster_centre($cluster) cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance >= $best} continue
    foreach name $cluster_cells($cluster) {
      if {[string match "spare_${cluster}_${kind}*" $name] && ![info exists taken($name)] && [spare_free $name]} {
        set best $distance
        break
      }
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { fail "net $name already exists" }
  set net [odb::dbNet_create $block $name]
  note "net made" $name
  touch $net
  return $net
}

# Moves a pin onto a net, noting the net it leaves
# Spare cells and their tie nets are dont_touch; the flag is lifted for
# the edit and set again on every cell and net that had it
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
  if {$old ne "NULL"} { unguard $old net }
  if {$old ne "NULL"} {
    set tie 0
    foreach other [$old getITerms] {
      if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tie 1 }
    }
    note [expr {$tie ? "tie removed" : "pin moved"}] "$name/$pin" "from [$old getName]" "to [$net getName]"
    touch $old
    $iterm disconnect
  } else {
    note "pin joined" "$name/$pin" "to [$net getName]"
  }
  $iterm connect $net
  touch $net
}
proc free_pin {name pin} {
  set iterm [iterm_of $name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} return
  unguard [$iterm getInst] cell
  unguard $old net
  note "pin freed" "$name/$pin" "from [$old getName]"
  touch $old
  $iterm disconnect
}

# Gates by function: the spare's kind and how the function's inputs
# reach its pins. NAND2 and NOR2 also come from an OAI21 or AOI21 with
# both A inputs on one net, further off by their penalty.
set gate_kinds [dict create \
  NAND2 {NAND2x1 0 OAI21x1 12} \
  NOR2  {NOR2x1 0 AOI21x1 12 AOI22x1 16} \
  XOR2  {XOR2x1 0} \
  XNOR2 {XNOR2x1 0} \
  AOI22 {AOI22x1 0} \
  OAI21 {OAI21x1 0} \
  INV   {INVx2 0} \
  BUF   {BUFx2 0}]
set pin_maps [dict create \
  NAND2x1 {A B} OAI21x1,NAND2 {{A1 A2} B} \
  NOR2x1 {A B} AOI21x1,NOR2 {{A1 A2} B} AOI22x1,NOR2 {{A1 A2} {B1 B2}} \
  XOR2x1 {A B} XNOR2x1 {A B} \
  AOI22x1 {A1 A2 B1 B2} OAI21x1 {A1 A2 B} \
  INVx2 {A} BUFx2 {A}]

array set gate_at {}
proc place_gate {function x y} {
  global gate_kinds
  return [pick_spare [dict get $gate_kinds $function] $x $y]
}
# An early output (a tap of a registered net) does not pull the gates
# that it feeds toward itself
proc wire_gate {picked function inputs output {timing late}} {
  global pin_maps gate_at
  lassign $picked name kind
  set key [expr {[dict exists $pin_maps $kind,$function] ? "$kind,$function" : $kind}]
  foreach pins [dict get $pin_maps $key] input $inputs {
    foreach pin $pins { wire_pin $name $pin $input }
  }
  wire_pin $name Y $output
  if {$timing eq "late"} { set gate_at([$output getName]) [centre_of $name] }
  note "gate" $name $function [$output getName]
  return $name
}
proc at {net} {
  global gate_at
  if {![info exists gate_at([$net getName])]} { return "" }
  return $gate_at([$net getName])
}

# The router keeps to M2 to M5 (clock nets M4 to M5, as the flow's lower
# bound). Nets that keep their wires are not routed again, so congestion
# of their global routes on the fewer layers does not stop the step.
if {!$stop_before_route} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  global_route -start_incremental -allow_congestion
}

# Worst setup slack at SS through each existing net that the change
# reads, before the change, on placement parasitics
estimate_parasitics -placement
# Static timing takes a bus bit's net by its plain name and other names
# with their brackets escaped
proc sta_net {net} {
  set name [$net getName]
  if {![catch {get_nets $name} found] && [llength $found]} { return $found }
  return [get_nets [string map {[ \\[ ] \\]} $name]]
}
# Paths into the new flop are the change's own, so they are left out
proc worst_through {net} {
  global waiting_flop
  set paths [find_timing_paths -through [sta_net $net] -path_delay max -scenes slow \
               -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    if {[info exists waiting_flop] && [string match "$waiting_flop/*" [get_full_name [get_property $path endpoint]]]} continue
    return [format %.1f [expr {$slack * 1.0}]]
  }
  return "none"
}
set read_nets [list {*}[lmap bit $bits {set rid($bit)}] {*}[lmap bit $bits {net_of $beat_flop($bit) D}] {*}[lmap bit $bits {net_of $ar_flop($bit) QN}] \
  {*}[lmap bit $bits {net_of $skid_flop($bit) QN}] {*}[lmap bit $bits {set accept_id($bit)}] \
  [net_of $ar_valid_flop QN] [net_of $skid_valid_flop QN] $accept_n $mux_low $mux_high $not_outstanding $beat_valid]
array set slack_before {}
foreach net $read_nets { set slack_before([$net getName]) [worst_through $net] }

# The new flop: the free SDFHx1 nearest the R input register's flop that
# lies nearest the ID's ports, so that the late input stays short
set rid_source_points [lmap bit $bits {pin_point $bit}]
lassign [middle $rid_source_points] sx sy
set anchor_flop ""
set best_distance 1e9
dict for {name net} $leaf_flops {
  lassign [centre_of $name] fx fy
  set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set anchor_flop $name
  }
}
set waiting_flop [lindex [pick_spare {SDFHx1 0} {*}[centre_of $anchor_flop]] 0]
lassign [centre_of $waiting_flop] wx wy

# The flop enters a chain between two flops of its own clock leaf, the
# pair nearest to it, so that each chain hop sees that leaf's skew only
set predecessor ""
set best_distance 1e9
dict for {name net} $leaf_flops {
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
if {$predecessor eq ""} { fail "no chain hop between two flops of one leaf under $gate_cells" }
set successor [chain_successor $predecessor]
set waiting_clock [dict get $leaf_flops $predecessor]
note "chain hop" $predecessor $waiting_flop $successor

# Taps of axi_rid: an inverter beside each port pin, or the buffer where
# the nearest inverters are taken. Polarity 1 is the signal itself.
array set rid_tap {}
array set rid_polarity {}
foreach bit $bits {
  set picked [pick_spare {INVx2 0 BUFx2 8} {*}[pin_point $bit]]
  set function [expr {[lindex $picked 1] eq "INVx2" ? "INV" : "BUF"}]
  set rid_polarity($bit) [expr {$function eq "INV" ? 0 : 1}]
  set rid_tap($bit) [new_net [format issued_rid_%d $bit]]
  wire_gate $picked $function [list $rid($bit)] $rid_tap($bit)
}

# Gates are taken from the new flop outwards, each beside the gate that
# it feeds, so that the x1 gates drive short wires and the long runs are
# the taps' x2 outputs

# A gate of a function beside a picked gate
proc beside {function picked} {
  return [place_gate $function {*}[centre_of [lindex $picked 0]]]
}

# Comparator bit against an ID net that lies beside the comparators'
# side already: the XOR2 or XNOR2 that gives the wanted output (e: equal,
# d: differ) from the two inputs' polarities, beside the gate that it feeds
proc compare_bit {label bit id_net id_polarity want next} {
  global rid_tap rid_polarity
  set same [expr {$id_polarity == $rid_polarity($bit)}]
  set kind [expr {($want eq "e") == $same ? "XNOR2" : "XOR2"}]
  set output [new_net [format "issued_%s_%s_%d" $label $want $bit]]
  wire_gate [place_gate $kind {*}[centre_of [lindex $next 0]]] $kind [list $rid_tap($bit) $id_net] $output
  return $output
}
proc tap {label net kind} {
  set tapped [new_net "issued_${label}"]
  wire_gate [place_gate $kind {*}[centre_of [driver_of $net]]] $kind [list $net] $tapped early
  return $tapped
}

# The skid and the accepted ID never hold a read together, since a lane is
# given AR only while the skid is empty, so they are merged into one
# second candidate beside the accept term before the comparison: per bit
# second_n = AOI22(skid_valid, skid_id, skid_valid_n, accept_id), and
# second_valid = NAND2(skid_valid_n, accept_n).
set skid_valid   [tap skid_valid [net_of $skid_valid_flop QN] INV]
set skid_valid_n [tap skid_valid_n [net_of $skid_valid_flop QN] BUF]
set accept_n_tap [tap accept_n $accept_n BUF]
foreach bit $bits {
  set skid_id($bit) [tap "skid_id_$bit" [net_of $skid_flop($bit) QN] INV]
  set second_n($bit) [new_net "issued_second_n_$bit"]
  wire_gate [place_gate AOI22 {*}[centre_of [driver_of $accept_id($bit)]]] AOI22 \
    [list $skid_valid $skid_id($bit) $skid_valid_n $accept_id($bit)] $second_n($bit) early
}
set second_valid [new_net issued_second_valid]
wire_gate [place_gate NAND2 {*}[centre_of [driver_of $accept_n]]] NAND2 [list $skid_valid_n $accept_n_tap] $second_valid early

# Gates from the flop outwards: the final OR, then each candidate's
# reduction. The AR register's candidate passes NAND2, NOR2, NAND2, the
# second one NOR2, NAND2, both into the final OAI21.
set final_gate  [place_gate OAI21 {*}[centre_of $waiting_flop]]
set ar_gate     [beside NAND2 $final_gate]
set second_id_gate  [beside NAND2 $final_gate]
set second_top_gate [beside NAND2 $final_gate]
set ar_match_gate [beside NOR2 $ar_gate]
set ar_top_gate   [beside NOR2 $ar_gate]
set ar_low_gate   [beside NAND2 $ar_match_gate]
set ar_high_gate  [beside NAND2 $ar_match_gate]
set second_low_gate  [beside NOR2 $second_id_gate]
set second_high_gate [beside NOR2 $second_id_gate]

# AR register: its IDs and valid are tapped beside their flops, an
# inverter or a buffer, whichever leaves the nearer XOR2 or XNOR2; the
# tap's distance counts twice, since those flops also drive the AR port
foreach bit $bits {
  set next [expr {$bit < 2 ? $ar_low_gate : ($bit < 4 ? $ar_high_gate : $ar_top_gate)}]
  set want [expr {$bit < 4 ? "e" : "d"}]
  set id_net [net_of $ar_flop($bit) QN]
  set driver_point [centre_of [driver_of $id_net]]
  set next_point [centre_of [lindex $next 0]]
  set best ""
  foreach kind {INV BUF} {
    set polarity [expr {$kind eq "INV" ? 1 : 0}]
    set same [expr {$polarity == $rid_polarity($bit)}]
    set gate [expr {($want eq "e") == $same ? "XNOR2" : "XOR2"}]
    set cost [expr {2 * [distance_to_spare ${kind}x2 {*}$driver_point] + [distance_to_spare ${gate}x1 {*}$next_point]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $kind $polarity] }
  }
  lassign $best cost kind polarity
  set ar_id($bit) [tap "ar_id_$bit" $id_net $kind]
  set ar_compared($bit) [compare_bit ar $bit $ar_id($bit) $polarity $want $next]
}
set ar_valid_n [tap ar_valid_n [net_of $ar_valid_flop QN] BUF]

# Second candidate: bits 0 to 3 differ, bit 4 equal
foreach bit $bits {
  set next [expr {$bit < 2 ? $second_low_gate : ($bit < 4 ? $second_high_gate : $second_top_gate)}]
  set want [expr {$bit < 4 ? "d" : "e"}]
  set second_compared($bit) [compare_bit second $bit $second_n($bit) 0 $want $next]
}

# Reduction
set ar_low [new_net issued_ar_low_n]
wire_gate $ar_low_gate NAND2 [list $ar_compared(0) $ar_compared(1)] $ar_low
set ar_high [new_net issued_ar_high_n]
wire_gate $ar_high_gate NAND2 [list $ar_compared(2) $ar_compared(3)] $ar_high
set ar_top [new_net issued_ar_top]
wire_gate $ar_top_gate NOR2 [list $ar_compared(4) $ar_valid_n] $ar_top
set ar_match [new_net issued_ar_low_high]
wire_gate $ar_match_gate NOR2 [list $ar_low $ar_high] $ar_match
set ar_waiting_n [new_net issued_ar_waiting_n]
wire_gate $ar_gate NAND2 [list $ar_match $ar_top] $ar_waiting_n
set second_low [new_net issued_second_low]
wire_gate $second_low_gate NOR2 [list $second_compared(0) $second_compared(1)] $second_low
set second_high [new_net issued_second_high]
wire_gate $second_high_gate NOR2 [list $second_compared(2) $second_compared(3)] $second_high
set second_id_n [new_net issued_second_id_n]
wire_gate $second_id_gate NAND2 [list $second_low $second_high] $second_id_n
set second_top_n [new_net issued_second_top_n]
wire_gate $second_top_gate NAND2 [list $second_compared(4) $second_valid] $second_top_n
set id_waiting [new_net issued_id_waiting]
wire_gate $final_gate OAI21 [list $second_id_n $second_top_n $ar_waiting_n] $id_waiting

# The flop, on its leaf of the R input register's gated clock
set waiting_n [new_net issued_beat_waiting_n]
wire_pin $waiting_flop D $id_waiting
wire_pin $waiting_flop CLK $waiting_clock
wire_pin $waiting_flop SE [net_of $predecessor SE]
wire_pin $waiting_flop SI [net_of $predecessor QN]
wire_pin $waiting_flop QN $waiting_n
wire_pin $successor SI $waiting_n

# A beat is outstanding only when its ID is outstanding and was not
# waiting. The lanes' R valid NOR2 keeps the mux's term, which is their
# critical input, and takes the flop on its beat valid input instead:
# NAND2(beat valid, waiting_n) beside the beat valid driver. The response
# events read the mux's term ORed with the flop from an OAI21 beside the
# old NOR2.
set valid_nand [place_gate NAND2 {*}[centre_of [driver_of $beat_valid]]]
set beat_valid_n [new_net issued_beat_valid_n]
wire_gate $valid_nand NAND2 [list $beat_valid $waiting_n] $beat_valid_n
wire_pin $valid_gate $valid_pin $beat_valid_n

set outstanding_oai [pick_spare {OAI21x1 0} {*}[centre_of $outstanding_gate]]
set stray [new_net issued_not_outstanding]
wire_gate $outstanding_oai OAI21 [list $mux_low $mux_high $waiting_n] $stray
foreach load $other_loads {
  wire_pin {*}$load $stray
}

foreach key [array names guarded] {
  $guarded($key) setDoNotTouch 1
}
set used [lsort [array names taken]]
foreach name $used {
  set output ""
  foreach iterm [[inst_of $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
  }
  note "spare used" $name [master_of $name] {*}[centre_of $name] $output
}
puts "issued: [llength $used] spares used, [dict size $touched] nets touched"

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
puts $output "# Generated by issued/spare_eco.tcl from release 2.1's chain report"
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

# Setup at SS and hold at FF of the new flop's D and its chain hops, the
# not-outstanding term, and each existing net that the change reads
# against its slack before; a report only, which routing and sign-off
# supersede
estimate_parasitics -placement
set report $::env(HGE_ISSUED_TIMING)
file delete -force $report
set handle [open $report w]
puts $handle "Generated by issued/spare_eco.tcl on placement parasitics"
foreach net $read_nets {
  set name [$net getName]
  puts $handle [format "through %-40s setup slow before %8s after %8s" $name $slack_before($name) [worst_through $net]]
}
close $handle
foreach {delay scene} {max slow min fast} {
  foreach pins [list "$waiting_flop/D" "$waiting_flop/SI" "$successor/SI"] {
    report_checks -path_delay $delay -scenes $scene -to [get_pins $pins] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
  report_checks -path_delay $delay -scenes $scene -through [sta_net $not_outstanding] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay $delay -scenes $scene -from [get_pins $waiting_flop/CLK] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
# A search frees the paths of the one before, so each slack is read at once
set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins $waiting_flop/D]]
set setup_slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
set paths [find_timing_paths -path_delay min -scenes fast -to [get_pins "$waiting_flop/D $waiting_flop/SI $successor/SI"]]
set hold_slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
note "estimate" "setup slow [format %.1f $setup_slack]" "hold fast [format %.1f $hold_slack]"
puts "issued: new flop's D at SS [format %.1f $setup_slack] ps, its hops at FF [format %.1f $hold_slack] ps, on placement parasitics"

if {$stop_before_route} {
  close $changes
  file rename -force $::env(HGE_ISSUED_CHANGES).partial $::env(HGE_ISSUED_CHANGES)
  if {[info exists ::env(HGE_ISSUED_NETLIST)]} { write_verilog $::env(HGE_ISSUED_NETLIST) }
  write_db $::env(HGE_ISSUED_WIRED)
  puts "issued: STOPPED before routing"
  exit 0
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "issued: $destroyed wires removed"
global_route -end_incremental -allow_congestion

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

# Every start cell keeps master, place and orientation
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)]} {
    puts "issued: cell $name is new"
    incr cells_changed
  } elseif {$cell_before($name) ne $now} {
    puts "issued: cell $name changed from $cell_before($name) to $now"
    incr cells_changed
  }
}
if {[llength [$block getInsts]] != [array size cell_before]} { incr cells_changed }
if {$cells_changed} { fail "$cells_changed cells added, removed, moved or resized" }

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
note "summary" "spares [llength $used]" "nets touched [dict size $touched]" "nets rerouted $rerouted" "neighbours $neighbours"
puts "issued: $rerouted nets rerouted, $neighbours of them untouched neighbours"
puts "issued: wires changed on [lsort [dict keys $changed_layers]]"
foreach layer [dict keys $changed_layers] {
  if {$layer in {M6 M7 M8 M9 VIA56 VIA67 VIA78 VIA89}} { fail "wires changed on $layer, which the change keeps as drawn" }
}

close $changes
file rename -force $::env(HGE_ISSUED_CHANGES).partial $::env(HGE_ISSUED_CHANGES)
write_db $::env(HGE_ISSUED_OUTPUT)
puts "issued: PASS"
