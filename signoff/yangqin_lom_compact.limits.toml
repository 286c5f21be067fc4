# Yangqin-LOM compact derivative: the specification's limits in the smaller SoC slot.
include = "signoff/yangqin_lom.limits.toml"

[[goal]]
figure = "die_area_um2"               # SoC slot of the compact derivative, near 1.3:1
max = 38800.0
