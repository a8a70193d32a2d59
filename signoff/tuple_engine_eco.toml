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
# The except list is written by scripts/frozen_except.py from the cells that the
# change's netlist patch removed (build/tuple_engine_eco/reports/eco/cells_removed.txt).
[frozen]
start  = "build/tuple_engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.seed*", "u_registers.u_seed_gate*", "_07297_", "_07306_", "_07313_", "_07314_", "_07321_", "_07352_",
          "_07353_", "_07364_", "_07368_", "_07372_", "_07373_", "_07380_", "_07386_", "_07399_",
          "_07400_", "_07401_", "_07402_", "_07405_", "_07410_", "_07413_", "_07416_", "_07420_",
          "_07421_", "_07428_", "_07435_", "_07438_", "_07439_", "_07440_", "_07454_", "_07455_",
          "_07459_", "_07463_", "_07467_", "_07468_", "_07469_", "_07479_", "_07482_", "_07485_",
          "_07489_", "_07490_", "_07491_", "_07492_", "_07520_", "_07539_", "_07551_", "_07559_",
          "_07565_", "_07566_", "_07567_", "_07569_", "_07570_", "_07577_", "_07578_", "_07579_",
          "_07589_", "_07600_", "_07601_", "_07602_", "_07603_", "_07609_", "_07610_", "_07617_",
          "_07618_", "_07628_", "_07630_", "_07636_", "_07637_", "_07638_", "_07639_", "_07645_",
          "_07646_", "_07660_", "_07668_", "_07669_", "_07670_", "_07671_", "_07679_", "_07687_",
          "_07694_", "_07695_", "_07696_", "_07697_", "_07701_", "_07703_", "_07708_", "_07709_",
          "_07715_", "_07716_", "_07717_", "_07720_", "_07721_", "_07722_", "_07733_", "_07740_",
          "_07741_", "_07747_", "_07748_", "_07751_", "_07756_", "_07757_", "_07758_", "_07759_",
          "_07762_", "_07764_", "_07765_", "_07769_", "_07770_", "_07771_", "_07775_", "_07780_",
          "_07781_", "_07784_", "_07785_", "_07786_", "_07790_", "_07791_", "_07796_", "_07797_",
          "_07801_", "_07804_", "_07805_", "_07806_", "_07807_", "_07811_", "_07812_", "_07813_",
          "_07814_", "_07815_", "_07816_", "_07817_", "_07822_", "_07823_", "_07824_", "_07825_",
          "_07826_", "_07827_", "_07830_", "_07831_", "_07832_", "_07833_", "_07834_", "_07835_",
          "_07836_", "_07838_", "_07839_", "_07840_", "_07841_", "_07844_", "_07845_", "_07846_",
          "_07847_", "_07848_", "_07849_", "_07851_", "_07852_", "_07853_", "_07854_", "_07855_",
          "_07856_", "_07857_", "_08132_", "load_slew2296", "rebuffer1106", "rebuffer1107", "rebuffer1169", "rebuffer1204",
          "rebuffer1243", "rebuffer1244", "rebuffer1246", "rebuffer475", "rebuffer476", "remap1306", "remap1316"]
reason = "the late change adds the seed register, its clock gate and leaf buffers, and its netlist patch removes 173 gates and repeaters of the old hash cones"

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
