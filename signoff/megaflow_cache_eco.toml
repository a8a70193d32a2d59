# ----------------------------------------------------------------------------
# megaflow_cache_eco.toml : sign-off of the top with the hash seed
# ----------------------------------------------------------------------------

include = "signoff/megaflow_cache.limits.toml"
design  = "designs/megaflow_cache_eco.json"

# Views of the hardened partition, from its own build (-D partition=FOLDER for others)
[vars]
partition = "build/tuple_engine_eco"

[files]
synth = "build/megaflow_cache_eco/synth/megaflow_cache.v"
def   = "build/megaflow_cache_eco/final.def"
gds   = "build/megaflow_cache_eco/final.gds"

# ============================================================================
# Change against the signed-off top
# ============================================================================

# The partition keeps its outline and pins, so the top's own cells, wires and
# tree stay as they were. The new top cells are a buffer beside a register
# whose net reads over the slew limit on the new views, and hold buffers ahead
# of the top cells that drive ring inputs of u_tuple0 whose top part of hold
# reads under its margin (flow/megaflow_cache/eco.tcl); the cells whose input
# net changes are listed by name.
[frozen]
start  = "build/megaflow_cache/final.def"
keep   = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco_slew_buffer*", "hold13180", "_14063_", "_16424_",
          "eco_budget_hold*", "_12650_", "_12653_", "hold22777", "hold22778", "hold22781", "hold22782",
          "hold22785"]
reason = "the late change is inside the partition, which keeps its abstract's pins and outline; the assembly adds a buffer beside a destination table register whose net into a hold cell of the fix stage reads over the slew limit with the new views, and that net's three loads take the buffer's output; and it adds hold buffers ahead of the seven top cells that drive ring inputs of u_tuple0 whose top part of hold reads under 5 ps on the new views, which then take the buffers' outputs"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "tuple_engine"
lef  = "$partition/views/tuple_engine.lef"
gds  = "$partition/final.gds"
lib  = { slow = "$partition/views/tuple_engine_ss.lib", typical = "$partition/views/tuple_engine_tt.lib", fast = "$partition/views/tuple_engine_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/megaflow_cache.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/megaflow_cache.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's two chains are stitched after the first global placement, and the partitions' chain ends are wired to the scan ports"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_tuple*.rst_n", "u_tuple*.ring_rst_n"]
reason = "raw resets into the partitions, which synchronize them inside and are checked at their own level"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "raw asynchronous resets into the top's own synchronizers"

[[crossing]]
scheme   = "synchroniser"
from     = ["*request_toggle", "*acknowledge_toggle"]
gated_by = ["*crossing_clk_reset_n", "*crossing_ring_reset_n"]
reason   = "top ring node request and acknowledge toggles, each through a sync_cell cleared by its crossing reset"

[[crossing]]
scheme = "qualified"
from   = ["*holding_write", "*holding_register", "*holding_data"]
reason = "top ring node holding register, stable from the request toggle to the acknowledge, and the clk side loads it behind a clock gate enabled by the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["*read_value"]
reason = "top ring node read value, loaded with the acknowledge toggle and stable until the next request, and the ring side loads it behind a clock gate enabled by the synchronized acknowledge"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Functional interfaces keep their budgets in shift mode
[[timing.port]]
name      = ["key_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["result_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["cmd_*", "status_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Scan chain ends keep their shift budget in func mode, where they are released
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Clocks and raw resets
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_L"

# ============================================================================
# Power
# ============================================================================

# Activity of the sustained workload, over its measured window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
