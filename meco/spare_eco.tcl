# ============================================================================
# spare_eco.tcl
# STATUS.AXI_STRAY wired onto release 2.0's spare cells
# ============================================================================

# Release 2.1's change as a metal-only ECO on release 2.0's final
# database. The new logic is mapped by hand onto spare cells of the
# clusters nearest the cells that it joins; no cell is added, removed,
# moved, resized or changed in flavour. Used spare pins leave their
# cluster's tie net, the touched nets lose their wires, and those nets
# are routed again incrementally on M2 to M5 while every other net is
# held fixed, so M6 and above stay as drawn. The stage writes its change list and release 2.1's scan chain
# report.
#
# Logic, in release 2.0's netlist terms (every flop is SDFHx1, QN only):
#
#   stray_blocked     = NAND2(not_outstanding, not_reset)
#   stray_next        = NOR2(beat_valid_n, stray_blocked)
#   stray_n           = stray flop, clk leaf beside the AXI read unit
#   stray_n_far       = BUFx2(stray_n), the long wire to the register unit
#   error_kept        = NOR2(axi_error_n, error_clear)
#   error_next_n      = OAI21(stray_n_far, error_kept, error_next_old)
#   error_next        = INV(error_next_n), to axi_error's D
#   status_word_n     = NAND2(word_low, word_high)
#   write_bit2_n      = NAND2(write, write_data_2)
#   sticky            = INV(sticky_n)
#   sticky_held_n     = OAI21(status_word_n, write_bit2_n, sticky)
#   sticky_next       = AOI21(stray_n_far, sticky_held_n, reset)
#   sticky_n          = sticky flop, the register unit's gated clock
#   status_word       = INV(status_word_n)
#   read_bit2_new_n   = NAND2(sticky, status_word)
#   read_bit2_old_n   = INV(read_bit2_old)
#   read_bit2         = NAND2(read_bit2_new_n, read_bit2_old_n), the old
#                       path on the faster input B
#
# The stray flop joins a chain between two flops gated from its own clock
# leaf, and the sticky flop follows axi_error in its chain.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(HGE_MECO_START)] 5_route.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set changes [open $::env(HGE_MECO_CHANGES).partial w]
proc note {args} {
  global changes
  puts $changes [join $args "  "]
}
proc fail {message} {
  puts "meco: FAIL $message"
  error "meco: $message"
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

# Each net's wire as text, to find the nets whose wires the router changed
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

array set shapes_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set shapes_before([$net getName]) [wire_shapes $net]
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Release 2.0's cells and nets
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
proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { fail "no net $name in the start database" }
  return $net
}

# Flops of the AXI read unit and the register unit
set event_flop  {u_axi_read.error_event$_SDFF_PP0_}
set valid_flop  {u_axi_read.beat_valid$_SDFF_PP0_}
set error_flop  {u_regs.axi_error$_SDFFE_PP0P_}

# Response event flop's D cone: OA211(A1 error, A2 not outstanding,
# B beat valid, C not reset)
set event_gate ""
foreach iterm [[net_of $event_flop D] getITerms] {
  if {[$iterm isOutputSignal]} { set event_gate [[$iterm getInst] getName] }
}
if {![string match OA211* [[[inst_of $event_gate] getMaster] getName]]} {
  fail "the response event's D is not driven by an OA211"
}
set not_outstanding [net_of $event_gate A2]
set not_reset       [net_of $event_gate C]
set beat_valid_n    [net_of $valid_flop QN]

# axi_error's D cone: NOR2(A reset, B OA21(A1 axi_error_n, A2 clear, B event_n))
set error_nor [net_of $error_flop D]
foreach iterm [$error_nor getITerms] {
  if {[$iterm isOutputSignal]} { set error_nor_gate [[$iterm getInst] getName] }
}
if {![string match NOR2* [[[inst_of $error_nor_gate] getMaster] getName]]} {
  fail "axi_error's D is not driven by a NOR2"
}
set reset          [net_of $error_nor_gate A]
set error_or_gate  ""
foreach iterm [[net_of $error_nor_gate B] getITerms] {
  if {[$iterm isOutputSignal]} { set error_or_gate [[$iterm getInst] getName] }
}
if {![string match OA21* [[[inst_of $error_or_gate] getMaster] getName]]} {
  fail "axi_error's hold term is not an OA21"
}
set error_clear    [net_of $error_or_gate A2]
set error_next_old $error_nor
set axi_error_n    [net_of $error_flop QN]
if {[net_of $error_or_gate A1] ne $axi_error_n} { fail "axi_error's hold term does not read axi_error" }

# Clear term of AXI_ERROR: AND4(write data 1, word low, write, word high)
set clear_gate ""
foreach iterm [$error_clear getITerms] {
  if {[$iterm isOutputSignal]} { set clear_gate [[$iterm getInst] getName] }
}
if {![string match AND4* [[[inst_of $clear_gate] getMaster] getName]]} {
  fail "AXI_ERROR's clear is not an AND4"
}
set word_low  [net_of $clear_gate B]
set write     [net_of $clear_gate C]
set word_high [net_of $clear_gate D]

# Write data bit 2, true polarity: the buffer behind the inverter on the
# access register's QN
set write_data_2 ""
foreach iterm [[net_of {u_cfg_bridge.access_write_data\[2\]$_DFFE_PP_} QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set inverted [[$inst findITerm Y] getNet]
    foreach load [$inverted getITerms] {
      set buffer [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        set write_data_2 [[$buffer findITerm Y] getNet]
      }
    }
  }
}
if {$write_data_2 eq ""} { fail "no buffered true write data bit 2" }

# Read data bit 2: the buffer that drives the bridge's capture register
set read_buffer ""
foreach iterm [[net_of {u_cfg_bridge.core_read_data\[2\]$_SDFFCE_PP0P_} D] getITerms] {
  if {[$iterm isOutputSignal]} { set read_buffer [[$iterm getInst] getName] }
}
if {![string match BUF* [[[inst_of $read_buffer] getMaster] getName]]} {
  fail "read data bit 2 is not buffered into the bridge"
}
set read_bit2_old [net_of $read_buffer A]

# Clocks: the sticky flop joins axi_error's gated clock net; the stray
# flop joins the free-running clk leaf nearest the AXI read unit whose
# wires stay below M6 (the response event's own leaf has M6 wires)
set sticky_clock [net_of $error_flop CLK]
set stray_clock  [net_named clknet_leaf_71_clk]

# Scan: each new flop takes its predecessor's place ahead of the next flop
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
set sticky_successor [chain_successor $error_flop]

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

# A spare is free while every input is on its cluster's tie-low net and no
# output has a net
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

# Location of a cell's centre in um
proc centre_of {name} {
  global dbu
  set box [[inst_of $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The free spare of a kind in the cluster nearest a point
array set taken {}
proc pick_spare {kind x y} {
  global cluster_cells cluster_x cluster_y taken
  set best ""
  set best_distance 1e9
  foreach cluster [array names cluster_cells] {
    set cx [expr {[tcl::mathop::+ {*}$cluster_x($cluster)] / [llength $cluster_x($cluster)]}]
    set cy [expr {[tcl::mathop::+ {*}$cluster_y($cluster)] / [llength $cluster_y($cluster)]}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance >= $best_distance} continue
    foreach name $cluster_cells($cluster) {
      if {![string match "spare_${cluster}_${kind}*" $name]} continue
      if {[info exists taken($name)] || ![spare_free $name]} continue
      set best $name
      set best_distance $distance
      break
    }
  }
  if {$best eq ""} { fail "no free spare $kind" }
  set taken($best) 1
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

# The router keeps to M2 to M5 (clock nets M4 to M5, as the flow's lower
# bound). Nets that keep their wires are not routed again, so congestion
# of their global routes on the fewer layers does not stop the step.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental -allow_congestion

# AXI read unit: the stray event flop and its D logic, beside the
# response event flop
lassign [centre_of $event_gate] ax ay
set stray_flop   [pick_spare SDFHx1 $ax $ay]
set stray_nand   [pick_spare NAND2x1 $ax $ay]
set stray_nor    [pick_spare NOR2x1 $ax $ay]
set stray_buffer [pick_spare BUFx2 $ax $ay]

set stray_blocked [new_net meco_stray_blocked]
set stray_next    [new_net meco_stray_next]
set stray_n       [new_net meco_stray_n]
set stray_n_far   [new_net meco_stray_n_far]

wire_pin $stray_nand A $not_outstanding
wire_pin $stray_nand B $not_reset
wire_pin $stray_nand Y $stray_blocked
wire_pin $stray_nor A $beat_valid_n
wire_pin $stray_nor B $stray_blocked
wire_pin $stray_nor Y $stray_next
# The stray flop enters a chain between two flops of the clock gates on
# its own leaf, the pair nearest to it, so that each chain hop sees one
# gate's delay of skew. Behind the response event flop, whose register
# tree arrives 65 ps later at FF, the hop into its successor missed hold
# at FF by 39.3 ps in mode func (run R22).
set leaf_flops [dict create]
foreach iterm [$stray_clock getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach sink [$gated getITerms] {
    set inst [$sink getInst]
    if {[$sink isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} { dict set leaf_flops [$inst getName] 1 }
  }
}
lassign [centre_of $stray_flop] fx fy
set stray_predecessor ""
set best_distance 1e9
dict for {name unused} $leaf_flops {
  set output [[[inst_of $name] findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set successors {}
  foreach other [$output getITerms] {
    if {[$other isInputSignal] && [[$other getMTerm] getName] eq "SI"} { lappend successors [[$other getInst] getName] }
  }
  if {[llength $successors] != 1 || ![dict exists $leaf_flops [lindex $successors 0]]} continue
  lassign [centre_of $name] px py
  set distance [expr {abs($px - $fx) + abs($py - $fy)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set stray_predecessor $name
  }
}
if {$stray_predecessor eq ""} { fail "no chain hop between gated flops of [$stray_clock getName]" }
set stray_successor [chain_successor $stray_predecessor]
note "chain hop" $stray_predecessor $stray_flop $stray_successor

wire_pin $stray_flop D $stray_next
wire_pin $stray_flop CLK $stray_clock
wire_pin $stray_flop SE [net_of $stray_predecessor SE]
wire_pin $stray_flop SI [net_of $stray_predecessor QN]
wire_pin $stray_flop QN $stray_n
wire_pin $stray_successor SI $stray_n
wire_pin $stray_buffer A $stray_n
wire_pin $stray_buffer Y $stray_n_far

# Register unit: the read of bit 2 adds two gates to release 2.0's read
# path, which kept 42.7 ps at SS, so its gates are taken first, beside
# the read buffer. With the other gates taken first they lay 17 and 20 um
# away and the path missed setup by 60.7 ps (run R22).
lassign [centre_of $read_buffer] bx by
set read_inverter [pick_spare INVx2 $bx $by]
set read_nand     [pick_spare NAND2x1 $bx $by]

# Register unit: AXI_ERROR's set masked by the stray event, beside axi_error
lassign [centre_of $error_flop] rx ry
set error_nor_spare [pick_spare NOR2x1 $rx $ry]
set error_oai       [pick_spare OAI21x1 $rx $ry]
set error_inverter  [pick_spare INVx2 $rx $ry]

set error_kept   [new_net meco_error_kept]
set error_next_n [new_net meco_error_next_n]
set error_next   [new_net meco_error_next]

wire_pin $error_nor_spare A $axi_error_n
wire_pin $error_nor_spare B $error_clear
wire_pin $error_nor_spare Y $error_kept
wire_pin $error_oai A1 $stray_n_far
wire_pin $error_oai A2 $error_kept
wire_pin $error_oai B $error_next_old
wire_pin $error_oai Y $error_next_n
wire_pin $error_inverter A $error_next_n
wire_pin $error_inverter Y $error_next
wire_pin $error_flop D $error_next

# Register unit: the sticky AXI_STRAY flop, its W1C clear and its read
set sticky_flop      [pick_spare SDFHx1 $rx $ry]
set sticky_inverter  [pick_spare INVx2 $rx $ry]
set sticky_oai       [pick_spare OAI21x1 $rx $ry]
set sticky_aoi       [pick_spare AOI21x1 $rx $ry]

# The write term feeds every register's write path, so its NAND2 is
# taken beside its driver first, then the word decode's beside the
# driver of its low half. Taken near axi_error after the word decode,
# the write NAND2 lay 20 um from the driver and two level register
# write paths missed setup by 0.89 ps (run R23).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  fail "net [$net getName] has no driver"
}
lassign [centre_of [driver_of $write]] wx wy
set write_nand       [pick_spare NAND2x1 $wx $wy]
lassign [centre_of [driver_of $word_low]] lx ly
set word_nand        [pick_spare NAND2x1 $lx $ly]
set word_inverter    [pick_spare INVx2 $rx $ry]
set new_nand         [pick_spare NAND2x1 $rx $ry]

set status_word_n   [new_net meco_status_word_n]
set write_bit2_n    [new_net meco_write_bit2_n]
set sticky_n        [new_net meco_sticky_n]
set sticky          [new_net meco_sticky]
set sticky_held_n   [new_net meco_sticky_held_n]
set sticky_next     [new_net meco_sticky_next]
set status_word     [new_net meco_status_word]
set read_bit2_new_n [new_net meco_read_bit2_new_n]
set read_bit2_old_n [new_net meco_read_bit2_old_n]
set read_bit2       [new_net meco_read_bit2]

wire_pin $word_nand A $word_low
wire_pin $word_nand B $word_high
wire_pin $word_nand Y $status_word_n
wire_pin $write_nand A $write
wire_pin $write_nand B $write_data_2
wire_pin $write_nand Y $write_bit2_n
wire_pin $sticky_inverter A $sticky_n
wire_pin $sticky_inverter Y $sticky
wire_pin $sticky_oai A1 $status_word_n
wire_pin $sticky_oai A2 $write_bit2_n
wire_pin $sticky_oai B $sticky
wire_pin $sticky_oai Y $sticky_held_n
wire_pin $sticky_aoi A1 $stray_n_far
wire_pin $sticky_aoi A2 $sticky_held_n
wire_pin $sticky_aoi B $reset
wire_pin $sticky_aoi Y $sticky_next
wire_pin $sticky_flop D $sticky_next
wire_pin $sticky_flop CLK $sticky_clock
wire_pin $sticky_flop SE [net_of $error_flop SE]
wire_pin $sticky_flop SI $axi_error_n
wire_pin $sticky_flop QN $sticky_n
wire_pin $sticky_successor SI $sticky_n
note "chain hop" $error_flop $sticky_flop $sticky_successor
wire_pin $word_inverter A $status_word_n
wire_pin $word_inverter Y $status_word
wire_pin $new_nand A $sticky
wire_pin $new_nand B $status_word
wire_pin $new_nand Y $read_bit2_new_n
wire_pin $read_inverter A $read_bit2_old
wire_pin $read_inverter Y $read_bit2_old_n
wire_pin $read_nand A $read_bit2_new_n
wire_pin $read_nand B $read_bit2_old_n
wire_pin $read_nand Y $read_bit2
wire_pin $read_buffer A $read_bit2

foreach key [array names guarded] {
  $guarded($key) setDoNotTouch 1
}
set used [lsort [array names taken]]
foreach name $used {
  set output ""
  foreach iterm [[inst_of $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
  }
  note "spare used" $name [[[inst_of $name] getMaster] getName] {*}[centre_of $name] $output
}
puts "meco: [llength $used] spares used, [dict size $touched] nets touched"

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
puts "meco: $destroyed wires removed"
global_route -end_incremental -allow_congestion

# Every untouched net is held fixed while the router runs, without its
# guides, since the detailed router checks every guide against the layer
# range and release 2.0's guides reach M7. The router stays on M2 to M5.
# In run R22 all nets were free on M2 to M7: the router moved eight
# untouched nets and took three new nets onto M6.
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
puts "meco: [llength $held] untouched nets held fixed"

set drc_report $::env(REPORTS_DIR)/7_1_meco_drc.rpt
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
puts "meco: $violations router violations"
if {$violations} { fail "$violations router violations left; see $drc_report" }

# Held nets back to routed, as release 2.0 wrote them
foreach net $held {
  set text [wire_text $net]
  recode_wire $net ROUTED
  if {[wire_text $net] ne $text} { fail "wire of [$net getName] changed when released" }
}

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

# Every start cell keeps master, place and orientation
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists cell_before($name)]} {
    puts "meco: cell $name is new"
    incr cells_changed
  } elseif {$cell_before($name) ne $now} {
    puts "meco: cell $name changed from $cell_before($name) to $now"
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
puts "meco: $rerouted nets rerouted, $neighbours of them untouched neighbours"
puts "meco: wires changed on [lsort [dict keys $changed_layers]]"
foreach layer [dict keys $changed_layers] {
  if {$layer in {M6 M7 M8 M9 VIA56 VIA67 VIA78 VIA89}} { fail "wires changed on $layer, which the change keeps as drawn" }
}

# Scan chain report: the chain that holds each new flop grows by one
proc chain_end {flop} {
  set block [ord::get_db_block]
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
set grown [dict create]
set new_last [dict create]
foreach {flop predecessor} [list $stray_flop $stray_predecessor $sticky_flop $error_flop] {
  set chain [chain_end $flop]
  dict incr grown $chain
  dict set new_last $chain,$predecessor $flop
}
set input [open $::env(HGE_MECO_CHAINS_IN)]
set output [open $::env(HGE_MECO_CHAINS).partial w]
puts $output "# Generated by meco/spare_eco.tcl from release 2.0's chain report"
set seen_chains 0
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[regexp {^chain (\d+) length (\d+) first (\S+) last (\S+)$} $line -> chain length first last]} {
    incr seen_chains
    if {[dict exists $grown $chain]} {
      set length [expr {$length + [dict get $grown $chain]}]
      if {[dict exists $new_last $chain,$last]} { set last [dict get $new_last $chain,$last] }
      note "chain grown" $chain "length $length"
    }
    puts $output "chain $chain length $length first $first last $last"
  } else {
    puts $output $line
  }
}
close $input
close $output
if {!$seen_chains} { fail "no chain in $::env(HGE_MECO_CHAINS_IN)" }
file rename -force $::env(HGE_MECO_CHAINS).partial $::env(HGE_MECO_CHAINS)

close $changes
file rename -force $::env(HGE_MECO_CHANGES).partial $::env(HGE_MECO_CHANGES)
write_db $::env(HGE_MECO_OUTPUT)
puts "meco: PASS"
