# global routing usage of each gcell, as a share of the tracks of its layers from M2 to M7
# run by the router with MCR_ODB (a global-routed database) and MCR_MAP set
read_db $::env(MCR_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set map [open $::env(MCR_MAP) w]
puts $map "$columns $rows"
set used_total 0
for {set y 0} {$y < $rows} {incr y} {
  set line {}
  for {set x 0} {$x < $columns} {incr x} {
    set used 0.0
    set tracks 0.0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      set used_total [expr {$used_total + $usage}]
      if {$capacity > 0} {
        set used [expr {$used + $usage}]
        set tracks [expr {$tracks + $capacity}]
      }
    }
    set share [expr {$tracks > 0 ? $used / $tracks : 0.0}]
    lappend line [format %.2f $share]
  }
  puts $map $line
}
close $map
if {$used_total == 0} {
  utl::error FLW 860 "The database holds no global routing usage."
}
