# ----------------------------------------------------------------------------
# tuple_engine_eco.toml : sign-off of the partition with the hash seed
# ----------------------------------------------------------------------------

include = "signoff/tuple_engine.limits.toml"
design  = "designs/tuple_engine_eco.json"

[files]
synth = "build/tuple_engine_eco/synth/tuple_engine.v"
def   = "build/tuple_engine_eco/final.def"
gds   = "build/tuple_engine_eco/final.gds"

# ============================================================================
# Change against the signed-off partition
# ============================================================================

# The seed register and its clock gate are the only added sequential cells
[frozen]
start  = "build/tuple_engine/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.seed*", "u_registers.u_seed_gate*"]
reason = "the late change adds the seed register and its clock gate"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tuple_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tuple_engine.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ============================================================================
# Clock domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "raw asynchronous resets, each synchronized into the domains it clears and ANDed for the crossing resets"

[[crossing]]
scheme = "static"
from   = ["tuple_id"]
reason = "tied at the top to the instance index, so it never changes after power-up"

[[crossing]]
scheme   = "synchroniser"
from     = ["*request_toggle", "*acknowledge_toggle"]
gated_by = ["*crossing_clk_reset_n", "*crossing_ring_reset_n"]
reason   = "ring node request and acknowledge toggles, each through a sync_cell cleared by its crossing reset"

[[crossing]]
scheme = "qualified"
from   = ["*holding_write", "*holding_register", "*holding_data"]
reason = "ring node holding register, stable from the request toggle to the acknowledge, and the clk side loads it behind a clock gate enabled by the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["*read_value"]
reason = "ring node read value, loaded with the acknowledge toggle and stable until the next request, and the ring side loads it behind a clock gate enabled by the synchronized acknowledge"

# ============================================================================
# Port budgets
# ============================================================================

# The top takes 700 ps of every clk crossing between its registers and the partition's, in either
# direction, and the partition the rest, 241 ps. The first split gave the top 550 ps; the routed top's
# flat timing moved it, since the partition spent at most 152 ps of its share. The ring leaves 1 ns inside the partition on each side of a
# 4 ns hop, and 2 ns for the top's wires between nodes.

[[timing.port]]
name     = ["slot_*"]
input_ns = [0.0, 0.70]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name      = ["lookup_*", "check_status"]
output_ns = [0.0, 0.70]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name     = ["ring_in_*"]
input_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name      = ["ring_out_*"]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Scan chain ends keep functional budgets in func mode, so that the timing views carry their arcs
[[timing.port]]
name      = ["scan_in[0]", "scan_out[0]"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in[1]", "scan_out[1]"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Clocks, raw resets and the tied tuple index
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n", "tuple_id"]
driver = "BUFx4_ASAP7_75t_L"

# ============================================================================
# Power
# ============================================================================

# Activity of the sustained workload, over its measured window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
