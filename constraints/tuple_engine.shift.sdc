# ----------------------------------------------------------------------------
# tuple_engine.shift.sdc : partition constraints in scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they take twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ============================================================================
# Mode
# ============================================================================

# Shift is on, which selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# Scan chain 0
# Half the shift period is left outside, for the top's scan port budget and its wires
set_input_delay  {*}$clk_outside -max 5000 [get_ports {scan_in[0]}]
set_input_delay  {*}$clk_outside -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$clk_outside -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$clk_outside -min 0    [get_ports {scan_out[0]}]

# Slot bus and results keep their functional budgets
set slot_inputs [get_ports slot_*]
set_input_delay {*}$clk_outside -max 700 $slot_inputs
set_input_delay {*}$clk_outside -min 0   $slot_inputs

set result_outputs [get_ports {lookup_* check_status*}]
set_output_delay {*}$clk_outside -max 700 $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs

# ============================================================================
# Ports on ring_clk
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]

# Scan chain 1
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[1]}]

# Ring ports keep their functional budgets
set_input_delay  {*}$ring_outside -max 3000 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 3000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous and are synchronized inside. The bound keeps every synchronizer within
# 391 ps of the partition pin. The top's share up to the pin, and the spread of the block's synchronizers,
# as flat timing measures them on the routed assembly, are in the integration notes, section 10.4. A hold
# check has no meaning here.
set_max_delay 391 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Tuple index
# ============================================================================

# tuple_id is tied at the top and never changes after power-up, and both clocks read it (ingress and
# ring node). It belongs to neither, so it is bounded like an asynchronous input, with no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports tuple_id*]
set_false_path -hold -from [get_ports tuple_id*]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Each chain stays in its own clock, so the clocks are still taken as asynchronous. The functional
# crossings keep their bound of one clk period, and hold does not apply to them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
