# ==============================================================================
# ope_tile_flow.sdc : tile constraints for placement and repair
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM has a typical view only, so its delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------
set_load 4 [all_outputs]
# Timing views are written without the driver, because write_timing_model
# would add its delay to every arc.
if {![info exists ::tile_views_no_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Outer feedthrough, toward the cluster edge
set_input_delay  {*}$outside -max 550 [get_ports {outer_in_valid outer_in_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {outer_in_valid outer_in_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports {outer_out_valid outer_out_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {outer_out_valid outer_out_data[*]}]

# Inner feedthrough, toward the spine link registers
set_input_delay  {*}$outside -max 400 [get_ports {inner_in_valid inner_in_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {inner_in_valid inner_in_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {inner_out_valid inner_out_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {inner_out_valid inner_out_data[*]}]

# Command, load and result streams
set_input_delay  {*}$outside -max 400 [get_ports {cmd_valid cmd_data[*] load_valid load_data[*] result_ready}]
set_input_delay  {*}$outside -min 0   [get_ports {cmd_valid cmd_data[*] load_valid load_data[*] result_ready}]
set_output_delay {*}$outside -max 400 [get_ports {cmd_ready load_ready result_valid result_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cmd_ready load_ready result_valid result_data[*]}]

# Error events and injection control
set_input_delay  {*}$outside -max 400 [get_ports cfg_*]
set_input_delay  {*}$outside -min 0   [get_ports cfg_*]
set_output_delay {*}$outside -max 400 [get_ports stat_*]
set_output_delay {*}$outside -min 0   [get_ports stat_*]

# Reset
set_input_delay  {*}$outside -max 400 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains. scan_en is left free at the functional period, so the repair
# steps see both the capture paths and the short shift paths for hold.
set_input_delay  {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
