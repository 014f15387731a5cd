# laypnr -exit tools/check_drc.tcl with MCR_ODB and MCR_DRC set: the router's rule check of a whole layout
read_db $::env(MCR_ODB)
drt::check_drc -output_file $::env(MCR_DRC)
