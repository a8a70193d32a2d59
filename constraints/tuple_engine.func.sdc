# ----------------------------------------------------------------------------
# tuple_engine.func.sdc : partition constraints in functional mode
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

# The macros have a typical view only, so they take twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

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

# Slot bus from the top's launch register; the top takes 700 ps of the crossing and the partition the rest
set slot_inputs [get_ports slot_*]
set_input_delay {*}$clk_outside -max 700 $slot_inputs
set_input_delay {*}$clk_outside -min 0   $slot_inputs

# Results to the top's merge register
set result_outputs [get_ports {lookup_* check_status*}]
set_output_delay {*}$clk_outside -max 700 $result_outputs
set_output_delay {*}$clk_outside -min 0   $result_outputs

# Scan chain 0
# The chain ends keep a functional budget so that the partition's timing views carry their arcs
set_input_delay  {*}$clk_outside -max 550 [get_ports {scan_in[0]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$clk_outside -max 550 [get_ports {scan_out[0]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {scan_out[0]}]

# ============================================================================
# Ports on ring_clk
# ============================================================================

set ring_outside [at_mean_arrival ring_clk]

# Ring from the previous node and to the next
set_input_delay  {*}$ring_outside -max 3000 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 3000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# Scan chain 1
set_input_delay  {*}$ring_outside -max 3000 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[1]}]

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

# clk and ring_clk are asynchronous. Every crossing is a toggle into a two-stage synchronizer, or a register
# held stable until that toggle is seen, so one clk period bounds the skew between them. Hold does not apply.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
