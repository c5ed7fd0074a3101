Array-region segmenter: design plan
===================================

The segmenter serves one tap of a TDI line-scan camera in a patterned-wafer
inspector. It takes four 8-bit pixels a cycle and labels every 32x32-pixel
tile of the wafer image as memory array, logic or blank. Neighbouring tiles of
one class are joined into regions, and tile, merge, region and parameter
records go east to the defect detector, which picks its thresholds by region.
The block is one flat level, ``segmenter``, in IHP SG13G2 at 160 MHz
(6.25 ns) from release 1.4 (137 MHz, 7.30 ns, up to release 1.3; section
Speed grade, release 1.4), with 13 SRAM macros. The requirements estimate about 32,000
placed standard cells; the design as built holds 38,513 cells at synthesis
and 49,676 placed standard cells in the routed base (section Size says where
the excess sits).

This page is the specification. The ports, registers, record formats, resets
and every case where two requests meet on one resource are in
:doc:`interface`. The review of this plan is in :doc:`design_review`. The
requirements are the customer's text, cited here as the requirements.

Image and tiles
---------------

A line holds 2,048 pixels, which arrive as 512 beats of four pixels. Pixel
``i`` of beat ``b`` (bits ``8i+7:8i`` of ``pix_tdata``) has column
``x = 4b + i``. Line ``y`` counts from 0 at the first line of a frame.
``p(x, y)`` is the pixel value, 0 to 255.

Tile ``(c, r)`` covers columns ``32c`` to ``32c+31`` and lines ``32r`` to
``32r+31``, so a line holds 64 tiles (``c`` = 0 to 63) and tile row ``r``
holds lines ``32r`` to ``32r+31``. A tile column is eight beats wide. Line 31
of a tile row is its decision line. A frame has ``FRAME_LINES`` lines, and a
partial tile row at the end of a frame is never classified.

Measures
--------

The sizing parameter ``LAGS`` (16 in this design) sets ``H = LAGS - 8``
horizontal lags, ``dx`` = 1 to ``H``, and eight vertical lags, ``dy`` = 1 to 8.
The RTL accepts ``LAGS`` from 16 to 28. Above 28 the texture fields would have
to be scaled into one slice, and that layout is not built. ``LAGS`` was set
from the first synthesis, as the value that comes nearest the planned 32,000
cells (see Size below).

For every tile and every line of the tile, these partial sums are formed over
the 32 pixels of the tile in that line:

===================  =============================================================  ======
partial              sum over the tile's pixels of                                   bits
===================  =============================================================  ======
``PH[dx]``           ``|p(x,y) - p(x-dx,y)|``, only where ``x - dx >= 0``              13
``PV[dy]``           ``|p(x,y) - p(x,y-dy)|``, only where ``y >= dy``                  13
``PS``               ``p(x,y)``                                                        13
``PQ``               ``p(x,y)^2``                                                      21
``PGH``              ``(p(x,y) - p(x-1,y))^2``, only where ``x >= 1``                   21
``PGV``              ``(p(x,y) - p(x,y-1))^2``, only where ``y >= 1``                   21
===================  =============================================================  ======

Pairs reach into the tile to the west within the same line, so only pairs that
cross the start of a line are left out. Vertical pairs never reach above the
first line of the frame. The vertical gradient is the square of the lag-1
vertical difference, and the horizontal gradient that of the lag-1 horizontal
difference.

The tile's totals add its 32 lines. Lag partials are divided by four (shifted
right by two, truncating) before they are added, so that a lag total fits in
16 bits (at most 32 x 2,040 = 65,280). The texture totals are kept at full
width.

==============  ===========================================  ======
total           definition                                   bits
==============  ===========================================  ======
``DH[dx]``      sum over the lines of ``PH[dx] >> 2``          16
``DV[dy]``      sum over the lines of ``PV[dy] >> 2``          16
``S``           sum over the lines of ``PS``                   18
``Q``           sum over the lines of ``PQ``                   26
``GH``          sum over the lines of ``PGH``                  26
``GV``          sum over the lines of ``PGV``                  26
==============  ===========================================  ======

Accumulator layout
~~~~~~~~~~~~~~~~~~

Tile ``c`` owns address ``3c + k`` (``k`` = 0, 1, 2) of the three accumulator
macros ACC0 to ACC2. A 192-bit word is one address of all three macros, and
each 64-bit slice holds whole fields, so no field straddles two macros. At
``LAGS`` = 16 the layout is:

====  ==========================  ==========================  ==========================
k     ACC0                        ACC1                        ACC2
====  ==========================  ==========================  ==========================
0     ``DH[1..4]``                ``DH[5..8]``                ``DV[1..4]``
1     ``DV[5..8]``                ``S`` (bits 17:0),          ``GH`` (25:0),
                                  ``Q`` (43:18)               ``GV`` (51:26)
2     spare                       spare                       spare
====  ==========================  ==========================  ==========================

Four 16-bit lag fields fill a slice, with the lowest lag in bits 15:0. At
other values of ``LAGS`` the lag fields fill the slices in the same order
(horizontal, then vertical) and the texture slices follow. The spare word
keeps its read and write cycles in every tile line, so that the schedule and
the layout hold up to ``LAGS`` = 28 unchanged, but from release 1.3 its macro
is not enabled in them: its read was never added and it was written as zero.
At ``LAGS`` = 16 the spare word is address ``3c + 2`` of all three macros, so
those accesses were a third of the accumulator macros' (Power recovery,
release 1.3). From release 2.0 the total registers hold no bit of the spare
word and none above ``Q`` and ``GV``, which were always 0.

On line 0 of a tile row the partial sums are written without adding the word
that was read, so stale contents (power-up, a frame that ended inside a tile
row, a core reset, scan) never reach a total, and no clear is needed. On the
decision line the totals go to the classifier, and nothing is written back.

Classifier
----------

The classifier takes one tile every eight cycles on the decision line. It
uses the thresholds of the active set (:doc:`interface`, Registers).

Contrast and edge energy::

    contrast = (Q - ((S * S) >> 10)) >> 10                          (16 bits)
    edge     = (GH + GV) >> 11                                       (16 bits)

The contrast is the tile's variance. The square of the sum is divided before
the mean is taken, because a truncated mean adds up to ``2 * mean`` of false
variance, which made flat bright tiles read as logic. ``Q`` is never less than
``(S * S) >> 10``, so the difference is never negative.
Period search, done for each axis on its own, with ``D`` being ``DH`` (lags 1
to ``H``) or ``DV`` (lags 1 to 8):

1. ``m`` is the lag from 2 to the last at which ``D`` is least. Of equal values,
   the smallest lag wins.
2. ``peak`` is the largest ``D`` at lags 1 to ``m - 1``.
3. The axis has a period ``m`` when ``D[m] <= PERIOD_MATCH`` and
   ``peak >= D[m] + PERIOD_RISE``.

A minimum is accepted only after a clear rise, because least difference alone
picks a false period. A vertical stripe pattern of period 8 gives a rise from
lag 1 to lag 4 and a fall to lag 8 on the horizontal axis, while a single
vertical edge gives a difference that only grows with the lag. On an axis
without structure every lag gives camera noise, and no rise passes
``PERIOD_RISE``.

The horizontal axis is not searched in tile column 0, and the vertical axis
not in tile row 0 of a frame, because their short lags there count fewer pairs
than the long ones.

From release 2.0 the classifier reads the tile's totals from the
accumulator's registers during its search instead of copying all of them.
The accumulator loads slice ``n`` of the next tile's totals ``4 + n/3``
cycles after its next ``lag_ready``, and ``lag_ready`` comes at least eight
cycles after the last, since it takes the eight beats of one tile column. So
a total read at search step ``5 + n/3`` or earlier still holds the tile, and
only the lags read later (``DH[6..8]``, ``DV[7..8]`` at ``LAGS`` = 16) are
captured with the tile. The unit now reads its input over several cycles,
which no unit proof can pair with release 1.6's; the bench covers it, and a
copy that reads one lag a step late fails 12 of its runs (second spin).
It was built and simulated at ``LAGS`` = 16 only.

Period and class::

    period = {0, m}  if the horizontal axis has a period m
           = {1, m}  else if the vertical axis has a period m
           = 0       otherwise                                       (6 bits)
    class  = blank (0)  if contrast < CONTRAST_MIN and edge < EDGE_MIN
           = array (2)  else if period != 0
           = logic (1)  otherwise

Region labeler
--------------

Labels are 7-bit numbers, 0 to 127. The labeler keeps two label rows of 64
entries, the north row (the previous tile row) and the current row. An entry is
a label and its region's class, inverted, which is 0 for an empty entry: class
3 never enters a row, so no valid bit is needed (release 2.0; release 1.6 kept
a valid bit and the class). Every label held in a row is a root.

PAR, a 256x16 macro, holds one word for each label at addresses 0 to 127:

=======  =========================================
bits     field
=======  =========================================
6:0      parent (equal to the label for a root)
7        allocated
14:8     next free label (free labels only)
15       zero
=======  =========================================

Free labels form a list linked through PAR, with its head in a register. After
a core reset the labeler writes the list (label ``i`` points to ``i + 1``)
before it accepts a tile. REC, a 256x64 macro, holds one region record for
each root label at addresses 0 to 127: class, bounding box (columns and rows),
area in tiles and period, as in the region record of :doc:`interface`.

Tile slot
~~~~~~~~~

For tile ``(c, r)`` of class ``k``:

* ``W`` is the current row's entry ``c - 1`` when ``c > 0``, that entry is
  valid and its region has class ``k``. ``N`` is the north row's entry ``c``
  when the tile is not in tile row 0 of a frame, the entry is valid and its
  region has class ``k``. The class of an entry's region is kept beside the
  entry.
* Neither: the tile takes the head of the free list as a new label, which is
  written to PAR as its own root and to REC as a region of one tile.
* One of them, or both with the same label: the tile joins that region, whose
  record in REC is updated (bounding box, area plus one).
* Both, with different labels: ``N`` wins and ``W`` loses. ``PAR[W]`` is set to
  ``N``, REC's records of both are merged with the tile into ``REC[N]``, and
  every entry of both rows that equals ``W`` is rewritten to ``N`` in the same
  cycle. A merge record (old ``W``, root ``N``) is emitted. The merged region
  keeps ``N``'s period.
* The current row's entry ``c`` is set to the tile's label and class, and the
  tile record is emitted after any merge record.

A slot makes at most two PAR accesses (the read of the free-list head and the
write of the new root, or the write of the loser) and three REC accesses (two
reads and a write) in its eight cycles, whatever the region shapes. A find
hop takes two cycles: the PAR read into a register, then compare, address
select and the wire back to PAR in the next cycle.

A new region's period is the tile's period.

Closing pass
~~~~~~~~~~~~

After the slot of tile 63 of a decision line the current row becomes the
north row, and a closing pass runs over labels 0 to 127 in order, one hop of
two cycles each. For each allocated label:

* a non-root is freed;
* a root that no entry of the finished row holds (the row's 64 comparators
  answer this) is closed: its region record is read from REC and emitted, and
  the label is freed;
* any other root stays.

A freed label is pushed onto the free list. The pass waits for space in the
record FIFO until line 30 of the current tile row starts, counted by the
input; from then on a region record that finds the FIFO full is dropped and
counted, so the pass ends before the next decision line (128 hops of two
cycles take 256 cycles, half a line). An end pass that starts with no label
allocated since the last end pass has nothing to close and ends in the next
cycle (release 2.0). Without that, the end passes of frames cut early,
queued behind a stalled pass under record back-pressure, ran into the next
decision line's tile slots, which took PAR and REC from them, and corrupted
the free list and the region records (second spin, Closing-pass queue).

With at most 64 roots kept after a pass and at most 64 new labels in a row,
no more than 128 labels are ever allocated, so the free list never runs dry.

Frame end
~~~~~~~~~

A frame ends at an early ``pix_tuser`` or after the last beat of its last
line. At the start of each line, the line is the frame's last when its number
plus one is at least the active set's ``FRAME_LINES``. A frame that reached
line 31, its first decision line, gets an end pass against an empty row, so
every region closes, and both label rows are cleared. A frame cut before line
31 has no tile and no label, and gets no end pass.

* When ``FRAME_LINES`` ends the frame on a decision line, the pass after that
  line runs against the empty row, and it is the only pass.
* Otherwise, and always at an early ``pix_tuser``, the normal pass runs after
  each decision line whose tile 63 was labelled, and one more pass against
  the empty row runs at frame end, after any pass still running. The input
  unit signals this frame end 64 cycles after it, later than any tile of the
  frame can reach the labeler (a tile's totals reach the classifier 11 cycles
  after its last beat, and the labeler 11 cycles later).

Two frame ends with an end pass are at least 31 lines apart, and each end pass
is over before the next frame's first decision line (Closing-pass queue), so
the input unit never holds more than one end in its 64-cycle delay and the
labeler never holds more than one end waiting for its pass. Each is a single
flag. The delay also runs for a frame that ends on its decision line, whose
end pass follows its last slot, so that the labeler knows an end is on its way.

A decision line cut short by an early ``pix_tuser`` still classifies every
tile whose eight beats arrived.

Shadow swap and parameter records
---------------------------------

The thresholds in force for a frame are the active set. The core keeps a
received copy (the shadow set) and the active set. The shadow set becomes the
active set at a swap, which happens once a frame has started and all three
hold:

* the previous frame's end pass has finished, so its last tile and region
  records are in the FIFO ahead of anything of the new frame;
* since the last core reset, a copy from the APB side has arrived;
* the new frame's start has been seen (``pix_tuser``).

At the swap the frame number (4 bits; the first frame after a core reset is
0) is taken, and the parameter records
with the new active set are queued: class 0, 1 and 2, and from CR2 the
window record (Change requests, CR2). They wait for FIFO space like region records, until
line 30 of the frame's first tile row, and then are dropped and counted. The
first tile decision of a frame comes at line 31, so every parameter record
precedes the frame's tile records.

Each frame gets its swap, its records and its end pass, in that order, before
the next frame's swap. Frames that start while an earlier frame waits for its
end pass, or for FIFO space for its parameter records, wait for their swaps in
a count of up to five. The next swap can come in the cycle in which the
previous frame's fourth parameter record is written, and it waits while a
frame end is on its way from the input unit or waits for its pass. At its swap
a frame is opened only if it is the newest and still streaming. An older
waiting frame was cut before its first decision line by the next start, so it
closes at its swap, and an open frame cut before its first decision line
closes at the cut. The frame number goes up at each swap and at each frame
passed over (below), so it is the number of frames since the core reset,
modulo 16.

While no copy has arrived since the core reset, end passes run at once, and
the frames wait for their swaps in the same count. When the copy arrives they
are swapped in order, each with its four parameter records, and a frame that
has already had its end pass is not opened.

No count can hold every frame that legal input can start: one-beat frames can
start in every cycle, while each needs four records on a stream of one record
a cycle, and ``presetn`` can hold back the core's first copy for any time. A
frame start that finds five frames waiting therefore passes over the oldest.
That frame gets no swap, its four parameter records are counted in
``REGION_DROPS`` in one cycle, and its frame number is left out of the stream,
so the receiver sees the gap. Five is the most that keeps the worst queue
ahead of a frame's first tile slot (Second spin, Closing-pass queue).

A waiting record (region or parameter) is written only when no other write is
in flight, so the FIFO cannot fill between the check and the write. From line
30 on it is written at once and counted if the FIFO is full. The stream's
position in the tile row is given by the input unit: ``late`` rises after the
last beat of line 29 and falls after the last beat of line 31 or at frame end.
An end pass that waits with no frame streaming waits until line 30 of the
next frame.

Record order
------------

All records enter one 16-entry FIFO, in this order for each frame:

1. three parameter records (class 0, 1, 2);
2. for each decision line, for each tile in column order: a merge record if
   the tile joined two regions, then its tile record;
3. after each decision line, the region records of its closing pass, in
   label order;
4. at frame end, the region records of the end pass, in label order.

Tile and merge records that find the FIFO full are dropped and counted at
once. With ``rec_tready`` high in at least one cycle of every four, a tile
slot's two records leave within its eight cycles, and none is dropped.

Throughput
----------

Four pixels are taken every cycle in which ``pix_tvalid`` is high, with no
backpressure. On a decision line one tile is classified and labelled every
eight cycles, the rate at which its pixels arrive.

Size
----

The first synthesis at each ``LAGS`` gave these cell counts (flat netlist,
registers kept, before scan). ``LAGS`` = 16, the smallest value the
requirements allow, comes nearest the planned 32,000 cells, so the design uses
it.

======  ======  ==========================================
LAGS    cells   note
======  ======  ==========================================
16      38,471  chosen
20      41,315
24      43,986  planned value
28      46,786  largest with full-width texture fields
======  ======  ==========================================

The requirements estimate about 32,000 placed standard cells (0.70 mm2 with
about 6,500 scan flops of 64 um2). The design is larger, neither padded nor
cut, and the excess has two sources.

Synthesis gives 38,513 cells with 7,688 flops at ``LAGS`` = 16 after the
pipelining for the clock, 13 of them the SRAMs
(``build/segmenter/synth_units.txt``, written by ``make synth``). Against the
plan's guide per unit, the region labeler holds 11,581 cells against 7,500,
because each of its 128 row entries carries a comparator and a rewrite
multiplexer; the accumulator 5,587 against 3,500, the texture unit 4,073
against 2,500 and the record output 2,352 against 2,000. The horizontal lag
unit (4,313 against 6,000) and the classifier (2,898 against 3,500) are
smaller than their guides, and the core settings (818 cells) had no guide.
From release 1.3 synthesis turns register enables into clock gates, which
replace the enables' multiplexers: 33,079 cells with the same flops
(sign-off's ``size`` figure; Power recovery, release 1.3).

Layout adds 11,176 cells in the routed base (counted by instance name in
``build/segmenter/final.def``, fill aside): 7,160 buffers of slew,
capacitance, fanout and timing repair, 2,580 tie cells (the flow gives every
flop reset pin that synthesis tied its own tie cell), 1,768 clock-tree and
SRAM clock-lead buffers, 744 hold buffers, 36 antenna diodes and 8
``scan_out`` gates, while repair removes 1,120 buffers of the synthesized
netlist. Scan itself adds no cells, since each flop is replaced by its scan
twin, but it adds area: the scan flop is 64 um2 against 49 um2. The routed
base holds 49,676 standard cells with 0.884 mm2 of cell area, and the
narrowed revision 49,170 with 0.876 mm2 (``runs/narrow_signoff.rst``).

Floorplan
---------

The SRAMs are 784.48 x 118.78 um with every pin on one long edge, and they
block Metal1 to Metal4. Metal2 and Metal4 run north to south, Metal3 and Metal5
east to west, so only Metal5 crosses a macro. The macros therefore stand
upright, two to a column, with their pins facing a channel of logic, and the
west-to-east data flow crosses the columns on Metal5.

=====================  ============  ===================================================
region, west to east   width (um)    contents
=====================  ============  ===================================================
west strip             210.24        horizontal lag unit and most of the texture
                                     unit's registers; APB and scan pins at the south
                                     end
column 1, pins east    118.78        LB0 (south), LB1 (north)
channel A              80.16         sites of LB0 to LB3
columns 2 and 3        2 x 118.78    LB2, LB3 (pins west); LB4, LB5 (pins east), 4.80
                                     apart
channel B              80.16         sites of LB4 to LB7
columns 4 and 5        2 x 118.78    LB6, LB7 (pins west); ACC0, ACC1 (pins east)
channel C              the rest      accumulator, classifier, labeler with PAR at the
                                     north end (pins south), record FIFO; core
                                     settings and APB registers at the south end
column 6, pins west    118.78        ACC2 (south), REC (north)
east strip             20.76         record output registers and pins
corridor               71.56 high    pixel input, between the south and north macros
=====================  ============  ===================================================

The placer has no unit regions and decides by wire length, and the table
gives where it put each unit in the routed base (``runs/layout_base.svg``
draws the cells by unit). Two places differ from a first reading of the data
flow, and both are right for the wires. The texture unit's registers sit in
the west strip beside the horizontal lag unit, whose wide lag buses they read
every cycle; only the narrower energy sums travel east. The core settings sit
at the south end of channel C beside the classifier and the labeler, whose
thresholds they hold, and the APB registers beside the core settings, to
which they copy every threshold set: the APB bus runs from the pins at the
south-west corner along the south edge within its 10 ns budget of the 20 ns
APB clock, while the many threshold wires stay short.

The macros sit against the south and north edges of the core, so the corridor
between them is the core height less two macro lengths: 71.56 um at a core
height of 1,640.52 um. It carries the pixel stream and the record path. The
partial-sum and lag-1 buses cross the columns on Metal5, registered only at
their source and destination, because a 730 um Metal5 wire adds only about
16 ps. Each macro has a placement keep-out of 4.80 um on its pin side and
1.92 um elsewhere.

Utilization is standard-cell area over the core area less the macro area. The
12 wide macros and PAR take 1.146 mm2. With ``A`` the standard-cell area of the
routed design, the core for 52% is ``A / 0.52 + 1.146`` mm2, and at the fixed
height the width follows. The floorplan script takes the core width and height
as parameters (``CORE_WIDTH``, ``CORE_HEIGHT``), and channel C takes whatever
the width leaves. The narrowed revision removes 7% of the free area from the
east, which channel C absorbs, and keeps every west and south pin where it is.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The routed design of the frozen RTL holds 0.872 mm2 of standard cells (fill
and macros aside). At 52% that needs 0.872 / 0.52 = 1.677 mm2 of free core,
so the core is 1.677 + 1.146 = 2.823 mm2. At the core height of 1,640.52 um
(two macro lengths and the 71.56 um corridor) the core is 1,720.80 um wide,
on the 0.48 um site grid. With the core three rows and 21 tracks inside the
die, the die is 1,740.96 x 1,663.20 um (2.896 mm2). Channel C is then
607.20 um wide.

Once timing repair was held to sizing and buffering, so that the narrowed
revision can keep the base's logic (below), the routed base holds 0.884 mm2
of cells in the same outline: 52.7% (``runs/narrow_signoff.rst``).

Narrowed revision
~~~~~~~~~~~~~~~~~

After netlist freeze the neighbouring defect detector takes a strip along the
east edge. The routed base has 1.677 mm2 of free core: the core of
1,720.80 x 1,640.52 um (2.8230 mm2) less 1.146 mm2 of macros. The strip takes
7% of it, 0.1174 mm2, which at the core height of 1,640.52 um is at least
0.1174 mm2 / 1,640.52 um = 71.55 um of width, and 72.00 um on the 0.48 um site
grid. The narrowed core is 1,648.80 x 1,640.52 um (2.7049 mm2), the die
1,668.96 x 1,663.20 um (2.7758 mm2). The free core is then
2.7049 - 1.146 = 1.559 mm2, and the base's 0.872 mm2 of cells fill 55.9% of
it: the utilization target of the narrowed revision is 56%. The routed
narrowed revision holds 0.876 mm2, 56.2% (``runs/narrow_signoff.rst``).

The netlist stays frozen: the narrowed build reads the base's synthesized
netlist unchanged and stitches the scan chains in the order that the base
build wrote, flop for flop, so the chains keep their balance and their ends.
Only buffering, sizing, the clock tree and hold buffers may differ. The die
origin, its height, the west strip, channels A and B and columns 1 to 5 stay
where they are; channel C loses the 72.00 um (607.20 to 535.20 um), and
column 6, the east strip and the east pins move west by 72.00 um, the pins in
the same order and at the same heights. PAR is centred in the narrower
channel C. Every west and south pin keeps its layer, shape and position. The
power grid keeps its strap pitch and its offsets from the west edge; straps
beyond the new edge go, and the supply sources are the chip's TopMetal2
crossings that remain inside the block.

Channel C keeps all of its cells in 88% of its width. Measured on the base's
placed design (``build/segmenter/placed.def``), channel C holds 0.527 mm2 of
standard cells in about 0.951 mm2 of free area after PAR and the keep-outs,
a local density of 0.554. In the narrower channel the free area is about
0.833 mm2, so the same cells need a local density of 0.633, above the base's
placement density of 0.60.

Five placements were judged at global route (``runs/narrow_trials.rst``). At
a placement density of 0.65, which would let channel C keep its cells, the
overflow appeared not in channel C but on the vertical layers of channels A
and B: the accumulator's registers moved west into channel B, and the denser
placement filled channels A and B further. A region that holds a unit is
closed to every other cell in the placer, so neither a region for the
accumulator in channel C nor a density cap on channels A and B served. Fencing
the APB registers at the south end of the west strip, as the floorplan table
has them, kept the accumulator in channel C but moved the overflow to the
copy bus between the APB registers and the core settings. The narrowed
revision therefore places at the base's density of 0.60, with no other
change than the outline; channel C then holds 0.493 mm2 of cells, and the
rest of its load sits in channels A and B. Its global route left 1,520
tracks of overflow in the trial (the base 151), and 1,208 in the signed-off
build (the base 324), 1,017 of them on the vertical layers of channels A and B
and 109 in the west strip; its detailed route closes with no violation.

Spare cells
-----------

Both revisions carry the same spare cells from release 1.1 on, so that a later
functional change of the narrowed revision can be made in the metal and via
layers alone. The spares stand in 62 clusters on a regular grid in every
standard-cell region. Each cluster holds 12 spare cells and the 4 tie cells
that hold their inputs. That makes 744 spare cells, 1.50% of the 49,676 placed
cells of the base at release 1.0, and 992 cells with the tie cells
(``flow/spares.tcl``).

Cluster contents
~~~~~~~~~~~~~~~~

================  =====  ==========================================================
cell              count  reason
================  =====  ==========================================================
sg13g2_sdfrbpq_1  1      the block's own flop, so an added register has the same
                         timing model and scan pins; at 16.80 um it fits the
                         17.76 um of free row in the east strip, where
                         sg13g2_sdfrbp_1 (18.24 um) does not
sg13g2_inv_1      2      inversion is the commonest part of a logic fix; two make
                         a buffer or invert both inputs of a gate
sg13g2_nand2_1    1      builds any function, and qualifies a signal
sg13g2_nor2_1     1      builds any function, and clears a signal
sg13g2_and2_1     1      gates an enable without an extra inverter
sg13g2_or2_1      1      merges two conditions without an extra inverter
sg13g2_xnor2_1    1      compares and takes parity; the netlist uses XNOR about
                         twice as often as XOR, and an inverter gives XOR
sg13g2_mux2_1     1      selects between the old and the new value; with the flop
                         it makes a register with a load enable
sg13g2_a21oi_1    1      folds an AND-OR term into one stage
sg13g2_o21ai_1    1      folds an OR-AND term into one stage
sg13g2_buf_4      1      drives a net that an ECO made longer than the placer
                         planned
================  =====  ==========================================================

A cluster takes 45.60 um of row for the spare cells and 7.68 um for the tie
cells, 201.4 um2 in all. The 62 clusters take 12,487 um2, which adds 0.74
points of utilization to the base and 0.80 points to the narrowed revision.

Grid
~~~~

Each region's box is found from the macros. A grid of columns by rows divides
the box into equal cells, and a cluster stands at the centre of each cell.
The corridor has one cluster at the middle of each macro column. Channel C and
the east strip hold the labeler, classifier, settings, APB registers and record
output, so they have the finer grids. Channel C's grid ends at the south edge
of PAR, which is centred in the channel and so moves when the channel narrows.

==========  ==============================  =======  ========================  ========
region      box, base (narrowed), um        grid     pitch, base (narrowed),   clusters
                                                     um
==========  ==============================  =======  ========================  ========
west strip  210.24 x 1,640.52               2 x 4    105.12 x 410.13           8
channel A   80.16 x 1,640.52                1 x 3    546.84 vertically         3
channel B   80.16 x 1,640.52                1 x 3    546.84 vertically         3
channel C   607.20 (535.20) x 1,521.74      4 x 9    151.80 (133.80) x 169.08  36
corridor    one per macro column            6        one per column            6
east strip  20.76 x 1,640.52                1 x 6    273.42 vertically         6
==========  ==============================  =======  ========================  ========

The number of clusters in each region, and every cluster's shape around its
grid point, is the same in both revisions. Clusters in the west strip,
channels A and B and the corridor of columns 1 to 5 stand at the same
coordinates in both. Those of column 6's corridor and the east strip move
west by 72.00 um with their region, and those of channel C follow the scaled
pitch.

Placement
~~~~~~~~~

The spares are inserted at the end of the floorplan stage, after the power
grid and before global placement. Each grid point is snapped to the site
grid. Every cell of the cluster then takes the free row position nearest to
the point, clear of the macros, their keep-outs, the placement blockages and
any placed instance, and is fixed there. No cell of a cluster stands more than
10.4 um from its grid point. The script stops with an error if a cell finds no
position within 80 um.

The spare cells, their tie cells and the tie nets are marked dont_touch, so
that no repair step of the flow sizes, buffers or removes them. A dont_touch
instance refuses new connections, so an ECO must clear the mark on the cells
and nets that it rewires. The spare flops are left out of the scan chains,
and the chains keep their order and lengths.

Tied inputs
~~~~~~~~~~~

Every spare input is held by a tie cell of its own cluster, and every spare
output is left open. The Liberty limits fanout to 8, so each cluster has three
tie-low cells and one tie-high cell.

=========  =========================================================  ======
tie cell   inputs                                                     fanout
=========  =========================================================  ======
tielo_0    flop CLK, D, SCD, SCE and RESET_B                          5
tielo_1    both inverters, nor2_1, or2_1, xnor2_1                     8
tielo_2    mux2_1, a21oi_1, buf_4                                     7
tiehi_0    nand2_1, and2_1, o21ai_1                                   7
=========  =========================================================  ======

The flop's reset is held asserted, so its output stays low whatever its clock
and data do. The flop has a tie cell of its own, so that an ECO can take the
flop without disturbing the gates. The tie-high cell gives each cluster a
constant 1 for an ECO as well as a constant 0.

Names
~~~~~

Names are the same in both revisions. A spare cell is named
``spare_<region>_<n>_<cell>``, where the region is ``west``, ``chan_a``,
``chan_b``, ``chan_c``, ``corridor`` or ``east``, ``n`` counts the clusters of
the region row by row from the south-west corner, and the cell is the kit's
name without ``sg13g2_`` (the two inverters are ``inv_1_0`` and ``inv_1_1``).
Tie cells are ``spare_<region>_<n>_tielo_<k>`` and ``spare_<region>_<n>_tiehi_0``,
and the net of the k-th tie cell in the table above is
``spare_<region>_<n>_tie_<k>``. For example, ``spare_chan_c_12_mux2_1`` takes
its select from ``spare_chan_c_12_tie_2``, driven by
``spare_chan_c_12_tielo_2``.

The spare check (``scripts/check_spares.py``) reads a DEF of either revision
and fails if a spare is missing or has another cell, is not fixed, has an
input that is not driven by a tie cell of its own cluster alone, or has an
output on a net, or if a tie cell drives more than 8 inputs.

Clocks and timing budgets
-------------------------

``clk`` (6.25 ns from release 1.4; 7.30 ns before) and ``pclk`` (20 ns) are
asynchronous. Only the two four-phase copies cross between them, each line
through a two-flop synchronizer, with the data held still in source registers
while the other side samples it. The core period is stated once, in
``constraints/func.sdc`` (``core_period_ns``): the bound on ``rst_n`` and
the crossings' bounds of both modes are that period, and the flow's power
estimate runs the workload at it.

At the slow corner an SRAM's clock-to-output is 5.0 to 5.4 ns, and its data
and address inputs need about 1.0 ns of hold. The SRAM clock pins are
therefore clocked about 0.8 ns ahead of the registers around them. A lead
from 0.6 to 1.5 ns serves at both periods; the derivation at 6.25 ns is in
Speed grade, release 1.4. Below 0.6 ns the inputs lose hold at the slow
corner, whatever the period. At 7.30 ns a lead above 1.5 ns left the inputs
less than 2.8 ns of setup margin; at 6.25 ns the read path needs at least
0.22 ns of lead and the find hop allows at most 1.88 ns, so 1.5 ns still
bounds the window. The project's clock check holds every SRAM clock pin of
the routed design to that range at the slow corner. Every SRAM output goes
straight into a register placed at its pins.

Any other stage has about 4.9 ns at 6.25 ns (6.0 ns at 7.30 ns) for logic
and wire after clock-to-output, setup, 5% derate, 0.22 ns of uncertainty and
the scan multiplexer. Synthesis aims at 82% of the period with the derate
counted, which left at least 0.61 ns on every endpoint of the first pipelined
netlist at 7.30 ns.

Port budgets count from the mean clock arrival at the port registers. At
6.25 ns a pixel input has 6.25 - 3.3 = 2.95 ns (4.0 ns at 7.30 ns), less
uncertainty and setup, for the wire to its register at the west edge, and a
record output 6.25 - 2.55 = 3.70 ns (4.75 ns) for clock-to-output and the
wire to the east edge. ``rec_tready`` steers the output register's load, the
FIFO's read pointer, count and full flag; from release 1.4 each of those
registers takes its two next values from registers and ``rec_tready`` only
selects between them, so its buffer tree and one multiplexer fit the same
2.95 ns.

Power
-----

VDD and VSS run as Metal1 rails, Metal5 straps and TopMetal1 straps, which are
the block's supply pins (3 um wide, each net every 75.6 um). Over an upright
SRAM its Metal4 supply strips run east to west, parallel to Metal5, so the
macro grid lays a Metal5 strap on eight chosen ``VDD!`` strips of each macro
and on the ``VSS!`` strip beside each, joined along the whole overlap.
``VDDARRAY!`` joins VDD. TopMetal2 belongs to the chip. The chip's TopMetal2
straps are assumed horizontal, each net every 151.2 um, and they feed the
block where they cross its TopMetal1 straps; those crossings are the sources
of the IR analysis. The static drop limit is 3% per rail for this flat level.

Scan
----

Every flop is a scan flop. Eight chains are stitched by location after the
first global placement: chains 0 to 6 hold the ``clk`` flops in equal parts,
and chain 7 the ``pclk`` flops, so that no chain crosses a clock. No chain
ends on a synchronizer's first stage. Each ``scan_out`` is gated by
``scan_mode``. Clock gates take ``scan_en`` as their test enable, and with
``scan_mode`` high every reset synchronizer passes its reset pin straight
through.

Change requests
---------------

Changes to this plan after release 1.1. Each change is written here with
its reason and its outcome at the ports, then in the reference model, the
bench and the RTL, and is made as an ECO of the routed revisions. CR1 was
made in release 1.1's layouts with the spare cells (Spare cells) in metal and
vias alone, and sign-off held their base layers and unchanged masks
(``runs/eco_cr1.rst``). CR2 needs more cells than the spares hold and is
made on every layer of release 1.5's three routed revisions, with every cell
that it does not change held in place (``runs/eco_cr2.rst``).

CR1: period search incomplete, and the metal revision in ``ID``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason. The classifier searches no horizontal period in tile column 0 and no
vertical period in tile row 0 of a frame (Classifier). A reader of the record
cannot tell an axis that was never searched from one that was searched and
showed no period, and the defect detector chooses its thresholds by period.
The detector also needs to tell layouts apart that differ in metal only.

Outcome at the ports (:doc:`interface`, Record stream and Registers):

* Bit 0 of a tile record, 0 until now, is "period search incomplete": 1 when
  the tile lies in tile column 0 or in tile row 0 of its frame, 0 otherwise.
  Tile row 0 is the first tile row after the frame's start, also after an
  early start that cut the frame before it short. The other record types
  keep their bit 0: 0 in region and merge records, and ``SETk_LOW`` bit 0 in
  parameter records, as the record formats give it.
* ``rec_tdata[0]`` is defined in every cycle, also while ``rec_tvalid`` is
  low: it is always the decode of the output register's word as it stands.
  While ``rec_tvalid`` is low the register holds the last record that left,
  or 0 after ``rst_n``, so that bit 0 then reads 1; a receiver takes no
  meaning from it then, as AXI4-Stream allows.
* ``ID`` reads ``0x53470101``. Its low byte counts the block's metal
  revisions: 0x00 in releases 1.0 and 1.1, 0x01 with CR1.

What ``ID`` identifies. ``ID`` names the function that the ports show: the
block (bits 31:16, ``SG``), the function's version (bits 15:8, 0x01) and the
metal revision (bits 7:0) in which that function was first made. It does not
change with a layout that shows the same function at every port in every
cycle: release 1.3 lays out every layer again for power (Power recovery,
release 1.3) and keeps ``0x53470101``.

Design in release 1.2 (metal). The bit was decoded from the output
register's type, column and row fields, after the register::

    bit 0 = q0 if T, else not (C and R)
    T = type != 0 (bits 63:62), C = column != 0 (61:56), R = row != 0 (55:49)
    q0 = the output register's bit 0

It was not carried through the record FIFO. The FIFO keeps its bit 0, which
parameter records need for ``SETk_LOW`` bit 0, and the labeler writes 0 there
in tile records; writing the new bit into it would have changed the labeler's
record word and its path into the FIFO, which the layouts of release 1.1 held
in cells that a metal change could not add. The decode after the register
took the register's own outputs, which every layout had as nets, and needed
15 two- and three-input gates from three spare clusters beside the register.
Its cost was a port path of up to six gate levels after clock-to-output, and
a timing view whose earliest arrival at ``rec_tdata[0]`` came from that
path's latest one (``runs/release_1_2.rst``).

Design from release 1.3 (all layers). The same decode is made from the FIFO's
head entry, on its way into the output register, and loads the register's
bit 0 with the rest of the word; bit 0 resets to 1, the decode of the
all-zero word that the other bits reset to. ``rec_tdata[0]`` then comes
straight from a register, as every other record bit does, and shows in every
cycle, from reset on, what release 1.2's port showed: the register holds the
decode of the word that release 1.2's register held. The FIFO still does not
carry the bit. ``scripts/record_bit0_proof.sh`` checks the record port, valid
and full against release 1.2's record output in a bounded model check from
reset (``runs/power_recovery.rst`` gives the depth), and the bench checks the
port in every cycle.

``ID`` bit 0 is the APB read register's bit 0; in release 1.2 its next state
gained an OR with "a read of address 0x000", made from two spare gates, and
from release 1.3 the RTL's read multiplexer gives it.

The patch of release 1.2 is ``eco/cr1.patch``: the spare cells used, the
function of each, and every pin that it joins or frees. It applies to release
1.1's layouts, and commit ``984d6b4`` (release 1.2) builds it. No other RTL
change goes with CR1.

CR2: tile window
~~~~~~~~~~~~~~~~

Reason. Where a frame reaches the wafer's rim, the camera images the bevel
and the chuck beside the wafer. Those tiles read as logic (strong edges, no
period), join into long logic regions along the rim, and the defect detector
applies logic thresholds to them and flags the bevel. The host knows where
the rim crosses each frame and which side of it holds wafer.

Outcome at the ports (:doc:`interface`, Record stream, Tile window,
Registers and Requests that meet):

* ``WINDOW_SLOPE`` (0x018: A in 7:0, B in 15:8, signed) and ``WINDOW_OFFSET``
  (0x01C: D in 15:0, signed) join the threshold set and reset to 0. Tile
  (c, r) of a frame is inside the window when A*c + B*r >= D.
* A tile outside is excluded: class 3, label field 0x80, period 0, its
  measured contrast and edge energy, and bit 0 as CR1 gives it. It takes no
  label, joins no region and gives no merge record.
* Each frame gives a fourth parameter record, the window record, with class
  field 3, A, B and D, and the frame number.
* ``STATUS`` bit 5 (waiting) is set by a commit and falls when a swap has
  made that set active.
* ``ID`` reads ``0x53470200``: function version 2, metal revision 0.

With the reset window every tile is inside, and the ports show release 1.5's
records with the window record after the third parameter record of each
frame.

Why a half-plane. At pixel pitches of a few micrometres or less, a frame of
at most 4,095 lines spans a few millimetres of a 300 mm wafer, and the rim
departs from a straight line by less than one tile within it. One straight
line in tile coordinates therefore follows the rim in any direction: across
the rows where a swath enters or leaves the wafer, along the columns at its
sides, and at any angle between. A rectangle of tile columns and rows would
keep wedges of bevel, which join along the rim as logic regions, or drop
wafer tiles wherever the rim crosses a frame at an angle, which is most
frames on the rim. A disc would fit the rim exactly, but its centre lies
beyond 16 bits of tile coordinates. A frame that does not reach the rim
takes A = B = D = 0.

Commit rule. A frame's swap waits for the previous frame's end pass, which
can run to line 30 of the new frame's first tile row when the record FIFO is
full. A commit made once a frame has started can therefore still reach that
frame, and with a window for nearly every frame on the rim, software must
know which frame a commit reaches. Software commits the set for the next
frame only after ``STATUS`` bit 5 has fallen from the previous commit, at most
once per frame. The window record and the other parameter records carry the
frame number, so the detector matches each frame to the set it ran with.

Design. The change enters where a tile's result is taken, and leaves every
existing register of the classifier, the record output and the pipeline
ahead of them as it was:

* Registers. ``WINDOW_SLOPE`` and ``WINDOW_OFFSET`` are fields 11 and 12 of
  the APB register file, with clock gates of their own. The threshold set
  grows from 220 to 252 bits at its top end in the APB registers, the holding
  registers and the core's shadow and active sets, so the bits of release 1.5
  keep their places; the copy keeps its four-phase handshake.
* Classifier. Tiles reach the classifier in column order from 0 to 63, and
  rows follow one another from row 0 of each frame, so the window is kept as
  one running sum S = A*c + B*r - D, loaded when a tile is captured: -D at
  the frame's first tile, plus A at each later tile of a row, and plus
  B - 63*A from a row's last tile to the next row's first. The tile is
  excluded when S is negative, so the test is S's sign bit, registered as
  ``class_excluded`` at the last search step, and no compare follows the
  add. A*c + B*r lies within +-24,320 and D within +-32,768, so S never wraps
  in 17 bits. The classifier keeps copies of A, B and D one cycle after the
  active set, and B - 63*A (as B + A - 64*A) is built from them into a
  register of its own: the active set stands about 500 um from the
  classifier in every revision, and the copies keep that wire and the step's
  adds out of the sum's adder. The
  window changes only at a swap, thousands of cycles ahead of a frame's first
  tile, so the copies give the same sums. No register of the sum has an
  enable of its own, so synthesis puts no clock gate behind the capture gate,
  whose delay the ECO could not balance against the tree.
* Labeler. Where the labeler takes a tile, class 3 and period 0 replace the
  classifier's class and period when ``class_excluded`` is set, and a
  register beside them keeps the flag for the slot. The slot runs its steps
  as for any tile, so that records and the closing pass keep their cycles.
  Class 3 matches no row entry, so the slot decides a new label, but no label
  is taken from the free list, the current row's entry is not written and
  stays invalid, and the tile record's label field is 0x80. The slot's
  parameter-table read and record-table write fall on the free list's head,
  which holds no region. The find hop is unchanged: the class-3 test comes
  from a register.
* Window record. The threshold-set vector that the parameter records read
  grows to four 48-bit entries, the fourth ``{16'd0, D, B, A}``, and the
  parameter pass stops after class 3 instead of class 2. The window record so
  shares the other three's wait for FIFO space and their drop after line 30.
* ``STATUS`` bit 5. The core keeps a flag, set by each load of the shadow set
  and by ``rst_n`` and cleared by a swap, and sends it as bit 84 of its
  status word. The APB side sets bit 5 on an accepted commit and clears it on
  a status word that shows the flag low and that the core took after the
  copy: the copy's acknowledge falls after the load, and the core takes a new
  status word only after it has seen the previous exchange's acknowledge
  fall, so every word after the first exchange that follows the copy is newer
  than the load. With three cycles for each synchronizer, bit 5 falls at
  most 20 ``pclk`` and 16 ``clk`` cycles (about 25 ``pclk`` cycles) after the
  later of the load and the swap. Both new crossing bits travel in the words
  that the existing qualified crossings carry.

The window terms assume that a frame keeps one window from its first tile.
A swap comes after a frame's first decision line only when the first copy
after ``rst_n`` is late, which needs ``presetn`` held low just after
``rst_n``; the frame then mixes two windows, as it mixes two threshold sets
in release 1.5.

Cost, from the changed copy's synthesis (``build/cr2/synth``): 219 more
registers (APB 68, core settings 66, classifier 84, labeler 1), the clock
gates of the two new register fields and 491 more cells; synthesis's area
grows by 14,776 um2 (0.8%, SRAMs included), and its worst slack at 6.25 ns is
release 1.5's, +0.37 ns on an SRAM read. The ECO copies 937 cells into each
layout (the 219 registers among them) and sweeps about 300.


Method of the ECO. The chips that take the narrowed and the column revision
are past their floorplan freeze, so CR2 is an ECO of release 1.5's three
routed databases, and ``rtl/``, ``tb/`` and the layout scripts stay as
release 1.5 has them, so that make rebuilds those databases byte for byte
(``eco/release_1_5.sha256`` holds their final DEFs' hashes, and the ECO
refuses any other start). ``eco/cr2.patch`` holds CR2's RTL, model, vector
and bench changes, and make applies it to a copy (``build/cr2/src``). The
changed copy is synthesized as release 1.5 was, and one ECO stage, with the
revision as a parameter, takes each revision's routed database:

1. ``scripts/eco_cones.py`` compares the new netlist with release 1.5's,
   endpoint by endpoint: each register's data, clock and reset pin, each
   clock gate's enable, each macro input and each output port. Registers and
   macros are paired by name, and clock gates, which synthesis numbers
   afresh, by their enable and clock. Every net of both netlists is
   simulated on the same 8,192 random patterns, drawn for each register
   output and port from its name with biased bits so that wide decodes and
   compares meet their rare cases. An endpoint whose values differ, and
   every endpoint of a new register, takes its fan-in cone from the new
   netlist. A net of that cone whose values equal a logic net of release
   1.5's netlist is taken from the routed layout, so only new logic is
   copied. Simulation only selects the cones; sign-off's equivalence check
   proves the patched layout against the new netlist as a whole.
2. The ECO stage (``flow/eco_function.tcl``) makes the new cells, moves the
   changed endpoints onto them and removes only the cells of the replaced
   cones that lost their last load. Spare, tie, antenna, decoupling and
   filler cells are never swept.
3. The decoupling cells that fill the free rows are taken out, and the
   filler cells. New cells start at the mean of their neighbours (a new
   register at its clock gate and its unit's middle), and the placer then
   spreads them with every starting cell locked; the legalizer follows. The
   decoupling cells go back wherever no new cell took their sites, and the
   filler cells are placed again after routing.
4. Each new register becomes a scan flop. New ``pclk`` registers join chain
   7. New ``clk`` registers are shared among the ``clk`` chains so that each
   reaches the mean length, which keeps chains 0 to 6 within the 10% that
   the scan check allows; each chain takes the registers nearest its last
   one, and its scan-out gate then takes the new last register. The chain
   order is written again. New
   registers and clock gates hang from new leaf buffers of their clock tree,
   of the reset tree of their reset synchronizer and of the scan-enable
   tree, at most 8 loads each. A clock leaf hangs from the net with a free
   load whose arrival, with the leaf buffer and its wire, comes nearest the
   clock's mean arrival at its registers, each millimetre of wire weighed as
   1 ns; once the leaves stand, the arrival at their registers (and at the
   registers behind each new clock gate) is measured, and a leaf more than
   0.1 ns off is hung again. The reset tree's new buffers are held from
   repair as the tree is.
5. Only the changed nets are routed again, globally and in detail. The
   routed layout is extracted as sign-off extracts it, and timing is repaired
   with every starting cell held (dont-touch), so repair only sizes the new
   cells and adds buffers, which are placed in free sites.

The [frozen] table of each revision's CR2 configuration keeps ports, pins,
pin order, outline and placement against release 1.5's DEF, except the
cells that the ECO removed, which ``scripts/cr2_frozen.py`` writes from the
ECO's own list with the reason (``signoff/NAME_cr2.frozen.toml``). The ECO's
size is taken from the frozen check's figures.

Power recovery, release 1.3
---------------------------

The die carries two segmenters, so release 1.3 asks for at least 10% less
workload power than release 1.2 from each revision, with function,
outlines, pins and every limit as they were, at least +0.10 ns of setup slack
at the slow corner in sign-off, and the flow's reading of the worst setup
path within 50 ps of sign-off's. The bounds are goals of each revision's
configuration (``power_mw`` at most 66.68 mW for the base and 66.17 mW for
the narrowed revision, ``setup_slack_ns`` at least 0.10), not limits of this
plan. Every layer is laid out again, from the RTL of CR1 (Change requests)
and the changes below. ``runs/power_recovery.rst`` holds the measurements.

Where the power goes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power of release 1.2's routed base, rebuilt from commit
``984d6b4``, on the workload run (``test=workload``, 140,922 cycles of
which 132,094 stream pixels), at the typical corner, summed from
``power/instances.tsv`` by ``scripts/power_breakdown.py``:

=================================  ========  =========  ===================================
class                              cells     mW         note
=================================  ========  =========  ===================================
SRAMs                              13        28.46      ACC0 to ACC2 3.41 each, LB0 to LB7
                                                        2.28 each, PAR and REC under 0.01
registers, with their clock pins   7,750     24.07      2,632 behind no gate: 17.37
clock-tree buffers                 1,529     11.57      leaves 6.82, the rest 4.75
SRAM clock lead buffers            13        0.14
clock gates                        52        0.12
repair buffers (slew, fanout,      6,508     3.27       by cause and net class below
setup, capacitance)
hold buffers                       680       0.07
tie cells                          2,580     0.00
the rest (logic)                   29,601    6.32
decoupling and filler cells        74,650    0.04
total                                        74.09      internal 59.04, switching 15.00,
                                                        leakage 0.05
=================================  ========  =========  ===================================

Two classes hold 71%: the SRAMs and the registers' clock pins. Leakage is
nil at the typical corner, so every lever acts on switching: how often a
macro is enabled, how often a register's clock pin toggles, and the tree
that carries the clock there.

Levers
~~~~~~

Each lever is judged by the flow's own power estimate on the workload's
activity after the clock tree (``make power-estimate``,
``flow/power_estimate.tcl``), which read 72.0 mW on release 1.2's RTL and
flow against sign-off's 74.09 mW on its routed layout, then at sign-off.

*SRAM accesses.* An SRAM reads 49.6 pJ per read and 63.4 pJ per write at the
typical corner and nothing while its enable is low. Every tile line the
accumulator reads and writes three addresses of each of ACC0 to ACC2; at
``LAGS`` = 16 the third, ``3c + 2``, is the spare word in all three macros
(Accumulator layout), whose read is never added and which is written as zero.
Leaving those macros disabled in the spare word's two cycles takes a third of
the accumulator's accesses: **3.4 mW** of its 10.23 mW expected. The line
buffers are read once every two cycles while pixels stream, which the
vertical lags need; only the reads of the first eight lines of a frame that
reach above it are not needed (36 of 512 line reads in a 64-line frame of
the workload, about 1.1 mW), and are kept (not tried). The labeler's macros
are idle in the workload.

*Gating.* The 2,632 registers behind no gate read 17.37 mW, 6.6 uW each, of
which 4.44 uW is the clock pin alone; the eight line-buffer sites' gates hold
904 registers and are open 93% of the workload (6.43 mW), and the other 44
gates are open under 13%. Most ungated registers already have a load enable
(the accumulator's totals and terms, the labeler's record words, the output
register): synthesis turns enables of eight bits or more into clock gates of
the kit's gate with a test enable (``tools/``), which replaces their
multiplexers too. The capture registers at the SRAM outputs have no enable
(Clocks and timing budgets: no room for a multiplexer on the read path) and
load every cycle: 64 in each site, read every second cycle, and 192 in the
accumulator, read in three cycles of eight. A clock gate of the RTL opens
them only in the cycle after a read; a macro's output holds until its next
read, also through a write, so they hold what they held before. Expected:
**7.0 mW** for synthesis' gates, judged after the clock tree, and
**1.7 mW** for the capture gates (704 registers at 4.44 uW, about 55% of
cycles saved).

*Clock tree.* 7,128 sinks with Liberty's fanout limit of 8 need five levels
(8^4 = 4,096 < 7,128) and about 1,020 buffers. Release 1.2's tree had 13 to
15 buffers between ``clk`` and every register, 1,529 buffers (144 of fanout
1, 791 of fanout 8), leaves of ``sg13g2_buf_4`` (631), ``_8`` (345) and
``_16`` (32) and upper levels mostly ``_8`` (284) and ``_16`` (51), for an
insertion of 2.39 to 2.93 ns at the slow corner: the 100 um buffer distance
of the tree builder's settings repeated long branches and the deep branches
were padded for skew. Without a buffer distance and without ``_16`` the tree
is shallower at the same skew; behind gates that are mostly closed its
leaves toggle rarely, so gating also takes most of the leaves' power.
Expected: **0.2 mW** for the settings, judged after the clock tree; the
leaves follow the gating above. Of release 1.2's 52 gates, the median stands
16 um from the centre of its registers and five over 100 um (the sites',
whose registers spread 466 to 744 um around their macros); only the tree
above a gate runs every cycle, so a gate far from its registers costs the
wire from the gate to their branch, which the sites' gates, open 93% of the
time, hardly change.

*Repair buffers.* 6,508 repair and 680 hold buffers, by cause and by what
their tree drives: slew 2,717 (1,237 reset, 841 scan enable, 628 SRAM
inputs), fanout 1,392 (1,242 data, 91 reset, 56 scan enable), setup 2,262
(1,400 data, 491 scan enable, 281 SRAM inputs, 88 reset), capacitance 137
(data), hold 680 (383 scan chains, 262 data, 26 SRAM inputs). The reset and
scan-enable trees stand still in the workload and read no power; the
buffers that do are those on the line buffers' write bus and addresses
(slew, 1.11 mW; setup, 0.49 mW), which cross all six macro columns, and the
fanout trees of data nets (1.02 mW). Their limits are Liberty's, read as
they are (0.476 ns of slew at an SRAM input, fanout 8). Expected: none in
this release; the other levers reach the target.

*Sizing.* Cells larger than their slack needs: the logic and repair buffers
read 9.6 mW together, and ``repair_timing -recover_power`` could give part of
the spare slack (about 1 ns) back. Not used in this release: the 0.10 ns
floor and the flow's own error leave it little, and the other levers reach
the target.

*Tie cells.* 2,580 tie cells, one for each reset pin of a register without a
reset and for each tied input: 18,725 um2 (7.26 um2 each, 2.1% of release
1.2's cell area of 894,049 um2), and no power. Not shared in this release.

The expected levers add up to 12.3 mW, 16.6% of release 1.2's 74.09 mW.
Sign-off reads 57.59 mW on the base (-22.3%) and 58.56 mW on the narrowed
revision (-20.4%; ``runs/power_recovery.rst``).

Timing model of ``rec_tdata[0]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's hand-off model read ``rec_tdata[0]``'s earliest arrival from
its latest path, 0.51 to 1.86 ns late, because the decode after the register
gave that port one arc. Release 1.3 lays out every layer again, so the
decode moves ahead of the output register (Change requests, CR1), and the
port comes from a register as every other record bit does: the model's
single arc from the clock is then right for both hold and setup, which early
and late models of a decode would only approximate. The port shows in every
cycle what release 1.2's port showed.

Speed grade, release 1.4
------------------------

Release 1.4 is a faster grade of the same block for a higher line rate: the
core clock at 160 MHz (6.25 ns) in place of 137 MHz (7.30 ns), with
function, outlines, pins, modes and every other figure of this plan as they
are. The port budgets stay absolute (3.3 ns in, 2.55 ns out, 10 ns on APB),
as do the uncertainties (0.22 ns setup, 0.05 ns hold) and the 5% derate, so
every path loses 1.05 ns and a port path loses it from a budget that is
already the smaller part of the period. Each revision's configuration holds
a power goal of no more energy per cycle than release 1.3: 57.59 and
58.56 mW at 7.30 ns are 67.26 and 68.39 mW at 6.25 ns. The setup floor of
0.10 ns stays. ``runs/speed_grade.rst`` holds the measurements.

Where 6.25 ns fails in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layouts, timed by sign-off at 6.25 ns with the new
constraints (``runs/speed_grade.rst``, before), miss on one class only: the
record port, ``rec_tready`` into ``u_records.fifo_full``, -0.301 ns on the
base and -0.126 ns on the narrowed revision (2 and 1 endpoints). The other
classes meet with little left: SRAM reads +0.187 / +0.235 ns, the find hop
+0.424 / +0.180 ns, arithmetic +0.277 / +0.164 ns, clock-gate enables
+0.540 / +0.084 ns and reset recovery +0.663 / +0.246 ns.

Budgets and fixes by class
~~~~~~~~~~~~~~~~~~~~~~~~~~

*Ports.* ``rec_tready`` has 6.25 - 3.3 - 0.22 = 2.73 ns less the capturing
register's setup (about 0.34 ns) for its input buffer, its fanout and its
logic. In release 1.3 it passed the FIFO's read accept, the count's adder and
the full compare (about 2.4 ns after the port buffer). The FIFO now computes
each register's next value for either value of ``rec_tready`` from
registers and ``record_write`` alone, keeps those values as nets through
synthesis, and lets ``rec_tready`` select: one multiplexer from the port to
the count, full flag, read pointer and ``rec_tvalid``. The output register's
load is one AND-OR gate from the port into its clock gate. The handshake at
the port is unchanged; the unit keeps every register and is proved equal to
release 1.3's from reset (``make unit-equivalence``). Pixel inputs (2.95 ns
to a register at the west edge) and record outputs (3.70 ns from a register
at the east edge) keep their form; the port-register skew limit is unchanged.

*SRAM reads.* The macros' read access is 5.15 to 5.30 ns at the slow corner
with their load, 5.41 to 5.57 ns with the 5% derate, and the capturing
register needs 0.37 to 0.52 ns of setup at the slow slews of a macro output.
With a lead ``L`` the read path keeps ``6.25 + L - 5.57 - 0.52 - 0.22 -
wire``, so it needs ``L`` of at least 0.22 ns for a 0.1 ns wire. The SRAM's
address and enables come from registers through the find hop or the address
counters; the find hop as laid out reaches the PAR macro 3.68 ns after its
register's clock, and the macro needs 0.58 ns of setup, so ``L`` may be at
most ``6.25 - 0.22 - 0.58 - 3.68 + 0.11`` (the common clock path) = 1.88 ns.
Hold at the macro inputs still needs 0.6 ns at the slow corner. The lead
window of 0.6 to 1.5 ns of Clocks and timing budgets therefore stands at
6.25 ns. The tree's taps by lead (``flow/cts.tcl``) now also keep the kit's
fanout limit of 8 on the tapped net, and the four pairs of line-buffer
macros that face each other across a channel share one clock buffer (9
buffers for 13 pins): in release 1.4's layouts few nets near the tree's root
gave a lead in the window, and one of them had taken eleven SRAM buffers.
The capture registers stay at the macro pins.

*The find hop.* The architecture gives the slot's find one cycle: a PAR
read into ``par_data``, then the compare, the address select and the wire
back to PAR. Its two halves are the SRAM read above and the hop's logic to
the macro's inputs, and the lead moves time between them: with the hop's
3.68 ns and the read's 6.47 ns (access, setup, uncertainty and wire, less
the lead), both fit a period ``T`` when ``T - 4.37 >= 6.47 - T``, that is
``T >= 5.42 ns``. 6.25 ns leaves 0.83 ns over both. No change was needed.

*Arithmetic.* The texture gradients and squares, the lag sums, the
partial sums and the totals are one-cycle sums whose longest path is about
4.8 ns from the clock in release 1.3, within the 4.9 ns that a stage has at
6.25 ns. Synthesis already aims at 82% of the period, so at 6.25 ns it
builds their carry networks for 5.1 ns instead of 6.0 ns; no RTL change.

*Clock-gate enables.* A gate's enable must settle before the gate's own
clock edge, which comes its branch's delay (0.2 to 0.5 ns) ahead of the
registers behind it, and the latch needs about 0.2 ns. The gates that
synthesis inferred stand next to their registers, as in release 1.3. The
worst enables at 6.25 ns were the output register's load from
``rec_tready`` (now one gate from the port) and, in the narrowed revision,
the settings shadow's load through the reset chain, which the reset tree
below shortens.

*Reset distribution.* Recovery at a register's reset pin needs the release
from the synchronizer's second stage, through its scan bypass multiplexer
and the distribution, to arrive 0.22 ns of uncertainty and about 0.37 ns of
recovery time before the next edge. Release 1.3 left the distribution to
repair, which built chains of up to some 25 slew buffers in series (4.5 ns
from the multiplexer), and kept 0.66 and 0.25 ns at 6.25 ns. From release
1.4 each synchronizer's net is built as a tree after global placement
(``flow/reset_tree.tcl``): the reset pins are split by location into
clusters of at most 8 (the kit's fanout limit), a buffer stands on the
member nearest each cluster's centre, and the buffers are clustered the
same way, level by level, with sizes 2, 4, 8 and 16 from the pins up; the
tree is kept from repair. The core reset's 7,044 pins are four buffers below
the multiplexer, about 2 ns. Removal (the same path at the fast corner
against the same edge) gains nothing from a longer path, and has more than
0.2 ns.

Power at 6.25 ns
~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, so the same layout reads 7.30 / 6.25 =
1.168 times release 1.3's power, right at the goal. The faster grade's
repair (setup repair and a deeper tree) adds some 0.4 mW at sign-off on the
base. Release 1.4 takes back the line-buffer reads that reach above a frame
(Power recovery, release 1.3, Levers): in a frame's first eight lines, line
``L`` reads only the sites below ``L``, which hold lines 0 to ``L - 1``;
the others hold the previous frame, and their differences are neither
counted nor passed on. That leaves out 36 of 512 site-line reads of a
64-line frame, about 1.3 mW at 6.25 ns. ``runs/speed_grade.rst`` has the
figures of each revision.

Why 160 MHz fits, and what bounds a faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture's one-cycle steps (a tile slot of eight cycles, the
accumulator's read, add and write of one word in three cycles, the find
hop) need no new stage at 6.25 ns: the SRAM read with a lead of 0.6 to
1.5 ns, the stage logic within 4.9 ns and the ports within their absolute
budgets all fit, as the before-and-after tables show. Throughput stays four
pixels and one eighth of a tile decision a cycle, so the block takes 640
Mpixel/s at 160 MHz (548 at 137 MHz).

A faster grade meets, in this order: the find hop with the PAR read at
about 5.4 ns (185 MHz), since both halves of the hop are single cycles that
only the lead can trade; the texture and accumulator sums at about 5.4 ns
unless synthesis aims tighter; then the port budgets, which take 3.3 ns of
every period and leave ``rec_tready`` 1.25 ns less than now at 5.0 ns.
Below about 5.4 ns the find hop needs a second cycle. The closing pass runs
the same hop, two cycles a label, and its 256 hops fill one line of 512
cycles, so a longer hop would also move the closing pass over more lines: a
change of the architecture, not of this grade.

Column revision, release 1.5
----------------------------

A chip floorplan that stacks the segmenter between the camera interface and
its defect detector needs the block in a column 1,200.00 um wide, with
pixels entering at the south edge and records leaving at the north. The
column revision (``segmenter_column``) lays out the base's frozen netlist
again in that outline. RTL, function, modes, clocks, port budgets and limits
stay those of release 1.4, and the core clock stays at 6.25 ns.

Outline
~~~~~~~

With the base's margins of 10.08 um and 11.34 um the core is 1,179.84 um
wide (2,458 sites). The height is the most rows that the die-area limit of
2,896,000 um2 allows: 632 rows (2,388.96 um) give a die of
1,200.00 x 2,411.64 um (2,893,968 um2), and 633 rows would give
2,898,504 um2. The core is 2.8186 mm2 and its free part 1.6723 mm2 after the
1.1463 mm2 of macros, so the base's 0.872 mm2 of cells at freeze fill 52.1%
of it. The utilization target is therefore 52% with the base's tolerance of
2 points. The routed column holds 52.3% (51.6% without spare and tie cells).

Tier rule
~~~~~~~~~

The macros block Metal1 to Metal4, and only Metal5 crosses them, east to
west. Nothing crosses a macro from south to north: every vertical net takes
Metal2 or Metal4 in a channel or strip beside the macros. The macros stand
in two tiers, and each wide bus stays inside its tier:

* the line-buffer tier holds the eight line buffers upright, two high in
  four columns, as the base's columns 1 to 4. The write word and address run
  east to west on Metal5 over each row and between the rows in channels A and
  B, as in the base, and each site sits in the channel its line buffer
  faces;
* the north tier holds ACC0, ACC1 and ACC2 upright side by side, so that a
  192-bit accumulator word runs east to west over them, and REC.

The per-site sums, the pixel stream, settings, control and the record path
cross between the tiers. The partial sums of the horizontal lags and the
texture unit also reach the accumulator across the tier boundary: the
accumulator's logic settles at the top of the west strip, directly under its
macros, and the sums run north in the strip (the cut table counts them).

Arrangement
~~~~~~~~~~~

==================================  =========================================================
region, west to east                contents
==================================  =========================================================
line-buffer tier, y 11.34 to 1,585.10 um
---------------------------------------------------------------------------------------------
west strip, 519.44 um               pixel input at the south pins, horizontal lags, texture
                                    unit, APB registers and settings; accumulator logic and
                                    classifier at its north end
column 1 (LB0, LB1), pins east      sites of LB0 and LB1 in channel A
channel A, 80.16 um                 sites of LB0 to LB3
column 2 (LB2, LB3), pins west;     back to back, 4.80 um apart
column 3 (LB4, LB5), pins east
channel B, 80.16 um                 sites of LB4 to LB7
column 4 (LB6, LB7), pins west
east strip, 20.16 um                spare room for repair buffers
north tier, y 1,615.82 to 2,400.30 um
---------------------------------------------------------------------------------------------
ACC0, pins east, on the west edge
channel C1, 130.08 um               adders of ACC0 and ACC1
ACC1, pins west; ACC2, pins east    back to back, 4.80 um apart
channel C2, 100.32 um, and the      ACC2's adders, region labeler, PAR lying (pins south) at
labeler's area, 469.52 um           mid-height, record FIFO under the record pins
REC, pins west, on the east edge    facing the labeler
==================================  =========================================================

The line buffers stand nearest the pixel pins, the record FIFO at the north
edge, and PAR and REC beside the labeler. The band between the tiers is
30.72 um. Four other arrangements were laid out to global route first
(``runs/column_trials.rst``): the lying stack and the single line-buffer
tier overflowed in their narrow channels and strips, and two other
two-high arrangements left the accumulator's logic far from its macros.

Channel widths
~~~~~~~~~~~~~~

The unit cell areas measured on the base's placed design
(``scripts/floorplan_picture.py`` on ``build/segmenter/placed.def``) set the
channels at the base's placement density of 0.60:

=====================  ===========  ========================================================
unit                   area (um2)   region and its free area
=====================  ===========  ========================================================
line-buffer sites      105,146      channels A and B: four sites (52,600 um2) in
                                    125,800 um2 each, 0.42, the base's width kept for the
                                    vertical nets
accumulator            98,353       two thirds in C1 (102,000 um2), a third beside ACC2
region labeler,        190,260 and  labeler's area and C2 (447,000 um2 less PAR), 0.60;
record output          79,888       the rest spills into the west strip
input, lags, texture,  15,439 to    west strip (817,000 um2) with the classifier
APB, settings          60,670       (55,738 um2), 0.47
=====================  ===========  ========================================================

Cut table
~~~~~~~~~

Each horizontal cut is set against the Metal2 and Metal4 tracks free along
it, and the nets whose pins lie on both sides of it (``scripts/routing_model.py cuts``,
from the routed column of release 1.5):

================================  =============  ======  ===========  ==========
cut                               free tracks,   nets    guide on     routed on
                                  each layer             Metal4       Metal4
================================  =============  ======  ===========  ==========
through the south line-buffer     1,462          800     0.47         0.40
row (402.57 um)
between the rows (799.47 um)      2,458          817     0.27         0.24
through the north line-buffer     1,462          1,126   0.61         0.56
row (1,192.59 um)
between the tiers (1,600.83 um)   2,458          1,323   0.49         0.37
through the north tier            969            556     0.49         0.46
(2,009.07 um)
================================  =============  ======  ===========  ==========

Metal2 and Metal4 have the same free tracks along each cut (0.48 um pitch,
less the macros and the supply straps). Every cut stays under 0.8 of its Metal4 supply. The base's routed channels
read 0.69 to 0.78.

Power grid
~~~~~~~~~~

The grid keeps the base's Metal1 rails, TopMetal1 straps at a pitch of
75.60 um and the macro grids of Metal5 over each SRAM. The chip's TopMetal2
straps cross the column at the base's pitch of 151.2 um for each net, and
the 251 VDD and 250 VSS crossings inside the outline are the feed points in
``signoff/segmenter_column.toml``. Static drop at sign-off is 0.25%
(2.98 mV), against 3%.

Clock plan
~~~~~~~~~~

``clk`` enters at the south edge under the west strip, and the farthest
register is about 3.2 mm of wire away. The tree keeps the base's settings.
At the slow corner its registers are clocked 2.20 to 2.99 ns after the port
(mean 2.53 ns, the base 1.76 to 2.12 ns at the tree), with 252 mm of tree
wire (the base 224 mm). The SRAM taps give leads of 1.01 to 1.30 ns, inside
the window of 0.6 to 1.5 ns. The clock network reads 12.02 mW at sign-off,
against the base's 11.58 mW.

Timing budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget of the base holds. Port delays count from the mean register
arrival, so the longer insertion delay moves the ports' reference with the
registers.

=====================================  =====================================================
wire                                   budget
=====================================  =====================================================
pixel pins to the line-buffer writes   the input registers stand at the pins (3.3 ns input
                                       budget); the write word then has a full cycle to the
                                       SRAM inputs, less the SRAM lead of about 1.0 ns, for
                                       up to 1.6 mm of Metal5 and channel wire
record FIFO to the north pins          the output registers stand at the pins (2.55 ns
                                       output budget); ``rec_tready`` selects the FIFO's next
                                       values after its port buffer, as in release 1.4
APB pins to the APB registers          10 ns of 20 ns on ``pclk``, in the west strip's
                                       south end
per-site sums across the tiers         registered at the site and at the accumulator: a
                                       full cycle for up to 1.5 mm of wire
=====================================  =====================================================

Power
~~~~~

The workload power is predicted at the clock tree from the base's breakdown
by cell class (``scripts/power_predict.py``): each class of the base's
sign-off figure is scaled by the flow's estimate of the layout over its
estimate of the base at the same stage. The first two-high layout predicted
68.84 mW, over the bound of 68.39 mW, and read 70.36 mW at sign-off; the
base's scan order, stitched after placement, had left 1.75 m of chain wire.
Stitching that order before global placement and the accumulators over the
west strip brought the prediction to 66.11 mW, and the signed-off column
reads 66.72 mW.

Second spin, release 2.0
------------------------

The chips that carry the segmenter go to a second mask set with two
segmenters on each die. For that spin CR2 is part of the RTL again (function
version 2, ``ID`` 0x53470200), every revision is laid out again on every
layer, and the block gives back the die area that its cells no longer need.
Ports, registers, records and modes are those of release 1.6, which keeps
building from its own commit (``6179cb8``).

The die is set from the routed cell area at 52%, never by packing denser.
For the aim of 3% less die than release 1.6 (2,808,000 um2 against
2,895,565 um2) at the fixed core height of 1,640.52 um, the cells may take
0.827 mm2 against release 1.6's 0.876 mm2. The area ledger
(``scripts/area_ledger.py``) gives the cells by unit, by class and by
floorplan region, and each lever was measured with it at placement
(``runs/area_recovery.rst``).

Levers in the flow
~~~~~~~~~~~~~~~~~~

=============================================  =============================  ===================
lever                                          how                            saving
=============================================  =============================  ===================
tie cells of the SRAM pins                     runs of up to 8 pins along     2,218 cells,
                                               each macro's pin edge share    16,097 um2
                                               one tie (``tie_share.tcl``)
scan-enable net                                a tree by location, kept from  1,531 um2 against
                                               repair (control trees)         repair's buffers
reset tree                                     clusters cut in proportion to  142 buffers,
                                               the clusters each side needs   1,384 um2
chain order                                    nearest flop in 240 um bands,  hold cells on chains
                                               a change of clock gate         265 to 60 routed
                                               counted 25 or 100 um farther   (1,586 um2)
=============================================  =============================  ===================

The scan-enable tree holds 1,196 buffers for 8,360 sinks, 1,045 of them
``sg13g2_buf_1`` at the leaves. Sign-off holds ``scan_en`` constant in both
modes, so only repair reads its timing: the flow's constraints time it from
the port for setup and not for hold, since timed for hold from the clock
edge the tree took 324 hold buffers more at the clock tree.

Consecutive flops of a chain that share no clock gate part near the root of
the clock tree, and the early and late derates on their separate branches
plus the tree's skew took 0.116 ns of hold (median) on the hops that needed a
buffer, against 0.025 ns on the others. The base's chains are therefore
ordered by clock gate within location, once; the narrowed and column
revisions stitch the base's order before global placement and reorder
nothing, as sign-off's frozen logic check requires.

Registers without a need
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps every register, so that sign-off can pair it with the RTL,
and so registers that are constant or equal to another survive into the
layout. These were removed from the RTL:

===========  ===================================  =====  =========  ============================
unit         registers                            flops  um2        cycle timing, proof
===========  ===================================  =====  =========  ============================
accumulator  the spare word's three slices and    224    -14,594    kept; unit proved equal to
             the bits above ``Q`` and ``GV``,                       release 1.6 from reset at
             always 0                                               ``LAGS`` 16, 24 and 28
texture      bit 1 of the pixel and gradient      12     -572       kept; unit proved equal
             squares, which a square never sets                     (``make unit-equivalence``)
labeler      ``record_region_kind``, a copy of    1      -5,596     kept; unit proved equal
             record bit 62                               (both)
labeler      the label rows' valid bits (an       128               kept; the whole block proved
             entry holds its class inverted)                        equal to release 1.6
classifier   copies of the lags, sum and square   220    -9,831     changed (Classifier); the
             of sums that still stand in the                        bench covers it
             accumulator during the search
===========  ===================================  =====  =========  ============================

The areas are each unit's synthesis (flat, before scan) against release
1.6's. Synthesis then gives 7,314 flops and 617,197 um2 against 7,898 and
650,072 um2. A further change, writing REC from the labeler's read
registers, was dropped: it rested on no closing pass running during a tile
slot, which the review of these changes broke (``doc/design_review.rst``,
rows R2-1 and R2-2). No unit was reworked as a whole: the record FIFO in the
accumulator's spare word (about 27,000 um2) was drafted but not needed for
the aim.

Closing-pass queue
~~~~~~~~~~~~~~~~~~

With ``rec_tready`` held low, a frame cut after a decision line leaves its
stalled normal pass and its end pass waiting, and each frame cut by
``pix_tuser`` before its first decision line adds a full end pass of 256
cycles. The queue drains from line 30 of the next frame, so with one or two
such frames the passes ran 180 and 374 cycles into line 31's tile slots in
release 1.6, which took PAR and REC from them. An end pass with no label
allocated since the last end pass now ends in the next cycle (one flop,
``labels_live``), so in release 2.0 the queue ended 26, 18 and 10 cycles
before the first slot with 0, 1 and 2 short frames.

A frame cut before its first decision line gets no end pass and only
waits for its swap, which takes about five cycles at line 30 with the FIFO
full. The table gives the spare cycles from the last pass end or swap to the
first slot of the next full frame, from ``make overlap-test`` on the RTL of
the frame queue. With seven short frames the three oldest are passed over,
so five frames wait, as with four.

============  ====================  ==================
short frames  ``overlap_longestN``  ``overlap_waferN``
============  ====================  ==================
0             26                    284
1             21                    279
2             16                    267
3             11                    269
4             6                     257
7             6
============  ====================  ==================

The last swap's four parameter records are issued in the four cycles after
it, so the queue with its records ends 2 cycles before the slot in the worst
case, still ahead of the slot's first record two cycles later.
``tests/overlap`` checks these eleven cases against the model and fails on
release 1.6's labeler (``make overlap-test``).

The model still expects every queued pass to end within 400 beats of line
30. The RTL needs about 530 cycles for a stalled normal pass and an end
pass, so when ``rec_tready`` returns 420 to 500 beats after line 30 the
RTL passes parameter records that the model drops. This was so in release
1.6 too, and it stays open.

Outlines
~~~~~~~~

=====================  ======================  ======================  ======================
figure                 base                    narrowed                column
=====================  ======================  ======================  ======================
core (um)              1,657.92 x 1,640.52     1,585.92 x 1,640.52     1,179.84 x 2,373.84
die (um)               1,678.08 x 1,663.20     1,606.08 x 1,663.20     1,200.00 x 2,396.52
die area (um2)         2,790,983               2,671,233               2,875,824
against release 1.6    -3.61%                  -3.77%                  -0.63%
west strip, channel C  202.56, 552.00 um       202.56, 480.00 um       519.44 um, labeler
                                                                       area 469.52 um
=====================  ======================  ======================  ======================

The base's width follows from its routed cell area at 52% of the free core.
The cut of 62.88 um is taken by region from the ledger's routed areas:

* channel C gives 55.20 um, which leaves it at a density of 0.576 to 0.582
  in the candidates against release 1.6's 0.588;
* the west strip gives 7.68 um, the most that leaves the south pins
  (19.92 to 211.92 um) under it at their positions;
* channels A and B keep 80.16 um for their vertical tracks: at 76.80 and
  77.28 um the first global route overflowed in channel B by the corridor
  (440 tracks against 322 at full width);
* the east strip keeps 20.76 um, since at 15.00 and 18.84 um no row site
  within 80 um took a spare scan flop (16.80 um wide).

West pins keep their positions, south pins their positions and order, and
east pins their order and height, on the moved edge. The narrowed revision
is the base less 72.00 um of channel C.

The column keeps its width and arrangement. Its tiers need 2,358.24 um, 624
rows, but the band between the tiers must keep one row clear of both
macros' keep-outs, whose rails join the east strip's supply straps to the
grid: at 624, 626 and 627 rows the east strip was cut off from ``VDD`` (the
final report's connectivity check). So it has 628 rows, where the trials at
628 and 629 rows routed clean and a trial at 630 rows found no clock-tree tap
for PAR's lead. The chip fixes its width and the tiers its
height, so its utilization follows from the cell area, 49.3% at release
2.0's, and its layout check aims at 50%.

Clock tree and routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

In the column the first tap search hung REC on the clock port's net. Its
wire across the die then slowed every register during the tree's repair, and
REC's lead reached 1.88 ns at sign-off. After repair each SRAM group whose
lead has left 0.7 to 1.4 ns now tries its taps below the port's net again,
round by round against the new mean register arrival, since each move shifts
the mean (``flow/cts.tcl``). The routed ECO also opens its repair with
``repair_design``, keeping 5% of the capacitance limit in hand, when an
output reads above 95% of its limit on the extracted wires: after the move
the column's layout held a repair buffer at 367 fF against 300 fF. The base
and the narrowed revision meet neither condition and keep their layouts.
