# =============================================================================
# shift.sdc
# Top level constraints, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk    -period 10000 [get_ports clk]
create_clock -name rr_clk -period 10000 [get_ports rr_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk rr_clk}]
set_clock_uncertainty -hold 8   [get_clocks {clk rr_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is on
set_case_analysis 1 [get_ports scan_en]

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
# Core ports (clk)
# -----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_inputs [get_ports {scan_en req_valid[*] req_data[*] rsp_ready[*] disp_valid disp_wave_id[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_part_in[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_data[*] disp_ready
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_part_out[*]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

# rst_n is asserted asynchronously into the two-flop synchronizer, as in the
# functional mode, and is bounded as there. Timed as an input, it missed
# removal at the synchronizer's first stage by up to 52 ps, a miss that the
# synchronizer exists to absorb.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Register ring ports (rr_clk)
# -----------------------------------------------------------------------------

set ring [at_mean_arrival rr_clk]

set ring_inputs [get_ports {rr_rst_n rr_in_valid rr_in_data[*] scan_in[7]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs

set ring_outputs [get_ports {rr_out_valid rr_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# -----------------------------------------------------------------------------
# Crossing between clk and rr_clk
# -----------------------------------------------------------------------------

# The ring node crosses by a request/acknowledge handshake with synchronizers.
# The clocks stay unrelated in shift, so each crossing path keeps a bound of one
# shift cycle, and hold has no meaning between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
