# laypnr -exit tools/write_spef.tcl with MCR_PLATFORM, MCR_ODB and MCR_SPEF set
read_db $::env(MCR_ODB)
extract_parasitics -ext_model_file $::env(MCR_PLATFORM)/rcx_patterns.rules
write_spef $::env(MCR_SPEF)
