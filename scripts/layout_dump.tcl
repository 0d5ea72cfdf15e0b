# ============================================================================
# layout_dump.tcl
# Die, macro and cell boxes of a database, for the layout picture
# ============================================================================

read_db $::env(HGE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(HGE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[string match ICG* [$master getName]] || [string match *CKINV* [$master getName]] || [string match clkbuf* [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Marked cells, drawn over the density
if {[info exists ::env(HGE_MARKED)]} {
  foreach name $::env(HGE_MARKED) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts stderr "layout_dump: no instance $name"
      exit 1
    }
    set box [$inst getBBox]
    puts $out "mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
