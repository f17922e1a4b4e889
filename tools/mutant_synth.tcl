# ====================================================================
# mutant_synth.tcl  Synthesis of one mutated unit for its proof
# ====================================================================

set_thread_count $::env(MUTANT_THREADS)

foreach lib $::env(MUTANT_LIBS) {
  read_liberty $lib
}

# Registers stay as written, so that the proof compares like with like
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(MUTANT_TOP) {*}$::env(MUTANT_FILES)

synthesize

write_netlist $::env(MUTANT_OUT)
