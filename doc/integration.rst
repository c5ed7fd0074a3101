Segmenter integration guide
===========================

The segmenter is a flat hard block in IHP SG13G2 with 13 SRAM macros, clocked
at 160 MHz (``clk``, 6.25 ns, from release 1.4; 137 MHz up to release 1.3)
and 50 MHz (``pclk``). Three routed revisions are built
from one frozen synthesized netlist (``build/segmenter/synth/segmenter.v``),
so their ports, pin order, logic and scan chains are the same. They differ in
outline, east pin positions, placement, buffering, clock tree and routing.
This guide gives what you need to place, power, clock, constrain and test the
block in the chip. The ports and registers are specified in
``doc/interface.rst``, and the function and floorplan in ``doc/plan.rst``.

Release 1.4 is the 160 MHz speed grade of both revisions, laid out again on
every layer with the function, outline, pins and limits of release 1.3 but
the core clock (below, Release 1.4). Figures name the file that holds them.
Where they come from the layout (supply, clock tree, power, timing) they are
those of release 1.4 at 6.25 ns: each revision's come from its final DEF, its
whole sign-off (``build/signoff/segmenter/report.json`` and
``build/signoff/segmenter_narrow/report.json``, both SIGNOFF PASS), the
project's clock check and the views that ``make views`` writes from them,
and ``runs/release_1_4.rst`` holds them with release 1.3's beside. Where a
section still gives an earlier release's figures, it says so. Release 1.3
(commit ``a56aade``) stays the signed-off 137 MHz release.

Revisions
---------

==========  ==========================  ===================================  ============================
revision    build folder                sign-off configuration               use
==========  ==========================  ===================================  ============================
base        ``build/segmenter``         ``signoff/segmenter.toml``           current top-level trial
narrowed    ``build/segmenter_narrow``  ``signoff/segmenter_narrow.toml``    the chip, beside the defect
                                                                             detector's strip (east)
==========  ==========================  ===================================  ============================

Use the base for the top-level trial only. The chip takes the narrowed
revision, whose east edge stands 72.00 um further west to leave room for the
detector's strip (``doc/plan.rst``, Narrowed revision). Its sign-off holds a
``[frozen]`` table against the base's routed layout that keeps logic, ports
and pin order with no exception, and in release 2.0 a die of 2,671,232 um2
against a goal of at most 2,671,233 um2. Every signal pin of each revision
equals its list in ``pins/`` to the nanometre (the pin check of ``make
signoff``).

Frame queue (release 2.1)
-------------------------

Release 2.1 mends the way the core handles frame starts that wait for their
swaps (``doc/plan.rst``, Shadow swap and parameter records), and every
revision is laid out again on every layer with release 2.0's outlines, pins,
supply feed points and scan ports. ``ID`` still reads ``0x53470200``. What
the chip sees change from release 2.0:

* Every frame gets its swap and its four parameter records, in frame order,
  also when starts come close together and when ``presetn`` holds back the
  core's first copy after ``rst_n``. In release 2.0 a fourth waiting start
  was lost, and frames that ended before that first copy made every later
  frame's records come one frame late until the next ``rst_n``.
* The frame number in the parameter records is the number of frames started
  since ``rst_n`` before that frame, modulo 16.
* Up to five frames wait for their swaps. A frame start that finds five
  waiting passes over the oldest: its four parameter records are counted in
  ``REGION_DROPS`` and its frame number is missing from the stream.

The table below gives release 2.1's utilization and flop count, and the
sign-off figures are in ``runs/release_2_1.rst``.

Second spin (release 2.0)
-------------------------

Release 2.0 is the block for the second mask set. CR2's tile window is in
the RTL (``ID`` reads ``0x53470200``), and all three revisions are laid out
again with smaller outlines (``doc/plan.rst``, Second spin). Take every view
of a revision from its own build folder's ``views/`` (``build/segmenter``,
``build/segmenter_narrow``, ``build/segmenter_column``) and its pins from
``pins/``, which ``make pin-lists`` wrote from release 2.0's routed layouts.
The scan chains keep their eight ports and clocks; their order is new and
is in ``build/segmenter/flow/reports/ihp-sg13g2/segmenter/base/scan_chains.txt``,
which all three revisions share.

=============================  ======================  ======================  ======================
figure                         base                    narrowed                column
=============================  ======================  ======================  ======================
die box (um)                   (0, 0) to (1,678.08,    (0, 0) to (1,606.08,    (0, 0) to (1,200.00,
                               1,663.20)               1,663.20)               2,396.52)
core size (um)                 1,657.92 x 1,640.52     1,585.92 x 1,640.52     1,179.84 x 2,373.84
die area (um2)                 2,790,983               2,671,233               2,875,824
release 1.6 die (um2)          2,895,565               2,775,814               2,893,968
utilization                    51.7%                   56.1%                   49.3%
supply feed points, VDD / VSS  242 / 230               231 / 220               251 / 250
flops                          7,315                   7,315                   7,315
=============================  ======================  ======================  ======================

Against release 1.6 the west pins and the south pins keep their positions.
The east pins keep their order and heights on the moved edge: x 1,677.58 um
in the base and 1,605.58 um in the narrowed revision (``rec_tready`` at y
748.44, ``rec_tdata[63]`` at 912.24). The column's north pins keep their x
(``rec_tready`` at 736.80, ``rec_tdata[63]`` at 861.60) at y 2,396.02 um;
its south and west pins stand where they stood. The supply feed points are
the crossings of the chip's TopMetal2 straps at the base's pitch with the
block's TopMetal1 straps, and they are the IR sources of each revision's
sign-off configuration (``signoff/NAME.power.toml``). The clock, port,
reset and scan tables below give release 1.4's or 1.6's figures where they
say so; release 2.1's sign-off figures are in ``runs/release_2_1.rst``.

Column revision (release 1.5)
-----------------------------

The column revision (``segmenter_column``) is the same netlist in a die of
1,200.00 x 2,411.64 um for a column between the camera interface and the
defect detector. Take its views from ``build/segmenter_column/views`` and its
pins from ``pins/segmenter_column.csv``.

==================  =============================================================
edge                pins, in order
==================  =============================================================
south, Metal2       ``rst_n``, ``clk``, ``pix_tvalid``, ``pix_tuser``,
                    ``pix_tlast``, ``pix_tdata[0]`` to ``[31]``, west to east,
                    centred at x 400.32 um, 1.92 um pitch
north, Metal2       ``rec_tready``, ``rec_tvalid``, ``rec_tdata[0]`` to ``[63]``,
                    west to east, centred at x 800.16 um, 1.92 um pitch
west, Metal3        ``presetn``, ``pclk``, APB and scan in the base's south-edge
                    order, south to north from y 60.06 um, 2.52 um pitch
east                none
==================  =============================================================

Feed the block from the chip's TopMetal2 straps at the base's pitch: the 251
VDD and 250 VSS crossings inside the outline are the IR sources of
``signoff/segmenter_column.toml``, and the static drop is 0.25%. The clock
enters at the south; registers are clocked 2.20 to 2.99 ns after ``clk`` at
the slow corner (mean 2.53 ns), and port delays count from the mean. Port
budgets are those of the base. Workload power is 66.72 mW at the typical
corner. Weaknesses and the trials are in ``runs/release_1_5.rst`` and
``runs/column_trials.rst``.

CR2: tile window (release 1.6)
------------------------------

Release 1.6 adds the tile window of CR2 to all three revisions as an ECO of
release 1.5's routed layouts (``doc/plan.rst``, Change requests, CR2). Every
cell of release 1.5 that CR2 does not change stands where it stood, and the
outline, pins, pin order and supply feed points are release 1.5's. Its
views, built from commit ``6179cb8``, were:

==========  ====================================  ========================================
revision    views                                 sign-off configuration
==========  ====================================  ========================================
base        ``build/segmenter_cr2/views``         ``signoff/segmenter_cr2.toml``
narrowed    ``build/segmenter_narrow_cr2/views``  ``signoff/segmenter_narrow_cr2.toml``
column      ``build/segmenter_column_cr2/views``  ``signoff/segmenter_column_cr2.toml``
==========  ====================================  ========================================

The netlist of each ECO'd layout is its own, so take the netlist, SPEF,
Liberty and LEF from the same folder. ``ID`` reads ``0x53470200``. The scan
chains hold the new registers at the end of chain 0 (``clk``) and chain 7
(``pclk``); their order is in the revision's ``scan_chains.txt``
(``build/NAME_cr2/flow/reports/.../scan_chains.txt``), which your test
program must take instead of release 1.5's.

Setting the window. Choose two points on the rim in the frame's tile
coordinates, (c1, r1) and (c2, r2), with c the tile column (0 to 63) and r
the tile row counted from the frame's start. Then::

    A = r2 - r1
    B = c1 - c2
    D = A*c1 + B*r1

puts both points on the line, and tiles on one side satisfy A*c + B*r >= D.
Take any tile (cw, rw) that you know holds wafer: if A*cw + B*rw < D, use -A,
-B and -D instead. A and B must fit in 8 signed bits, so take the two points
at most 127 rows and 127 columns apart (any two points in one frame are).
Tiles exactly on the line stay inside. To keep a margin of about k tiles on
the bevel's side, raise D by k times the larger of ``|A|`` and ``|B|``.

Example. The rim crosses a frame from tile (20, 0) to tile (50, 100), and the
wafer lies to the east. A = 100, B = -30, D = 100*20 - 30*0 = 2000. The wafer
tile (63, 0) gives 6300 >= 2000, so the signs stand. Write ``WINDOW_SLOPE`` =
0x0000E264 (B = -30 is 0xE2 in 15:8, A = 100 is 0x64 in 7:0) and
``WINDOW_OFFSET`` = 0x000007D0. Tile (0, 0) gives 0 < 2000 and is excluded;
tile (35, 50) gives 3500 - 1500 = 2000 and lies on the line, inside. For a
frame that does not reach the rim, write 0 to both: every tile is inside.

Commit rule. The window is part of the threshold set, so it is written,
committed and made active at a frame's swap with the rest. A swap can come as
late as line 30 of a frame's first tile row, when the record FIFO holds the
previous frame's end pass back. Commit at most once per frame, and only after
``STATUS`` bit 5 has fallen: bit 5 rises with an accepted commit and falls,
within 40 ``pclk`` cycles, once the swap has made that set active. Each
frame's parameter records carry its frame number (bits 59:56), so you can
check which set a frame ran with.

Records. A tile outside the window gives a tile record with class 3, label
field 0x80, period 0 and its measured contrast and edge energy
(``doc/interface.rst``, Record stream). It is never part of a region: no
region or merge record names it, and regions on either side of an excluded
row close as separate regions. Each frame gives a fourth parameter record,
the window record (class field 3, A in 7:0, B in 15:8, D in 31:16), after
the class 0, 1 and 2 records. Read the class before the label: a receiver
that keys on the label alone sees 0x80, which no region uses. With the reset
window the record stream is release 1.5's with one window record more in
each frame.

Figures of the ECO'd layouts, from their sign-off in the clean checkout of
release 1.6 (``runs/release_1_6.rst``): setup +0.157, +0.144 and +0.111 ns
(base, narrowed, column) at the slow corner, hold +0.021, +0.024 and +0.027
ns at the fast corner, workload power 66.03, 67.69 and 67.40 mW, static drop
at most 0.253% (VDD) and 0.159% (VSS), SRAM clock lead 0.898 to 1.359 ns.
Registers are clocked as in release 1.5; the ECO's new leaves aim at each
clock's mean arrival, and ``pclk`` port registers lie within 0.31 ns of
theirs. Hold margins are thinner than release 1.5's (21 to 27 ps against 79
to 84 ps), so time the block with the ECO'd views.

Release 1.4
-----------

What the chip sees change from release 1.3:

* Clock: ``clk`` runs at 160 MHz (6.25 ns) in place of 137 MHz (7.30 ns),
  for a higher line rate: 640 Mpixel/s. The port budgets stay absolute
  (3.3 ns in, 2.55 ns out, 10 ns on APB), so your side keeps the same
  external delays and the block's inside takes the shorter period. ``pclk``
  stays at 50 MHz, scan shift at 25 MHz.
* ``rst_n`` is bounded at the pin by one period, now 6.25 ns; the crossings
  between ``clk`` and ``pclk`` likewise.
* Power at 6.25 ns: 65.44 mW (base) and 67.09 mW (narrowed) on the workload at
  the typical corner, 409 and 419 pJ a cycle against release 1.3's 420 and
  428 pJ (Supply, below).
* Function, ``ID`` (``0x53470101``), ports, pin positions, outline and supply
  pins are release 1.3's; every mask is new. The reset now reaches the
  registers through a buffered tree, and four pairs of line-buffer macros
  share a clock buffer.
* Release 1.4's layouts also meet 137 MHz: a timing run at 7.30 ns on them
  met setup and hold (``runs/release_1_4.rst``).

Release 1.3
-----------

What the chip saw change from release 1.2:

* Power: the workload's power at the typical corner falls by at least 10% in
  each revision (Supply, below; ``runs/power_recovery.rst``).
* ``rec_tdata[0]`` now comes straight from the output register, as every
  other record bit does, and shows in every cycle what release 1.2 showed;
  the timing model's arc for it is now right for hold as well as setup.
* Every mask is new: the layouts were made again from the RTL. Ports, pin
  positions, outline, supply pins and the functional behaviour at every port
  are release 1.2's; ``ID`` stays ``0x53470101``.
* Clock tree: the registers are now mostly behind clock gates, and the tree's
  insertion is shorter (Clocking, below).

Metal revision CR1 (release 1.2)
--------------------------------

Release 1.2 made change request CR1 (``doc/plan.rst``, Change requests) in
both revisions with 17 spare cells of release 1.1's layouts, in metal and
vias alone; release 1.3 keeps its function and lays out every layer again.
What the chip saw change in release 1.2:

* ``rec_tdata[0]`` of a tile record (type 0) is now 1 when the tile lies in
  tile column 0 or tile row 0 of its frame, "period search incomplete"; the
  other record types keep their bit 0. The bit is decoded from the output
  register in every cycle, so while ``rec_tvalid`` is low it follows the last
  record that left (1 after ``rst_n``). Its output path now passes up to six
  gates after the output register; it stays inside the 2.55 ns output budget
  (``runs/eco_cr1.rst``), and the timing model carries its arc.
* ``ID`` reads ``0x53470101``; its low byte counts the metal revisions.
* Masks: five layers change, Metal1, Via1, Metal2, Via2 and Metal3. Every
  base layer (cells, fill and decoupling cells), Metal4, Via3, Metal5, Via4,
  TopVia1, TopMetal1 and the pins keep every shape of release 1.1. A chip
  that already holds release 1.1's base masks takes the five new ones.
* Nothing else moved: outline, pins, supply, clock tree and scan chains were
  release 1.1's, and sign-off's ``[frozen]`` check held them.

Outline, core and pins
----------------------

Both outlines share the origin, the height, the west strip, channels A and B
and SRAM columns 1 to 5. Channel C is 72.00 um narrower in the narrowed
revision, and column 6 (ACC2, REC), the east strip and the east pins move west
by 72.00 um. PAR stays centred in channel C.

The die box, core size and utilization of each revision are in the release
2.0 table (Second spin). The core stands 10.08 um inside the west and east
edges of the die and 11.34 um inside the south and north edges. The 13
macros take 1.146 mm2: twelve ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and PAR, a
``RM_IHPSG13_1P_256x16_c2_bm_bist``. Utilization is the cell area, spare and
tie cells included, over the core less the macros.

Every signal pin is a rectangle against the die edge, 1.00 x 0.30 um on
Metal3 on the west and east edges and 0.30 x 1.00 um on Metal2 on the south
edge. The north edge has no pin. Positions below are pin centres in um, read
from ``pins/segmenter.csv`` (base) and ``pins/segmenter_narrow.csv``
(narrowed), which ``scripts/pin_table.py`` wrote from each final DEF:

=================  =======  ====  =====  ==============================  ==============================
edge               layer    pins  pitch  first pin                       last pin
=================  =======  ====  =====  ==============================  ==============================
west               Metal3   37    2.52   ``rst_n`` (0.50, 784.98)        ``pix_tdata[31]`` (0.50, 875.70)
south              Metal2   101   1.92   ``presetn`` (20.16, 0.50)       ``scan_out[7]`` (212.16, 0.50)
east, base         Metal3   66    2.52   ``rec_tready`` (1,677.58,       ``rec_tdata[63]`` (1,677.58,
                                         748.44)                         912.24)
east, narrowed     Metal3   66    2.52   ``rec_tready`` (1,605.58,       ``rec_tdata[63]`` (1,605.58,
                                         748.44)                         912.24)
=================  =======  ====  =====  ==============================  ==============================

``flow/pins.tcl`` sets the order, each bus from bit 0. The west edge runs south
to north ``rst_n``, ``clk``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``,
``pix_tdata``, and the east edge ``rec_tready``, ``rec_tvalid``,
``rec_tdata``, both centred on the corridor. The south edge runs west to east
``presetn``, ``pclk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pready``, ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata``,
``apb_prdata``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``.

The table of pins from both final DEFs was compared pin by pin. The 37 west
and 101 south pins are identical in layer and position. The 66 east pins
moved by exactly 72.00 um in x and 0 in y, in the same order. In the
narrowed sign-off the project's layout check (``scripts/check_layout.py``
with the base's final DEF as reference) holds the same rule.

The full table, one row a pin (name, direction, edge, layer, x and y), is
``segmenter_pins.csv`` among the views that ``make views`` writes. To get it
from any DEF::

    python3 scripts/pin_table.py --def build/segmenter_narrow/final.def --out pins.csv

Supply pins and the chip's grid
-------------------------------

VDD and VSS are the block's TopMetal1 straps, which run north to south over
the whole core. ``flow/pdn.tcl`` lays them 3.00 um wide, each net every
75.60 um, the first 18.90 um from the core's west edge. Below them the block
has Metal1 rails and Metal5 straps over every SRAM.

==========================  ================================  ================================
TopMetal1 straps            base                              narrowed
==========================  ================================  ================================
VDD centres (x, um)         23, 66.78 to 1,729.98             22, 66.78 to 1,654.38
VSS centres (x, um)         23, 28.98 to 1,692.18,            22, 28.98 to 1,616.58,
                            and one more at 1,718.48          and one more at 1,645.52
length (y, um)              VDD 11.12 to 1,652.08,            the same
                            VSS 10.71 to 1,652.49
==========================  ================================  ================================

Note that the grid generator adds one VSS strap outside the 75.60 um pattern
in each revision, just east of column 6 (ACC2 and REC). It is in two pieces,
y = 10.71 to 805.77 um and 857.43 to 1,652.49 um, broken across the corridor.
It is part of the VSS pin in both DEFs and counts as a supply source.

Your chip must feed the block from TopMetal2. The IR analysis assumed the
chip's TopMetal2 straps horizontal, each net every 151.2 um, crossing the
block's straps of the same net at these heights in block coordinates:

* VDD at y = 75.6 + k x 151.2 um (k = 0 to 10, 75.6 to 1,587.6 um),
* VSS at y = k x 151.2 um (k = 1 to 10, 151.2 to 1,512.0 um).

These crossings are the supply sources of sign-off's IR check, listed under
``[power]`` in each configuration, and the release 2.0 table (Second spin)
gives their number. If your TopMetal2 straps have another pitch or offset,
the block's drop below does not apply, and its sign-off must run again with
your crossing points.

The static drop inside the block, from those sources with ideal supplies,
on the workload's activity at the typical corner (``ir`` and ``power`` in each
report):

=========================  =================  =================
figure                     base               narrowed
=========================  =================  =================
VDD drop                   0.213% (2.56 mV)   0.253% (3.03 mV)
VSS drop                   0.158% (1.90 mV)   0.156% (1.88 mV)
workload power, 6.25 ns    65.44 mW           67.09 mW
release 1.3's, 7.30 ns     57.59 mW           58.56 mW
=========================  =================  =================

The limit is 3% per rail (36 mV at 1.20 V). The drops of the block and of the
chip's grid add, so you share the 3% between the two levels. With the
narrowed revision the chip's grid, from the pads to the crossings, may take up
to 2.74% on VDD and 2.84% on VSS. The strap table is release 1.2's, and the
drops and the power are release 1.4's at 6.25 ns.

Routing over and around the block
---------------------------------

==================  ======  ==============================================================
layer               owner   use in the block
==================  ======  ==============================================================
Metal1              block   cell rails and pins
Metal2 to Metal5    block   signal routing, with the SRAMs blocking Metal1 to Metal4 and
                            Metal5 carrying the SRAM supply straps over them
TopMetal1           block   VDD and VSS straps, which are the supply pins, and no signal
TopMetal2           chip    your straps and signals, free over the whole block
==================  ======  ==============================================================

Route nothing of the chip on Metal1 to Metal5 over the block, and nothing on
TopMetal1 beyond the vias that land your TopMetal2 straps on the block's
straps. Signal pins are reached from outside the die on their own layer. Both
sign-offs found no signal net above Metal5 and no supply net above TopMetal1
(``routing`` in each report).

The abstract (``segmenter.lef``, written with
``write_abstract_lef -bloat_occupied_layers`` by ``flow/views.tcl``) blocks
Metal1 to TopMetal1 from the die's west edge to its east edge (the die box of
the release 2.0 table) and from y 0 to 1,652.49 um. Its obstructions stop
10.71 um short of the north edge, where the block has no shape. Add a routing
blockage over that strip if your router must keep all of Metal1 to Metal5 off
the outline.

Clocks
------

``clk`` (6.25 ns from release 1.4, 7.30 ns before; west pin at y = 787.50 um) and ``pclk`` (20.0 ns, south pin
at x = 22.08 um) are asynchronous to each other. Only the two four-phase
copies cross between them, each line through a two-flop synchronizer. The
block's constraints bound every crossing by one ``clk`` period with no hold
check, so declare the two clocks asynchronous at the top.

Port budgets count from the mean clock arrival at the block's registers. The
sign-off tool's procedure ``at_mean_arrival`` picks the register clock pin
nearest that mean as the reference, and the header of each view SDC names it
with its early and late arrival. The project's checks measured, with
propagated clocks and sign-off's parasitics:

==============================  ==============  ==============  ==============  ==============
figure (ns)                     base, slow      base, fast      narrow, slow    narrow, fast
==============================  ==============  ==============  ==============  ==============
``clk`` register insertion      1.960 to 2.305  0.785 to 0.905  1.980 to 2.295  0.755 to 0.965
``clk`` mean arrival            2.126           0.853           2.166           0.897
``clk`` skew, 7,123 registers   0.345           0.120           0.315           0.210
``clk`` port-register skew      0.100           0.050           0.149           0.110
``pclk`` mean arrival           1.300           0.538           1.252           0.519
``pclk`` port-register skew     0.021           0.022           0.035           0.014
SRAM clock lead, 13 pins        0.896 to 1.181  0.358 to 0.453  0.936 to 1.356  0.357 to 0.507
==============================  ==============  ==============  ==============  ==============

These are release 1.4's. The reference register of each clock, with its
early and late arrival, stands in the header of each view SDC
(``views/segmenter_func_slow.sdc`` and ``_fast.sdc``) that ``make views``
writes.
Insertion, skew and SRAM lead come from the clock check
(``scripts/clock_check.tcl``, written to ``clock_check_slow.txt`` and
``clock_check_fast.txt`` in each build folder). The mean arrivals and the port-register skew
(the farthest of the 113 ``clk`` or 255 ``pclk`` port registers from the mean)
come from each sign-off report (``clocks``, limits 0.5 ns on ``clk`` and
0.6 ns on ``pclk``), and the references from the headers of
``views/segmenter_func_slow.sdc`` and ``_fast.sdc``. The typical corner is in
the same files.

Every SRAM clock pin is clocked ahead of the registers around it, because the
SRAM's data and address inputs need about 1.0 ns of hold at the slow corner
(``doc/plan.rst``, Clocks and timing budgets). The clock check fails any lead
outside 0.6 to 1.5 ns at the slow corner. The worst clock slew at the typical
corner is 58.5 ps in the base and 55.3 ps in the narrowed revision (limit
150 ps). From release 1.4 the four pairs of line-buffer macros that face
each other across a channel share one clock buffer, so each pair has one
lead.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Keep both clocks running while a
reset is low.

=============  =====================================================  ==========================
reset          minimum length                                         timed at the pin
=============  =====================================================  ==========================
``rst_n``      4 ``clk`` cycles                                       max delay 6.25 ns, no hold
``presetn``    4 ``pclk`` cycles                                      max delay 20.0 ns, no hold
both           4 ``clk`` and 4 ``pclk`` cycles, overlapping           as above
=============  =====================================================  ==========================

While a reset is low, and for two ``clk`` cycles after ``rst_n`` rises or
four ``pclk`` cycles after ``presetn`` rises, its side takes no transfer:
``rec_tvalid`` and ``apb_pready`` are low and pixel beats are ignored. After
``rst_n`` the core fetches the last commit from the APB side, and after
``presetn`` the APB side sends it again, so after either reset wait 40
``pclk`` cycles and then for the ``STATUS`` busy bit to fall before you commit
again. Assert both resets together at power-up, so that the holding registers
take their reset values (``doc/interface.rst``, Resets).

Port budgets
------------

=================================  =====  =======================  ========================
ports                              clock  input delay, max / min   output delay, max / min
=================================  =====  =======================  ========================
``pix_*``, ``rec_tready``          clk    3.30 / 0.0 ns
``rec_tdata``, ``rec_tvalid``      clk                             2.55 / 0.0 ns
APB inputs                         pclk   10.0 / 0.0 ns
APB outputs                        pclk                            10.0 / 0.0 ns
=================================  =====  =======================  ========================

The APB inputs are ``apb_paddr``, ``apb_psel``, ``apb_penable``,
``apb_pwrite`` and ``apb_pwdata``, and the APB outputs ``apb_prdata``,
``apb_pready`` and ``apb_pslverr``. In functional mode ``scan_in[0..6]`` and
``scan_out[0..6]`` are timed at the ``clk`` budgets and chain 7 at the
``pclk`` budgets.

Each budget is the delay outside the block, counted from the reference
register's arrival, not from the clock edge at the pin
(``constraints/func.sdc``). The view SDC turns them into plain numbers for
each corner: a ``-max`` delay gains the late arrival, a ``-min`` delay the
early one, and an output delay loses it. In ``segmenter_func_CORNER.sdc``:

==========================  =============  =============  =============  =============
written max / min (ns)      base, slow     base, fast     narrow, slow   narrow, fast
==========================  =============  =============  =============  =============
``clk`` inputs              5.532/2.019    4.196/0.810    5.575/2.058    4.241/0.852
``clk`` outputs             0.318/-2.019   1.654/-0.810   0.275/-2.058   1.609/-0.852
``pclk`` inputs             11.365/1.235   10.565/0.511   11.315/1.189   10.545/0.493
``pclk`` outputs            8.635/-1.235   9.435/-0.511   8.685/-1.189   9.455/-0.493
==========================  =============  =============  =============  =============

Use the file of the revision and corner you time. A file of one corner does
not hold at another: the slow corner's file, timed at the fast corner, left
all 99 outputs missing hold, by up to 1.23 ns in the base and 1.07 ns in the
narrowed revision (``runs/views.rst``).

The constraints assume an ``sg13g2_buf_4`` driving every input and 10 fF on
every output. ``rec_tready`` is not registered at its pin, because it is the
load enable of the 65 record output flops, so its buffer tree shares the same
3.30 ns input budget; from release 1.4 ``rec_tready`` passes one
multiplexer to each FIFO register. The written delays above are release
1.4's, at 6.25 ns (an output's ``-max`` is the 2.55 ns budget less the
reference's late arrival). At 6.25 ns the port paths keep:
``rec_tready`` +0.817 ns (base, into ``u_records.fifo_full``); the block's
worst setup, +0.579 and +0.637 ns at the slow corner, and its worst hold,
+0.084 and +0.079 ns at the fast corner, include every port path
(``runs/speed_grade.rst``, ``runs/release_1_4.rst``).

Scan
----

Every flop of the netlist is a scan flop, in eight chains. Chains 0 to 6 hold
the ``clk`` flops and chain 7 the ``pclk`` flops, so no chain crosses a
clock. The 62 spare flops (below) belong to no chain. The release 2.0 table
(Second spin) gives the number of flops, and the header lines of the base's
chain report
(``build/segmenter/flow/reports/ihp-sg13g2/segmenter/base/scan_chains.txt``)
give each chain's length. The scan pins of the base and the narrowed
revision stand on the south edge (``pins/segmenter.csv``):

=====  =====  ========================  =========================
chain  clock  ``scan_in[n]`` x (um)     ``scan_out[n]`` x (um)
=====  =====  ========================  =========================
0      clk    183.36                    198.72
1      clk    185.28                    200.64
2      clk    187.20                    202.56
3      clk    189.12                    204.48
4      clk    191.04                    206.40
5      clk    192.96                    208.32
6      clk    194.88                    210.24
7      pclk   196.80                    212.16
=====  =====  ========================  =========================

``scan_en`` and ``scan_mode`` sit just west of the chains, at x = 179.52 and
181.44 um.

In functional mode hold ``scan_en`` and ``scan_mode`` low. Each ``scan_out``
passes through an AND gate with ``scan_mode``, so it stays low. To shift, drive
``scan_en`` and ``scan_mode`` high and both clocks at 40 ns (25 MHz), with no
fixed phase between them (``constraints/shift.sdc``). The shift budgets are
10.0 ns in and out, on ``clk`` for chains 0 to 6 and on ``pclk`` for chain 7.
With ``scan_mode`` high every reset synchronizer follows its pin, so hold
``rst_n`` and ``presetn`` still while you shift. Clock gates take ``scan_en``
as their test enable. No chain ends on a synchronizer's first stage. The
project's scan shift simulation, part of ``make signoff``, flushes every chain
of the stitched netlist and of each revision's routed netlist, where hold
buffers and ECO sizing sit on the shift paths.

The narrowed revision stitches its chains from the base's chain report, flop
for flop and in order. Its own report
(``build/segmenter_narrow/flow/reports/ihp-sg13g2/segmenter/narrow/scan_chains.txt``)
is byte for byte the base's, and its sign-off's frozen check found 0 changes
of logic against the base's routed database, so one test program serves
both.

Spare cells and decoupling
--------------------------

From release 1.1 both revisions carry the same 744 spare cells and their
248 tie cells in 62 clusters, each with 11 gates, a scan flop with reset and
4 tie cells, on a grid in every standard-cell region and denser in channel C
and the east strip, where the control logic sits (``doc/plan.rst``, Spare
cells). Every spare input is held by a tie cell of its cluster and every
output is open; the spares, their tie cells and tie nets are ``dont_touch``
and fixed. A functional change can therefore be made in the metal and via
layers alone: clear ``dont_touch`` on the cells and nets to be rewired, move
their inputs from the tie nets, route, and check the result with sign-off's
``[frozen]`` table keeping ``base_layers`` against the routed layout of
the release that the chip holds (release 1.2 did so against release 1.1).
Release 1.3's layouts carry the spares again at the same places.
``scripts/check_spares.py`` lists the spares of a DEF by region and type.

The free rows hold the kit's decoupling cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``), placed before detailed routing so that the router keeps
its Metal1 clear of them; filler cells take the gaps of one to three sites
that remain. ``scripts/decap_report.py`` gives their count and area by
region.

Hand-off views
--------------

Build the views after the sign-off, because they copy its extraction::

    make signoff
    make views

``make views`` runs ``revision-views`` (``mk/views.mk``) for each revision
and writes ``build/segmenter/views`` and ``build/segmenter_narrow/views``
afresh. It builds no layout and stops with the file's name when a DEF, GDS,
netlist or SPEF is missing.

================================  ==================================================
file                              content
================================  ==================================================
``segmenter.gds``, ``.def``       final layout
``segmenter.lef``                 abstract, pins and obstructions
``segmenter_CORNER.lib``          timing model of ``slow``, ``typ`` and ``fast``,
                                  cell ``segmenter``
``segmenter.v``                   final netlist
``segmenter_CORNER.spef``         sign-off's extraction of the corner
``segmenter_MODE_CORNER.sdc``     ``func`` and ``shift`` at each corner, standing
                                  alone, with numbers in place of ``at_mean_arrival``
``segmenter_pins.csv``            signal pin table
``sdc_check.txt``                 written SDC against sign-off's reading
``model_check.txt``               timing model against the flat layout
================================  ==================================================

Read alone, the stand-alone SDC reproduced sign-off's slack at every port
check within 0.44 ps (base) and 0.49 ps (narrowed), over 380 checks in
``func`` and 396 in ``shift`` at each corner (``views/sdc_check.txt``). The
timing models leave out the port drivers, the output load and the derates, so
you add your own. Read back as a black box under the same SDC, each model
agreed with the flat routed layout exactly at the inputs and within 2.2 ps
(base) and 1.3 ps (narrowed) at the outputs (release 1.4 at 6.25 ns; in
release 1.2 the model missed ``rec_tdata[0]``'s earliest arrival), at the
slow and the fast corner,
against an allowed 20 ps (``views/model_check.txt``). ``runs/views.rst``
describes the method and its self-tests.

The model carries no on-chip variation. A 5% derate that your top applies
scales its clock-to-output arcs, which then agree with the derated flat layout
within 3.6 ps, but it does not reach the input setup and hold arcs. Add these
margins at the inputs, or time across the block flat with ``segmenter.v``
and the corner's SPEF. They are the last column of each ``model_check.txt``,
rounded up to the next ps:

==============  ============  ============  ============  ============
inputs, setup   base, slow    base, fast    narrow, slow  narrow, fast
/ hold (ps)
==============  ============  ============  ============  ============
``pix_*``       138 / 136     57 / 57       132 / 132     53 / 52
``rec_tready``  158 / 128     61 / 51       120 / 129     50 / 54
APB inputs      314 / 160     115 / 61      365 / 156     134 / 60
==============  ============  ============  ============  ============

Known weaknesses
----------------

* Five mutants of sign-off's draw survive, four of 30 in the whole draw and
  one of 20 among control signals, because no port shows them: the settings
  copy reaching the core one cycle later, or earlier after ``rst_n`` (the
  specification leaves that timing free), the status mirror loaded in every
  cycle of its request, and two label-row writes that nothing reads before
  they are overwritten (``tb/README.rst``).
* The equivalence check compares with ``scan_en`` and ``scan_mode`` low and
  leaves out ``scan_out``, so it covers functional mode after reset only. Scan
  shift is covered by the scan shift simulation alone. In the check against
  the RTL, 14 of 26,413 compare points (bits of ``u_classifier.product``) rest
  on 20,000 random cycles rather than a proof.
* At 6.25 ns setup at the slow corner keeps +0.579 ns in the base and
  +0.637 ns in the narrowed revision, hold at the fast corner +0.084 ns and
  +0.079 ns (release 1.4). The flow reads the final layout's worst setup
  slack 22 ps (base) and 45 ps (narrowed) above sign-off's, the optimistic
  side (``runs/correlation.rst``).
* Release 1.4 is commit ``9a20e24``; its clean-checkout ``make signoff`` ran
  on ``0ddb876``, whose ``make signoff`` reads the same files, and its
  ``make views`` on ``9a20e24``, because the view writer of ``0ddb876``
  could not read ``constraints/shift.sdc`` (``runs/release_1_4.rst``).
* Release 1.3's clock gates made by synthesis open for every register enable
  of eight bits or more; 211 of them are open over half of the workload and
  save nothing there. The register clock pins behind gates toggle only when
  their gate opens, so the clock's load on the chip's supply varies with the
  pixel stream more than in release 1.2.
* ``rec_tdata[0]`` is checked against release 1.2's port from reset in a
  bounded check (12 clock edges) and by the bench in every cycle; the
  unbounded proof did not end.
* The timing model holds no OCV derate on its input setup and hold arcs (see
  the margins above). The typical model, the shift mode and the scan ports
  were not compared with the flat layout.
* Sign-off times two modes, ``func`` and ``shift``, and holds ``scan_en``
  constant in both, so a change of ``scan_en`` and a capture cycle with
  ``scan_mode`` high are not signed off. Only the flow gave the ``scan_en``
  tree a whole ``clk`` period. Settle ``scan_en`` well before the next clock
  edge.
* The IR drop is static, with ideal supplies at the assumed TopMetal2
  crossings. The power figure comes from activity without cell delays, so
  glitch power is left out.
* DRC ran the kit's main rules without its extra rules, and density was not
  checked. The SRAMs are black boxes in DRC and LVS.
* The kit's extraction rules are nominal only. The slow and fast corners take
  its capacitance times 1.12 and 0.88. The fast corner pairs cells at -40 C
  with the SRAMs' only fast view, at -55 C.
* The crossing check is structural. Gray coding, pulse widths and the
  stability of the held data are left to the testbench.
* Four of 382 branches are not covered (``apb_registers.sv`` line 92,
  ``classifier.sv`` line 168, ``region_labeler.sv`` line 558,
  ``reset_sync.sv`` line 25).
