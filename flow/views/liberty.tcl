# ============================================================================
# liberty.tcl
# Timing model of hge_top at one corner
# ============================================================================

set corner $::env(HGE_CORNER)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HGE_DATABASE)
read_spef $::env(HGE_SPEF)

# ---------------------------------------------------------------------------
# Functional constraints
# ---------------------------------------------------------------------------

# The model keeps an input's driving cell in every arc that starts there,
# the clock's included, and the top adds its own driver again. The SDC's
# set_driving_cell is therefore skipped in this session.
rename ::set_driving_cell ::hge_set_driving_cell
proc ::set_driving_cell {args} {}

set ::clock_tree_built 1
source $::env(HGE_FUNC_SDC)

rename ::set_driving_cell {}
rename ::hge_set_driving_cell ::set_driving_cell

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name hge_top_$corner -cell_name hge_top $::env(HGE_VIEW)

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# The model writes the supply ports as plain input pins, which a top would
# take for signal inputs that it must drive. They become pg_pin groups on
# the library's nominal voltage.
set file [open $::env(HGE_VIEW)]
set text [read $file]
close $file

if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text line voltage]} {
  error "the model states no nominal voltage"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set pg_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[string first $pin $text] < 0} {
    error "no plain pin group for supply $name in the model"
  }
  set text [string map [list $pin $pg_pin] $text]
}
if {$voltage_maps eq ""} {
  error "the database has no supply port"
}
set at [expr {[string first $line $text] + [string length $line]}]
set text "[string range $text 0 [expr {$at - 1}]]\n[string trimright $voltage_maps \n][string range $text $at end]"

set file [open $::env(HGE_VIEW) w]
puts -nonewline $file $text
close $file
