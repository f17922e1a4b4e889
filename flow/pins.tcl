# ====================================================================
# pins.tcl  Block pins by edge, from the floorplan plan
# ====================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan  [plan_layout]
set spans [dict get $plan spans]

proc span_region {edge spans} {
  lassign [dict get $spans $edge] low high
  return [format "%s:%.3f-%.3f" [dict get {west left east right south bottom} $edge] $low $high]
}

# --------------------------------------------------------------------
# Edges
# --------------------------------------------------------------------

set west_pins  {smp_*}
set east_pins  {dec_*}
set south_pins {apb_* irq core_clk pclk core_rst_n presetn test_mode scan_en scan_in* scan_out*}

set_io_pin_constraint -region [span_region west $spans]  -pin_names [get_ports $west_pins]
set_io_pin_constraint -region [span_region east $spans]  -pin_names [get_ports $east_pins]
set_io_pin_constraint -region [span_region south $spans] -pin_names [get_ports $south_pins]

# South pins go on M3, which carries no supply straps near the edge.
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 5
