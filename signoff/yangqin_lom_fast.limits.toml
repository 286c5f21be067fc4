# Yangqin-LOM fast grade: the specification's limits with the core clock at 1.2 GHz.
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M7"            # M8 and M9 carry the SoC grid

[power]
macro_mw.fakeram_256x64 = 4.267    # per map bank, 4 mW scaled by 1.2/1.125
macro_mw.fakeram_256x128 = 6.4     # per feature store macro, 6 mW scaled by 1.2/1.125

# Clocks: the core clock and the AXI4-Lite clock in functional mode, both at 100 MHz in scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833333               # 1.2 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.666666               # 600 MHz, core clock divided by two upstream
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets in functional mode, by interface.
[[timing.port]]
name = ["s_pt_*"]                  # point stream, west edge
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["s_map_*"]                 # map fill, north edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_feat_*"]                # feature stream, north edge
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_axil_*"]                # AXI4-Lite, south edge, against lite_clk
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = ["*"]                       # resets, interrupt and scan ports in functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                       # every port in scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_feature"   # FIGURE cycles_per_feature of the sustained workload
max = 11.0

[[goal]]
figure = "die_area_um2"               # frozen outline at RTL freeze: 244.296 x 189.000 um
max = 46172.0
