# laypnr -threads 1 -exit tools/hold_repair_trial.tcl with MCR_PLATFORM, MCR_ODB (a stage's database),
# MCR_SDC, MCR_DONT_USE and MCR_HOLD_ARGS set; MCR_DELAY_CELLS=1 frees the HB cells, MCR_HOLD_FROM takes out
# only the hold buffers numbered above it (those of a later stage), and MCR_WIRES=global times the wires on
# global routes in place of the placement
# The stage's hold buffers are taken out in memory and its hold repair is run again as the stage ran it, at
# both corners, so that the buffers it adds can be counted. Nothing is written back.
set platform $::env(MCR_PLATFORM)
define_corners slow fast
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty -corner slow $library
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*] {
  read_liberty -corner fast $library
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
set_dont_use $::env(MCR_DONT_USE)
if {[info exists ::env(MCR_DELAY_CELLS)] && $::env(MCR_DELAY_CELLS)} {
  unset_dont_use [get_lib_cells */HB*]
}

set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc hold_buffers {{from 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName]  -> number] && $number > $from} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc estimate {} {
  if {[info exists ::env(MCR_WIRES)] && $::env(MCR_WIRES) eq "global"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# the stage's hold buffers out
set from [expr {[info exists ::env(MCR_HOLD_FROM)] ? $::env(MCR_HOLD_FROM) : 0}]
set taken [hold_buffers $from]
unset_dont_touch [get_cells $taken]
remove_buffers [get_cells $taken]
if {[info exists ::env(MCR_WIRES)] && $::env(MCR_WIRES) eq "global"} {
  source $::env(MCR_ROOT)/flow/fastroute.tcl
  global_route
}
estimate
puts "TRIAL took out [expr {[llength $taken] - [llength [hold_buffers $from]]}] of [llength $taken] hold buffers"
report_worst_slack -min -digits 3
puts "TRIAL hold ends failing [sta::endpoint_violation_count min]"

repair_timing -hold {*}$::env(MCR_HOLD_ARGS) -verbose
estimate
report_worst_slack -min -digits 3
set cells [dict create]
foreach name [hold_buffers $from] {
  dict incr cells [[[[ord::get_db_block] findInst $name] getMaster] getName]
}
puts "TRIAL hold buffers after the repair [llength [hold_buffers $from]] with $::env(MCR_HOLD_ARGS): $cells"
