Routing model
=============

The routing model sets the track length that routing can use against the
length that the nets need, for each routing layer in each region of the
floorplan. It follows "Requirements for Models of Achievable Routing"
(A. B. Kahng, S. Mantik and D. Stroobandt, ISPD 2000). The slides "Models of
achievable routing" (slides 3 to 6) compare required with available
resources, and reduce the area of layer ``i`` by the utilization factor
``U_i = r (1 - v_i) s_i``, with a routing efficiency ``r``, a via impact
factor ``v_i`` and a signal-net fraction ``s_i``. ``scripts/routing_model.py``
(Python 3 with NumPy) applies this to the segmenter, calibrates its demand
estimate on the routed base and predicts a revision from its global
placement. It is a judgement aid with no pass or fail of its own. It exits
with an error on a missing file, on input that it cannot parse and on a
region that it cannot find.

Regions
-------

The regions are derived in each DEF from the macros, which are found by
instance name as in ``flow/floorplan.tcl`` (``u_site0.u_sram.u_macro`` is LB0,
``u_accum.u_acc0.u_macro`` is ACC0, and so on). A column spans the x extent of
its two macros, from the south edge of the south macro to the north edge of
the north macro. The core is the extent of the rows. Channels and strips run
the full core height, so the corridor overlaps them where it crosses them,
and each column box holds its own part of the corridor. Over a column only
Metal5 is reported, because the SRAMs block Metal1 to Metal4.

===========  =====================  =====================  ===================  ===================
region       west edge              east edge              south edge           north edge
===========  =====================  =====================  ===================  ===================
west strip   core                   column 1               core                 core
channel A    column 1               column 2               core                 core
channel B    column 3               column 4               core                 core
channel C    column 5               column 6               core                 core
east strip   column 6               core                   core                 core
corridor     column 1               column 6               highest south macro  lowest north macro
column N     its macros             its macros             south macro          north macro
===========  =====================  =====================  ===================  ===================

The columns hold LB0/LB1, LB2/LB3, LB4/LB5, LB6/LB7, ACC0/ACC1 and ACC2/REC
from west to east, south macro first. PAR lies inside channel C. In the base
(``build/segmenter/global_place.def``) the boxes are, in um:

===========  =======  ======  =======  =======
region       x0       y0      x1       y1
===========  =======  ======  =======  =======
west strip   10.08    11.34   220.32   1651.86
channel A    339.10   11.34   419.26   1651.86
channel B    661.62   11.34   741.78   1651.86
channel C    984.14   11.34   1591.34  1651.86
east strip   1710.12  11.34   1730.88  1651.86
corridor     220.32   795.82  1710.12  867.38
column 1     220.32   11.34   339.10   1651.86
column 2     419.26   11.34   538.04   1651.86
column 3     542.84   11.34   661.62   1651.86
column 4     741.78   11.34   860.56   1651.86
column 5     865.36   11.34   984.14   1651.86
column 6     1591.34  11.34   1710.12  1651.86
===========  =======  ======  =======  =======

Supply
------

The routing layers are Metal2 to Metal5, as ``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER`` in ``flow/config.mk`` set them. The routed base carries
no signal wire on Metal1 (the script reports 0.0 um), only Via1 landings on
cell pins, so Metal1 stays out.

Each layer is sampled on the tracks of the DEF, as ``flow/tracks.tcl`` lays
them. Metal2 and Metal4 run on the 0.48 um x tracks and Metal3 and Metal5 on
the 0.42 um y tracks, and each track is sampled at every track of the other
direction. A sample is blocked when a blocking shape comes closer than the
layer's minimum spacing plus half its wire width across the track, or closer
than the spacing along it. Blocking shapes are the LEF obstructions and pin
shapes of every block (the 13 SRAMs, placed and oriented as in the DEF) and
every VDD and VSS shape of the layer in ``SPECIALNETS``. These are the via
arrays of the supply stacks from the Metal1 rails up to the TopMetal1 straps,
the Metal5 straps over the macros, and their fill. Shapes that overlap are
counted once. The free share is the signal-net fraction ``s_i``, measured
here, where Sai-Halasz's model sets 20% for power and ground ("Review of
existing models", slide 9).

The via impact follows Chong and Brayton ("Review of existing models
(cont.)", slide 10): every wire uses via stacks that block wires on the
layers below, and ``v_i`` comes from the real via area. The script counts a
stack through layer ``i`` where one net has a via from the layer below and a
via to the layer above at the same point. Each stack blocks the smallest LEF
via pad of the layer grown by the layer's spacing, 0.205 um2 on Metal2 to
Metal5, about one track point. ``v_i`` is the blocked area over the region's
area. On a routed design the stacks are counted in the DEF. A prediction uses
the fitted number of stacks per pin times the pins in the region.

The routing efficiency is ``r`` = 0.65, the constant that Chong and Brayton
use for every layer (slide 10). Their model counts power and vias on their
own, as this one does. Sai-Halasz's 40% (slide 9) goes with a fixed 15% via
blockage per layer, and Chen et al. use 40% to 66% (slide 11). The reference
asks whether ``r`` is constant over the layers ("Routing efficiency", slides
18 and 19). The model keeps one value, so differences between layers show in
the base's ratios below. The router's own layer adjustments in
``flow/global_route.tcl`` (65%, 50%, 15% and 15% on Metal2 to Metal5) are not
part of the model.

The supply of a layer in a region is therefore its free track length times
``(1 - v_i)`` times ``r``.

Demand
------

The measured demand comes from a routed DEF. Each wire segment is clipped to
the region box, and each via is counted where it stands, by the layer that it
lands on from below. For the base the parser's totals equal the router's own
report in ``5_2_route.log`` (648.5, 932.1, 1,103.3 and 892.8 mm on Metal2 to
Metal5, and 397,299 vias). A global route is measured from its guides. A guide
box that is longer than it is wide in its layer's direction counts from the
centre of its first gcell to the centre of its last.

The estimate comes from a placed or globally placed DEF. Each pin sits at the
centre of its LEF shapes, moved by its component's position and orientation.
The half-perimeter of each net's pin box (not a Steiner estimate) is split
into its horizontal and its vertical part, and each part is spread evenly
over the bins of 10 x 10 track points (4.80 x 4.20 um) that the box touches.
The horizontal part feeds Metal3 and Metal5 and the vertical part Metal2 and
Metal4, each layer through its own factor. The part that falls on a macro has
a second factor, so that horizontal length over an SRAM goes to Metal5 alone.
Vias are a fitted number per pin, placed at the pins.

Calibration on the routed base
------------------------------

Each factor is a ratio of totals over the whole block. The length factor of
a layer is its routed length outside the macros over the spread estimate
outside the macros, and likewise over the macros. The via factors are the
vias that land on a layer, and the stacks through it, over the pin count.
Ratios take every routed wire into account at once and leave the regions
free to test how the length is spread. A least-squares fit over 6 to 12
overlapping regions per layer would mostly absorb the errors that it should
show. The estimate is calibrated on the global placement, because a revision
is predicted from its global placement. ``build/segmenter/global_place.def``
holds 42,443 nets with 161,575 pins and 3,094.4 mm of half-perimeter. The
routed design holds 50,521 nets after buffering and the clock tree, and the
factors absorb the difference.

======  ===============  ===========  ============  ===============
layer   factor, open     over macros  vias per pin  stacks per pin
======  ===============  ===========  ============  ===============
Metal2  0.4904           0.0027       1.0727        0.2636
Metal3  0.7511           0            1.0172        0.0669
Metal4  0.8349           0            0.2432        0.0190
Metal5  0.4112           1.1457       0.1258        0
======  ===============  ===========  ============  ===============

Vias per pin count the vias that land on the layer from below (Via1 for
Metal2). The factors are kept in ``runs/routing_factors.json``, which the
calibration writes and which names the command that wrote it.

The table gives the base's supply, its routed demand and their ratio, with
the estimate from the global placement and its error against the routed
length. Lengths are in mm of track. The supply counts the stacks that the
model predicts, as it does for a revision.

==========  ======  ======  ==========  ======  ==============  ========  =====
region      layer   signal  via impact  supply  routed demand   ratio     error
==========  ======  ======  ==========  ======  ==============  ========  =====
west strip  Metal2  99.5%   0.59%       461.8   112.3           0.24      +3%
channel A   Metal2  98.4%   0.44%       174.5   69.9            0.40      +2%
channel B   Metal2  98.4%   0.45%       174.5   81.2            0.47      -10%
channel C   Metal2  96.6%   0.51%       1296.7  360.9           0.28      +2%
east strip  Metal2  96.2%   0.12%       44.1    5.6             0.13      -41%
corridor    Metal2  99.0%   0.48%       142.7   33.0            0.23      -7%
west strip  Metal3  99.5%   0.15%       530.3   170.1           0.32      -11%
channel A   Metal3  99.5%   0.11%       202.3   58.5            0.29      0%
channel B   Metal3  99.0%   0.12%       201.2   67.2            0.33      -22%
channel C   Metal3  96.7%   0.13%       1488.1  582.3           0.39      +6%
east strip  Metal3  96.2%   0.03%       50.4    3.1             0.06      -46%
corridor    Metal3  99.0%   0.12%       163.8   73.7            0.45      -12%
west strip  Metal4  99.5%   0.04%       464.4   210.6           0.45      -7%
channel A   Metal4  98.4%   0.03%       175.2   120.5           0.69      0%
channel B   Metal4  98.4%   0.03%       175.2   136.8           0.78      -10%
channel C   Metal4  96.6%   0.04%       1302.8  608.4           0.47      +3%
east strip  Metal4  96.2%   0.01%       44.1    6.7             0.15      -17%
corridor    Metal4  99.0%   0.03%       143.4   44.2            0.31      +18%
west strip  Metal5  98.1%   0           523.8   62.2            0.12      +33%
channel A   Metal5  98.2%   0           199.8   47.3            0.24      -28%
channel B   Metal5  98.2%   0           199.8   36.4            0.18      -15%
channel C   Metal5  97.8%   0           1508.4  310.0           0.21      +10%
east strip  Metal5  94.4%   0           49.5    0.6             0.01      +70%
corridor    Metal5  98.4%   0           163.0   59.8            0.37      -39%
column 1    Metal5  93.2%   0           281.8   97.0            0.34      0%
column 2    Metal5  93.2%   0           280.6   89.3            0.32      -9%
column 3    Metal5  93.2%   0           281.8   92.0            0.33      -10%
column 4    Metal5  93.2%   0           280.6   64.4            0.23      -12%
column 5    Metal5  93.2%   0           281.8   61.4            0.22      -1%
column 6    Metal5  93.2%   0           280.6   11.7            0.04      +21%
==========  ======  ======  ==========  ======  ==============  ========  =====

The estimate is within 11% on Metal2 to Metal4 in the west strip and in
channels A, B and C, except Metal3 in channel B (-22%). In channel C, which
the narrowed revision changes, it is within 10% on every layer, and over the
columns within 12% but for column 6 (+21%). Metal5 is the weak layer. The
corridor is underestimated by 39% and channel A by 28%, while the west strip
is overestimated by 33%. The corridor carries the pixel stream and the record
path along its length, which a net box spread evenly does not follow. The
east strip's percentages rest on less than 7 mm.

Via counts are within 10% for Metal2 and Metal3 in the west strip, channel C
and the corridor, and up to 23% short in channels A and B. Vias onto Metal5
are 43% to 45% short in channels A and B and 57% over in the west strip, and
no column holds more than 201 of them.

The highest ratios of the base are Metal4 in channel B (0.78) and in
channel A (0.69), then Metal4 in channel C and Metal2 in channel B (0.47).
The router's global-route log (``5_1_grt.log``) names its tightest area at
(676.8, 345.6) to (705.6, 374.4) um, in channel B. Its final congestion
report gives 324 tracks of overflow, 270 on Metal2 and 54 on Metal4, and the
router's ``congestion.rpt``, summed by region as in
``runs/narrow_trials.rst``, puts 314 of them in channels A and B. The
detailed route ends with no violation (``5_2_route.log``), and sign-off finds
no DRC marker (``runs/narrow_signoff.rst``). A ratio up to about 0.8 was
therefore routable in this flow, which is a reading of one design and not a
limit.

Global and detailed route of the base
-------------------------------------

The global route of the base, measured from its guides, puts more length on
Metal5 and less on Metal2 and Metal3 than the detailed route:

======  ============  ============
layer   guides (mm)   routed (mm)
======  ============  ============
Metal2  531.9         648.5
Metal3  704.9         932.1
Metal4  1148.5        1103.3
Metal5  1151.1        892.8
======  ============  ============

Because the model is calibrated on the detailed route, its prediction for
the base in the west strip, the channels and the corridor reads up to 45%
above the guides on Metal2 and Metal3 (Metal3 in channel B is 12% below), and
27% to 48% below them on Metal5. Compare a revision's guides with the
base's guides, region by region, rather than with the prediction alone.

Limits
------

The via impact of Chong and Brayton's model is small here, at most 0.59%
(Metal2 in the west strip). In its experiments the reference found via
impact severely underestimated by such models ("Model validation", slides 13
to 15), and it proposes a ripple form, in which a wire that crosses
``l + 1`` grid points at a via fill rate ``f`` is blocked with probability
``1 - (1 - f)^(l+1)`` ("Real Wiring Effects", slides 21 and 22). The model
does not use that form, so read a revision's ratios against the base's and
not as absolute figures. The estimate uses half-perimeters, so multi-pin nets
rest on the fitted factors. Clock nets with their wider spacing rule count as
ordinary wire, and pin access on Metal2 is left to ``r``.

Commands
--------

Run from the checkout with ``PDK_ROOT`` set. The LEF files are the kit's
``sg13g2_tech.lef``, ``sg13g2_stdcell.lef`` and the two SRAM LEFs
(``RM_IHPSG13_1P_256x64_c2_bm_bist.lef``, ``RM_IHPSG13_1P_256x16_c2_bm_bist.lef``),
and ``--lef`` replaces them. The base figures above come from these two runs,
about 15 s each::

    python3 scripts/routing_model.py calibrate --placed build/segmenter/global_place.def \
        --routed build/segmenter/final.def --factors runs/routing_factors.json
    python3 scripts/routing_model.py compare --placed build/segmenter/global_place.def \
        --factors runs/routing_factors.json \
        --guide build/segmenter/flow/results/ihp-sg13g2/segmenter/base/route.guide \
        --routed build/segmenter/final.def

For the narrowed revision, calibrate on the base, predict from the revision's
global placement, and after routing compare with its guides and its routed
DEF::

    python3 scripts/routing_model.py calibrate --placed build/segmenter/global_place.def \
        --routed build/segmenter/final.def --factors build/segmenter_narrow/routing_factors.json
    python3 scripts/routing_model.py predict --placed build/segmenter_narrow/global_place.def \
        --factors build/segmenter_narrow/routing_factors.json
    python3 scripts/routing_model.py compare --placed build/segmenter_narrow/global_place.def \
        --factors build/segmenter_narrow/routing_factors.json \
        --guide build/segmenter_narrow/flow/results/ihp-sg13g2/segmenter/narrow/route.guide \
        --routed build/segmenter_narrow/final.def

The script was seen to fail on bad input. A copy of the base's global
placement with the 13 macro lines taken out of ``COMPONENTS`` gave
``routing_model: error: macro LB0 not found`` and exit status 1. A copy of
``final.def`` with one via name changed gave ``unparsed routing word`` and
exit status 1, and a missing DEF gave ``missing file`` and exit status 1.

Narrowed revision
-----------------

The narrowed revision kept from the trials (``runs/narrow_trials.rst``,
placement density 0.60) is predicted from its global placement alone, and
then compared with its global route (guides) and its detailed route.
Commands, with the factors calibrated on the base as above (the calibration
written again gave the same factors as ``runs/routing_factors.json``)::

    python3 scripts/routing_model.py predict --placed build/segmenter_narrow/global_place.def \
      --factors build/segmenter_narrow/routing_factors.json
    python3 scripts/routing_model.py compare --placed build/segmenter_narrow/global_place.def \
      --factors build/segmenter_narrow/routing_factors.json \
      --guide build/segmenter_narrow/flow/results/ihp-sg13g2/segmenter/narrow/route.guide \
      --routed build/segmenter_narrow/final.def

``make REVISION=narrow routing-predict`` and ``routing-compare`` run the same
commands. Channel C narrows to 984.14 to 1,519.34 um, so its supply falls by
12% on every layer (Metal2 1,296.7 to 1,138.0 mm, Metal4 1,302.8 to
1,143.7 mm). Lengths in mm; an error is the prediction against the
measurement.

==========  ======  ======  =========  ================  =====  ===========  ======  ============  =============
region      layer   supply  predicted  predicted/supply  guide  guide error  routed  routed error  routed/supply
==========  ======  ======  =========  ================  =====  ===========  ======  ============  =============
channel C   Metal2  1138.0  381.6      0.34              305.1  +25%         365.0   +5%           0.32
channel C   Metal3  1306.3  602.0      0.46              412.2  +46%         557.3   +8%           0.43
channel C   Metal4  1143.7  649.7      0.57              639.2  +2%          620.6   +5%           0.54
channel C   Metal5  1328.9  333.9      0.25              471.6  -29%         325.5   +3%           0.24
channel A   Metal4  175.2   116.3      0.66              133.0  -13%         125.3   -7%           0.72
channel B   Metal2  174.5   80.0       0.46              68.3   +17%         86.1    -7%           0.49
channel B   Metal4  175.2   136.2      0.78              151.8  -10%         141.4   -4%           0.81
west strip  Metal4  464.3   288.6      0.62              279.1  +3%          268.2   +8%           0.58
corridor    Metal5  155.1   44.2       0.29              82.0   -46%         74.4    -41%          0.48
column 1    Metal5  281.8   120.0      0.43              124.2  -3%          123.0   -2%           0.44
==========  ======  ======  =========  ================  =====  ===========  ======  ============  =============

In channel C the prediction came within 8% of the detailed route on every
layer, and its highest ratio is Metal4 at 0.57 (0.54 routed), against 0.47
routed in the base: the narrower channel is fuller but not the tightest
region. The model put the tightest regions on Metal4 of channel B (0.78) and
channel A (0.66), as in the base (0.78 and 0.69 routed), and the detailed
route used 0.81 and 0.72 of the supply there and closed with no violation
(``5_2_route.log``). Most of the global route's overflow sat there too. The
final congestion report of ``5_1_grt.log`` gives 1,208 tracks of overflow,
against 324 in the base, with 907 on Metal2, 299 on Metal4 and one each on
Metal3 and Metal5. The router's ``congestion.rpt``, summed by region as in
``runs/narrow_trials.rst``, puts 1,017 of them in channels A and B (605 in
channel B, 484 of those in its north half), 109 in the west strip and 41 in
channel C. The router names its tightest area at (72.0, 676.8) to
(100.8, 705.6) um, in the west strip, where the model's Metal4 ratio rises
from 0.42 in the base to 0.62 (0.45 and 0.58 routed), the third highest of
the revision. As on the base, the guides put more length on Metal5 and less
on Metal2 and Metal3 than the detailed route, and the model's Metal5 in the
corridor is low (-41%).

The full tables (every region and layer, and the vias) are printed by the
commands above; the figures here come from one run of each on the narrowed
build that was signed off (``runs/narrow_signoff.rst``).

Column revision
---------------

The column revision lays the macros out in one of two arrangements, and the
script derives its regions from the macros in the DEF whenever the six pairs
do not form the base's columns side by side. The twelve 256x64 macros are
grouped into rows that share their south and north edges. When every row holds
one macro and all of them share one x extent, the macros form a stack (the
ladder). When every row holds two or more macros, the rows are tiers. Any other
arrangement, or a macro that overlaps a row without lining up with it, ends the
run with an error.

===================  ==========================================  ==========================================
region               stack                                       tiers
===================  ==========================================  ==========================================
west and east strip  beside the stack, from its south edge to    beside each tier's macros, the tier's
                     its north edge                              height (``north tier east strip``)
channel A/B          between two macros of the stack, stack      between two macros of a tier, tier height
                     width
gap A/B              as a channel, where no pins face it         as a channel, where no pins face it
band                 ``south band``, ``north band``: full core   ``band`` between the tiers, and the south
                     width beyond the stack                      and north bands, full core width
over A               Metal5 only, the macro's own box            Metal5 only, the macro's own box
===================  ==========================================  ==========================================

A space is a channel when the signal pins of one of its two macros lie on the
edge that faces it, and a gap otherwise. PAR is a macro of its own (``over
PAR``) and lies inside a band. Regions narrower than 1 um are left out, such as
the 0.16 um left east of LB7 in the tiers. The regions do not overlap, except
``over PAR`` with its band.

The factors stay those of the base, calibrated as above. One change applies to
the stack and the tiers alone. Nothing crosses a macro from south to north, so
the vertical length that the spread puts over a macro is moved, within its bin
row, to the nearest open bin, and counted on Metal2 and Metal4 with the open
factor. Open runs narrower than two bins (9.60 um) take none of it, so that a
4.80 um gap between macros back to back does not take a whole tier's length.
This move rests on no calibration. In the base 13% of the spread vertical
length lies over the macros (193 of 1,442 mm), its factor over the macros is
about 0 on Metal2 and Metal4, and the open factor absorbs the detour. In the
ladder's global placement the share is 26% (587 of 2,229 mm). The script
prints the length that it moves. The detour also adds horizontal length on
Metal3 to reach the strip, which the model leaves out.

Global route of a candidate
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A candidate is judged at placement, before any detailed route, so ``compare``
also takes the global route's log and congestion report::

    python3 scripts/routing_model.py compare --placed BUILD/global_place.def --factors FACTORS \
        --router-log BUILD/flow/logs/ihp-sg13g2/segmenter/column/5_1_grt.log \
        --congestion BUILD/flow/reports/ihp-sg13g2/segmenter/column/congestion.rpt

Add ``--guide`` when the global route wrote its guides. A global route that
stops with an error writes none. The region table then carries the router's usage and
overflow of each layer, and a second table sets the prediction over the whole
core beside the router's resource, demand, usage and overflow per layer, with
the region of highest ratio. The router's resource counts tracks across gcell
edges after its layer adjustments, so compare its usage with the base's rather
than with the model's ratio. The last table sums the congestion report's
gcells by the region that holds their centre, vertical (Metal2 and Metal4) and
horizontal (Metal3 and Metal5). The script stops with an error when the log
holds no final congestion report, when a line of it does not parse, when its
layers do not add up to its total line, or when the congestion report's sum
differs from the log's total overflow.

On the base these figures read:

======  ================  ============  ===============  ===============
layer   predicted/supply  router usage  router overflow  highest region
======  ================  ============  ===============  ===============
Metal2  0.27              47.08%        54               channel A, 0.39
Metal3  0.32              33.96%        0                corridor, 0.40
Metal4  0.45              41.49%        17               channel A, 0.63
Metal5  0.20              20.54%        0                column 1, 0.33
======  ================  ============  ===============  ===============

Horizontal cuts
^^^^^^^^^^^^^^^

Every south-to-north net crosses each horizontal line between its pins, and
across a macro only the Metal2 and Metal4 tracks beside it are open. The
``cuts`` command counts both for one cut through the middle of each row of
macros and one across the middle of each space between rows (channel, gap and
band)::

    python3 scripts/routing_model.py cuts --placed BUILD/global_place.def \
        [--guide BUILD/flow/results/ihp-sg13g2/segmenter/column/route.guide] [--routed BUILD/final.def]

A cut sits in the middle of a cell row, clear of the supply rails and of the
router's gcell edges, and the script stops if a guide box ends on it. The free
tracks are the 0.48 um tracks of the DEF that the model's blocking rule leaves
open at that point, so the macros, their pins and the supply shapes are taken
out. The bits are the nets whose pins lie on both sides of the cut. A guide
crossing is one Metal2 or Metal4 guide box of one net that spans the cut, and
a routed crossing is one vertical wire segment across it. Each ratio is the
crossings over the free Metal4 tracks. The floorplan rule of the column
revision holds each cut to at most 0.8 on Metal4.

The base, from its global placement, guides and routed DEF:

==================  ======  ===========  ===========  ====  ===========  ============  =============
cut                 tracks  over macros  Metal4 free  bits  bits/Metal4  guide Metal4  routed Metal4
==================  ======  ===========  ===========  ====  ===========  ============  =============
through south tier  3585    1485         2092         1012  0.48         958 (0.46)    762 (0.36)
band (corridor)     3585    0            3585         1070  0.30         1026 (0.29)   732 (0.20)
through north tier  3585    1485         2092         1311  0.63         1221 (0.58)   937 (0.45)
==================  ======  ===========  ===========  ====  ===========  ============  =============

The base's cuts through the macros read 0.48 and 0.63 of Metal4 in bits, and
its routed wires 0.36 and 0.45. A cut across a gap between macros back to back
counts the gap's full width, but those tracks end at the macros on both sides,
so read the cuts through the rows for the limit.

``scripts/route_cuts.py``, which the global-route step runs, still counts the
vertical cuts across the base's columns and stops on the column's macros.
