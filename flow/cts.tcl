# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, M5 has 19, and the tree is routed there.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree build
# The tree builder would give the 45 macros a tree of their own, clocked well ahead of the registers. Their
# pins are taken off here and hung on the register tree by flow/cts_sram.tcl once it stands.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 830 "SRAM [$inst getName] has no clock."
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 831 "Took [dict size $::sram_clock_nets] SRAM clock pins off their nets."
