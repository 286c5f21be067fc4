# ============================================================================
# yangqin_lom_eco1.toml : sign-off configuration of ECO 1
# ============================================================================

include = ["signoff/yangqin_lom.limits.toml", "signoff/yangqin_lom_eco1.except.toml"]
design  = "build/eco1/src/design.json"

# lite_clk is clk divided by two upstream with rising edges aligned.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/eco1/synth/yangqin_lom.v"
def   = "build/flow/results/asap7/yangqin_lom/eco1/6_final.def"
gds   = "build/flow/results/asap7/yangqin_lom/eco1/6_final.gds"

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

# Release 1.1 as the start of the ECO
# The ECO's removed and added cells stand in the included except list. No
# layer is held: the ECO's nets and the neighbours that the router moved
# take wires on every signal layer from M1 (pin access) to M7, and the
# supply grid is not touched.
[frozen]
start  = "build/flow/results/asap7/yangqin_lom/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 replaces the read multiplexer cone and adds the STALL_CYCLES counter, its clock gate, leaf buffer and stall count copy; nothing else of the release may change place or clock"

# Targets of the ECO, from its patch netlist (datasheet, section 14): 1,159
# cells and 2,783 nets. Buffers of isolation and repair may add a fifth to
# the cells, and repair on the extracted layout routes again the nets of up
# to 800 resized cells, four pins each.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "nets_rerouted"
max = 6000
