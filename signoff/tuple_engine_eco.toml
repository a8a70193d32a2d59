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

# The seed register, its clock gate and leaf buffers are the added
# sequential cells. The netlist patch removes gates and repeaters of the old
# hash cones, named here as the patch of the present synthesis leaves them.
# The layout database of the flow is read from its DEF.
[frozen]
start  = "build/tuple_engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.seed*", "u_registers.u_seed_gate*",
          "_07320_", "_07321_", "_07322_", "_07336_", "_07337_", "_07341_", "_07355_", "_07356_",
          "_07365_", "_07366_", "_07379_", "_07384_", "_07385_", "_07392_", "_07393_", "_07401_",
          "_07409_", "_07414_", "_07415_", "_07416_", "_07419_", "_07427_", "_07433_", "_07434_",
          "_07435_", "_07442_", "_07446_", "_07453_", "_07454_", "_07466_", "_07467_", "_07505_",
          "_07508_", "_07509_", "_07521_", "_07533_", "_07534_", "_07538_", "_07539_", "_07554_",
          "_07555_", "_07565_", "_07578_", "_07579_", "_07580_", "_07581_", "_07588_", "_07589_",
          "_07595_", "_07612_", "_07613_", "_07623_", "_07624_", "_07631_", "_07632_", "_07638_",
          "_07645_", "_07654_", "_07655_", "_07656_", "_07657_", "_07658_", "_07659_", "_07665_",
          "_07684_", "_07687_", "_07706_", "_07709_", "_07713_", "_07714_", "_07715_", "_07721_",
          "_07727_", "_07728_", "_07734_", "_07735_", "_07736_", "_07738_", "_07739_", "_07740_",
          "_07747_", "_07751_", "_07752_", "_07754_", "_07764_", "_07765_", "_07766_", "_07769_",
          "_07771_", "_07772_", "_07774_", "_07776_", "_07777_", "_07778_", "_07781_", "_07784_",
          "_07785_", "_07789_", "_07790_", "_07791_", "_07795_", "_07798_", "_07799_", "_07800_",
          "_07801_", "_07804_", "_07805_", "_07806_", "_07809_", "_07810_", "_07811_", "_07815_",
          "_07816_", "_07820_", "_07821_", "_07822_", "_07823_", "_07824_", "_07825_", "_07830_",
          "_07832_", "_07833_", "_07834_", "_07840_", "_07841_", "_07842_", "_07843_", "_07846_",
          "_07847_", "_07848_", "_07849_", "_07850_", "_07851_", "_07852_", "_07853_", "_07854_",
          "_07855_", "_07856_", "_07857_", "_07859_", "_07860_", "_07861_", "_07862_", "_07863_",
          "_07866_", "_07868_", "_07869_", "_07870_", "_07871_", "_07872_", "_07873_", "_07874_",
          "_07875_", "_07876_", "_07877_", "_07878_", "_07879_", "_07880_", "_07881_", "_08180_",
          "_08181_", "_08182_", "_08183_", "rebuffer1165", "rebuffer1171", "rebuffer1172", "rebuffer1173", "rebuffer1181",
          "rebuffer1182", "rebuffer1184", "rebuffer1190", "rebuffer1193", "rebuffer1194", "rebuffer451", "rebuffer555"]
reason = "the late change adds the seed register, its clock gate and leaf buffers, and its netlist patch removes 175 gates and repeaters of the old hash cones"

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
