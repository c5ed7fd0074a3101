Column revision: arrangement trials
===================================

The column revision (doc/plan.rst, Column revision) was laid out in five
macro arrangements, each taken at least to global route with
``make REVISION=column COLUMN_TRIAL=NAME grt NUM_CORES=4`` and the settings
named below (``COLUMN_ARRANGEMENT`` and the other ``COLUMN_*`` settings of
``flow/config.mk``, given in the environment). Every trial read the base's
synthesized netlist and stitched the base's scan chains flop for flop. Each
was judged from the router's global-route report (``5_1_grt.log``), the
routing model's prediction from the placed DEF
(``scripts/routing_model.py compare``, ``runs/routing_model.rst``), the cut
table (``scripts/routing_model.py cuts``), the endpoints by class at the
clock tree (``make stage-classes``, wires estimated from placement) and,
from the fourth trial on, the power predicted at the clock tree from the
base's breakdown by cell class (``scripts/power_predict.py``). The pictures
are ``runs/column_trial_*.svg``, drawn from each trial's placed DEF.

Arrangements
------------

==============  ===========================================================================
name            macros
==============  ===========================================================================
ladder          all twelve 256x64 macros lying in one stack, pairs facing shared channels
                of 79.38 and 98.28 um, strips of 197.76 and 197.60 um beside the stack,
                PAR lying at the north edge
tiers           the review's draft: eight line buffers upright side by side on the south
                edge (four channels of 53.76 um), ACC0 to ACC2 and REC upright on the
                north edge, PAR lying in the band between the tiers
columns         line buffers two high in four columns against the south-east corner, as
                the base's columns 1 to 4; REC back to back with LB1 facing the west
                strip; ACC0 to ACC2 upright in the north tier
columns_north   line buffers as in ``columns``; REC, ACC0, ACC1, ACC2 upright in the north
                tier, REC facing the labeler's area at its west end
columns_flip    line buffers as in ``columns``; ACC0, ACC1, ACC2 at the north tier's west
                end over the west strip, REC on its east edge facing west across the
                labeler's area, PAR lying in that area (chosen)
==============  ===========================================================================

Global route
------------

Overflow is the router's total over capacity in tracks, by layer. The model
figure is its predicted demand over supply for the whole core, with the
region that it rates highest on Metal4. Setup is the worst slack after
placement repair, ideal clocks, as the flow reports it.

===========================  ========  ==========================  ===========  ========  ==========================
trial                        Metal2    overflow, M2 / M3 / M4 /    global wire  placed    model M2 / M4 (highest M4
                             reserve   M5                          (m)          setup     region)
===========================  ========  ==========================  ===========  ========  ==========================
ladder                       0.65      11,941 / 19,356 / 2,981 /   6.80         -0.11     0.49 / 0.80 (west strip
                                       5,437                                              1.27)
tiers                        0.65      11,087 / 51 / 3,103 / 5     5.34         -0.00     0.49 / 0.79 (channel
                                                                                          LB4/LB5 1.66)
columns_north                0.65      13,223 / 318 / 3,937 / 46   6.02         -0.05     --
tiers                        0.45      5,308 / 42 / 2,537 / 1      --           -0.00     --
tiers, line-buffer tier      0.65      35,759 / 402 / 13,951 / 46  --           -0.01     --
raised 302.4 um
columns (east strip 30.24)   0.45      12,045 / 662 / 5,494 / 215  6.49         +0.07     --
columns_north (cn_a)         0.45      806 / 67 / 555 / 15         6.18         +0.01     0.57 / 0.93 (channel
                                                                                          LB1/LB3 1.89)
columns_north, chains        0.45      596 / 31 / 304 / 15         --           -0.32     --
stitched before placement
columns_flip, chains         0.45      819 / 151 / 329 / 37        --           -0.21     0.44 / 0.72 (channel
stitched before placement                                                                 LB1/LB3 1.42)
===========================  ========  ==========================  ===========  ========  ==========================

The model finds each candidate's crowded region where the router finds it:
the ladder's west strip, the single tier's line-buffer channels, the
channels A and B of the two-high arrangements. It under-rates the ladder's
Metal3 demand in its channels, where the router overflowed by 1,490 to
5,722 tracks in each, since it counts no detour round a lying macro. Its
figures are a ranking, not a prediction of the overflow itself.

Ladder
  Stacked lying macros leave no vertical route over 784 um of the width, so
  every bus that reaches all eight line buffers (the 64-bit write word and
  address, the pixel stream, the lag-1 chain) detours through the strips.
  The global route's wire grew to 6.80 m (the base 4.23 m) and Metal3
  overflowed at every channel mouth. Dropped.

Tiers
  Eight line buffers side by side leave channels of 53.76 um. Their vertical
  layers overflowed by 2,331 to 2,633 tracks in each channel, and the cut
  through the tier carries 608 nets on 469 free Metal4 tracks (1.30, guide
  1.04). Giving the router more of Metal2 halved the overflow but left it in
  the same channels, and raising the tier to open a second mouth for each
  channel made it worse. Dropped.

Two-high line buffers
  Four columns two high keep the base's channels A and B of 80.16 um. With
  the base's Metal2 reserve of 0.65 the global route still overflowed on
  Metal2 in the west strip and the channels; the column's data flows south
  to north, and only Metal2 and Metal4 run that way beside the macros. At
  0.45 the overflow fell to about a thousand tracks, and the detailed route
  of cn_a closed with no violation. Moving REC into the west strip
  (``columns``) crowded its pin edge (169% of what detailed routing can fill
  there) and was dropped; widening channels A and B to 100.32 um changed
  little (1,856 tracks).

Sign-off of the first two-high layout
-------------------------------------

The columns_north layout (cn_a, rebuilt as ``build/segmenter_column``) went
through a whole sign-off run. It failed three items:

* ``power_mw`` 70.36 mW against the goal of 68.39 mW;
* ``drc``: two NW.b1 markers at PAR's north corners, where rows beside its
  halo came within 1.8 um of its well;
* ``record``: no row yet.

Setup was +0.215 ns, hold +0.095 ns, static drop 0.36%. The power went into
wire: 5.16 m routed against the base's 3.30 m, register switching
+2.0 mW, the tree +1.3 mW and slew and capacitance repair +1.2 mW. The
largest single cause was the scan chains. Stitched in the base's order
after the column's placement, consecutive flops stood 227 um apart on
average (the base 26 um), 1,746 mm of chain wire that every register's
output drives in functional mode. The prediction at the tree had read
68.84 mW, over the bound, so the plan changed before a further route:

* the chains are stitched in the base's order before global placement, so
  that the placer sees them (``flow/pre_global_place_hook.tcl``); chain
  wire 397 mm placed, the chains themselves unchanged
  (``scan_chains.txt`` equal to the base's);
* a lying macro's well keep-out passes its corners
  (``flow/well_keepout.tcl``).

With the chains seen, the placer moved the labeler into the north tier and
the accumulator's logic into the west strip, away from its macros. Its
sign-off power run read 68.51 mW and +0.098 ns of setup, the worst path an
accumulator read through a long wire. ``columns_flip`` puts the
accumulators over the west strip, where their logic now settles, and gives
the labeler the north tier's east part with REC and PAR.

Power at the tree
-----------------

The flow's estimate at the clock tree (``make power-estimate
POWER_STAGE=cts``) of each layout is set against the base's at the same
stage, class by class, and sign-off's base breakdown of release 1.4 is
scaled by the ratio (``scripts/power_predict.py``).

=================================  ==========  ==========  ============  =============
layout                             estimate    predicted   sign-off      sign-off setup
                                   (mW)        (mW)        (mW)          (ns)
=================================  ==========  ==========  ============  =============
base, release 1.4                  64.70       --          65.44         +0.579
columns_north (cn_a)               67.93       68.84       70.36         +0.215
columns_north, density 0.65        67.65       68.56       --            --
columns_north, chains first        66.55       67.27       68.51         +0.098
columns_flip, chains first         65.39       66.11       66.93         +0.063
=================================  ==========  ==========  ============  =============

The prediction reads 0.8 to 1.5 mW under sign-off on the column, because the
routed wires of a taller block exceed the placement estimate by more than
the base's do; a prediction within about 1.5 mW of the bound is a warning.

Closure of columns_flip
-----------------------

The columns_flip trial's worst path was ACC2's read into its capture
register through a 0.34 pF wire (+0.063 ns at sign-off). Moving every
capture register to its SRAM pin after global placement
(``COLUMN_CAPTURE_AT_SRAM_PINS=1``, ``flow/sram_capture.tcl``) cured the path
at the tree (+0.51 ns) but lined 727 registers along the pin edges: the
global route overflowed by 6,370 tracks and the routed setup fell to
-0.589 ns before the ECO stage. Dropped. The column's ECO stage instead
repairs setup to 0.15 ns on the routed, extracted database
(``ECO_SETUP_MARGIN`` in ``flow/config.mk``), which lifted the routed
layout's flow figure from +0.111 to +0.172 ns.

The release layout (``build/segmenter_column``, columns_flip, chains stitched
first, Metal2 reserve 0.45) signed off at 66.72 mW, setup +0.148 ns, hold
+0.084 ns, static drop 0.25%, with a global-route overflow of 1,414 tracks
(883 / 142 / 355 / 34) and a detailed route with no violation
(``runs/release_1_5.rst``). Its cut table, from the placed DEF, the global
route's guides and the routed DEF:

==============  =======  ===========  ======  ===========  ============  =============
cut             y (um)   free Metal4  nets    nets over    guide Metal4  routed Metal4
                         tracks       across  Metal4       over supply   over supply
==============  =======  ===========  ======  ===========  ============  =============
line-buffer     402.57   1,462        800     0.55         0.47          0.40
row, south
between rows    799.47   2,458        817     0.33         0.27          0.24
line-buffer     1192.59  1,462        1,126   0.77         0.61          0.56
row, north
between tiers   1600.83  2,458        1,323   0.54         0.49          0.37
north tier      2009.07  969          556     0.57         0.49          0.46
==============  =======  ===========  ======  ===========  ============  =============

Not tried
---------

* A region that holds a unit: the placer closes a region to every other
  cell, and the flat netlist names only a unit's registers, so its gates
  would be held out of it (doc/plan.rst, Narrowed revision).
* Other tree plans: the tree kept the base's settings; its power, 12.02 mW
  against the base's 11.58 mW, stayed within the bound.
* A Metal4 reserve of 0.25: it brought cn_a's north-row cut from 0.86 to
  0.81 routed and raised the overflow to 12,454 tracks; the chains stitched
  first brought that cut to 0.53 with the base's reserve.
