Power recovery, release 1.3
===========================

Release 1.3 lays out both revisions again with at least 10% less workload
power than release 1.2 (``doc/plan.rst``, Power recovery, release 1.3). This
record gives where release 1.2's power goes, each lever's effect where it
was judged and at sign-off, and what was not tried.

Sources of the figures:

* **release 1.2**: sign-off's ``power`` check of release 1.2's routed
  layouts, rebuilt from commit ``984d6b4`` in a clone of that commit with
  ``make signoff`` (both revisions SIGNOFF PASS; each final DEF equal to
  release 1.2's recorded SHA-256, ``683e2815...`` and ``52519acd...``);
* **release 1.3**: sign-off's ``power`` check of the routed layouts of the
  working tree whose build inputs are those of the release commit
  (``runs/release_1_3.rst``);
* **flow estimates**: ``make power-estimate POWER_STAGE=cts`` after the clock
  tree: the stage's netlist runs the workload in Verilator with the bench as
  it stands (``scripts/power_activity.py``), and OpenROAD reads the SAIF with
  the typical libraries and placement-estimated wires
  (``flow/power_estimate.tcl``). The router's own ``report_power`` was not
  used: it read the sequential group at 15.5 mW where OpenROAD read 23.2 mW
  on the same layout and activity (``tools/README.rst``).

Every breakdown below is written by ``scripts/power_breakdown.py`` from a
``power/instances.tsv`` (sign-off) or ``instances.tsv`` (estimate), the
layout's DEF and, for gate duties, sign-off's ``activity/activity.tcl``. The
workload is the bench's ``test=workload`` run: 140,922 cycles of 7.30 ns, of
which 132,094 stream pixels (``stream_start_ns`` 1,598.7 to
``stream_end_ns`` 965,892.2), 1,028,800 ns in all.

Before and after, by group
--------------------------

======================  ==========  ==========  ==========  ==========
group (mW)              base 1.2    base 1.3    narrow 1.2  narrow 1.3
======================  ==========  ==========  ==========  ==========
total (``power_mw``)    74.09       57.59       73.52       58.56
clock                   11.84       9.75        11.29       9.82
sequential              24.07       16.42       24.44       16.74
combinational           9.73        8.09        9.35        8.67
macro                   28.46       23.34       28.45       23.33
internal                59.04       45.36       58.22       45.39
switching               15.00       12.17       15.26       13.12
leakage                 0.053       0.056       0.046       0.048
change                  --          -22.3%      --          -20.4%
bound (goal)            --          66.68       --          66.17
======================  ==========  ==========  ==========  ==========

By cell class
-------------

Base revision, sign-off (mW, with the count of cells):

=================================  ================  ================  ========
class                              1.2               1.3               change
=================================  ================  ================  ========
SRAMs                              28.46 (13)        23.34 (13)        -5.12
registers, with their clock pins   24.07 (7,750)     16.42 (7,758)     -7.66
clock-tree buffers                 11.57 (1,529)     7.97 (1,732)      -3.60
SRAM clock lead buffers            0.14 (13)         0.14 (13)         0.00
clock gates                        0.12 (52)         1.64 (459)        +1.52
repair, slew                       1.13 (2,717)      1.25 (2,646)      +0.11
repair, fanout                     1.02 (1,392)      0.65 (1,109)      -0.38
repair, setup                      0.97 (2,262)      1.02 (2,378)      +0.05
repair, capacitance                0.15 (137)        0.05 (107)        -0.10
hold buffers                       0.07 (680)        0.11 (827)        +0.03
port buffers                       0.02 (201)        0.01 (201)        -0.01
tie cells                          0.00 (2,580)      0.00 (2,625)      0.00
the rest (logic)                   6.32 (29,601)     4.96 (23,819)     -1.37
decoupling and filler cells        0.04 (74,650)     0.04 (75,529)     0.00
spare cells                        0.00 (930)        0.00 (930)        0.00
=================================  ================  ================  ========

Registers count the 62 spare flops (no clock, no power) and, in 1.3, the
eight sites' ``read_done`` flops. The clock-tree class holds every buffer
that the tree builder named (``clkbuf*``); the SRAM lead buffers are
``sram_clock_*``.

Narrowed revision, sign-off (mW):

=================================  ================  ================  ========
class                              1.2               1.3               change
=================================  ================  ================  ========
SRAMs                              28.45 (13)        23.33 (13)        -5.12
registers, with their clock pins   24.44 (7,750)     16.74 (7,758)     -7.70
clock-tree buffers                 11.03 (1,511)     8.05 (1,637)      -2.98
SRAM clock lead buffers            0.14 (13)         0.14 (13)         0.00
clock gates                        0.12 (52)         1.63 (459)        +1.51
repair, slew                       1.17 (2,765)      1.01 (2,666)      -0.15
repair, fanout                     0.76 (1,494)      1.07 (1,896)      +0.30
repair, setup                      1.07 (2,468)      1.40 (2,224)      +0.32
repair, capacitance                0.16 (224)        0.19 (165)        +0.02
hold buffers                       0.03 (387)        0.04 (531)        +0.01
port buffers                       0.03 (201)        0.01 (201)        -0.02
tie cells                          0.00 (2,581)      0.00 (2,623)      0.00
the rest (logic)                   6.10 (29,520)     4.92 (23,909)     -1.17
decoupling and filler cells        0.03 (66,054)     0.04 (66,495)     0.00
spare cells                        0.00 (930)        0.00 (930)        0.00
=================================  ================  ================  ========

By unit
-------

Base revision, sign-off (mW); cells that layout added (the tree, repair,
hold, port, tie, fill and spare cells) belong to no unit:

=======================  ==========  ==========
unit                     1.2         1.3
=======================  ==========  ==========
added in layout          21.44       17.65
``u_accum``              16.26       7.07
eight ``u_site*``        24.70       23.61
``u_texture``            4.13        3.83
``u_hlags``              3.56        3.32
``u_labeler``            1.47        0.31
``u_input``              1.39        1.27
``u_classifier``         0.47        0.22
``u_records``            0.46        0.11
``u_settings``           0.13        0.13
``u_apb``                0.07        0.07
reset synchronizers      0.02        0.02
=======================  ==========  ==========

The accumulator holds three of the four levers: its macros' spare accesses
(its SRAMs read 10.23 mW in 1.2 and 5.11 mW in 1.3), its 192 capture
registers and the gates on its totals and terms. Each site's SRAM reads
2.28 mW in both releases (the line buffers are read as before).

Gating
------

================================================  ================  ================
figure                                            base 1.2          base 1.3
================================================  ================  ================
registers behind no gate                          2,649, 17.41 mW   193, 1.18 mW
clock gates (in the RTL / made by synthesis)      52 / 0            61 / 398
gates open over half the workload, their          8, 904,           211, 1,549,
registers and power                               6.44 mW           10.97 mW
================================================  ================  ================

Release 1.2's eight mostly open gates were the sites', open 93% of the
workload. In release 1.3 the 211 mostly open gates are those whose enable
is the pixel stream's valid (open 93%): on them a gate saves nothing and
costs about 3.5 uW, some 0.7 mW in all. Synthesis gates every enable of
eight bits or more; it has no activity to weigh them by (a weak point,
listed below).

Levers, judged after the clock tree
-----------------------------------

Each row adds one lever to the row above it. The runs are of the base, at
``NUM_CORES`` = 4, through ``make cts`` and ``make power-estimate``:

==========================================  ==========  ========  ========================================
run                                         estimate    change    what the lever changed at the tree
==========================================  ==========  ========  ========================================
release 1.2's RTL and flow (a base build    72.0 mW     --        1,517 tree buffers, latency 2.39 to
of commit ``46289cd``)                                            2.93 ns (1.2's own layout)
+ synthesis' clock gates (8 bits and more)  65.0 mW     -7.0      398 gates for 3,049 bits; 1,345 tree
                                                                  buffers, latency 2.20 to 2.55 ns
+ tree without buffer distance and size 16  64.8 mW     -0.2      1,603 smaller buffers, latency 1.80 to
                                                                  2.13 ns, skew 327 ps (346 before)
+ RTL: spare accesses off, capture gates,   56.9 mW     -7.9      SRAMs -5.1, registers -1.8, tree -0.8
rec_tdata[0] register (the release's RTL)
sign-off of that layout, routed             57.59 mW    --        flow estimate 1.2% below sign-off
==========================================  ==========  ========  ========================================

``runs/runs.csv`` holds these four runs as ``power_cts_*``, the first routed
sign-off of release 1.3 as ``r13_first_*`` and the release's as
``release_1_3_*``. The first three runs were made from scratch copies of the
working tree at
the stated settings (the second and third with the synthesis and clock-tree
settings that ``tools/synth.tcl`` and ``flow/config.mk`` now hold, on the
RTL of commit ``46289cd``); the fourth is the release's base. The estimate
of release 1.2's flow read 72.0 mW against sign-off's 74.09 mW of release
1.2's layout (-2.8%; sequential 23.2 against 24.07, clock 11.3 against
11.84, SRAMs 28.4 against 28.46), and the release's 56.9 mW against
57.59 mW (-1.2%), so the estimate orders the levers as sign-off does.

At sign-off the levers split by class as in the table above: the SRAMs'
-5.12 mW are the spare accesses (expected 3.4 mW: sign-off's power takes the
enable's and the read and write strobes' duties as independent, so that
lowering all three lowers more than the accesses alone); the registers'
-7.66 mW, the tree's -3.60 mW, the logic's -1.37 mW (multiplexers of
enables) and the gates' +1.52 mW come from the clock gates of synthesis and
of the RTL together (expected 8.7 mW in all) and the tree settings.

Repair buffers, by cause and what they drive
--------------------------------------------

Base revision, sign-off (buffers, mW):

==================  ====================  ==============  ==============
cause               drives                1.2             1.3
==================  ====================  ==============  ==============
slew                reset                 1,237, 0.00     1,216, 0.00
slew                scan enable           841, 0.00       767, 0.00
slew                SRAM inputs           628, 1.11       612, 1.15
slew                data                  10, 0.02        50, 0.10
fanout              data                  1,242, 1.02     893, 0.61
fanout              reset                 91, 0.00        101, 0.00
fanout              scan enable           56, 0.00        72, 0.00
fanout              clock gate enable     1, 0.00         41, 0.03
setup               data                  1,400, 0.48     1,320, 0.63
setup               scan enable           491, 0.00       730, 0.00
setup               SRAM inputs           281, 0.49       210, 0.37
setup               reset                 88, 0.00        64, 0.00
setup               clock gate enable     1, 0.00         53, 0.03
capacitance         data                  137, 0.15       97, 0.05
hold                scan chains           383, 0.03       598, 0.04
hold                data                  262, 0.02       212, 0.06
hold                SRAM inputs           26, 0.02        14, 0.01
==================  ====================  ==============  ==============

(Rows under five buffers in both releases are left out.) The reset and
scan-enable trees stand still in the workload and read no power. The
buffers on the line buffers' write bus and addresses, which cross all six
macro columns, read 1.5 mW; the limits behind them are Liberty's (0.476 ns
of slew at an SRAM input, fanout 8), read as they are. They were not
changed in this release.

Not tried, or tried and left
----------------------------

* Line-buffer reads that reach above a frame's first line (36 of 512 line
  reads per 64-line frame in the workload, about 1.1 mW): not tried.
* Gates weighed by activity (synthesis' power weight with the workload's
  ports as a dump): not tried; the 211 mostly open gates cost about 0.7 mW.
* ``repair_timing -recover_power`` on the placed or routed design: not
  tried, to keep the setup slack for the 0.10 ns floor and a later metal
  change.
* Sharing tie cells (2,625 in the base of 1.3, 19,051 um2, no power): not
  tried.
* Repair buffers on the SRAM write bus (1.5 mW): not changed.
* Smaller leaf buffers of the tree (the builder chose ``sg13g2_buf_4`` and
  ``_8`` for most leaves): not tried beyond leaving out size 16.
* A power-weighted tree, or gates moved nearer their registers: not tried;
  in 1.3 the median gate stands 6 um from its registers' centre, eleven over
  100 um.
