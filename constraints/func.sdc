# ==============================================================================
# func.sdc
# Functional mode constraints of boxelder
# ==============================================================================

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk      -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 80.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode: scan shift and test mode are held off, so the scan muxes
# select functional data and the resets come from their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==============================================================================
# Port drive and load
# ==============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ring_dout* ring_dout_valid}]

# ==============================================================================
# Port budgets, from the mean clock arrival at the registers
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# FFT stream, clk
set fft_inputs [get_ports {fft_valid fft_re[*] fft_im[*] fft_index[*] fft_start}]
set_input_delay  {*}$core_clock -max 5.3 $fft_inputs
set_input_delay  {*}$core_clock -min 0.0 $fft_inputs
set_output_delay {*}$core_clock -max 5.3 [get_ports fft_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports fft_ready]

# Demapper stream, clk
set dm_outputs [get_ports {dm_valid dm_re[*] dm_im[*] dm_csi[*] dm_index[*] dm_start dm_pilot}]
set_input_delay  {*}$core_clock -max 4.7 [get_ports dm_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports dm_ready]
set_output_delay {*}$core_clock -max 4.7 $dm_outputs
set_output_delay {*}$core_clock -min 0.0 $dm_outputs

# Configuration ring, ring_clk
set ring_inputs  [get_ports {ring_din[*] ring_din_valid}]
set ring_outputs [get_ports {ring_dout[*] ring_dout_valid}]
set_input_delay  {*}$ring_clock -max 40.0 $ring_inputs
set_input_delay  {*}$ring_clock -min  0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 40.0 $ring_outputs
set_output_delay {*}$ring_clock -min  0.0 $ring_outputs

# Scan ports, chains 0 to 7 on clk and chain 8 on ring_clk. They carry no
# function in this mode and get 40% of their clock's period each way.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.4 * 13.333}]
set ring_scan_budget [expr {0.4 * 80.0}]
set_input_delay  {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_clock -min 0.0               $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0               $core_scan_out
set_input_delay  {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clock -min 0.0               [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0               [get_ports {scan_out[8]}]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_n and ring_rst_n assert asynchronously and are released through a
# reset synchronizer in their own domain. Each gets its own clock at zero
# delay so that no input is left without one, and the bound below replaces
# that clock's setup check. It keeps each synchronizer next to its pin. The
# delay counts from the ideal edge, because a reference pin would add the
# tree's latency to a bound that ignores it. The hold check would time an
# asynchronous edge, so it is dropped.
set_input_delay -clock clk      0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay 3.3 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# The register access crosses through two-stage synchronizers and held words
# that are stable for at least two destination clocks before they are taken.
# Bound every crossing to one core period, and take no hold check between
# the asynchronous clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays take 10% each way.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell

# ==============================================================================
# Slew
# ==============================================================================

# The SRAM Liberty limits addr and wmask to 0.04 ns, which no standard cell
# meets. SDC sets no limit on a single pin, so every pin, those included, is
# held to 0.75 ns.
set_max_transition 0.75 [current_design]
