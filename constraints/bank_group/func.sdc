# =============================================================================
# func.sdc
# Bank group constraints, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Requests from the top
# -----------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set request_inputs [get_ports {req_valid[*] req_data[*]}]
set_input_delay {*}$outside -max 550 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# The reset comes from the top's synchronizer, like a request
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Chain inputs are cut by scan_en here and timed in shift
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# -----------------------------------------------------------------------------
# Credits and responses to the top
# -----------------------------------------------------------------------------

# Every output leaves its register within 250 ps
set register_outputs [get_ports {req_credit[*] rsp_valid[*] rsp_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 650 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs
