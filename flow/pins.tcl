# pin edges by interface
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# the read port sits above the template and tile buffer columns, the display ports on the south band
set north_x0 $die_width
set band_top [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[regexp -nocase {^u_search_store.*(templ|tpl)|^u_warp} [$inst getName]]} {
    set north_x0 [expr {min($north_x0, [$box xMin] / double($dbu))}]
  }
  if {[regexp {^u_warp} [$inst getName]]} {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
}

# the core clock root is the middle of the south edge
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [get_ports {s_pix_* s_axil_* pix_clk pix_rst_n lite_clk lite_rst_n}]
set_io_pin_constraint -region top:[format %.3f $north_x0]-[format %.3f $die_width] -pin_names [get_ports {m_axi_*}]
set_io_pin_constraint -region right:0-[format %.3f $band_top] -pin_names [get_ports {m_ovl_* s_req_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {core_rst_n scan_*}]
