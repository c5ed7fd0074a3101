Static IR drop of the narrowed revision, release 1.0 to 1.1
===========================================================

In release 1.1 the narrowed revision's worst static drop rose from 1.80 to
3.02 mV on VDD (0.150% to 0.252%) and from 1.59 to 2.95 mV on VSS (0.132%
to 0.246%). Over the same releases the base went from 2.00 to 2.40 mV on VDD
and from 1.67 to 1.64 mV on VSS. All four stay far under the 3% limit. Both
worst nodes of the narrowed revision lie in channel A, which is fed by a
single column of via stacks on each rail. The feed points and the power grid
are the same in both releases, and channel A draws slightly less power in
1.1. The VDD rise comes from the decoupling cells in the layout that the IR
analysis reads. The VSS rise follows more current on one Metal1 rail, mostly
from larger clock buffers; the part of it beyond that current is not traced.

This trace was made after release 1.1 and before release 1.2 (which changes
no cell and no supply wire, ``runs/eco_cr1.rst``). It reads only sign-off
output; no ``signoff`` run was made for it.

Inputs
------

Release 1.0 is the sign-off of its clean clone (``runs/release_1_0.rst``),
release 1.1 the working tree's whole sign-off that equals the release's
layouts byte for byte (``runs/release_1_1.rst``): each folder
``build/signoff/NAME/`` and layout ``build/NAME/final.def``. Sign-off's IR
check runs OpenROAD's ``analyze_power_grid`` once for each net from
``ir/NET.tcl``, which holds the power of every instance and the feed boxes.
It writes ``ir/NET.voltage.csv`` (one voltage for each instance terminal on
Metal1) and ``ir/NET.current.csv`` (the current in each resistor between two
grid nodes). The current file gives no current drawn at a node, so the
current of each region was summed from the power that ``ir/VDD.tcl`` gives
each instance, divided by 1.2 V.

The headline figures, from each ``report.json`` (``checks.ir.items``) and
``ir/NET.log``:

============  ==========================================  ==========================================
run           VDD                                         VSS
============  ==========================================  ==========================================
narrowed 1.0  0.14983%, 1.80 mV at clkbuf_8_2_0_clk       0.13233%, 1.59 mV at clkbuf_leaf_6_clk
              (404.4, 892.6)                              (347.5, 412.3)
narrowed 1.1  0.25167%, 3.02 mV at                        0.24575%, 2.95 mV at _49937_
              u_site2.stored_word[52]$_DFF_PP0_           (347.7, 1221.3)
              (405.5, 151.7)
base 1.0      0.16642%, 2.00 mV at _57181_ (409.4, 597.7) 0.1395%, 1.67 mV at clkbuf_2_0_0__00892_
base 1.1      0.19983%, 2.40 mV at clkbuf_2_3__f__00892_  0.13633%, 1.64 mV at _57406_
============  ==========================================  ==========================================

Total power in ``ir/VDD.log``: 73.4 mW in 1.0 and 73.5 mW in 1.1 for the
narrowed revision.

Regions
-------

Regions are taken from the macro boxes in each ``final.def``, as in
``flow/spares.tcl`` and ``scripts/decap_report.py``: column 1 spans x =
220.32 to 339.10 um, column 2 starts at 419.26 um, and column 6 of the
narrowed revision spans 1519.34 to 1638.12 um. The gap between back-to-back
columns counts as corridor, and the nodes of the SRAM supply pins form a
region of their own (over SRAM).

Worst and 99th-percentile drop in mV, from ``ir/NET.voltage.csv``. The
column "1.1 without decap" is the scratch run described under VDD.

================  ==============  ==============  ==================
VDD, narrowed     1.0 worst/p99   1.1 worst/p99   1.1 without decap
================  ==============  ==============  ==================
west strip        1.00 / 0.75     1.37 / 0.94     1.03 / 0.73
channel A         1.80 / 1.07     3.02 / 1.67     1.42 / 1.17
channel B         1.44 / 1.18     1.89 / 1.23     1.24 / 1.13
channel C         0.70 / 0.39     1.86 / 0.47     0.65 / 0.42
corridor          0.74 / 0.73     0.89 / 0.83     0.81 / 0.65
east strip        0.21 / 0.14     0.26 / 0.21     0.27 / 0.22
over SRAM         0.51 / 0.49     0.51 / 0.49     0.51 / 0.49
================  ==============  ==============  ==================

================  ==============  ==============  ==================
VSS, narrowed     1.0 worst/p99   1.1 worst/p99   1.1 without decap
================  ==============  ==============  ==================
west strip        0.80 / 0.64     2.03 / 0.70     1.27 / 0.69
channel A         1.59 / 1.22     2.95 / 1.21     3.00 / 1.22
channel B         1.14 / 0.97     1.39 / 1.00     1.14 / 0.97
channel C         0.46 / 0.33     0.47 / 0.35     0.58 / 0.34
corridor          0.75 / 0.70     0.81 / 0.72     0.86 / 0.79
east strip        0.21 / 0.14     0.32 / 0.21     0.33 / 0.21
over SRAM         0.44 / 0.43     0.44 / 0.43     0.44 / 0.43
================  ==============  ==============  ==================

Power in mW by region, from the instance power in ``ir/VDD.tcl``:

================  ========  ========  ========  ========
region            base 1.0  base 1.1  narr 1.0  narr 1.1
================  ========  ========  ========  ========
west strip        15.21     15.82     16.87     17.27
channel A         6.74      6.88      8.26      7.92
channel B         7.93      8.13      7.31      7.59
channel C         12.05     12.10     9.98      9.80
corridor          2.26      2.25      2.11      1.99
east strip        0.49      0.42      0.44      0.48
SRAM macros       28.47     28.46     28.46     28.45
total             73.15     74.05     73.42     73.49
================  ========  ========  ========  ========

No region's current explains the rise: channel A, which holds both worst
nodes, draws 4% less power in 1.1. Every worst node is on Metal1 in channel
A. In 1.1 the worst rows of the voltage files are decoupling cells at the
reported node (DECAP_36_828 at (409.2, 150.6) on VDD, DECAP_319_696 at
(345.1, 1220.6) on VSS), at the voltage of the instances that
``report.json`` names.

Feed points and grid
--------------------

The feed points are the same: the ``::so::sources`` lists in ``ir/VDD.tcl``
and ``ir/VSS.tcl`` are identical between the releases (242 VDD and 230 VSS
TopMetal1 boxes in the narrowed revision, 253 and 240 in the base), as are
the ``[power]`` tables of ``signoff/segmenter_narrow.toml`` at ``200347f``
and ``c1141d0``. The grid is the same: the SPECIALNETS sections of the two
narrowed ``final.def`` files are byte-identical (37,449 lines), and the
``VDD.current.csv`` files hold the same number of resistors on every layer
above Metal1 (2,854 stacks from Metal1 to Metal4, 16,966 Metal4-Metal5,
8,696 Metal5, 3,010 Metal5-TopMetal1 and 4,281 TopMetal1). Only the
Metal1-Metal1 resistors differ, 252,564 in 1.0 and 485,044 in 1.1. The
analysis makes Metal1 nodes at the cells' pin shapes, and 1.1 has 45,640
decoupling cells, each with several Metal1 fingers on both supply pins.

Channel A is fed through a single column of via stacks on each rail, VDD at
x = 369.18 um and VSS at x = 406.98 um (217 and 218 stacks in both
releases), so its rails reach up to about 50 um (VDD, east) and 68 um (VSS,
west) from their feed.

VDD
---

The rise lies on the rail at y = 151.20 um, east of the via at x = 369.18
um. Drop along that rail in mV, worst per 5 um of x:

==================  ========  ========  ========
x (um)              345-365   370       375-415
==================  ========  ========  ========
1.0                 0.56      0.63      0.63-0.64
1.1                 0.74      2.57      2.82-3.02
1.1 without decap   0.74      0.78      0.80-0.93
==================  ========  ========  ========

The cells on this rail between x = 369 and 419 um draw 47.9 uA in 1.1
against 17.2 uA in 1.0, most of it one clock buffer, clkbuf_leaf_93_clk
(sg13g2_buf_16, 35.2 uW), which the buffers-only tree placed 16 um from the
via. With that load and without the decoupling cells the drop along the rail
is 0.19 mV; with them it is 2.28 mV. The rail's metal is the same in both
cases: the special nets are identical, a decoupling cell's supply pin lies
over the followpin, and decoupling cells have no power entry in
``ir/VDD.tcl``. In the resistors of ``VDD.current.csv`` the rail current
passes through the cells' Metal1 finger shapes instead of along the rail.

A scratch copy of sign-off's own ``ir/NET.tcl`` deleted the decoupling cells
after ``read_db`` and changed nothing else (OpenROAD, one thread, not a
``signoff`` run):

==================  ====================  ====================
narrowed 1.1        VDD                   VSS
==================  ====================  ====================
sign-off            3.02 mV (0.252%)      2.95 mV (0.246%)
without decap       1.42 mV (0.118%) at   3.00 mV (0.25%) at
                    load_slew4666         FILLER_319_704
                    (404.6, 1005.6),      (348.5, 1220.9),
                    channel A             channel A
==================  ====================  ====================

The VDD rise is the decoupling cells in the analysed layout together with a
heavier local load; without them the drop is below release 1.0's 1.80 mV.
This matches the base trial in ``runs/decap_fill.rst`` (0.117% without the
cells, 0.200% with them). The outputs do not show why the analysis's Metal1
model has more resistance with the decoupling cells present; the rail's
metal is the same, so this is read as a property of the model, not a drop
the rail would show.

VSS
---

Without the decoupling cells the VSS drop stays (2.95 to 3.00 mV). The worst
node is at the west end of channel A's rail at y = 1220.94 um, about 60 um
west of its via at x = 406.98 um. Cells on that rail draw 62.8 uA west of
the via and 30.1 uA east of it in 1.1, against 37.8 and 4.3 uA in 1.0. The
largest loads are clock buffers: clkbuf_4_1_0_clk (buf_8, 29.3 uW),
clkbuf_7_2_0_clk (buf_8, 23.7 uW), clkbuf_5_2_0_clk (buf_4, 12.5 uW) and
clkbuf_leaf_199_clk (buf_4, 12.1 uW). The via stack carries 92.9 uA against
42.1 uA (``VSS.current.csv``). The buffers-only tree has fewer but larger
cells in channel A: 152 clock cells with 46 buf_8, against 241 with 24 buf_8
in 1.0, for 1.88 against 2.08 mW.

==================  ========  ========  ========
x (um)              405-415   400       345-395
==================  ========  ========  ========
1.0                 0.57      0.57      0.74-0.77
1.1                 1.22      1.27      2.78-2.95
1.1 without decap   1.22      1.31      2.83-3.00
==================  ========  ========  ========

The rise at the via node (0.57 to 1.22 mV) follows the larger via current.
Along the rail the drop grew 8.6 times (0.20 to 1.73 mV) for about 2.5
times the current; that excess is not traced. Most of the step lies between
x = 395 and 400 um, where the rail current again passes through cell finger
shapes. The outputs give no node voltages or resistances of the grid, so it
could not be separated from the new cell placement along the rail.

Base
----

The base's VDD rise (2.00 to 2.40 mV) matches the decoupling-cell effect
that ``runs/decap_fill.rst`` measured; no run without decoupling cells was
made for it here. Its VSS drop fell slightly, 1.67 to 1.64 mV.

What was not traced
-------------------

* The mechanism inside the analysis by which Metal1 finger shapes add
  resistance: it is inferred from the resistor lists and the run without
  decoupling cells, not read from the solver.
* The part of the VSS rise beyond the larger rail current.
* Any check of the Metal1 rail resistance outside the analysis. The static
  analysis says nothing of dynamic drop, which is what the decoupling cells
  are for.
* The run without decoupling cells was a scratch run of sign-off's IR
  script, not a run of the ``signoff`` command.
