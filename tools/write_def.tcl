# laypnr -exit tools/write_def.tcl with MCR_ODB and MCR_DEF set
read_db $::env(MCR_ODB)
write_def $::env(MCR_DEF)
