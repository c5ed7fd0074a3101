Narrowed revision: placement trials at global route
===================================================

The narrowed revision (doc/plan.rst, Narrowed revision) was taken to global
route with ``make REVISION=narrow grt NUM_CORES=4`` in five variants, each
judged from the router's global-route report (``5_1_grt.log``), its
congestion report (``congestion.rpt``, summed by region below) and the cell
area of each region in the placed DEF (``placed.def``, cells counted by their
centre; named registers give the units). Every variant read the base's
synthesized netlist and stitched the scan chains in the base's order. The
base's global route, for reference, ends with 151 tracks of overflow on 5
gcell edges (119 on Metal2, 32 on Metal4), most of them in channel B north,
and its detailed route has no violation.

Regions are those of the floorplan: channel A lies between columns 1 and 2
(x 339.10 to 419.26 um), channel B between columns 3 and 4 (661.62 to
741.78 um) and channel C between columns 5 and 6 (984.14 to 1,519.34 um in
the narrowed outline). South and north are the halves beside the south and
north macros.

=========================  =========  =========  =========  =========  ==========
figure                     density    density    channel    APB        kept:
                           0.65       0.60       caps 50%   fenced     density
                                                            0.62       0.60
=========================  =========  =========  =========  =========  ==========
overflow, tracks           1,735      1,520      19,759     2,492      1,520
Metal2 / Metal4            1436/299   1290/230   7503/2249  1703/395   1290/230
channel B, north / south   796/404    751/235    --         43/159     751/235
channel A, north / south   169/242    229/154    --         6/473      229/154
west strip, south, vert.   33         24         1,432      1,335      24
channel C cells (mm2)      0.505      0.493      0.566      0.490      0.493
accumulator registers in   19,116     21,916     0          --         21,916
channel B (um2)
worst setup after the      +0.87      +1.06      +0.31      +0.92      +1.06
tree (ns)
=========================  =========  =========  =========  =========  ==========

Density 0.65
  The base places at a density of 0.60. Channel C holds 0.527 mm2 of cells
  in the base, and in the narrower channel those need 0.633 of its free area
  (doc/plan.rst), so the first trial placed at 0.65. Channel C then held
  0.505 mm2, and the overflow was not in channel C but in channels A and B,
  on their vertical layers: the accumulator's registers in channel B doubled
  (19,116 against 8,955 um2 in the base), and the denser placement raised
  channel B's own density (south half 0.57 against 0.53 of its area).

Density 0.60
  The base's density put less into channels A and B and reduced the
  overflow to 1,520 tracks, still mostly channel B north (751) on Metal2.
  The accumulator still left channel C (21,916 um2 of its registers in
  channel B).

Channel caps
  A placement blockage with a maximum density of 50% over channels A and B
  kept every cell out of them: the placer took it as a full blockage, and the
  overflow rose to 19,759 tracks. Dropped.

A region for the accumulator
  A region holding the accumulator's registers in channel C was refused by
  the global placer: it closes a region to every cell outside its group, so
  the other cells lacked 0.083 mm2 of rows. Dropped before global route.

APB registers fenced in the west strip
  The plan puts the APB registers at the south end of the west strip, but
  the placer puts them in channel C beside the core settings, to which they
  copy every threshold set. A fence sized for their registers at density
  0.62 (x 10.08 to 215.52 um, y 11.34 to 298.62 um) freed channel C: the
  accumulator's registers stayed there (71,325 um2 against 42,716 in the
  trial at 0.60) and channel B's overflow fell to about 200 tracks. The core
  settings then split between the west strip, channel A and channel C, and the
  copy bus between the APB registers and the core settings overflowed the
  west strip's south half (1,335 tracks, vertical) and Metal3/Metal5 over
  column 1's south macro (256, horizontal). The tightest gcell rose to 174%
  of what detailed routing can fill. The placer's choice of channel C for the
  APB registers is the shorter data flow; the fence was dropped.

Kept: density 0.60
  The last column is the variant that was kept, the outline alone with the
  base's settings. Its detailed route closed with no violation (80, 9, then
  0 violations in the router's passes; ``5_2_route.log``), so the overflow at
  global route did not carry into the routed design. Its sign-off is recorded
  in ``runs/narrow_signoff.rst``, where timing repair was then held to sizing
  and buffering in both revisions; with that, the same placement settings
  leave 1,208 tracks of overflow at global route (the base 324), again in
  channels A and B, and the detailed route closes with no violation.

The figures come from the runs named in each column; the cell areas from the
placed DEF of each run, read with the region boxes above.
