# ============================================================================
# path_classes.tcl
# Setup paths of a database by register group, SRAM and port
# ============================================================================

# Environment: HGE_STAGE (database name without .odb, in the results
# folder), HGE_PARASITICS (placement, global_routing or a SPEF file),
# HGE_REPORT (output file), HGE_SLACK_LIMIT (endpoints below it, ps)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HGE_STAGE).odb $::env(HGE_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(HGE_PARASITICS)]} {
  read_spef $::env(HGE_PARASITICS)
} else {
  estimate_parasitics -$::env(HGE_PARASITICS)
}
set limit $::env(HGE_SLACK_LIMIT)

# Register group: the endpoint's instance name without indices
proc group_of {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return "port $name"
  }
  set name [get_full_name [$pin instance]]
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_.*$} $name {} name
  regsub {_[0-9]+__clone_[0-9]+$} $name {_clone} name
  regsub {^_[0-9]+_$} $name {_cell_} name
  set master [[[$pin instance] liberty_cell] name]
  if {[string match *fakeram* $master]} {
    regsub {\[[0-9]+\]$} [$pin port_name] {} port
    return "sram $name/$port"
  }
  return $name
}

# Cells on a path, its flavours and its clock arrivals
proc path_profile {path} {
  set depth 0
  set flavours [dict create L 0 SL 0 R 0]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {$inst eq $previous} continue
    set previous $inst
    set master [[$inst liberty_cell] name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr flavours $flavour
    }
    incr depth
  }
  return [list $depth $flavours]
}

# The worst of the paths that a search returns, one per path group
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $limit]

set groups [dict create]
set below [dict create 0 0 -50 0 -100 0]
foreach path $paths {
  set slack [get_property $path slack]
  foreach bound {0 -50 -100} {
    if {$slack < $bound} { dict incr below $bound }
  }
  set key [group_of [get_property $path endpoint]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 1e9 $path]
  }
  lassign [dict get $groups $key] count worst worst_path
  if {$slack < $worst} {
    set worst $slack
    set worst_path $path
  }
  dict set groups $key [list [incr count] $worst $worst_path]
}

set out [open $::env(HGE_REPORT) w]
puts $out "stage $::env(HGE_STAGE), parasitics $::env(HGE_PARASITICS), endpoints below $limit ps: [llength $paths]"
puts $out "setup endpoints below 0 / -50 / -100 ps: [dict get $below 0] / [dict get $below -50] / [dict get $below -100]"
puts $out ""
puts $out [format "%-64s %6s %8s %5s %11s  %s" "endpoint group" count "WNS" depth "L/SL/R" "worst start"]
set rows {}
dict for {key value} $groups { lappend rows [list $key {*}$value] }
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst path
  lassign [path_profile $path] depth flavours
  set start [get_full_name [get_property $path startpoint]]
  puts $out [format "%-64s %6d %8.1f %5d %11s  %s" $key $count $worst $depth \
    "[dict get $flavours L]/[dict get $flavours SL]/[dict get $flavours R]" $start]
}

# SRAM inputs and outputs: the worst path into each pin group and out of
# each macro
puts $out ""
puts $out "SRAM paths"
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $inst]
  foreach {label pattern} {address addr_in* data wd_in* write we_in* enable ce_in*} {
    set pins [get_pins -quiet $name/$pattern]
    if {![llength $pins]} continue
    set path [worst_path [find_timing_paths -path_delay max -to $pins -group_path_count 1]]
    if {![llength $path]} continue
    puts $out [format "  %-52s %-8s in  %8.1f" $name $label [get_property $path slack]]
  }
  set pins [get_pins -quiet $name/rd_out*]
  if {[llength $pins]} {
    set path [worst_path [find_timing_paths -path_delay max -through $pins -group_path_count 1]]
    if {[llength $path]} {
      puts $out [format "  %-52s %-8s out %8.1f  to %s" $name read [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Port groups
puts $out ""
puts $out "Port paths"
foreach pattern {smp_* ftr_* axi_* cfg_*} {
  set inputs  [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    set path [worst_path [find_timing_paths -path_delay max -from $inputs -group_path_count 1]]
    if {[llength $path]} {
      puts $out [format "  %-8s from inputs %8.1f  to %s" $pattern [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[llength $outputs]} {
    set path [worst_path [find_timing_paths -path_delay max -to $outputs -group_path_count 1]]
    if {[llength $path]} {
      puts $out [format "  %-8s to outputs   %8.1f  from %s" $pattern [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $out
puts "path classes: [llength $paths] endpoints below $limit ps, written to $::env(HGE_REPORT)"
