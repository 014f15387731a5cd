# laypnr -exit tools/write_abstract.tcl with MCR_ODB and MCR_LEF set
read_db $::env(MCR_ODB)
write_abstract_lef -bloat_occupied_layers $::env(MCR_LEF)
