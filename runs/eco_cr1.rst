Change request CR1 in metal and vias
====================================

Change request CR1 (``doc/plan.rst``, Change requests) is made in both routed
revisions of release 1.1 with the spare cells, by the patch
``eco/cr1.patch``, which is the same file for both. Every cell, fill and
decoupling cell keeps its place, and no cell is added, removed or resized.
The figures below come from the working tree's build of the patched layouts
(``make REVISION=base cr1 gds``, ``make REVISION=narrow cr1 gds``) and their
whole sign-off (``make REVISION=base revision-signoff`` and the same for the
narrowed revision, ``build/signoff/NAME/report.json``); the clean checkout of
release 1.2 repeats them (``runs/release_1_2.rst``).

Start
-----

Each revision starts from its routed layout of release 1.1. The build takes
the files of commit ``c1141d0`` out of the repository's history
(``git archive``) into ``build/release_1_1/src``, builds both revisions there
in a clean environment at 4 threads (``make release-1.1``; about 5 and 4 minutes
here), and ``scripts/check_start.py`` compares each final DEF with the SHA-256
that ``runs/release_1_1.rst`` lists: both equal it byte for byte. A DEF with
one byte changed was refused (``scripts/check_start.py --self-test``).

The patch
---------

The record part decodes bit 0 after the output register::

    bit 0 = T ? q0 : ~(C & R)
    T = t1 | t0 (bits 63:62), C = c5 | .. | c0 (61:56), R = r6 | .. | r0 (55:49)

in 15 spare gates of clusters east_3, east_2 and east_1 of the east strip,
and the ID part clears B1 of the next-state gate of ``apb_prdata[0]`` in a
read of address 0x000 with two gates of cluster chan_c_1. No spare flop is
used, so the clock tree, the scan chains and their lengths stay as they are
and no scan is lost. Each cell and the nets that its pins join, with the
distance from the spare to the nearest other cell of each net (cell origins,
Manhattan), from ``scripts/eco_report.py table``:

Base:

===============  ========  ======  =========================================================================  ======================================================================================================
spare cell       cluster   region  function in CR1                                                            pin: net (distance to its nearest other cell, um)
===============  ========  ======  =========================================================================  ======================================================================================================
east_3_nor2_1    east_3    east    ~(c0 | c1)                                                                 A: net3624 (78.1); B: net3625 (94.1); Y: cr1_c01_zero (9.6)
east_3_o21ai_1   east_3    east    ~(c2 | c3), its B1 stays on its tie-high                                   A1: net3626 (80.8); A2: net3627 (69.1); Y: cr1_c23_zero (14.3)
east_3_and2_1    east_3    east    ~(c0 | c1 | c2 | c3)                                                       A: cr1_c01_zero (9.6); B: cr1_c23_zero (14.3); X: cr1_c03_zero (1.9)
east_3_a21oi_1   east_3    east    ~(c4 | c5), A1 and A2 both on c4                                           A1: net3629 (48.2); A2: net3629 (48.2); B1: net3630 (9.5); Y: cr1_c45_zero (10.0)
east_3_nand2_1   east_3    east    C, the column is not 0                                                     A: cr1_c03_zero (1.9); B: cr1_c45_zero (10.0); Y: cr1_column_any (550.0)
east_3_or2_1     east_3    east    T, the record is not a tile record                                         A: net3631 (80.9); B: net3632 (61.0); X: cr1_type_any (552.9)
east_3_mux2_1    east_3    east    r2 | r3, as S ? A1 : A0 with S = A1                                        A0: net3619 (20.3); A1: net3620 (37.9); S: net3620 (37.9); X: cr1_r23_any (8.0)
east_3_xnor2_1   east_3    east    ~(r2 | r3), an inverter with B on its tie-low                              A: cr1_r23_any (8.0); Y: cr1_r23_zero (278.8)
east_2_nor2_1    east_2    east    ~(r0 | r1)                                                                 A: net3616 (181.7); B: net3618 (242.0); Y: cr1_r01_zero (9.6)
east_2_and2_1    east_2    east    ~(r0 | r1 | r2 | r3)                                                       A: cr1_r01_zero (9.6); B: cr1_r23_zero (278.8); X: cr1_r03_zero (1.9)
east_2_a21oi_1   east_2    east    ~(r4 | r5), A1 and A2 both on r4                                           A1: net3621 (169.3); A2: net3621 (169.3); B1: net3622 (256.1); Y: cr1_r45_zero (10.0)
east_2_nand2_1   east_2    east    r0 | .. | r5                                                               A: cr1_r03_zero (1.9); B: cr1_r45_zero (10.0); Y: cr1_r05_any (280.8)
east_1_or2_1     east_1    east    R, the row is not 0: (r0 | .. | r5) | r6                                   A: cr1_r05_any (280.8); B: net3623 (470.3); X: cr1_row_any (14.3)
east_1_a21oi_1   east_1    east    ~(C & R), the tile lies in column 0 or row 0; its B1 stays on its tie-low  A1: cr1_column_any (550.0); A2: cr1_row_any (14.3); Y: cr1_tile_incomplete (2.4)
east_1_mux2_1    east_1    east    bit 0 = T ? q0 : ~(C & R), into the output buffer of rec_tdata[0]          A0: cr1_tile_incomplete (2.4); A1: net3573 (102.6); S: cr1_type_any (552.9); X: cr1_incomplete (132.0)
chan_c_1_or2_1   chan_c_1  chan_c  not a read of ID: apb_pwrite high, or the address is not 0x000             A: net3499 (43.6); B: _03293_ (59.0); X: cr1_id_not_read (7.2)
chan_c_1_and2_1  chan_c_1  chan_c  B1 of the next-state gate of apb_prdata[0], cleared in a read of ID        A: _03297_ (142.9); B: cr1_id_not_read (7.2); X: cr1_id_b1 (69.0)
===============  ========  ======  =========================================================================  ======================================================================================================

Narrowed revision (the same cells and nets, other distances):

===============  ========  ======  =========================================================================  =====================================================================================================
spare cell       cluster   region  function in CR1                                                            pin: net (distance to its nearest other cell, um)
===============  ========  ======  =========================================================================  =====================================================================================================
east_3_nor2_1    east_3    east    ~(c0 | c1)                                                                 A: net3624 (79.4); B: net3625 (83.2); Y: cr1_c01_zero (9.6)
east_3_o21ai_1   east_3    east    ~(c2 | c3), its B1 stays on its tie-high                                   A1: net3626 (83.6); A2: net3627 (15.7); Y: cr1_c23_zero (14.3)
east_3_and2_1    east_3    east    ~(c0 | c1 | c2 | c3)                                                       A: cr1_c01_zero (9.6); B: cr1_c23_zero (14.3); X: cr1_c03_zero (1.9)
east_3_a21oi_1   east_3    east    ~(c4 | c5), A1 and A2 both on c4                                           A1: net3629 (35.9); A2: net3629 (35.9); B1: net3630 (14.2); Y: cr1_c45_zero (10.0)
east_3_nand2_1   east_3    east    C, the column is not 0                                                     A: cr1_c03_zero (1.9); B: cr1_c45_zero (10.0); Y: cr1_column_any (550.0)
east_3_or2_1     east_3    east    T, the record is not a tile record                                         A: net3631 (70.5); B: net3632 (61.0); X: cr1_type_any (552.9)
east_3_mux2_1    east_3    east    r2 | r3, as S ? A1 : A0 with S = A1                                        A0: net3619 (15.2); A1: net3620 (53.0); S: net3620 (53.0); X: cr1_r23_any (8.0)
east_3_xnor2_1   east_3    east    ~(r2 | r3), an inverter with B on its tie-low                              A: cr1_r23_any (8.0); Y: cr1_r23_zero (278.8)
east_2_nor2_1    east_2    east    ~(r0 | r1)                                                                 A: net3616 (197.2); B: net3618 (227.5); Y: cr1_r01_zero (9.6)
east_2_and2_1    east_2    east    ~(r0 | r1 | r2 | r3)                                                       A: cr1_r01_zero (9.6); B: cr1_r23_zero (278.8); X: cr1_r03_zero (1.9)
east_2_a21oi_1   east_2    east    ~(r4 | r5), A1 and A2 both on r4                                           A1: net3621 (141.8); A2: net3621 (141.8); B1: net3622 (237.2); Y: cr1_r45_zero (10.0)
east_2_nand2_1   east_2    east    r0 | .. | r5                                                               A: cr1_r03_zero (1.9); B: cr1_r45_zero (10.0); Y: cr1_r05_any (280.8)
east_1_or2_1     east_1    east    R, the row is not 0: (r0 | .. | r5) | r6                                   A: cr1_r05_any (280.8); B: net3623 (489.2); X: cr1_row_any (14.3)
east_1_a21oi_1   east_1    east    ~(C & R), the tile lies in column 0 or row 0; its B1 stays on its tie-low  A1: cr1_column_any (550.0); A2: cr1_row_any (14.3); Y: cr1_tile_incomplete (2.4)
east_1_mux2_1    east_1    east    bit 0 = T ? q0 : ~(C & R), into the output buffer of rec_tdata[0]          A0: cr1_tile_incomplete (2.4); A1: net3573 (49.7); S: cr1_type_any (552.9); X: cr1_incomplete (178.7)
chan_c_1_or2_1   chan_c_1  chan_c  not a read of ID: apb_pwrite high, or the address is not 0x000             A: net3499 (24.6); B: _03293_ (28.5); X: cr1_id_not_read (7.2)
chan_c_1_and2_1  chan_c_1  chan_c  B1 of the next-state gate of apb_prdata[0], cleared in a read of ID        A: _03297_ (79.4); B: cr1_id_not_read (7.2); X: cr1_id_b1 (47.2)
===============  ========  ======  =========================================================================  =====================================================================================================

Ties and open connections that change: the spare inputs named above leave
the tie nets ``spare_east_3_tie_1``, ``_tie_2``, ``_tie_3``,
``spare_east_2_tie_1``, ``_tie_2``, ``_tie_3``, ``spare_east_1_tie_1``,
``_tie_2``, ``spare_chan_c_1_tie_1`` and ``_tie_3``; every other input of
these cells stays tied (B1 of ``east_1_a21oi_1``, B of ``east_3_xnor2_1``,
B1 of ``east_3_o21ai_1``), and every spare output named above leaves the
open state. ``output3573`` (the output buffer of ``rec_tdata[0]``) leaves
``net3573`` (register bit 0) for ``cr1_incomplete``, and B1 of ``_34063_``
leaves ``_03297_`` for ``cr1_id_b1``.

The gates were chosen so that every output pin used can be reached in both
revisions. A first choice used east_2's O21AI, OR2, MUX2 and XNOR2: in the
base a Metal2 wire of ``net3609`` lies over the O21AI's output, and the
routed layout had one short there; in the narrowed revision wires of
``net3579``, ``net12343`` and ``spare_east_2_tie_0`` lie over the MUX2 and
XNOR2 outputs, with five markers and one wiring fault. The patch was rearranged twice more: a tie
net of cluster east_1 (``tie_3``) has Metal4 wire in the narrowed revision,
so the O21AI on it is not used; and the ID part first moved the register's
D pin, whose net ``_03298_`` runs on Metal4 and Metal5 and would have had to
lose a branch there. A simulation of each unpatched and patched netlist with
random register states (scratch runs, not committed) found ``_03293_`` as
the only form of "address 0x000" and showed the patched logic equal to the
formula above in 4,096 random states; sign-off's ``equiv`` proves it.

Layers and masks
----------------

The spare pins are on Metal1, and the routes between the clusters run on
Metal2 (vertical) and Metal3 (horizontal) along the east strip. The patch may
change Metal1, Via1, Metal2, Via2 and Metal3: **five masks**. Metal4 and
above, with Via3 and above, are held, and every base layer: sign-off's
``[frozen]`` table of each configuration keeps ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers Metal4,
Via3, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 against the
release 1.1 layout.

Routing
-------

Only the 46 nets whose pins change get wire: 17 new nets; the 12 nets that
lose a pin (ten tie nets, ``net3573``, ``_03297_``), whose old wire lies on
Metal1 to Metal3 and which are routed again whole; and 17 nets that only gain
a pin (the 15 register outputs, ``net3499`` and ``_03293_``), which keep
every old wire and get a branch. The router's own incremental route moved
other nets and took upper-layer wire off the nets that gain a pin
(``tools/README.rst``, Metal changes), so the changed nets are routed in a
scratch layout (``scripts/eco_scratch.py``): every cell, pin and supply wire
of the start, the changed nets without wire, and the wires of all other nets
within 40 um of their pins as routing blockages of their exact shapes. A net
that gains a pin has its old wire as blockages too, but for a window of
1.2 um of one Metal2 or Metal3 segment near its new pins, which becomes a pin
of that net, so that the branch joins the old wire there. The router routes
the scratch layout on Metal1 to Metal3; the wire is spliced into the start
DEF as text, so that every other line stays as it was, and a branch's piece
that lies on the net's own old wire is left out. The patched DEF is then
checked whole (``tools/eco_check.tcl``) and compared with the start
(``scripts/def_compare.py``).

=========================================  ======================  ======================
figure                                     base                    narrowed
=========================================  ======================  ======================
changed nets (new, rerouted, branches)     46 (17, 12, 17)         46 (17, 12, 17)
blockage shapes in the scratch layout      62,191                  62,181
scratch route: global / detailed, wall     0.4 s / 2.2 s           0.4 s / 3.1 s
router's check of the patched layout       0 markers               0 markers
wiring faults (opens, dead ends, rings)    0                       0
cells compared with the start, differing   124,507, 0              115,963, 0
nets changed                               46 of 49,966            46 of 50,022
layers with changed shapes                 Metal1, Via1,           Metal1, Via1,
                                           Metal2, Via2, Metal3    Metal2, Via2, Metal3
Metal1 added / removed                     7.21 / 0 um             12.74 / 0 um
Metal2 added / removed                     4,021.78 / 157.41 um    3,869.68 / 282.78 um
Metal3 added / removed                     680.83 / 189.48 um      615.62 / 131.59 um
Via1 cuts added / removed                  66 / 55                 69 / 55
Via2 cuts added / removed                  189 / 47                165 / 42
the whole stage with GDS, wall             99 s                    101 s
=========================================  ======================  ======================

The figures of the scratch layout and the comparison are from
``build/NAME/cr1/compare.txt`` and the stage's logs
(``build/NAME/cr1/flow/logs``). In the scratch layout the router reports a
short at each end of each window, where the window pin meets the blockage of
the rest of its own wire (34 in the base); in the patched layout the two are
one net and its check counts none. The two rejected choices of gates above
were caught by the same check of the patched layout (1 short in the base, 5
markers and 1 wiring fault in the narrowed revision), and the narrowed
revision's first splice, before a branch's piece on its own old wire was left
out, by ``check_wiring`` (an overlap of ``_03293_`` on Metal3): each time
the stage failed, as it must. ``scripts/def_compare.py`` failed on a DEF with
one cell moved by 0.48 um and on the router's own incremental route, which
moved other nets.

Nets changed, with their whole length after the patch (old wire and new),
base (``build/segmenter/cr1/compare.txt``):

  net _03293_                                      connections,routing          116.00 um,  17 vias (Metal2 39.14 Metal3 71.40 Metal4 5.46)
  net _03297_                                      connections,routing          143.88 um,   6 vias (Metal1 0.87 Metal2 12.09 Metal3 130.92)
  net cr1_c01_zero                                 added                         12.24 um,   4 vias (Metal2 1.68 Metal3 10.56)
  net cr1_c03_zero                                 added                          3.24 um,   4 vias (Metal2 0.84 Metal3 2.40)
  net cr1_c23_zero                                 added                         14.40 um,   4 vias (Metal2 6.78 Metal3 7.62)
  net cr1_c45_zero                                 added                          9.60 um,   4 vias (Metal2 7.20 Metal3 2.40)
  net cr1_column_any                               added                        570.45 um,  12 vias (Metal2 550.41 Metal3 20.04)
  net cr1_id_b1                                    added                         68.88 um,   6 vias (Metal2 6.72 Metal3 62.16)
  net cr1_id_not_read                              added                          8.70 um,   4 vias (Metal1 0.12 Metal2 0.42 Metal3 8.16)
  net cr1_incomplete                               added                        128.58 um,   6 vias (Metal2 121.38 Metal3 7.20)
  net cr1_r01_zero                                 added                         12.24 um,   4 vias (Metal2 1.26 Metal3 10.98)
  net cr1_r03_zero                                 added                          3.24 um,   4 vias (Metal2 0.84 Metal3 2.40)
  net cr1_r05_any                                  added                        308.08 um,   6 vias (Metal2 271.63 Metal3 36.45)
  net cr1_r23_any                                  added                          8.22 um,   4 vias (Metal2 6.30 Metal3 1.92)
  net cr1_r23_zero                                 added                        293.64 um,   6 vias (Metal2 279.24 Metal3 14.40)
  net cr1_r45_zero                                 added                         10.46 um,   4 vias (Metal2 8.06 Metal3 2.40)
  net cr1_row_any                                  added                         14.79 um,   4 vias (Metal1 0.33 Metal2 6.78 Metal3 7.68)
  net cr1_tile_incomplete                          added                          4.69 um,   4 vias (Metal2 0.51 Metal3 4.18)
  net cr1_type_any                                 added                        573.57 um,  20 vias (Metal1 0.33 Metal2 551.76 Metal3 21.48)
  net net3499                                      connections,routing         1309.06 um,  16 vias (Metal2 13.00 Metal3 121.50 Metal4 80.22 Metal5 1094.34)
  net net3573                                      connections,routing          138.29 um,  12 vias (Metal1 0.52 Metal2 119.04 Metal3 18.73)
  net net3616                                      connections,routing          246.12 um,  16 vias (Metal2 195.36 Metal3 50.76)
  net net3618                                      connections,routing          280.75 um,  17 vias (Metal2 245.34 Metal3 31.62 Metal4 3.78)
  net net3619                                      connections,routing           45.73 um,  11 vias (Metal2 30.84 Metal3 14.88)
  net net3620                                      connections,routing           83.88 um,  15 vias (Metal2 58.50 Metal3 25.38)
  net net3621                                      connections,routing          243.54 um,  15 vias (Metal2 186.54 Metal3 57.00)
  net net3622                                      connections,routing          296.59 um,  14 vias (Metal1 0.48 Metal2 273.96 Metal3 22.14)
  net net3623                                      connections,routing          514.92 um,  24 vias (Metal1 0.42 Metal2 484.28 Metal3 30.22)
  net net3624                                      connections,routing          152.94 um,  12 vias (Metal2 79.08 Metal3 37.32 Metal4 36.54)
  net net3625                                      connections,routing          229.38 um,  20 vias (Metal1 0.96 Metal2 128.64 Metal3 59.04 Metal4 40.74)
  net net3626                                      connections,routing          175.50 um,  15 vias (Metal2 121.08 Metal3 54.42)
  net net3627                                      connections,routing          112.92 um,  11 vias (Metal2 80.40 Metal3 32.52)
  net net3629                                      connections,routing          118.98 um,  19 vias (Metal2 53.04 Metal3 27.30 Metal4 38.64)
  net net3630                                      connections,routing           78.66 um,  13 vias (Metal2 20.22 Metal3 27.78 Metal4 30.66)
  net net3631                                      connections,routing          226.41 um,  24 vias (Metal2 111.78 Metal3 79.29 Metal4 35.34)
  net net3632                                      connections,routing          224.32 um,  18 vias (Metal2 115.03 Metal3 61.40 Metal4 47.88)
  net spare_chan_c_1_tie_1                         connections,routing           30.33 um,  13 vias (Metal1 0.42 Metal2 10.77 Metal3 19.14)
  net spare_chan_c_1_tie_3                         connections,routing           20.04 um,   6 vias (Metal1 0.96 Metal2 16.20 Metal3 2.88)
  net spare_east_1_tie_1                           connections,routing           22.77 um,   9 vias (Metal1 0.42 Metal2 12.75 Metal3 9.60)
  net spare_east_1_tie_2                           connections,routing           20.76 um,   6 vias (Metal1 0.48 Metal2 9.24 Metal3 11.04)
  net spare_east_2_tie_1                           connections,routing           30.38 um,   9 vias (Metal1 0.42 Metal2 24.68 Metal3 5.28)
  net spare_east_2_tie_2                           connections,routing           14.76 um,   8 vias (Metal2 5.16 Metal3 9.60)
  net spare_east_2_tie_3                           connections,routing            9.00 um,   6 vias (Metal1 0.48 Metal2 0.84 Metal3 7.68)
  net spare_east_3_tie_1                           connections,routing           29.16 um,   9 vias (Metal2 20.58 Metal3 8.58)
  net spare_east_3_tie_2                           connections,routing            9.51 um,   4 vias (Metal2 2.31 Metal3 7.20)
  net spare_east_3_tie_3                           connections,routing            9.84 um,   4 vias (Metal2 1.68 Metal3 8.16)

Narrowed revision (``build/segmenter_narrow/cr1/compare.txt``):

  net _03293_                                      connections,routing          115.50 um,  12 vias (Metal1 0.42 Metal2 47.52 Metal3 67.56)
  net _03297_                                      connections,routing           79.95 um,   4 vias (Metal2 19.53 Metal3 60.42)
  net cr1_c01_zero                                 added                         12.24 um,   4 vias (Metal2 1.68 Metal3 10.56)
  net cr1_c03_zero                                 added                          3.02 um,   4 vias (Metal1 0.20 Metal2 0.42 Metal3 2.40)
  net cr1_c23_zero                                 added                         14.40 um,   4 vias (Metal2 6.72 Metal3 7.68)
  net cr1_c45_zero                                 added                         10.80 um,   2 vias (Metal1 0.48 Metal2 10.32)
  net cr1_column_any                               added                        564.12 um,  10 vias (Metal2 548.28 Metal3 15.84)
  net cr1_id_b1                                    added                         46.38 um,   6 vias (Metal2 18.54 Metal3 27.84)
  net cr1_id_not_read                              added                          8.70 um,   4 vias (Metal1 0.12 Metal2 0.42 Metal3 8.16)
  net cr1_incomplete                               added                        178.14 um,   6 vias (Metal2 175.26 Metal3 2.88)
  net cr1_r01_zero                                 added                         12.24 um,   4 vias (Metal2 1.68 Metal3 10.56)
  net cr1_r03_zero                                 added                          3.24 um,   4 vias (Metal2 0.84 Metal3 2.40)
  net cr1_r05_any                                  added                        286.91 um,   6 vias (Metal2 273.47 Metal3 13.44)
  net cr1_r23_any                                  added                          8.22 um,   4 vias (Metal2 6.30 Metal3 1.92)
  net cr1_r23_zero                                 added                        335.11 um,  20 vias (Metal1 1.09 Metal2 274.44 Metal3 59.58)
  net cr1_r45_zero                                 added                         10.46 um,   2 vias (Metal2 10.46)
  net cr1_row_any                                  added                         14.79 um,   4 vias (Metal1 0.33 Metal2 6.78 Metal3 7.68)
  net cr1_tile_incomplete                          added                          4.17 um,   4 vias (Metal1 0.04 Metal2 0.42 Metal3 3.71)
  net cr1_type_any                                 added                        599.10 um,  18 vias (Metal1 0.12 Metal2 552.42 Metal3 46.56)
  net net3499                                      connections,routing         1229.45 um,  20 vias (Metal2 25.82 Metal3 194.25 Metal4 53.34 Metal5 956.04)
  net net3573                                      connections,routing           79.22 um,  10 vias (Metal1 0.04 Metal2 62.92 Metal3 16.26)
  net net3616                                      connections,routing          263.34 um,  17 vias (Metal2 208.02 Metal3 39.78 Metal4 15.54)
  net net3618                                      connections,routing          317.58 um,  15 vias (Metal1 0.96 Metal2 264.36 Metal3 52.27)
  net net3619                                      connections,routing           65.59 um,  13 vias (Metal2 18.55 Metal3 17.22 Metal4 29.82)
  net net3620                                      connections,routing           96.54 um,  18 vias (Metal2 69.72 Metal3 26.82)
  net net3621                                      connections,routing          244.08 um,  18 vias (Metal2 158.16 Metal3 49.38 Metal4 36.54)
  net net3622                                      connections,routing          298.86 um,  17 vias (Metal1 0.48 Metal2 246.66 Metal3 51.72)
  net net3623                                      connections,routing          597.13 um,  13 vias (Metal2 558.79 Metal3 38.34)
  net net3624                                      connections,routing          118.21 um,  14 vias (Metal2 85.33 Metal3 24.91 Metal4 7.98)
  net net3625                                      connections,routing          226.86 um,  16 vias (Metal1 0.96 Metal2 130.80 Metal3 65.28 Metal4 29.82)
  net net3626                                      connections,routing          176.70 um,  19 vias (Metal2 89.88 Metal3 57.00 Metal4 29.82)
  net net3627                                      connections,routing           68.40 um,  13 vias (Metal2 10.50 Metal3 20.10 Metal4 37.80)
  net net3629                                      connections,routing          121.29 um,  18 vias (Metal2 49.65 Metal3 32.58 Metal4 39.06)
  net net3630                                      connections,routing           78.25 um,  12 vias (Metal2 51.37 Metal3 26.88)
  net net3631                                      connections,routing          223.15 um,  19 vias (Metal2 96.06 Metal3 65.34 Metal4 61.74)
  net net3632                                      connections,routing          157.51 um,  16 vias (Metal2 110.47 Metal3 47.04)
  net spare_chan_c_1_tie_1                         connections,routing           33.69 um,  10 vias (Metal1 2.82 Metal2 19.35 Metal3 11.52)
  net spare_chan_c_1_tie_3                         connections,routing           19.08 um,   4 vias (Metal1 1.44 Metal2 17.64)
  net spare_east_1_tie_1                           connections,routing           23.73 um,   9 vias (Metal1 2.34 Metal2 11.79 Metal3 9.60)
  net spare_east_1_tie_2                           connections,routing           16.86 um,   6 vias (Metal2 6.30 Metal3 10.56)
  net spare_east_2_tie_1                           connections,routing           30.38 um,   9 vias (Metal1 0.42 Metal2 24.26 Metal3 5.70)
  net spare_east_2_tie_2                           connections,routing           14.76 um,   8 vias (Metal2 5.16 Metal3 9.60)
  net spare_east_2_tie_3                           connections,routing            9.00 um,   6 vias (Metal1 0.48 Metal2 0.84 Metal3 7.68)
  net spare_east_3_tie_1                           connections,routing           23.40 um,   7 vias (Metal2 19.56 Metal3 3.84)
  net spare_east_3_tie_2                           connections,routing            9.51 um,   4 vias (Metal2 2.31 Metal3 7.20)
  net spare_east_3_tie_3                           connections,routing            9.00 um,   4 vias (Metal2 0.84 Metal3 8.16)

Changed paths
-------------

Worst setup and hold slack of the paths that start or end at the changed
cells and ports, from sign-off's ``timing/func/CORNER/sta.tsv``: before from
release 1.1's sign-off (the working tree's, whose layouts equal the
release's byte for byte), after from the patched layout's. Command:
``scripts/eco_report.py paths --before OLD --after NEW --group ...`` with the
groups named in the table. The port ``rec_tdata[0]`` now ends the decode
path; it keeps +1.100 ns (base) and +0.758 ns (narrowed) at the slow corner
against its 2.55 ns output budget, and the narrowed revision's worst setup
path is now that port (it was +1.124 ns elsewhere).

Base:

======  =====  ===============================  ==========  =========  =======================================
corner  check  paths of                         before, ns  after, ns  worst endpoint after
======  =====  ===============================  ==========  =========  =======================================
slow    hold   from u_records.rec_tdata[63:49]  +0.432      +0.427     u_records.rec_tdata[53]$_DFFE_PP0P_/SCD
slow    setup  from u_records.rec_tdata[63:49]  +1.117      +1.097     u_records.rec_tdata[61]$_DFFE_PP0P_/D
slow    hold   port rec_tdata[0]                +0.895      +1.302     rec_tdata[0]
slow    setup  port rec_tdata[0]                +3.443      +1.100     rec_tdata[0]
slow    hold   ports rec_tdata[63:49]           +0.606      +0.645     rec_tdata[61]
slow    setup  ports rec_tdata[63:49]           +3.606      +3.196     rec_tdata[55]
slow    hold   to and from u_apb.apb_prdata[0]  +0.536      +0.536     u_apb.apb_prdata[0]$_DFF_PP0_/SCD
slow    setup  to and from u_apb.apb_prdata[0]  +3.465      +2.964     u_apb.apb_prdata[0]$_DFF_PP0_/D
slow    hold   u_records.rec_tdata[0]           +0.553      +0.633     u_records.rec_tdata[0]$_DFFE_PP0P_/SCD
slow    setup  u_records.rec_tdata[0]           +1.611      +1.600     u_records.rec_tdata[0]$_DFFE_PP0P_/D
fast    hold   from u_records.rec_tdata[63:49]  +0.133      +0.132     u_records.rec_tdata[53]$_DFFE_PP0P_/SCD
fast    setup  from u_records.rec_tdata[63:49]  +2.725      +2.718     u_records.rec_tdata[61]$_DFFE_PP0P_/D
fast    hold   port rec_tdata[0]                +0.297      +0.441     rec_tdata[0]
fast    setup  port rec_tdata[0]                +4.133      +3.320     rec_tdata[0]
fast    hold   ports rec_tdata[63:49]           +0.180      +0.194     rec_tdata[61]
fast    setup  ports rec_tdata[63:49]           +4.192      +4.086     rec_tdata[55]
fast    hold   to and from u_apb.apb_prdata[0]  +0.183      +0.183     u_apb.apb_prdata[0]$_DFF_PP0_/SCD
fast    setup  to and from u_apb.apb_prdata[0]  +7.578      +7.404     u_apb.apb_prdata[0]$_DFF_PP0_/D
fast    hold   u_records.rec_tdata[0]           +0.192      +0.216     u_records.rec_tdata[0]$_DFFE_PP0P_/SCD
fast    setup  u_records.rec_tdata[0]           +2.931      +2.928     u_records.rec_tdata[0]$_DFFE_PP0P_/D
======  =====  ===============================  ==========  =========  =======================================

Narrowed revision:

======  =====  ===============================  ==========  =========  =======================================
corner  check  paths of                         before, ns  after, ns  worst endpoint after
======  =====  ===============================  ==========  =========  =======================================
slow    hold   from u_records.rec_tdata[63:49]  +0.471      +0.471     u_records.rec_tdata[61]$_DFFE_PP0P_/SCD
slow    setup  from u_records.rec_tdata[63:49]  +1.681      +1.678     u_records.rec_tdata[55]$_DFFE_PP0P_/D
slow    hold   port rec_tdata[0]                +0.795      +1.111     rec_tdata[0]
slow    setup  port rec_tdata[0]                +3.538      +0.758     rec_tdata[0]
slow    hold   ports rec_tdata[63:49]           +0.567      +0.633     rec_tdata[61]
slow    setup  ports rec_tdata[63:49]           +3.671      +3.288     rec_tdata[55]
slow    hold   to and from u_apb.apb_prdata[0]  +0.640      +0.640     apb_prdata[0]
slow    setup  to and from u_apb.apb_prdata[0]  +3.731      +3.410     u_apb.apb_prdata[0]$_DFF_PP0_/D
slow    hold   u_records.rec_tdata[0]           +0.654      +0.603     u_records.rec_tdata[47]$_DFFE_PP0P_/SCD
slow    setup  u_records.rec_tdata[0]           +1.752      +1.755     u_records.rec_tdata[0]$_DFFE_PP0P_/D
fast    hold   from u_records.rec_tdata[63:49]  +0.154      +0.154     u_records.rec_tdata[61]$_DFFE_PP0P_/SCD
fast    setup  from u_records.rec_tdata[63:49]  +2.977      +2.976     u_records.rec_tdata[55]$_DFFE_PP0P_/D
fast    hold   port rec_tdata[0]                +0.248      +0.364     rec_tdata[0]
fast    setup  port rec_tdata[0]                +4.180      +3.194     rec_tdata[0]
fast    hold   ports rec_tdata[63:49]           +0.186      +0.207     rec_tdata[61]
fast    setup  ports rec_tdata[63:49]           +4.207      +4.098     rec_tdata[55]
fast    hold   to and from u_apb.apb_prdata[0]  +0.198      +0.198     apb_prdata[0]
fast    setup  to and from u_apb.apb_prdata[0]  +7.634      +7.531     u_apb.apb_prdata[0]$_DFF_PP0_/D
fast    hold   u_records.rec_tdata[0]           +0.222      +0.207     u_records.rec_tdata[47]$_DFFE_PP0P_/SCD
fast    setup  u_records.rec_tdata[0]           +2.982      +2.982     u_records.rec_tdata[0]$_DFFE_PP0P_/D
======  =====  ===============================  ==========  =========  =======================================

Sign-off
--------

Both configurations ran their whole sign-off on the patched layouts in the
working tree. The base gave SIGNOFF PASS (31 checks passed). The narrowed
revision passed every check but ``record``: its worst setup slack moved from
the recorded +1.124 to +0.758 ns, beyond 2% of the period, because the new
port path is now its worst; ``signoff run --only slack --record`` renewed
those figures in ``runs/signoff.csv``.

* ``frozen``, both: 14 of 14 items passed, ``base_layers``, ``ports``,
  ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and each held layer
  with 0 changes. Figures: cells added 0, removed 0, resized 0, moved 0;
  nets rerouted 46.
* ``equiv``, both, against the changed RTL's synthesized netlist
  (``files.synth``, not laid out): ports, 99 of 99 outputs, 7,688 of 7,688
  registers' next states, clocks and resets, 3,474 of 3,474 macro inputs
  proved equal.
* ``rtl``, both, against the changed RTL: 7,914 of 7,928 registers' next
  states proved, the rest (bits of ``u_classifier.product``, as in release
  1.1) on 64 random runs of 20,000 cycles with 0 differences.
* ``drc`` (main rules), ``lvs``, ``routing``, ``antenna``: passed on both.
* Own checks, both passed: spare check with the patch (17 used spares, every
  other spare as before), four-state reset check, scan shift on release
  1.1's stitched netlist and on the patched routed netlist, clock check at
  both corners, layout check (the narrowed revision's west and south pins
  against the patched base's DEF, equal to release 1.1's by ``[frozen]``
  ``pins``), and correlation.
* The flow's own reading of the worst setup path (``build/NAME/correlation.rst``)
  is 0.137 ns (base) and 0.185 ns (narrowed) below sign-off's; in release 1.1
  it was within 22 ps. Both worst paths run through the new long nets on
  Metal2; the cause was not traced.

The narrowed revision's west and south pins are still shown to equal the
base's: ``[frozen]`` ``pins`` holds each revision's pin shapes to its own
release 1.1 layout, whose west and south pins equalled the base's there, and
``scripts/check_layout.py`` compares them again between the two patched
layouts in ``make signoff``.
