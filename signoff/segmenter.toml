# Segmenter sign-off configuration: base revision
include = ["signoff/segmenter.limits.toml", "signoff/segmenter.common.toml", "signoff/segmenter.power.toml"]
design = "design.json"

# Release 1.3 lays out every layer again from the RTL (doc/plan.rst, Power
# recovery, release 1.3).
[files]
synth = "build/segmenter/synth/segmenter.v"
def = "build/segmenter/final.def"
gds = "build/segmenter/final.gds"

# Workload power at the 160 MHz grade: no more energy per cycle than release
# 1.3's, whose 57.59 mW at 7.30 ns (runs/release_1_3.rst) is 67.26 mW at
# 6.25 ns (57.59 x 7.30 / 6.25). A goal of release 1.4, not a limit of the
# specification.
[[goal]]
figure = "power_mw"
max = 67.26
