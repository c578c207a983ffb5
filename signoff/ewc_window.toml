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
except = [
  "_75183_",
  "_75184_",
  "_75185_",
  "_75186_",
  "_75187_",
  "_75188_",
  "_75189_",
  "_75190_",
  "_75194_",
  "_75195_",
  "_75196_",
  "_75197_",
  "_75198_",
  "_75199_",
  "_75201_",
  "_75202_",
  "_75203_",
  "_75205_",
  "_75206_",
  "_75207_",
  "_75208_",
  "_75213_",
  "_75214_",
  "_75216_",
  "_75217_",
  "_75218_",
  "_75219_",
  "_75222_",
  "_75223_",
  "_75224_",
  "_75225_",
  "_75226_",
  "_75227_",
  "_75228_",
  "_75229_",
  "_75233_",
  "_75234_",
  "_75235_",
  "_75236_",
  "_75237_",
  "_75238_",
  "_75240_",
  "_75241_",
  "_75242_",
  "_75244_",
  "_75245_",
  "_75246_",
  "_75247_",
  "_75248_",
  "_75252_",
  "_75253_",
  "_75254_",
  "_75255_",
  "_75256_",
  "_75257_",
  "_75258_",
  "_75262_",
  "_75263_",
  "_75264_",
  "_75265_",
  "_75266_",
  "_75267_",
  "_75268_",
  "_75272_",
  "_75273_",
  "_75274_",
  "_75275_",
  "_75276_",
  "_75277_",
  "_75344_",
  "_75346_",
  "_75348_",
  "_75349_",
  "_75351_",
  "_75352_",
  "_75353_",
  "_75354_",
  "_75356_",
  "_75358_",
  "_75360_",
  "_75361_",
  "_75362_",
  "_75363_",
  "_75365_",
  "_75367_",
  "_75368_",
  "_75370_",
  "_75371_",
  "_75372_",
  "_75373_",
  "_75375_",
  "_75379_",
  "_75380_",
  "_75381_",
  "_75382_",
  "_75383_",
  "_75385_",
  "_75387_",
  "_75389_",
  "_75390_",
  "_75391_",
  "_75392_",
  "_75393_",
  "_75394_",
  "_75398_",
  "_75400_",
  "_75401_",
  "_75402_",
  "_75403_",
  "_75404_",
  "_75406_",
  "_75408_",
  "_75410_",
  "_75411_",
  "_75412_",
  "_75413_",
  "_75415_",
  "_75416_",
  "_75417_",
  "_75418_",
  "_75420_",
  "_75422_",
  "_75424_",
  "_75425_",
  "_75426_",
  "_75427_",
  "_75428_",
  "_75429_",
  "_75430_",
  "_75431_",
  "_75432_",
  "_75433_",
  "_75434_",
  "_75435_",
  "_75438_",
  "_75440_",
  "_75441_",
  "_75442_",
  "_75443_",
  "_75444_",
  "_75447_",
  "_75448_",
  "_75449_",
  "_75451_",
  "_75453_",
  "_75454_",
  "_75455_",
  "_75456_",
  "_75457_",
  "_75458_",
  "_75459_",
  "_75460_",
  "_75461_",
  "_75462_",
  "_76411_",
  "place14726",
  "place16945",
  "place16947",
  "wire18954",
  "u_control.pending_window[*",
  "u_control.snapshot_window[*",
  "u_control.u_registers.g_setting[3].*",
  "u_pairing.column_first[*",
  "u_pairing.column_last[*",
  "u_pairing.window_group[*",
  "clkleaf_eco_*",
  "u_control_u_registers_g_setting_3__*",
  "u_control_u_pending_gate_u_cell_part4*",
  "u_control_u_pending_gate_u_cell_part5*",
  "u_control_u_pending_gate_u_cell_part6*",
  "u_control_u_registers_g_setting_3__g_lane_0__g_used_u_gate_u_cell_part1*",
  "u_pairing_u_gate_limits_u_cell_part1*",
  "u_pairing_u_gate_limits_u_cell_part2*",
  "u_pairing_u_gate_limits_u_cell_part3*",
]
reason = "the ECO removes the cells of the old cones that its new cones replace, adds the registers of the column window, and hangs them on new leaves, drivers and clock gates of the tree (flow/eco_window.tcl)"
