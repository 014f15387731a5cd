# lite_clk root delay
# The register file's tree is small, so lite_clk reaches its registers about 150 ps (SS) before core_clk
# reaches the core's, and every path from a setting to the core needs that much hold delay. A delay cell
# between the pin and the tree's root takes part of the difference back. The setting paths to the phase
# table limit it, since they lose the same time in setup.
set lite_clock_delay_cell HB2xp67_ASAP7_75t_L
set block [ord::get_db_block]
set port_net [[$block findBTerm lite_clk] getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {![[[$iterm getInst] getMaster] isSequential]} {
    lappend roots $iterm
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 839 "lite_clk drives [llength $roots] cells, not one tree root."
}
set root_input [lindex $roots 0]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster $lite_clock_delay_cell] lite_clock_delay]
set delayed [odb::dbNet_create $block lite_clock_delayed]
$delayed setSigType CLOCK
$root_input disconnect
[$delay findITerm A] connect $port_net
[$delay findITerm Y] connect $delayed
$root_input connect $delayed
lassign [[$root_input getInst] getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
utl::info FLW 842 "lite_clk root [[$root_input getInst] getName] delayed by $lite_clock_delay_cell."
