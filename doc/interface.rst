Segmenter interface
===================

This page gives what you see at the segmenter's ports and registers, fully
enough to verify the block from. The function behind it is in :doc:`plan`.

Ports
-----

====================  ====  =====  ==========================================================
port                  dir   bits   function
====================  ====  =====  ==========================================================
``clk``               in    1      core clock, 137 MHz (7.30 ns)
``rst_n``             in    1      core reset, active low
``pix_tdata``         in    32     four pixels, pixel 0 in bits 7:0
``pix_tvalid``        in    1      beat valid; there is no ready
``pix_tuser``         in    1      first beat of a frame
``pix_tlast``         in    1      beat 512 of a line
``rec_tdata``         out   64     record
``rec_tvalid``        out   1      record valid
``rec_tready``        in    1      the detector takes the record
``pclk``              in    1      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``           in    1      APB reset, active low
``apb_paddr``         in    12     byte address
``apb_psel``          in    1      APB select
``apb_penable``       in    1      APB enable
``apb_pwrite``        in    1      APB write
``apb_pwdata``        in    32     APB write data
``apb_prdata``        out   32     APB read data
``apb_pready``        out   1      APB ready
``apb_pslverr``       out   1      APB error
``scan_en``           in    1      scan shift enable
``scan_mode``         in    1      scan test mode
``scan_in``           in    8      scan chain inputs
``scan_out``          out   8      scan chain outputs
====================  ====  =====  ==========================================================

Pixels, records and ``rec_tready`` are timed on ``clk``; the APB ports on
``pclk``. Every input and output is registered at the port, except
``rec_tready``, which is the load enable of the record output register. In
functional mode ``scan_en`` and ``scan_mode`` are held low, and ``scan_out``
is low, because each chain's output is gated by ``scan_mode``.

Pixel stream
~~~~~~~~~~~~

A beat is taken in every cycle in which ``pix_tvalid`` is high. A frame starts
at a beat with ``pix_tuser`` high. Beats before the first frame, and between
the end of a frame and the next ``pix_tuser``, are ignored, and a
``pix_tuser`` on any beat while no frame is open starts a frame without an
error. ``FRAMES`` counts every frame start.

A line is always 512 beats. ``pix_tlast`` is only checked: a line error is
counted at the end of a line whose beat 511 has ``pix_tlast`` low, and at any
other beat with ``pix_tlast`` high. Neither moves the line's beat count. Line
errors are counted only inside a frame, and a line cut short by an early start
counts no error for its missing end.

At the start of each line, the line is the frame's last when its number
(from 0) plus one is at least the active set's ``FRAME_LINES``, and the frame
ends after that line's last beat. A beat with ``pix_tuser`` high at
any other place than the first beat after a frame has ended is an early
start: a frame error is counted, the current frame ends there, and the beat is
the first of a new frame. A partial tile row at the end of a frame is never
classified. A tile is classified once the last beat of its decision line has
arrived. ``FRAME_LINES`` below 32 is not supported.

Record stream
~~~~~~~~~~~~~

``rec_tvalid`` and ``rec_tdata`` follow the AXI4-Stream rule: once
``rec_tvalid`` is high, it and ``rec_tdata`` hold until a cycle with
``rec_tready`` high. The output register loads the next record from the FIFO
in a cycle in which ``rec_tvalid`` is low or ``rec_tready`` is high, so a
record can leave in every cycle. The FIFO holds 16 records and the output
register one more, so with ``rec_tready`` held low from an empty state the
first 17 records are kept. Bits 63:62 give the type.

Tile record, type 0:

=======  =====================================================
bits     field
=======  =====================================================
63:62    0
61:56    tile column ``c``
55:49    tile row ``r`` in the frame
48:47    class (0 blank, 1 logic, 2 array, 3 excluded)
46:39    label (bit 46 is 0); 0x80 for an excluded tile
38:33    period (bit 38: 0 horizontal, 1 vertical; 37:33 lag; 0 none)
32:17    contrast
16:1     edge energy
0        period search incomplete: 1 if ``c`` is 0 or ``r`` is 0
=======  =====================================================

Bit 0 of a tile record tells that an axis was not searched: the horizontal
axis in tile column 0, the vertical axis in tile row 0 of a frame
(:doc:`plan`, Classifier). Tile row 0 is the first tile row after the frame's
start, also when an early start cut the frame before it short. The other
record types keep their bit 0 as their tables give it. ``rec_tdata[0]`` is
decoded from the output register in every cycle, so while ``rec_tvalid`` is
low it follows the last record that left, and reads 1 after ``rst_n``; a
receiver takes no meaning from it then (:doc:`plan`, Change requests, CR1).

A tile outside the frame's tile window (Tile window, below) is excluded: its
record has class 3, label field 0x80, period 0, and its measured contrast,
edge energy and bit 0. No label is allocated for it, it joins no region and
gives no merge record, and no region is joined through it. Region records
never carry class 3. Label field 0x80 has bit 46 set, which no label has, so a
receiver that looks up the label before the class never finds a live region
under it.

Region record, type 1:

=======  =====================================================
bits     field
=======  =====================================================
63:62    1
61:54    root label (bit 61 is 0)
53:52    class
51:46    first tile column
45:40    last tile column
39:33    first tile row
32:26    last tile row
25:13    area in tiles
12:7     period of the region
6:0      0
=======  =====================================================

Merge record, type 2:

=======  =====================================================
bits     field
=======  =====================================================
63:62    2
61:54    old label (bit 61 is 0)
53:46    root label (bit 53 is 0)
45:40    tile column of the joining tile
39:33    tile row of the joining tile
32:0     0
=======  =====================================================

Parameter record, type 3:

=======  =====================================================
bits     field
=======  =====================================================
63:62    3
61:60    class (0 to 2)
59:56    frame number
55:48    0
47:0     the class's threshold set: ``SETk_HIGH`` in 47:32, ``SETk_LOW`` in 31:0
=======  =====================================================

Window record, type 3 with class field 3:

=======  =====================================================
bits     field
=======  =====================================================
63:62    3
61:60    3
59:56    frame number
55:32    0
31:16    D (``WINDOW_OFFSET`` 15:0)
15:8     B (``WINDOW_SLOPE`` 15:8)
7:0      A (``WINDOW_SLOPE`` 7:0)
=======  =====================================================

Each frame gives four parameter records, in the order class 0, 1, 2, then the
window record, each from the set made active at the frame's swap. The frame
number is the same in all four: the number of frames that started since
``rst_n`` before this one, modulo 16, so a receiver matches each frame's
records to the set it ran with. All four wait for FIFO space and are dropped
after line 30 of the tile row (Requests that meet). Up to five frames can wait
for their swaps, behind an earlier frame's end pass or records or for the
core's first copy after ``rst_n``, and each gets its four records in frame
order. A frame start that finds five waiting passes over the oldest: its four
records are counted in ``REGION_DROPS`` and its frame number is missing from
the stream. With the reset window the ports show release 1.5's records with the
window record added after the third parameter record of each frame.

Tile window
~~~~~~~~~~~

The window is a half-plane in the frame's tile coordinates. Tile (c, r), with
c the tile column and r the tile row in the frame as the tile record gives
them, is inside when::

    A*c + B*r >= D

with A and B signed 8-bit and D signed 16-bit. A tile on the line (the sum
equal to D) is inside. A*c + B*r lies within +-24,320, so no sum wraps. The
reset values A = B = D = 0 put every tile inside, as does any D at or below
the least sum. The window is part of the threshold set, so it holds for a
whole frame.

Registers
---------

Registers are 32 bits wide at word addresses, in the ``pclk`` domain. Every
access outside a ``presetn`` reset and the four ``pclk`` cycles after it
(Resets) takes no wait state: the response is registered in the setup cycle
and the transfer ends in the first access cycle. An address that is not in the
table, or with bits 1:0 not zero, reads 0 and answers with ``apb_pslverr``
high; a write to a read-only register does the same and changes nothing.
Writes take effect at the end of the setup cycle.

=======  ==================  ====  ============  ==============================================
addr     name                type  reset         function
=======  ==================  ====  ============  ==============================================
0x000    ``ID``              RO    0x53470200    block identity: 15:8 function version, 7:0 metal revision
0x004    ``FRAME_LINES``     RW    0x400         11:0, lines in a frame (32 to 4095)
0x008    ``CONTRAST_MIN``    RW    64            15:0, blank below this contrast ...
0x00C    ``EDGE_MIN``        RW    64            15:0, ... and below this edge energy
0x010    ``PERIOD_MATCH``    RW    1024          15:0, most difference at a period
0x014    ``PERIOD_RISE``     RW    2048          15:0, least rise ahead of a period
0x018    ``WINDOW_SLOPE``    RW    0             7:0 A, 15:8 B, both signed (Tile window)
0x01C    ``WINDOW_OFFSET``   RW    0             15:0 D, signed
0x020    ``SET0_LOW``        RW    0             31:0, blank class threshold set, low part
0x024    ``SET0_HIGH``       RW    0             15:0, blank class threshold set, high part
0x028    ``SET1_LOW``        RW    0             logic class, low part
0x02C    ``SET1_HIGH``       RW    0             logic class, high part
0x030    ``SET2_LOW``        RW    0             array class, low part
0x034    ``SET2_HIGH``       RW    0             array class, high part
0x040    ``COMMIT``          WO    --            a write with bit 0 high commits; reads 0
0x044    ``STATUS``          RO    0             see below
0x048    ``TILE_DROPS``      RO    0             15:0, tile and merge records dropped
0x04C    ``REGION_DROPS``    RO    0             15:0, region and parameter records dropped
0x050    ``LINE_ERRORS``     RO    0             15:0, line errors
0x054    ``FRAME_ERRORS``    RO    0             15:0, early frame starts
0x058    ``FRAMES``          RO    0             15:0, frames started
=======  ==================  ====  ============  ==============================================

Read-write registers read back what was written, in the bits listed; the other
bits read 0. ``COMMIT`` is write-only and reads 0 without an error. The
registers from 0x004 to 0x034 form the threshold set.

``STATUS`` bits: 0, a copy to the core is in progress (busy); 1, the core
holds a copy since its last reset; 2, a record has been dropped; 3, a line
error has been seen; 4, a frame error has been seen; 5, a committed set is
waiting for its swap (waiting). Bits 2 to 4 are the core's sticky bits,
cleared only by ``rst_n``.

The counters count in the core from its last reset and saturate at 0xFFFF. The core sends them,
with the status bits 1 to 4, to the APB side continuously; a value read is at
most 20 ``pclk`` cycles behind the core's count. While ``rst_n`` is low they
keep the last values that the core sent. They read 0 after ``presetn`` until
the next update.

Commit
~~~~~~

Software writes the threshold set, then writes ``COMMIT``. The commit copies
the whole set into holding registers, which ``presetn`` alone does not clear,
and starts a four-phase copy to the core's shadow set. The core makes its
shadow set the active set at the next frame start (:doc:`plan`, Shadow swap
and parameter records). Registers written after a commit take effect only at
the next commit.

A frame's swap waits for the previous frame's end pass, which with the record
FIFO full runs up to line 30 of the new frame's first tile row. A commit made
after a frame has started can therefore still reach that frame. ``STATUS``
bit 5 tells you which frame a commit reaches:

* an accepted commit sets bit 5; an access right after the ``COMMIT`` write
  reads it as 1;
* bit 5 falls once a swap has made that set, or a later committed one, the
  active set, never before that swap and at most 40 ``pclk`` cycles after it;
* a commit refused with ``apb_pslverr`` leaves bit 5 as it was; ``presetn``
  clears it; ``rst_n`` alone leaves it, and the first swap after the core's
  fetch of the holding registers clears it.

To give each frame its own set, commit at most once per frame: write the set
for frame F+1 and commit it only after bit 5 has fallen from the commit for
frame F. The set then becomes active at the next swap, and the window record
and the other parameter records of each frame name the frame number that ran
with it.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. Clocks must run while a reset is low.

``rst_n`` clears the whole core domain: the input, the accumulator's state
(not its macro contents), the classifier, the labeler and its rows, the record
FIFO and output, the counters and sticky bits, and the core's shadow and
active sets, which take the reset values of the register table. The APB
registers, the holding registers and any frame in progress on the APB side are
not touched. After release the core asks the APB side for a copy of the
holding registers (the last commit), and the first frame's swap waits for it.
The line-buffer and accumulator macros are not cleared; no stale word reaches
a result (:doc:`plan`, Accumulator layout).

``presetn`` clears the APB registers to their reset values, the APB side of
both crossings and the counter mirrors. It leaves the holding registers, the
core's sets and the whole core domain as they were. When the APB side leaves
reset it sends the holding registers to the core again. Its assertion reaches
the register file and the copy control through a two-flop synchronizer, so a
commit copy that has started always completes; the response registers
(``apb_pready``, ``apb_pslverr``, ``apb_prdata``) are cleared at once.

While both resets are low together, the holding registers take the reset
values of the register table, so that after power-up the core's first copy is
the documented reset set.

=============  =============================================================
reset          minimum length
=============  =============================================================
``rst_n``      4 ``clk`` cycles
``presetn``    4 ``pclk`` cycles
both           4 ``clk`` cycles and 4 ``pclk`` cycles, overlapping
=============  =============================================================

While a reset is in effect, and for two ``clk`` cycles after ``rst_n`` rises
or four ``pclk`` cycles after ``presetn`` rises, its side accepts no
transfer: ``rec_tvalid`` and ``apb_pready`` are low and pixel beats are
ignored. The four ``pclk`` cycles include a second synchronizer in the
register file. A frame that was in progress when ``rst_n`` fell is lost;
the core waits for the next ``pix_tuser``. An APB access whose setup cycle
falls in those four ``pclk`` cycles waits, with ``apb_pready`` low, until the
register file has left reset, and then completes normally.

Requests that meet
------------------

=====================================  ===========================================================
requests                               outcome
=====================================  ===========================================================
commit while a copy is in progress     ``apb_pslverr`` high, holding registers unchanged; the
                                       ``STATUS`` busy bit shows this case beforehand
commit against a frame start           the frame uses the last set whose copy reached the core
                                       before its swap; the order is free within a few cycles
core copy request against a commit     one copy serves both; it carries the committed set
commit during the copy after reset     ``apb_pslverr`` high, as for any commit during a copy;
                                       after either reset wait 40 ``pclk`` cycles, then for busy low
``rst_n`` during a copy                the copy is abandoned; the core asks again after release
``presetn`` during a copy              the copy started from the holding registers completes
APB write against ``presetn``          no transfer completes while ``apb_pready`` is low
PAR, REC: slot against closing pass    never at once: a pass runs only between decision lines
ACC: two tiles                         one tile line every eight cycles at most; no overlap
FIFO: records against the output       one write and one read in the same cycle both happen
FIFO full, tile or merge record        dropped at once, counted in ``TILE_DROPS``
FIFO full, region or parameter record  waits until line 30 of the tile row, then dropped and
                                       counted in ``REGION_DROPS``
end pass against the new frame's swap  the swap waits for the end pass
commit against a late swap             a copy that reaches the core before the swap, up to line
                                       30 of the first tile row, is the frame's set; bit 5 falls
                                       at that swap; a later copy waits for the next frame
commit while bit 5 is high             accepted unless a copy is in progress; the new set replaces
                                       the shadow set, the earlier one never becomes active, and
                                       bit 5 stays high until a swap activates the new set
excluded tile against a neighbour      never joined: the excluded tile's row entry is invalid
=====================================  ===========================================================

Scan
----

In ``shift`` mode (``scan_en`` and ``scan_mode`` high, both clocks at
40 ns) eight chains shift from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
6 hold the ``clk`` flops and chain 7 the ``pclk`` flops. With ``scan_mode``
high every reset synchronizer output follows its reset pin.
