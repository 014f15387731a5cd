# clock arrivals at the registers of one corner, for check_port_skew.py; settings come in SKEW_* variables
foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach library $::env(SKEW_LIBS) {
  read_liberty $library
}
if {[string match *.odb $::env(SKEW_LAYOUT)]} {
  read_db $::env(SKEW_LAYOUT)
} else {
  read_def $::env(SKEW_LAYOUT)
}
foreach sdc $::env(SKEW_SDC) {
  read_sdc $sdc
}

# parasitics
if {$::env(SKEW_PARASITICS) eq "estimate"} {
  source $::env(SKEW_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(SKEW_PARASITICS)
}
set_propagated_clock [all_clocks]
puts "SKEW unit [sta::unit_scale_abbrev_suffix time]"

# port registers: reached from a timed input, or reaching a timed output
set skipped {}
foreach pattern $::env(SKEW_SKIP_PORTS) {
  lappend skipped {*}[get_ports -quiet $pattern]
}
set port_cells [dict create]
foreach port [all_inputs -no_clocks] {
  if {$port in $skipped} continue
  foreach cell [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs enabled] {
    dict lappend port_cells [get_full_name $cell] [get_name $port]
  }
}
foreach port [all_outputs] {
  if {$port in $skipped} continue
  foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs enabled] {
    dict lappend port_cells [get_full_name $cell] [get_name $port]
  }
}
puts "SKEW port_cells [dict size $port_cells]"

# rising-edge register clock pins, macros and clock gates aside
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set cell_name [get_full_name $cell]
    set ports [expr {[dict exists $port_cells $cell_name] ? [lindex [dict get $port_cells $cell_name] 0] : "-"}]
    puts "SKEW register $name $early $late $ports $cell_name"
    incr count
  }
  puts "SKEW clock $name $count"
}
puts "SKEW done"
