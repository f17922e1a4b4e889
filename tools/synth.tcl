# ====================================================================
# synth.tcl  Flat synthesis of cpmd for the layout flow
# ====================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# The slow standard cells come first, since the first library sets
# the units (ps, fF), and the SRAM views last.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# Registers stay as written, with their own polarity, so that the
# synthesized netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)

# A count by unit keeps the named modules apart; its netlist is for
# the record only, since the layout takes the flat one.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated cells and must stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# --------------------------------------------------------------------
# Register clock gates
# --------------------------------------------------------------------

# Registers at the pins, on the decoder link credits and link state,
# in the synchronizers and at the memory read data stay on the free
# clock, so that their clock arrival stays as the port budgets and
# the synchronizer rules take it.
set free_running {
  u_writer.in_*             u_writer.ready_shown      u_writer.smp_ready
  u_writer.frame_*          u_writer.word_count*      u_writer.claim*
  u_exchange.peer_up        u_exchange.dec_link_up    u_exchange.link_*
  u_exchange.u_tx_link.credit_in    u_exchange.u_tx_link.credits*
  u_exchange.u_tx_link.has_credit   u_exchange.u_tx_link.dec_tx_*
  u_exchange.u_rx_link.port_*       u_exchange.u_rx_link.owed*
  u_exchange.u_rx_link.dec_rx_credit
  u_control.u_apb_regs.apb_*        u_control.u_apb_regs.irq
  u_core_reset              u_control.u_apb_reset
  u_control.u_apb_regs.u_*_sync     u_control.u_core_status.u_*_sync
  *.u_mem.rdata*            *.u_mem.read_taken
  *.u_stack.rdata*          *.u_stack.read_taken
}

# Kept modules join names with a slash, so the count by unit matches
# either separator.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set free_running [string map {. ?} $free_running]
}

# No gate goes behind an instantiated one, so that no clock passes two
# gates in series.
lassign $::env(SYNTH_CLOCK_GATE_BITS) least_bits most_bits
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $least_bits -max_bits $most_bits \
  -not_behind_gates -except $free_running

# --------------------------------------------------------------------
# Build and reports
# --------------------------------------------------------------------

synthesize

report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
report_design_area             > $out_dir/area.rpt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v
