# Segmenter sign-off configuration: narrowed revision

# The strip along the east edge goes to the neighbouring defect detector. The
# netlist is the base's, frozen: the layout starts again from the base's
# synthesized netlist in a core 72.00 um narrower, with the scan chains in the
# base's order (doc/plan.rst, Narrowed revision).
include = ["signoff/segmenter.limits.toml", "signoff/segmenter.common.toml", "signoff/segmenter_narrow.power.toml"]
design = "design.json"

[files]
synth = "build/segmenter/synth/segmenter.v"
def = "build/segmenter_narrow/final.def"
gds = "build/segmenter_narrow/final.gds"

# Frozen netlist
# Only sizes, buffers, the clock tree and hold buffers may differ from the
# routed base. The east pins move with the edge, so pin shapes are not kept
# here: scripts/check_layout.py compares the west and south pins with the
# base's routed DEF exactly, and the east pins' order, heights and layer, and
# scripts/pin_table.py compares every pin with release 1.2's (pins/).
[frozen]
# The routed base as DEF: the sign-off tool reads DEF, not the router's database.
start = "build/segmenter/final.def"
keep = ["logic", "ports", "pin_order"]
reason = "the narrowed revision keeps the base's netlist, ports and pin order; its outline moves the east pins by 72.00 um"

# Workload power: no more than release 1.6's sign-off figure of this
# revision, 67.6919 mW, taken to three decimals upward (doc/plan.rst, Second
# spin). A goal, not a limit of the specification.
[[goal]]
figure = "power_mw"
max = 67.692

# Outline of the narrowed revision: the base less 72.00 um, die 1,606.08 x
# 1,663.20 um
[[goal]]
figure = "die_area_um2"
max = 2671233
