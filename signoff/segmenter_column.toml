# Segmenter sign-off configuration: column revision

# The chip stacks the block in a column 1,200.00 um wide between the camera
# interface and the defect detector, so pixels enter at the south edge and
# records leave at the north. The netlist is the base's, frozen: the layout
# starts again from the base's synthesized netlist with the scan chains in the
# base's order (doc/plan.rst, Column revision).
include = ["signoff/segmenter.limits.toml", "signoff/segmenter.common.toml", "signoff/segmenter_column.power.toml"]
design = "design.json"

[files]
synth = "build/segmenter/synth/segmenter.v"
def = "build/segmenter_column/final.def"
gds = "build/segmenter_column/final.gds"

# Frozen netlist
# Only sizes, buffers, the clock tree and hold buffers may differ from the
# routed base. Every edge changes, so the pin order cannot be kept:
# scripts/check_layout.py holds the pins to the column's edge rule and
# scripts/pin_table.py to the column's own pin list (pins/).
[frozen]
# The routed base as DEF: the sign-off tool reads DEF, not the router's database.
start = "build/segmenter/final.def"
keep = ["logic", "ports"]
reason = "the column revision keeps the base's netlist and ports; its pins move to other edges, so their order cannot be the base's"

# Workload power: no more than release 1.6's sign-off figure of this
# revision, 67.3967 mW, taken to three decimals upward (doc/plan.rst, Second
# spin). A goal, not a limit of the specification.
[[goal]]
figure = "power_mw"
max = 67.397

# Outline of the column: 1,200.00 um wide, fixed by the chip
[[goal]]
figure = "die_width_um"
min = 1200.0
max = 1200.0

# Rows of the column: 628, the fewest whose band between the tiers keeps a
# row that joins the east strip's supply; die 1,200.00 x 2,396.52 um
[[goal]]
figure = "die_area_um2"
max = 2875824
