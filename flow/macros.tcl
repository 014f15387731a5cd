# SRAM columns, west to east in data-flow order
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macros by group, in index order
set groups [dict create line_buffer {} window {} template {} tile_buffer {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_prefilter} $name]} {
    dict lappend groups line_buffer $name
  } elseif {[regexp -nocase {^u_search_store.*(templ|tpl)} $name]} {
    dict lappend groups template $name
  } elseif {[regexp {^u_search_store} $name]} {
    dict lappend groups window $name
  } elseif {[regexp {^u_warp} $name]} {
    dict lappend groups tile_buffer $name
  } else {
    error "SRAM $name belongs to no column"
  }
}
foreach {group count} {line_buffer 8 window 25 template 4 tile_buffer 8} {
  if {[llength [dict get $groups $group]] != $count} {
    error "expected $count SRAMs of the $group group, found [llength [dict get $groups $group]]"
  }
  dict set groups $group [lsort -dictionary [dict get $groups $group]]
}
set line_buffers [dict get $groups line_buffer]
set windows [dict get $groups window]
set templates [dict get $groups template]
set tile_buffers [dict get $groups tile_buffer]

set master [[$block findInst [lindex $windows 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# channel widths
# Each channel keeps a row piece of at least 14 um between the keep-outs of its two columns. The width left
# over is shared by the logic that each channel holds: wrapper registers and hold buffers of the SRAMs that
# face it, and the unit's own datapath.
set keep_out 1.08
set row_least 14.0
set step 0.432
set columns 11
set weights [dict create strip 1.0 prefilter 1.2 store0 1.0 store1 1.0 store2 1.0 template 0.6 warp 1.4]
set least [dict create]
dict for {channel weight} $weights {
  dict set least $channel [expr {$channel eq "strip" ? $row_least + $keep_out : $row_least + 2 * $keep_out}]
}
set spare [expr {$core_x1 - $core_x0 - $columns * $macro_width - [tcl::mathop::+ {*}[dict values $least]]}]
if {$spare < 0} {
  error "the core is [format %.1f [expr {-$spare}]] um too narrow for the SRAM columns and their channels"
}
set total_weight [tcl::mathop::+ {*}[dict values $weights]]
set width [dict create]
set used 0.0
dict for {channel weight} $weights {
  if {$channel eq "strip"} continue
  set share [expr {floor(($spare * $weight / $total_weight) / $step) * $step}]
  dict set width $channel [expr {[dict get $least $channel] + $share}]
  set used [expr {$used + [dict get $width $channel]}]
}
dict set width strip [expr {$core_x1 - $core_x0 - $columns * $macro_width - $used}]
dict for {channel value} $width {
  puts [format "channel %-10s %6.2f um" $channel $value]
}

# the columns, each a list of x, orientation and macros from the top down
# MY faces the pins east and R0 west, so the two columns of a group face each other across its channel.
set x [expr {$core_x0 + [dict get $width strip]}]
set placed {}
set mouths {}
proc column_pair {west_macros channel east_macros} {
  upvar x x placed placed mouths mouths width width macro_width macro_width
  lappend placed [list $x MY $west_macros]
  set x [expr {$x + $macro_width}]
  lappend mouths [list $x [expr {$x + [dict get $width $channel]}]]
  set x [expr {$x + [dict get $width $channel]}]
  lappend placed [list $x R0 $east_macros]
  set x [expr {$x + $macro_width}]
}

column_pair [lrange $line_buffers 0 3] prefilter [lrange $line_buffers 4 7]
foreach pair {0 1 2} {
  set first [expr {8 * $pair}]
  column_pair [lrange $windows $first [expr {$first + 3}]] store$pair [lrange $windows [expr {$first + 4}] [expr {$first + 7}]]
}

# the single template column faces a channel of its own, and the last window SRAM stands below it
set template_x $x
lappend placed [list $x MY [concat $templates [lrange $windows 24 24]]]
set x [expr {$x + $macro_width}]
lappend mouths [list $x [expr {$x + [dict get $width template]}]]
set x [expr {$x + [dict get $width template]}]

column_pair [lrange $tile_buffers 0 3] warp [lrange $tile_buffers 4 7]
if {abs($x - $core_x1) > 0.001} {
  error "the columns end at $x, not at the east core edge $core_x1"
}

# The lowest signal pin of the SRAM lies 48 nm above its edge, too close to the obstruction of an abutting
# macro below for the router, so the macros of a column stand a gap apart, six M4 tracks to keep the pins
# on the track grid.
set stack_gap 0.288
foreach column $placed {
  lassign $column column_x orient names
  set row 1
  foreach name $names {
    set inst [$block findInst $name]
    set y [expr {$core_y1 - $row * $macro_height - ($row - 1) * $stack_gap}]
    $inst setOrient $orient
    $inst setLocation [expr {round($column_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    incr row
  }
}

# soft blockages at the channel mouths, where the channels open into the south band
set band_top [expr {$core_y1 - 4 * $macro_height - 3 * $stack_gap}]
set mouth_depth 8.0
foreach mouth $mouths {
  lassign $mouth mouth_x0 mouth_x1
  create_blockage -soft -region [list $mouth_x0 [expr {$band_top - $mouth_depth}] $mouth_x1 [expr {$band_top + $mouth_depth}]]
}
