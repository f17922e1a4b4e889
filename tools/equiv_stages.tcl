# ====================================================================
# equiv_stages.tcl  Flat synthesis again, keeping its inner stages
# ====================================================================

# The stages guide equivalence and leave the netlist as it is, so this
# run must write the flow's netlist byte for byte, which make checks.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(SYNTH_STAGES) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# Hints on the registers behind inferred clock gates, beside the stages
write_hints $::env(SYNTH_STAGES)
