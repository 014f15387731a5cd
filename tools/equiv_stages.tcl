# gatesyn tools/equiv_stages.tcl STAGES_FOLDER PLATFORM_DIR SDC OUT_FOLDER THREADS RTL_FILES..
# The flow's own synthesis script runs unchanged. Only its synthesize call also writes the inner stages,
# which guide the equivalence check and leave the netlist as it was.
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages
}

source [file join [file dirname [info script]] synth.tcl]
