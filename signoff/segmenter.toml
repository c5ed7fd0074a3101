# Segmenter sign-off configuration: base revision
include = ["signoff/segmenter.limits.toml", "signoff/segmenter.common.toml", "signoff/segmenter.power.toml"]
design = "design.json"

# Release 2.0 lays out every layer again from the RTL with CR2 in it
# (doc/plan.rst, Second spin).
[files]
synth = "build/segmenter/synth/segmenter.v"
def = "build/segmenter/final.def"
gds = "build/segmenter/final.gds"

# Workload power: no more than release 1.6's sign-off figure of this
# revision, 66.0308 mW, taken to three decimals upward (doc/plan.rst, Second
# spin). A goal, not a limit of the specification.
[[goal]]
figure = "power_mw"
max = 66.031

# Outline of the second spin: die 1,678.08 x 1,663.20 um, set from the
# routed cell area at 52% (doc/plan.rst, Second spin)
[[goal]]
figure = "die_area_um2"
max = 2790983
