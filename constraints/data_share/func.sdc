# =============================================================================
# func.sdc
# Top level constraints, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk    -period 900  [get_ports clk]
create_clock -name rr_clk -period 4000 [get_ports rr_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk rr_clk}]
set_clock_uncertainty -hold 8   [get_clocks {clk rr_clk}]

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

# The register file has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Requester ports (clk)
# -----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set requester_inputs [get_ports {req_valid[*] req_data[*] rsp_ready[*]}]
set_input_delay {*}$core -max 450 $requester_inputs
set_input_delay {*}$core -min 0 $requester_inputs

set requester_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_data[*]}]
set_output_delay {*}$core -max 450 $requester_outputs
set_output_delay {*}$core -min 0 $requester_outputs

# -----------------------------------------------------------------------------
# Dispatcher channel (clk)
# -----------------------------------------------------------------------------

set dispatcher_inputs [get_ports {disp_valid disp_wave_id[*]}]
set_input_delay {*}$core -max 315 $dispatcher_inputs
set_input_delay {*}$core -min 0 $dispatcher_inputs

set_output_delay {*}$core -max 315 [get_ports disp_ready]
set_output_delay {*}$core -min 0 [get_ports disp_ready]

# -----------------------------------------------------------------------------
# Scan ports (clk)
# -----------------------------------------------------------------------------

# Scan ports carry data in shift only, which times them against its own
# budgets. Here the scan pins on the west edge reach the far chains and the
# groups' chain inputs across the die, so the outside takes a token 10 ps.
# Chain 7 is the register ring's and its ports are timed on rr_clk below.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_part_in[*]}]
set_input_delay {*}$core -max 10 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_part_out[*]}]
set_output_delay {*}$core -max 10 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

# rst_n is asserted asynchronously into the two-flop synchronizer. The bound
# keeps its spread within one core cycle, and hold has no meaning for it.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Register ring (rr_clk)
# -----------------------------------------------------------------------------

set ring [at_mean_arrival rr_clk]

# rr_rst_n comes from the ring master's own rr_clk domain and is timed as data
set ring_inputs [get_ports {rr_rst_n rr_in_valid rr_in_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {rr_out_valid rr_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The ring's scan chain, with the token budget of the other scan ports
set_input_delay {*}$ring -max 10 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 10 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Crossing between clk and rr_clk
# -----------------------------------------------------------------------------

# The ring node crosses by a request/acknowledge handshake with synchronizers.
# Each crossing path is bounded to one core cycle so that data is stable before
# the synchronized request is seen, and hold has no meaning between them.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
