# ============================================================================
# yangqin_lom.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/yangqin_lom.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/lanes8/yangqin_lom.v"
def   = "build/flow/results/asap7/yangqin_lom/base/6_final.def"
gds   = "build/flow/results/asap7/yangqin_lom/base/6_final.gds"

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
