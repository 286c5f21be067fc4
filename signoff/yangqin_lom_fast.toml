# ============================================================================
# yangqin_lom_fast.toml : sign-off configuration of the 1.2 GHz grade
# ============================================================================

# Release 1.6's function (the release sources with the patches of ECO 1,
# ECO 2 and ECO 3 and the grade's own) at clk 833.333 ps, laid out anew in
# the release's outline with spare cells. The included limits are the release's with the
# grade's periods and SRAM power.
include = ["signoff/yangqin_lom_fast.limits.toml"]
design  = "build/fast/src/design.json"

# lite_clk is clk divided by two upstream with rising edges aligned.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/fast/synth/yangqin_lom.v"
def   = "build/fast/flow/results/asap7/yangqin_lom/eco/6_final.def"
gds   = "build/fast/flow/results/asap7/yangqin_lom/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func_fast.sdc"]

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
