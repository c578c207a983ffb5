# ============================================================================
# ewc_window.toml: sign-off of the column window ECO
# ============================================================================

include = "signoff/ewc.limits.toml"
design  = "build/window/design.json"

# axi_clk is divided from the source of clk and delivered edge-aligned with it.
related_clocks = [["clk", "axi_clk"]]

# The ECO's folder and release 1.1's, for a run on other builds:
# -D build=FOLDER -D base=FOLDER
[vars]
build = "build/window"
base  = "build/ewc"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------
# The resynthesized RTL of the patched sources, which the layout is proved
# against
[files]
synth = "$build/results/1_2_yosys.v"
odb   = "$build/results/6_final.odb"
gds   = "$build/results/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ewc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ewc_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan added in the layout
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------------------
# Clocks and crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "reset inputs from outside the block, taken on the clock by two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizers so that the tester controls the resets directly"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register holds bits 31:30, and the AXI4-Lite data bus keeps its full 32-bit width"

# ---------------------------------------------------------------------------
# Power goals, on the workload at typical
# ---------------------------------------------------------------------------
[[goal]]
figure = "clock_power_mw"
max    = 20

[[goal]]
figure = "power_mw"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
[frozen]
start  = "$base/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the ECO removes the cells of the old cones that its new cones replace, adds the registers of the column window, and hangs them on new leaves, drivers and clock gates of the tree (flow/eco_window.tcl)"
