# -----------------------------------------------------------------------------
# cce_eco.toml  Sign-off configuration of the mirrored stepping
# -----------------------------------------------------------------------------
include = "signoff/cce.limits.toml"
design = "design.json"

# About 100,000 placed cells: each tool gets three times its usual time
patience = 3

# The ECO's build folder and the base layout it starts from. Another layout
# is judged with -D layout=FOLDER.
[vars]
layout = "build/eco"
base   = "build/flow"

# No RTL change, so the base's synthesized netlist stands
[files]
synth = "$base/1_synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func_eco"
sdc  = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Port budgets of func_eco
# =============================================================================
# The locked limits give est_* and ring_* for func_eco and hold their
# catch-all to func, so every other port is listed here. Entries bind in
# order, so the named ones stand before the catch-all.
[[timing.port]]
name      = "sym_*"
modes     = ["func_eco"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "smp_*"
modes     = ["func_eco"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["func_eco"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# =============================================================================
# Frozen
# =============================================================================
# A pin that keeps its shape keeps its edge and order as well
[frozen]
start  = "$base/final.odb"
keep   = ["clock_tree", "logic", "ports", "outline", "pins"]
except = ["sym_*"]
reason = "The symbol bus moves to the east end of the north edge for the mirrored decoder; these are the only pins whose shapes change"

# =============================================================================
# Macros
# =============================================================================
# The LEF copies carry antenna gate areas on every input, which the kit's
# abstracts lack; flow/sram_views.sh makes them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_*/u_macro/addr0*", "u_*/u_macro/wmask0*"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, which no sky130hd cell can drive; these pins are held to the SDC's 1.5 ns design limit, inside the range over which the macro's setup and hold are flat"

# =============================================================================
# Power
# =============================================================================
# The grid is frozen, so the feed points are those of the base configuration,
# made by scripts/power_sources.tcl from the grid stage's database
[power]
mode   = "func_eco"
corner = "ss_100C_1v60"
sources.VPWR = [
    ["met5", 12.04, 1316.48],
    ["met5", 2364.78, 1316.48],
    ["met5", 12.04, 1289.28],
    ["met5", 2364.78, 1289.28],
    ["met5", 12.04, 1262.08],
    ["met5", 2364.78, 1262.08],
    ["met5", 12.04, 1234.88],
    ["met5", 2364.78, 1234.88],
    ["met5", 12.04, 1207.68],
    ["met5", 2364.78, 1207.68],
    ["met5", 12.04, 1180.48],
    ["met5", 2364.78, 1180.48],
    ["met5", 12.04, 1153.28],
    ["met5", 2364.78, 1153.28],
    ["met5", 12.04, 1126.08],
    ["met5", 2364.78, 1126.08],
    ["met5", 12.04, 1098.88],
    ["met5", 2364.78, 1098.88],
    ["met5", 12.04, 1071.68],
    ["met5", 2364.78, 1071.68],
    ["met5", 12.04, 1044.48],
    ["met5", 2364.78, 1044.48],
    ["met5", 12.04, 1017.28],
    ["met5", 2364.78, 1017.28],
    ["met5", 12.04, 990.08],
    ["met5", 2364.78, 990.08],
    ["met5", 12.04, 962.88],
    ["met5", 2364.78, 962.88],
    ["met5", 12.04, 935.68],
    ["met5", 2364.78, 935.68],
    ["met5", 12.04, 908.48],
    ["met5", 2364.78, 908.48],
    ["met5", 12.04, 881.28],
    ["met5", 2364.78, 881.28],
    ["met5", 12.04, 854.08],
    ["met5", 2364.78, 854.08],
    ["met5", 12.04, 826.88],
    ["met5", 2364.78, 826.88],
    ["met5", 12.04, 799.68],
    ["met5", 2364.78, 799.68],
    ["met5", 12.04, 772.48],
    ["met5", 2364.78, 772.48],
    ["met5", 12.04, 745.28],
    ["met5", 2364.78, 745.28],
    ["met5", 12.04, 718.08],
    ["met5", 2364.78, 718.08],
    ["met5", 12.04, 690.88],
    ["met5", 2364.78, 690.88],
    ["met5", 12.04, 663.68],
    ["met5", 2364.78, 663.68],
    ["met5", 12.04, 636.48],
    ["met5", 2364.78, 636.48],
    ["met5", 12.04, 609.28],
    ["met5", 2364.78, 609.28],
    ["met5", 12.04, 582.08],
    ["met5", 2364.78, 582.08],
    ["met5", 12.04, 554.88],
    ["met5", 2364.78, 554.88],
    ["met5", 12.04, 527.68],
    ["met5", 2364.78, 527.68],
    ["met5", 12.04, 500.48],
    ["met5", 2364.78, 500.48],
    ["met5", 12.04, 473.28],
    ["met5", 2364.78, 473.28],
    ["met5", 12.04, 446.08],
    ["met5", 2364.78, 446.08],
    ["met5", 12.04, 418.88],
    ["met5", 2364.78, 418.88],
    ["met5", 12.04, 391.68],
    ["met5", 2364.78, 391.68],
    ["met5", 12.04, 364.48],
    ["met5", 2364.78, 364.48],
    ["met5", 12.04, 337.28],
    ["met5", 2364.78, 337.28],
    ["met5", 12.04, 310.08],
    ["met5", 2364.78, 310.08],
    ["met5", 12.04, 282.88],
    ["met5", 2364.78, 282.88],
    ["met5", 12.04, 255.68],
    ["met5", 2364.78, 255.68],
    ["met5", 12.04, 228.48],
    ["met5", 2364.78, 228.48],
    ["met5", 12.04, 201.28],
    ["met5", 2364.78, 201.28],
    ["met5", 12.04, 174.08],
    ["met5", 2364.78, 174.08],
    ["met5", 12.04, 146.88],
    ["met5", 2364.78, 146.88],
    ["met5", 12.04, 119.68],
    ["met5", 2364.78, 119.68],
    ["met5", 12.04, 92.48],
    ["met5", 2364.78, 92.48],
    ["met5", 12.04, 65.28],
    ["met5", 2364.78, 65.28],
    ["met5", 12.04, 38.08],
    ["met5", 2364.78, 38.08],
]
sources.VGND = [
    ["met5", 12.04, 1302.88],
    ["met5", 2364.78, 1302.88],
    ["met5", 12.04, 1275.68],
    ["met5", 2364.78, 1275.68],
    ["met5", 12.04, 1248.48],
    ["met5", 2364.78, 1248.48],
    ["met5", 12.04, 1221.28],
    ["met5", 2364.78, 1221.28],
    ["met5", 12.04, 1194.08],
    ["met5", 2364.78, 1194.08],
    ["met5", 12.04, 1166.88],
    ["met5", 2364.78, 1166.88],
    ["met5", 12.04, 1139.68],
    ["met5", 2364.78, 1139.68],
    ["met5", 12.04, 1112.48],
    ["met5", 2364.78, 1112.48],
    ["met5", 12.04, 1085.28],
    ["met5", 2364.78, 1085.28],
    ["met5", 12.04, 1058.08],
    ["met5", 2364.78, 1058.08],
    ["met5", 12.04, 1030.88],
    ["met5", 2364.78, 1030.88],
    ["met5", 12.04, 1003.68],
    ["met5", 2364.78, 1003.68],
    ["met5", 12.04, 976.48],
    ["met5", 2364.78, 976.48],
    ["met5", 12.04, 949.28],
    ["met5", 2364.78, 949.28],
    ["met5", 12.04, 922.08],
    ["met5", 2364.78, 922.08],
    ["met5", 12.04, 894.88],
    ["met5", 2364.78, 894.88],
    ["met5", 12.04, 867.68],
    ["met5", 2364.78, 867.68],
    ["met5", 12.04, 840.48],
    ["met5", 2364.78, 840.48],
    ["met5", 12.04, 813.28],
    ["met5", 2364.78, 813.28],
    ["met5", 12.04, 786.08],
    ["met5", 2364.78, 786.08],
    ["met5", 12.04, 758.88],
    ["met5", 2364.78, 758.88],
    ["met5", 12.04, 731.68],
    ["met5", 2364.78, 731.68],
    ["met5", 12.04, 704.48],
    ["met5", 2364.78, 704.48],
    ["met5", 12.04, 677.28],
    ["met5", 2364.78, 677.28],
    ["met5", 12.04, 650.08],
    ["met5", 2364.78, 650.08],
    ["met5", 12.04, 622.88],
    ["met5", 2364.78, 622.88],
    ["met5", 12.04, 595.68],
    ["met5", 2364.78, 595.68],
    ["met5", 12.04, 568.48],
    ["met5", 2364.78, 568.48],
    ["met5", 12.04, 541.28],
    ["met5", 2364.78, 541.28],
    ["met5", 12.04, 514.08],
    ["met5", 2364.78, 514.08],
    ["met5", 12.04, 486.88],
    ["met5", 2364.78, 486.88],
    ["met5", 12.04, 459.68],
    ["met5", 2364.78, 459.68],
    ["met5", 12.04, 432.48],
    ["met5", 2364.78, 432.48],
    ["met5", 12.04, 405.28],
    ["met5", 2364.78, 405.28],
    ["met5", 12.04, 378.08],
    ["met5", 2364.78, 378.08],
    ["met5", 12.04, 350.88],
    ["met5", 2364.78, 350.88],
    ["met5", 12.04, 323.68],
    ["met5", 2364.78, 323.68],
    ["met5", 12.04, 296.48],
    ["met5", 2364.78, 296.48],
    ["met5", 12.04, 269.28],
    ["met5", 2364.78, 269.28],
    ["met5", 12.04, 242.08],
    ["met5", 2364.78, 242.08],
    ["met5", 12.04, 214.88],
    ["met5", 2364.78, 214.88],
    ["met5", 12.04, 187.68],
    ["met5", 2364.78, 187.68],
    ["met5", 12.04, 160.48],
    ["met5", 2364.78, 160.48],
    ["met5", 12.04, 133.28],
    ["met5", 2364.78, 133.28],
    ["met5", 12.04, 106.08],
    ["met5", 2364.78, 106.08],
    ["met5", 12.04, 78.88],
    ["met5", 2364.78, 78.88],
    ["met5", 12.04, 51.68],
    ["met5", 2364.78, 51.68],
    ["met5", 12.04, 24.48],
    ["met5", 2364.78, 24.48],
]

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func_eco"]
reason = "Outside resets, asserted asynchronously and released through cce_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the resets reach the flops directly and are held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.ring_alive_q", "u_ring_cdc.config_request_q", "u_ring_cdc.config_acknowledge_q",
          "u_ring_cdc.pilot_request_q", "u_ring_cdc.pilot_acknowledge_q", "u_ring_cdc.clear_toggle_q",
          "u_ring_cdc.clear_seen_q", "u_ring_cdc.sticky_q", "u_ring_cdc.core_idle_q",
          "u_ring_cdc.event_request_q", "u_ring_cdc.event_acknowledge_q"]
reason = "Request and acknowledge toggles and single status bits between ring_clk and core_clk, each through cce_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_cdc.config_hold_q", "u_ring_cdc.pilot_payload_q"]
reason = "Configuration and pilot words held in the ring domain until acknowledged, captured in the core domain on the synchronized request"

# =============================================================================
# Inserted logic
# =============================================================================
[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the plain ones before placement and the chains are stitched after global placement, so the synthesized netlist has neither"
