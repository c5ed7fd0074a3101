# Segmenter sign-off configuration: column revision with CR2 (tile window)
#
# CR2 is made as a functional ECO of release 1.5's routed column revision: the
# changed copy of the RTL (eco/cr2.patch, applied in build/cr2/src) is
# synthesized, and its changed cones are placed and routed in the routed
# database with every other cell held (doc/plan.rst, Change requests, CR2).
include = ["signoff/segmenter.limits.toml", "signoff/segmenter.common.toml", "signoff/segmenter_column.power.toml",
  "signoff/segmenter_column_cr2.frozen.toml"]
design = "build/cr2/design.json"

[files]
synth = "build/cr2/synth/segmenter.v"
def = "build/segmenter_column_cr2/final.def"
gds = "build/segmenter_column_cr2/final.gds"

# Release 1.5's routed column revision, held: signoff/segmenter_column_cr2.frozen.toml,
# generated from the cells that the ECO removed

# Workload power: release 1.5's goal for the column revision
[[goal]]
figure = "power_mw"
max = 68.39
