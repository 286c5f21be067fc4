# ============================================================================
# yangqin_lom_compact_eco3.toml : sign-off configuration of ECO 3
# ============================================================================

# ECO 3 (start refusal) on ECO 2's layout, metal only: the patched copy of
# ECO 2's sources and its synthesized netlist, and ECO 2's final layout with
# more spare cells rewired. The included limits are the compact derivative's.
include = ["signoff/yangqin_lom_compact.limits.toml"]
design  = "build/eco3/src/design.json"

# lite_clk is clk divided by two upstream with rising edges aligned.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/eco3/synth/yangqin_lom.v"
def   = "build/compact/flow/results/asap7/yangqin_lom/eco3/6_final.def"
gds   = "build/compact/flow/results/asap7/yangqin_lom/eco3/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan, so the RTL has the ports but no chains"

# Structure
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "BRESP and RRESP are always OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset of an address is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no writable register field reaches bit 24, so byte lane 3 of a write is ignored"

# ECO 2's layout as the start of the ECO
# No cell is added, removed, moved or resized: only spare cells change
# their connections. M5 to M7, which carry the grid straps and the clock
# trunk, and the vias above M4 are held; the touched nets are wired on M1
# to M4 in ECO 2's layout and again after the ECO.
[frozen]
start  = "build/compact/flow/results/asap7/yangqin_lom/eco2/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "ECO 3 is a metal-only change on the compact base's spare cells after ECO 2"

[[goal]]
figure = "nets_rerouted"
max = 500
