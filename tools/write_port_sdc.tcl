# laypnr -exit tools/write_port_sdc.tcl with MCR_PLATFORM, MCR_ODB, MCR_SPEF, MCR_CORNER, MCR_SDC_DIR, MCR_MODES
# and MCR_OUT set
set platform $::env(MCR_PLATFORM)
set corner $::env(MCR_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${suffix}_nldm_*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(MCR_ODB)
read_spef $::env(MCR_SPEF)
set ::clock_tree_built 1

namespace eval port_sdc {
  variable calls {}
  variable current 0
  variable mean_calls {}
  variable procedure_source {}
  variable own {}

  # top-level commands of a Tcl file, with their comments and blank lines
  proc commands {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set found {}
    set text ""
    foreach line $lines {
      append text $line \n
      if {[info complete $text]} {
        lappend found $text
        set text ""
      }
    }
    if {$text ne ""} { error "$path ends inside a command" }
    return $found
  }

  # the SDC's variable that holds exactly these objects, so the written SDC can name it
  proc holder {objects} {
    variable own
    foreach name [lsort [info vars ::*]] {
      if {$name in $own || [array exists $name]} continue
      if {[set $name] eq $objects && [regexp {^::\w+$} $name]} { return [string range $name 2 end] }
    }
    return ""
  }

  proc record {kind arguments} {
    variable calls
    variable current
    set clock ""
    set reference ""
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock { set clock [get_name [get_clocks [lindex $arguments [incr index]]]] }
        -reference_pin {
          set reference [lindex $arguments [incr index]]
          if {![string match *_p_Pin $reference]} { set reference [get_pins $reference] }
        }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
          } else {
            lappend positional $word
          }
        }
      }
    }
    lassign $positional delay given
    set objects $given
    if {![string match *_p_Port* $objects]} { set objects [get_ports $objects] }
    set names [lsort [lmap port $objects { get_full_name $port }]]
    lappend calls [dict create command $current kind $kind clock $clock reference $reference flags $flags \
      delay $delay holder [holder $given] names $names]
  }

  # Arrival of the clock's rising edge at the reference pin, early and late, as the timer takes it for a port
  # delay with that reference.
  proc arrival {clock pin} {
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$clocks ne [list $clock]} {
      error "[get_full_name $pin] is reached by $clocks, not by $clock alone"
    }
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }

  # SDC variables go after each reading, so that none is taken for one of the next SDC
  proc forget {} {
    variable own
    foreach name [info vars ::*] {
      if {$name ni $own} { unset $name }
    }
  }

  proc slacks {} {
    set found {}
    foreach side {max min} {
      dict set found ${side}_worst [sta::worst_slack -$side]
      dict set found ${side}_tns [sta::total_negative_slack -$side]
      foreach {label option objects} [list inputs -from [all_inputs] outputs -to [all_outputs]] {
        set worst ""
        foreach path [find_timing_paths $option $objects -path_delay $side] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        dict set found ${side}_$label $worst
      }
    }
    return $found
  }
}

proc port_sdc::write {mode corner suffix} {
  variable calls
  variable current
  variable mean_calls
  variable procedure_source
  set source_sdc [file join $::env(MCR_SDC_DIR) mcr_$mode.sdc]
  set target_sdc [file join $::env(MCR_OUT) mcr_${mode}_$corner.sdc]

  # source SDC with the sign-off procedure
  begin_trial
  read_sdc $source_sdc
  set before [slacks]
  end_trial -undo
  forget

  # the same SDC again, command by command, with its port delays recorded
  begin_trial
  set calls {}
  set mean_calls {}
  set procedure_source {}
  set commands [commands $source_sdc]
  rename ::set_input_delay ::port_sdc::set_input_delay
  rename ::set_output_delay ::port_sdc::set_output_delay
  proc ::set_input_delay {args} {
    port_sdc::record input $args
    uplevel 1 [list ::port_sdc::set_input_delay {*}$args]
  }
  proc ::set_output_delay {args} {
    port_sdc::record output $args
    uplevel 1 [list ::port_sdc::set_output_delay {*}$args]
  }
  set index 0
  foreach text $commands {
    set current [incr index]
    uplevel #0 $text
    if {[regexp {^\s*source\s} $text] && [info commands ::at_mean_arrival] ne ""} {
      lappend procedure_source $index
      rename ::at_mean_arrival ::port_sdc::at_mean_arrival
      proc ::at_mean_arrival {args} {
        lappend port_sdc::mean_calls $port_sdc::current
        uplevel 1 [list ::port_sdc::at_mean_arrival {*}$args]
      }
    }
  }
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::port_sdc::set_input_delay ::set_input_delay
  rename ::port_sdc::set_output_delay ::set_output_delay
  if {[info commands ::port_sdc::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    rename ::port_sdc::at_mean_arrival ::at_mean_arrival
  }

  # Every delay with a reference pin becomes a plain one that adds the reference's clock arrival. An input
  # launches at the late arrival for setup and the early one for hold, and an output is captured at the early
  # arrival for setup and the late one for hold.
  set lines {}
  set index 0
  set noted {}
  foreach text $commands {
    incr index
    if {$index in $procedure_source} {
      lappend lines "# The port delays below include the clock latency to a register near the mean arrival at the\n"
      lappend lines "# $corner corner ($suffix), so the clocks are propagated.\n"
      lappend lines "set_propagated_clock \[all_clocks\]\n"
      continue
    }
    set made {}
    foreach call $calls {
      if {[dict get $call command] == $index} { lappend made $call }
    }
    if {![llength $made] && $index ni $mean_calls} {
      lappend lines $text
      continue
    }
    foreach call $made {
      set kind [dict get $call kind]
      set clock [dict get $call clock]
      set pin [dict get $call reference]
      set flags [dict get $call flags]
      set sides [lsearch -all -inline -regexp $flags {^-(max|min)$}]
      set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
      if {"-clock_fall" in $flags && $pin ne ""} {
        error "$source_sdc: -clock_fall with a reference pin is not handled"
      }
      if {![llength $sides]} { set sides {-max -min} }
      if {[dict get $call holder] ne ""} {
        set objects "\$[dict get $call holder]"
      } else {
        set objects "\[get_ports {[dict get $call names]}\]"
      }
      set early 0.0
      set late 0.0
      if {$pin ne ""} {
        lassign [arrival $clock $pin] early late
        if {[list $clock $pin] ni $noted} {
          lappend noted [list $clock $pin]
          set name [get_full_name $pin]
          lappend lines [format "# %s reaches %s at %.3f (early) and %.3f (late)\n" $clock $name $early $late]
          puts [format "%s %s: %s reference %s early %.3f late %.3f" $mode $corner $clock $name $early $late]
        }
      }
      foreach side $sides {
        set delay [dict get $call delay]
        if {$kind eq "input"} {
          set value [expr {$delay + ($side eq "-max" ? $late : $early)}]
        } else {
          set value [expr {$delay - ($side eq "-max" ? $early : $late)}]
        }
        lappend lines [format "set_%s_delay -clock %s %s %.3f %s%s\n" $kind $clock $side $value \
          [expr {[llength $others] ? "[join $others] " : ""}] $objects]
        puts [format "%s %s: %s delay %s %s %s -> %.3f (%s)" $mode $corner $kind $clock $side $delay $value $objects]
      }
    }
  }
  end_trial -undo
  forget

  # variables that no written line uses any more
  set text [join $lines ""]
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s} $line -> name]
        && [llength [regexp -all -inline "\\\$(\\{$name\\}|$name\\M)" $text]] == 0} continue
    lappend kept $line
  }
  set handle [open $target_sdc w]
  set origin [file tail $source_sdc]
  puts $handle "# Generated by make views (tools/write_port_sdc.tcl) from $origin at the $corner corner; do not edit."
  puts -nonewline $handle [join $kept ""]
  close $handle

  # the written SDC alone
  begin_trial
  read_sdc $target_sdc
  set after [slacks]
  end_trial -undo
  forget

  set failed 0
  # Outputs may lose slack, because the timer's pessimism removal between the launching register and the
  # reference pin has no counterpart in a plain delay. Nothing else may change.
  dict for {key value} $before {
    set written [dict get $after $key]
    if {$value eq "" || $written eq ""} {
      set verdict [expr {$value eq $written ? "ok" : "FAIL"}]
      puts [format "%s %s: %-12s source %10s written %10s %s" $mode $corner $key \
        [expr {$value eq "" ? "none" : $value}] [expr {$written eq "" ? "none" : $written}] $verdict]
    } else {
      set difference [expr {$written - $value}]
      set verdict ok
      if {[string match *_outputs $key]} {
        if {$difference > 0.1} { set verdict "FAIL, more slack than the source" }
      } elseif {abs($difference) > 0.1} {
        set verdict FAIL
      }
      puts [format "%s %s: %-12s source %10.3f written %10.3f difference %7.3f %s" $mode $corner $key $value \
        $written $difference $verdict]
    }
    if {$verdict ne "ok"} { set failed 1 }
  }
  return $failed
}

set failed 0
set port_sdc::own [concat [info vars ::*] ::failed ::mode]
foreach mode $::env(MCR_MODES) {
  if {[port_sdc::write $mode $corner $suffix]} { set failed 1 }
}
if {$failed} { error "a written SDC does not time as its source" }
