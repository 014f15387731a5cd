# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# The M7 straps are the block's supply pins at a 17.28 um pitch. M6 at 8.64 um and M5 at 4.32 um carry the
# current out to the M1 and M2 rails.
define_pdn_grid -name core -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 17.28 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart where the deck wants 45, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid
# M5 straps cross each SRAM and drop onto its M4 supply pins.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The core grid already joins M6 to M7 over the macros. A second connection from this grid put narrow
# V6 arrays at the strap edges, 8 nm from the core grid's cuts.
