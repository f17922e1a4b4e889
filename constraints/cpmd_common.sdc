# ====================================================================
# cpmd_common.sdc  Clocks, ports and exceptions of both modes
# ====================================================================

# Times in ps and loads in fF, as the ASAP7 libraries give them.
# The mode file sets mode, core_period and test_level.

set apb_period 10000

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are one typical table used at every corner, so the
# macros take 10% each way in place of the 5% of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Test pins are static in each mode: both low in func, both high in
# shift, where the scan muxes and the reset bypass are selected.
if {![info exists test_free] || !$test_free} {
  set_case_analysis $test_level [get_ports test_mode]
  set_case_analysis $test_level [get_ports scan_en]
}

# --------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------

set smp_inputs  [get_ports {smp_valid smp_data[*] smp_first smp_chan[*] smp_desc[*]}]
set smp_outputs [get_ports smp_ready]

set dec_inputs  [get_ports {dec_peer_up dec_tx_credit dec_rx_valid dec_rx_data[*] dec_rx_slot
                            dec_stop_valid dec_stop_slot}]
set dec_outputs [get_ports {dec_link_up dec_tx_valid dec_tx_data[*] dec_tx_slot dec_tx_chan[*]
                            dec_tx_frame[*] dec_tx_first dec_tx_last dec_rx_credit}]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set irq_output  [get_ports irq]

set reset_inputs [get_ports {core_rst_n presetn}]
set test_inputs  [get_ports {test_mode scan_en}]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_in   [get_ports {scan_in[15]}]
set apb_scan_out  [get_ports {scan_out[15]}]

# --------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# --------------------------------------------------------------------
# Sample writer, core_clk
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]

set_input_delay  {*}$core_outside -max 296 $smp_inputs
set_input_delay  {*}$core_outside -min 0   $smp_inputs
set_output_delay {*}$core_outside -max 296 $smp_outputs
set_output_delay {*}$core_outside -min 0   $smp_outputs

# --------------------------------------------------------------------
# Decoder links, core_clk
# --------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 482 $dec_inputs
set_input_delay  {*}$core_outside -min 0   $dec_inputs
set_output_delay {*}$core_outside -max 482 $dec_outputs
set_output_delay {*}$core_outside -min 0   $dec_outputs

# --------------------------------------------------------------------
# Control and interrupt, pclk
# --------------------------------------------------------------------

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 [concat $apb_outputs $irq_output]
set_output_delay {*}$apb_outside -min 0    [concat $apb_outputs $irq_output]

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

set core_scan_budget [expr {0.3 * $core_period}]
set apb_scan_budget  [expr {0.3 * $apb_period}]

set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0                 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0                 $core_scan_out
set_input_delay  {*}$apb_outside  -max $apb_scan_budget  $apb_scan_in
set_input_delay  {*}$apb_outside  -min 0                 $apb_scan_in
set_output_delay {*}$apb_outside  -max $apb_scan_budget  $apb_scan_out
set_output_delay {*}$apb_outside  -min 0                 $apb_scan_out

# The flow leaves the test pins free so that shift paths get hold
# repair; they then start on core_clk like the chains they feed.
if {[info exists test_free] && $test_free} {
  set_input_delay -clock core_clk -max $core_scan_budget $test_inputs
  set_input_delay -clock core_clk -min 0                 $test_inputs
}

# --------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------

# Both resets are asynchronous and enter two-stage synchronizers, so
# their paths are bounded to one core period and carry no hold check.
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# --------------------------------------------------------------------
# Clock crossings
# --------------------------------------------------------------------

# core_clk and pclk are asynchronous. The configuration and status
# handshakes cross through synchronizers, with their data held stable
# while the request is up, so each crossing is bounded to one core
# period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
