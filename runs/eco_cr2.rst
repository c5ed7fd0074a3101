CR2 as a functional ECO of release 1.5's layouts
=================================================

CR2 (``doc/plan.rst``, Change requests, CR2) is made as a functional ECO of
the three routed layouts of release 1.5, whose final DEFs make rebuilds byte
for byte (``eco/release_1_5.sha256``; ``make cr2-start-check`` holds the
ECO to them). This record gives each revision's ECO, from the frozen check's
figures, the timing by class before and after, power, the chain and tree
changes, and the runs that decided the method. The figures of the released
layouts are those of their sign-off runs of release 1.6 (``signoff run
--record`` on the working tree of the release commit, ``runs/signoff.csv``);
``runs/release_1_6.rst`` gives the clean-checkout run.

The changed cones
-----------------

``scripts/eco_cones.py`` compares the patched copy's synthesized netlist
(34,155 cells, 7,898 registers) with each routed layout endpoint by endpoint.
It is the same for all three revisions:

==============================================  ==========================
figure                                          each revision
==============================================  ==========================
endpoints compared                              26,661
endpoints changed                               76 (APB 17, labeler 59)
endpoints with other gates, proved equal (SAT)  4,621 to 4,712, by revision
registers added                                 202 (APB 68, settings 66,
                                                classifier 67, labeler 1)
clock gates added                               2 (the window fields')
cells copied, registers and one tie included    882 (202 registers, 1 tie)
layout nets taken unchanged                     168
==============================================  ==========================

The 76 changed endpoints are the APB read data and error (17) and the
labeler's tile class, period, label and record word, its new-label and
parameter-pass registers and the enable of its current-row clock gate (59).
Every other register, macro input and port keeps its cone, proved equal to
the new netlist's where synthesis built it otherwise.

ECO size
--------

From sign-off's frozen check against each revision's release 1.5 DEF
(placement, ports, pins, pin order and outline kept; the removed cells are
listed in ``signoff/NAME_cr2.frozen.toml``):

======================  ========  ========  ========
figure                  base      narrowed  column
======================  ========  ========  ========
cells added             1,020     1,033     1,366
cells removed           327       344       394
cells resized           0         0         0
cells moved             0         0         0
nets rerouted           2,264     2,361     3,707
placed cells            45,627    46,178    47,022
utilization             52.2%     56.9%     53.6%
======================  ========  ========  ========

The removed cells are the gates and buffers of the replaced cones that lost
their last load (325, 343 and 392) and the buffers that fed a chain's
scan-out gate from its old last register (2, 1 and 2). Release 1.5 placed
44,934, 45,489 and 46,050 cells at 51.2%, 55.8% and 52.3%.

No starting cell moved or changed size: every starting cell is locked while
the ECO places and repairs. Decoupling and filler cells, which the frozen
check leaves out, are taken out where new cells go and put back elsewhere
(1,807, 1,800 and 1,830 decoupling cells gave their sites to new cells).

Timing by class
---------------

Endpoints under 0.5 ns of setup slack at the slow corner, and under 0.1 ns of
hold at the fast corner, by class (``scripts/timing_classes.py`` on release
1.5's sign-off run and on release 1.6's):

The classes are those of ``runs/speed_grade.rst``; a class with no endpoint
under its margin is left out. Hold is read at the slow corner here, as the
script reads it; sign-off's fast-corner hold is in the table below.

========  ================  =========  =========  =========  =========
revision  class             1.5 count  1.5 worst  1.6 count  1.6 worst
========  ================  =========  =========  =========  =========
base      setup, other      0          --         16         +0.157 ns
base      hold, other       0          --         2          +0.075 ns
narrowed  setup, other      0          --         12         +0.144 ns
narrowed  hold, other       0          --         7          +0.034 ns
column    setup, other      8          +0.148 ns  37         +0.111 ns
column    setup, SRAM read  47         +0.176 ns  55         +0.160 ns
column    hold, other       0          --         1          +0.067 ns
column    hold, arithmetic  0          --         1          +0.096 ns
all       reset recovery    7,758      +2.11 ns   7,960      +2.00 ns
all       reset removal     7,758      +0.65 ns   7,960      +0.65 ns
========  ================  =========  =========  =========  =========

The new worst setup paths are the labeler's record word, its label
compares and the window logic's neighbours (``u_labeler.record_word[44]``
on the base and the narrowed revision, ``u_labeler.west_label[0]`` from the
tile column in the column); the worst hold endpoints are the classifier's
new and neighbouring registers. Reset recovery, from ``u_core_reset``
through the held reset tree, keeps 2.0 ns or more in every revision.

Power, chains and trees
-----------------------

From each revision's sign-off on the workload run at the typical corner,
beside release 1.5's:

=====================  ================  ================  ================
figure                 base              narrowed          column
=====================  ================  ================  ================
workload power         66.03 (65.44) mW  67.69 (67.09) mW  67.40 (66.72) mW
goal                   67.26 mW          68.39 mW          68.39 mW
clock network power    11.81 (11.58) mW  12.04 (11.80) mW  12.29 (12.02) mW
static drop, VDD       0.213% (2.56 mV)  0.253% (3.03 mV)  0.248% (2.97 mV)
static drop, VSS       0.158% (1.90 mV)  0.156% (1.88 mV)  0.159% (1.91 mV)
setup slack, slow      +0.157 (+0.579)   +0.144 (+0.637)   +0.111 (+0.148)
hold slack, fast       +0.021 (+0.084)   +0.024 (+0.079)   +0.027 (+0.084)
SRAM clock lead, slow  0.898 to 1.188    0.944 to 1.359    1.007 to 1.307
pclk port skew, slow   0.194 ns          0.126 ns          0.312 ns
=====================  ================  ================  ================

The window's registers hold still in the workload, so the 0.6 to 0.7 mW
more comes mostly from the 202 registers' clock pins and the new leaf
buffers. Setup on the base and the narrowed revision now ends at the new
logic's paths and the trees' added loads, where release 1.5 had 0.58 to
0.64 ns; the ECO's repair aims at +0.15 ns in the flow, which reads 23 to
58 ps above sign-off here.

Scan: the 68 new ``pclk`` registers join chain 7 (573 to 641 flops), and
the 134 new ``clk`` registers are shared among chains 0 to 6 so that each
reaches 1,035 to 1,037 flops; each chain ends on a register fed by its own
clock's logic. The chain order is written to each ECO'd revision's
``scan_chains.txt``, and scan shift passes through every chain of each
routed netlist (``make REVISION=... cr2-checks``).

Trees: every new register and clock gate hangs from a new leaf buffer of
its clock tree (at most 8 loads), of the reset tree of its synchronizer, and
of the scan-enable tree, each new scan-enable leaf behind a new buffer of
its own. In each revision the ECO made 33 clock leaves,
33 reset leaves and 38 scan-enable buffers (33 leaves behind 5 buffers of
their own); over its passes after the first placement, the clock
correction hung leaves again 40, 24 and 78 times on the placement's wire
estimate.

Runs that decided the method
----------------------------

* ID change alone, base (first try of the stage). Three endpoints, 21 cells;
  sign-off's equivalence failed on ``apb_prdata[9]``: a net taken from the
  layout had matched the new netlist's on 8,192 random patterns but not on
  address 0x034. Since then a net is taken only with the same gates or a SAT
  proof, and cones are compared with the routed layout itself, not with
  release 1.5's synthesis (the base's first full trial failed equivalence
  on eight record-word registers and the narrowed revision's on 52 before
  that change).
* Placement at the mean of neighbours alone. The classifier's new adders
  spread over 400 x 300 um in the narrowed revision; setup after routing
  ranged from -1.7 to -11.1 ns between revisions and runs, and repair left
  -0.2 to -2.0 ns. With every starting cell locked and the placer spreading
  only the new cells, routed setup came to -0.17 to -2.1 ns and repair
  closed all three.
* The classifier's first window logic (A*c and B*r as two sums, then their
  sum compared with D) missed by 0.27 to 1.7 ns in the column: a 16-bit add
  and compare in one cycle behind a long wire from the settings. The sum was
  recast as one running sum A*c + B*r - D whose sign is the test, with
  copies of the window beside it, and the step between rows in a register of
  its own; synthesis then put no clock gate behind the capture gate, whose
  extra 1 ns of clock delay the ECO cannot balance.
* Clock hook-up. Leaves hung from the nearest net with a free load put new
  registers up to 1 ns off the others (narrowed, -0.9 ns on the window sum).
  Leaves are now chosen by arrival; a correction on extracted wires made the
  column worse (a wire near the root moved old labeler registers by 0.9 ns)
  and was dropped; leaves now hang only from nets at the leaves' depth. In
  the column, the new ``pclk`` registers of ``STATUS`` bit 5 shared a leaf
  with the two new clock gates, whose registers pulled the correction to the
  root, and missed the port skew limit by 0.15 ns; gates now take leaves of
  their own.
* Scan: the new ``clk`` registers first went to the shortest chain, which
  the scan check failed (14.8% over the others), and two chains ended on a
  shadow register fed from ``pclk``, which the layout check failed.
* The column reached 54.02% utilization against 52 +- 2% with 4,581 um2 of
  repair buffers; with the changes above it reads 53.6%.

What was not done: the ECO's clock hook-up does not re-balance the old
trees, and no run compared the ECO'd layouts with a layout of the CR2
netlist from scratch.
