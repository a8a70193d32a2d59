# ----------------------------------------------------------------------------
# megaflow_cache.func.sdc : top-level constraints in functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 941  [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

# Shift is off, which holds every scan mux and the test pin of every clock gate
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Ports on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Key interface, beside the parser
set key_inputs [get_ports {key_valid key_data* key_tag*}]
set_input_delay  {*}$clk_outside -max 375 $key_inputs
set_input_delay  {*}$clk_outside -min 0   $key_inputs
set_output_delay {*}$clk_outside -max 375 [get_ports key_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports key_ready]

# Result interface, toward the queue manager
set result_outputs [get_ports {result_valid result_tag* result_hit result_action* result_dest*}]
set_input_delay  {*}$clk_outside -max 425 [get_ports result_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports result_ready]
set_output_delay {*}$clk_outside -max 425 $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs

# Command and status interfaces, from the slow-path engine across the die
set command_inputs [get_ports {cmd_valid cmd_op* cmd_key* cmd_tuple* cmd_priority* cmd_action* status_ready}]
set command_outputs [get_ports {cmd_ready status_valid status_code*}]
set_input_delay  {*}$clk_outside -max 515 $command_inputs
set_input_delay  {*}$clk_outside -min 0   $command_inputs
set_output_delay {*}$clk_outside -max 515 $command_outputs
set_output_delay {*}$clk_outside -min 0   $command_outputs

# ============================================================================
# Ports on ring_clk
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]

# Ring
set_input_delay  {*}$ring_outside -max 1800 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 1800 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# ============================================================================
# Scan chain ends
# ============================================================================

# Even chains run on clk, odd chains on ring_clk
set clk_scan_in   [get_ports {scan_in[0]  scan_in[2]  scan_in[4]  scan_in[6]  scan_in[8]  scan_in[10]  scan_in[12]  scan_in[14]  scan_in[16]}]
set ring_scan_in  [get_ports {scan_in[1]  scan_in[3]  scan_in[5]  scan_in[7]  scan_in[9]  scan_in[11]  scan_in[13]  scan_in[15]  scan_in[17]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12] scan_out[14] scan_out[16]}]
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11] scan_out[13] scan_out[15] scan_out[17]}]

set_input_delay  {*}$clk_outside  -max 2500 $clk_scan_in
set_input_delay  {*}$clk_outside  -min 0    $clk_scan_in
set_input_delay  {*}$ring_outside -max 2500 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0    $ring_scan_in
set_output_delay {*}$clk_outside  -max 2500 $clk_scan_out
set_output_delay {*}$clk_outside  -min 0    $clk_scan_out
set_output_delay {*}$ring_outside -max 2500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0    $ring_scan_out

# The chain ends cross the die with no register on the way, and their data counts only with scan_en
# at 1, where both clocks run at 10 ns. Every load of a scan_in port is the SI pin of a scan flop, which
# takes SI only with SE high. Every SE pin is on scan_en through buffers and inverter pairs, and this
# mode holds scan_en at 0, so no functional edge samples a path from scan_in. Every scan_out port is
# the output of a scan flop and carries data only in shift mode. The check-scan-exceptions target
# proves these on the routed netlists of both levels. The paths are bounded here by the shift period,
# so that no endpoint is left open: eleven clk cycles (10.35 ns) or three ring_clk cycles (12 ns),
# with hold on the launch edge.
set_multicycle_path -setup 11 -from $clk_scan_in
set_multicycle_path -hold  10 -from $clk_scan_in
set_multicycle_path -setup 3  -from $ring_scan_in
set_multicycle_path -hold  2  -from $ring_scan_in
set_multicycle_path -setup 11 -to   $clk_scan_out
set_multicycle_path -hold  10 -to   $clk_scan_out
set_multicycle_path -setup 3  -to   $ring_scan_out
set_multicycle_path -hold  2  -to   $ring_scan_out

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous and are synchronized in the top and in every partition. They cross the die
# to the far column, so the bound allows 1.5 ns. The clear walk starts seven cycles after the top's own
# release, which covers that skew and a cycle of synchronizer resolution. A hold check has no meaning here.
set_max_delay 1500 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk and ring_clk are asynchronous. Every crossing is a toggle into a two-stage synchronizer, or a register
# held stable until that toggle is seen, so one clk period bounds the skew between them. Hold does not apply.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
