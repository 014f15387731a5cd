# laypnr -threads 1 -exit tools/hold_ends.tcl with MCR_PLATFORM, MCR_ODB, MCR_SDC, MCR_CORNER (SS, TT or FF),
# MCR_OUT and MCR_SPEF set; MCR_SPEF=placement times the wires as the clock tree stage estimated them,
# MCR_SCAN_EN=free lifts the case analysis on scan_en as that stage's repair did, and MCR_HOLD=out takes the
# hold buffers out first, in memory
# clock arrivals at both ends of every scan link, flop data input and SRAM input, extracted wires
set platform $::env(MCR_PLATFORM)
set corner $::env(MCR_CORNER)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
if {[info exists ::env(MCR_HOLD)] && $::env(MCR_HOLD) eq "out"} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend taken [$inst getName]
    }
  }
  unset_dont_touch [get_cells $taken]
  remove_buffers [get_cells $taken]
}
if {$::env(MCR_SPEF) ne "placement"} {
  read_spef $::env(MCR_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(MCR_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MCR_SCAN_EN)] && $::env(MCR_SCAN_EN) eq "free"} {
  unset_case_analysis [get_ports scan_en]
}
if {$::env(MCR_SPEF) eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# early arrival of the launching edge at a register's clock pin, in ps
# A lockup latch launches on the falling edge, half a period after the rising one.
proc launch_arrival {instance} {
  set pin [get_pins -quiet [get_full_name $instance]/CLK]
  if {[llength $pin] == 0} {
    return nan
  }
  set latch [string match DLL* [get_property $instance ref_name]]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {$latch && [regexp {^\((\S+) v\) r \S+ f ([-\d.]+):} $line -> clock early]} {
      return [expr {$early - [get_property [get_clocks $clock] period] / 2.0}]
    }
    if {!$latch && [regexp {^\(\S+ \^\) r ([-\d.]+):} $line -> early]} {
      return $early
    }
  }
  return nan
}

set macros [get_cells -filter "ref_name == fakeram_256x64"]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set ends [find_timing_paths -path_delay min -to [concat [get_pins */SI] [get_pins */D] $sram_inputs] \
  -group_path_count 10000000 -endpoint_path_count 1]
set out [open $::env(MCR_OUT) w]
puts $out "# corner $corner, $::env(MCR_SDC), ps: capture start launch_clock capture_clock crpr_credit slack chain slack_without_chain launch_domain capture_domain"
set written 0
foreach end $ends {
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set start_arrival [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  if {[get_property $start is_port]} {
    set launch nan
  } else {
    set launch [launch_arrival [$start instance]]
  }
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  set credit [expr {-[$end check_crpr] * 1e12}]
  set slack [get_property $end slack]
  set chain [expr {$arrival - $start_arrival}]
  puts $out [join [list link [get_full_name [$end pin]] [get_full_name $start] $launch \
    [format %.3f $capture] [format %.3f $credit] [format %.3f $slack] [format %.3f $chain] \
    [format %.3f [expr {$slack - $chain}]] [get_name [get_property $end startpoint_clock]] \
    [get_name [get_property $end endpoint_clock]]] "\t"]
  incr written
}
close $out
puts "ends written $written"
