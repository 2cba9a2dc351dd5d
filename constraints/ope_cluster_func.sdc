# ============================================================================
# ope_cluster_func.sdc : cluster top, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# axi_clk is core_clk divided by two outside the block, with rising edges on
# every second core_clk edge. Both start at 0 so the timer relates them.
create_clock -name core_clk -period 1000 -waveform {0  500} [get_ports core_clk]
create_clock -name axi_clk  -period 2000 -waveform {0 1000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Hold scan_en low so that every scan mux and clock gate test enable takes
# its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference  [at_mean_arrival axi_clk]

# west links
set_input_delay  {*}$core_reference -max 500 [get_ports west_in_*]
set_input_delay  {*}$core_reference -min   0 [get_ports west_in_*]
set_output_delay {*}$core_reference -max 500 [get_ports west_out_*]
set_output_delay {*}$core_reference -min   0 [get_ports west_out_*]

# east links
set_input_delay  {*}$core_reference -max 400 [get_ports east_in_*]
set_input_delay  {*}$core_reference -min   0 [get_ports east_in_*]
set_output_delay {*}$core_reference -max 400 [get_ports east_out_*]
set_output_delay {*}$core_reference -min   0 [get_ports east_out_*]

# load stream
set_input_delay  {*}$core_reference -max 450 [get_ports {load_valid load_data[*]}]
set_input_delay  {*}$core_reference -min   0 [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core_reference -max 450 [get_ports load_ready]
set_output_delay {*}$core_reference -min   0 [get_ports load_ready]

# result stream
set_input_delay  {*}$core_reference -max 450 [get_ports result_ready]
set_input_delay  {*}$core_reference -min   0 [get_ports result_ready]
set_output_delay {*}$core_reference -max 450 [get_ports {result_valid result_data[*] result_last}]
set_output_delay {*}$core_reference -min   0 [get_ports {result_valid result_data[*] result_last}]

# AXI4-Lite and interrupt
set_input_delay  {*}$axi_reference  -max 900 [get_ports s_axi_* -filter "direction == input"]
set_input_delay  {*}$axi_reference  -min   0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_reference  -max 900 [get_ports {s_axi_* irq} -filter "direction == output"]
set_output_delay {*}$axi_reference  -min   0 [get_ports {s_axi_* irq} -filter "direction == output"]

# Resets enter one register each on their own clock. The 400 ps budget leaves
# the rest of the cycle for the wire from the south edge to that register.
set_input_delay  {*}$core_reference -max 400 [get_ports core_rst_n]
set_input_delay  {*}$core_reference -min   0 [get_ports core_rst_n]
set_input_delay  {*}$axi_reference  -max 400 [get_ports axi_rst_n]
set_input_delay  {*}$axi_reference  -min   0 [get_ports axi_rst_n]

# Scan chains 0 to 18 are on core_clk and chain 19 on axi_clk. scan_out is
# driven by a working register in this mode, so the scan ports keep a budget.
# It is 100 ps because chains 0 to 15 run straight into the tiles, whose own
# scan ports already take 400 ps of the cycle.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_reference -max 100 $core_scan_in
set_input_delay  {*}$core_reference -min   0 $core_scan_in
set_output_delay {*}$core_reference -max 100 $core_scan_out
set_output_delay {*}$core_reference -min   0 $core_scan_out
set_input_delay  {*}$axi_reference  -max 100 [get_ports {scan_in[19]}]
set_input_delay  {*}$axi_reference  -min   0 [get_ports {scan_in[19]}]
set_output_delay {*}$axi_reference  -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$axi_reference  -min   0 [get_ports {scan_out[19]}]
