Area recovery, release 2.0
==========================

Release 2.0 builds the segmenter from its RTL again, with CR2 in it, and
sets each outline from the cells that the layout measures. The area ledger
(``scripts/area_ledger.py``) splits a layout's cell area by unit, by cell
class and by floorplan region. Its cell area is sign-off's ``cell_area_um2``
less the antenna diodes, and it was within 0.5 um2 of sign-off's figure on
the four routed layouts of releases 1.5 and 1.6. Every figure below is the
ledger's unless it names another source. The placed figures are all in
release 1.6's outline (core 1,720.80 x 1,640.52 um), with the base's flow at
``NUM_CORES`` = 4.

Ledger before the levers
------------------------

The rolled-in base is commit ``88b32ae`` (release 1.6's RTL in ``rtl/``)
through placement. Release 1.6's routed base is the ECO'd layout of
``6179cb8``.

=======================  ========================  ========================
class                    rolled-in base, placed    release 1.6 base, routed
=======================  ========================  ========================
scan flops               7,898 / 501,645 um2       7,898 / 501,790 um2
clock gates              460 / 14,189              460 / 14,189
synthesized logic        24,981 / 241,090          24,795 / 240,243
tie cells                2,621 / 19,022            2,620 / 19,015
repair buffers           3,595 / 32,988            3,597 / 30,954
hold buffers             31 / 459                  568 / 4,598
clock tree               0                         1,988 / 30,330
reset tree               1,170 / 11,616            1,203 / 11,893
scan-enable tree         1,488 / 10,779            1,503 / 10,418
spare clusters           992 / 12,487              992 / 12,487
cell area                43,236 / 844,275          45,624 / 875,916
=======================  ========================  ========================

Of the 2,621 tie cells, 2,554 each held one SRAM pin (BIST, bit mask and
delay inputs, 206 a macro after the flow's tie repair). The scan-enable
"tree" was 1,488 repair buffers. By unit the labeler held 205,797 um2 of the
placed area, the accumulator 111,685 and the record output 85,984.

Levers, measured at placement
-----------------------------

Each step below adds to the one before it.

======================================================  ==========  ==========  ===========
step                                                    cell area   change      class
======================================================  ==========  ==========  ===========
rolled-in base (``88b32ae``)                            844,275     -           -
shared tie cells, scan-enable tree, reset tree split    823,173     -21,101     see below
register removals in the RTL                            778,644     -44,529     see below
======================================================  ==========  ==========  ===========

The flow's levers, by class:

=================  ========  ========================================================
class              change    cause
=================  ========  ========================================================
tie cells          -16,097   2,218 fewer: runs of up to 8 pins along each SRAM's pin
                             edge share one tie (335 ties for 2,554 pins)
scan-enable tree   -1,531    1,206 cells against 1,488 repair buffers
reset tree         -1,384    1,028 buffers against 1,170: clusters cut in proportion to
                             the clusters each side needs, so leaves hold 8 sinks
repair buffers     -2,032    162 fewer, mostly the slew buffers of the old trees
hold buffers       -252      at placement only
=================  ========  ========================================================

The router's repair split the shared ties back into one a pin ("added 2219"
at placement) until each shared tie and its net were made dont-touch; at 8
pins, the kit's fanout limit, sign-off's electrical check passes on them.

The scan-enable tree first cost hold: timed from the clock edge, as the flow
had timed ``scan_en`` for repair, it took 530 hold buffers at the clock tree
against 188 in the rolled-in base. Sign-off holds ``scan_en`` constant in
both modes, so the flow now times it for setup only, and the tree then took
169.

The register removals, by synthesis of each unit (flat netlist before scan):

============  ==========  ==========  =====================================================
unit          flops       area (um2)  what went
============  ==========  ==========  =====================================================
accumulator   1,052, 828  -14,594     the spare word's slices and the bits above ``Q``
                                      and ``GV``, always 0
classifier    645, 425    -9,831      copies of totals that still stand in the
                                      accumulator during the search
labeler       1,699,      -5,596      the label rows' valid bits and a copy of record
              1,571                   bit 62
texture       523, 511    -572        bit 1 of the squares, always 0
total         7,898,      -32,875     650,072 to 617,197 um2
              7,314
============  ==========  ==========  =====================================================

The labeler's count includes the closing-pass fix's one flop. At placement
the removals took 585 scan flops (-37,130 um2) and with them clock gates,
tie cells, logic and tree buffers (-44,529 um2 in all). Worst setup at
placement stayed at +0.03 ns (+0.01 ns in the rolled-in base).

Chain order
-----------

Every hold buffer on a scan chain of release 1.6 sat on a hop between flops
with no clock gate in common. Ordering each chain by clock gate within
location was measured on the same netlist, before and after, through the
ECO stage:

=====================================  =============  =============
figure                                 location only  by clock gate
=====================================  =============  =============
chain wire at global placement         245.7 mm       220.9 mm
chain wire after the clock tree        215.1 mm       207.8 mm
hold buffers inserted at the tree      188            99
hold cells on chains, routed           265 (2,076)    60 (490 um2)
hold cells in all, routed              475 (4,111)    191 (2,003)
worst setup / hold, routed (flow)      0.451 / 0.066  0.535 / 0.088
=====================================  =============  =============

The saving, about 1,600 um2 on the chains, is below the plan's 4,000 to
10,000 um2: release 1.6's whole chain hold area was 3,498 um2.

Outlines
--------

The base's width was set from the routed cell area at 52% of the free
core, and the cut taken by region. Each candidate was taken to a routed
layout. Densities are cell area over the region's free area; overflow is the
global router's first route, before its repair; the routing model is
``make routing-predict`` (the largest predicted demand over supply).

=============================  ============  ============  ============  ============
candidate                      core width    utilization   channel C     first-route
                                                           density       overflow
=============================  ============  ============  ============  ============
release 1.6 base, routed       1,720.80      52.2%         0.588         71
A and B narrowed, east 20.76   1,652.16      51.6%         0.576         440
A and B kept                   1,648.32      51.9%         0.583         322
A and B kept, area at 52%      1,655.04      52.2%         0.590         1,221
chosen                         1,657.92      51.7%         0.576         293
chosen, narrowed revision      1,585.92      56.4%         0.621         199
release 1.6 narrowed           1,648.80      56.9%         0.641         1,952
=============================  ============  ============  ============  ============

The first two candidates had a netlist one change before release 2.0's
(the dropped REC write, ``doc/design_review.rst``, R2-2). Candidates with the
east strip at 15.00 and 18.84 um found no row site for a spare scan flop.
Channels A and B kept their width: the narrowed candidate's overflow sat in
channel B by the corridor, and the routing model reads their Metal4 the
fullest (0.62 and 0.56 in the chosen base, 0.67 and 0.64 in the narrowed
revision). The chosen base's channel C holds 495,841 um2 at 0.576, and the
narrowed revision's 460,854 um2 at 0.621, against release 1.6's 0.588 and
0.641. Every candidate routed with no violation in detailed routing.

The column keeps 1,200.00 um and its arrangement. At 624, 626 and 627 rows
the band between the tiers kept no row clear of the keep-outs, and the
final report found the east strip cut off from ``VDD``; 628 and 629 rows
routed clean, and a trial at 630 rows found no clock-tree tap for PAR's lead.
The column has 628 rows, 49.3% utilization.

Before and after
----------------

Routed layouts of release 1.6 and release 2.0. Cell areas are sign-off's
for release 1.6 and the layout check's (sign-off's definition) for release
2.0, whose layouts ``make signoff`` rebuilds byte for byte
(``runs/release_2_0.rst``); tie and hold cells are the ledger's.

=====================  ============  ============  ============  ============  ============  ============
figure                 base 1.6      base 2.0      narrowed 1.6  narrowed 2.0  column 1.6    column 2.0
=====================  ============  ============  ============  ============  ============  ============
die (um2)              2,895,565     2,790,983     2,775,814     2,671,233     2,893,968     2,875,824
die change             -             -3.61%        -             -3.77%        -             -0.63%
cell area (um2)        875,932       813,466       887,213       820,795       896,201       815,584
utilization            52.2%         51.7%         56.9%         56.4%         53.6%         49.3%
scan flops             7,898         7,314         7,898         7,314         7,898         7,314
tie cells              2,620         359           2,621         363           2,638         359
hold buffers           568           160           483           624           929           157
=====================  ============  ============  ============  ============  ============  ============

The base meets the aim: its die is 2,790,983 um2 against 2,808,000 um2,
with its cells at 0.813 mm2 against the 0.827 mm2 that the aim allowed. The
narrowed revision holds 141 hold buffers more than in release 1.6 and keeps
8 ps of hold at the fast corner at sign-off, the thinnest margin of the
three.
