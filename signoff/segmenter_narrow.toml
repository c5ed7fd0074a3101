# Segmenter sign-off configuration: narrowed revision
#
# The strip along the east edge goes to the neighbouring defect detector. The
# netlist is the base's, frozen: the layout starts again from the base's
# synthesized netlist in a core 72.00 um narrower, with the scan chains in the
# base's order (doc/plan.rst, Narrowed revision). Release 1.3 lays out every
# layer again from the RTL (doc/plan.rst, Power recovery, release 1.3).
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

# Workload power at the 160 MHz grade: no more energy per cycle than release
# 1.3's, whose 58.56 mW at 7.30 ns (runs/release_1_3.rst) is 68.39 mW at
# 6.25 ns (58.56 x 7.30 / 6.25). A goal of release 1.4, not a limit of the
# specification.
[[goal]]
figure = "power_mw"
max = 68.39

# Outline of the narrowed revision: die 1,668.96 x 1,663.20 um
[[goal]]
figure = "die_area_um2"
max = 2775815
