# repair on the routed database, with extracted wires at SS and FF
set platform $::env(MCR_PLATFORM)
define_corners slow fast
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
  read_liberty -corner slow $library
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*] {
  read_liberty -corner fast $library
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(MCR_DONT_USE)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# what still fails, slack in ps
proc failures {} {
  return [list \
    [expr {min(0.0, 1e12 * [sta::worst_slack_cmd max])}] \
    [expr {min(0.0, 1e12 * [sta::worst_slack_cmd min])}] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
set before [failures]
utl::info FLW 840 [format "Before the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations." {*}$before]
if {[lindex $before 0] == 0 && [lindex $before 1] == 0 && [lindex $before 2] == 0 && [lindex $before 3] == 0} {
  utl::info FLW 841 "Nothing fails, so the routed database is kept as it is."
  write_db $::env(MCR_ODB_OUT)
  exit
}

# pins and places of every net, to find the nets that the repair touches
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set old_shapes [net_shapes]

# repair, fillers out of the way
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 5 -copy_registers off
detailed_placement
set touched 0
dict for {name pins} [net_shapes] {
  if {[dict exists $old_shapes $name] && [dict get $old_shapes $name] eq $pins} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 842 "The repair touched $touched nets."
global_route -end_incremental
detailed_route -output_drc $::env(MCR_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set after [failures]
utl::info FLW 843 [format "After the ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations." {*}$after]
write_db $::env(MCR_ODB_OUT)
