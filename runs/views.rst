Hand-off views of both revisions
================================

Each routed revision is handed over as a set of views in its build folder:
``build/segmenter/views`` for the base and ``build/segmenter_narrow/views``
for the narrowed revision. Both sets were written from the signed-off layouts
with::

   make signoff
   make views

``make views`` runs ``make REVISION=base revision-views`` and then
``make REVISION=narrow revision-views`` (``mk/views.mk``). The target empties
the revision's ``views/`` folder and writes every view afresh. It builds no
layout, and a missing DEF, GDS, netlist or SPEF stops it with the file's name,
so the revision's sign-off must have run first. Its openroad sessions run four
at a time, one thread each. The base took 2 min 35 s (05:11 to 05:14 on
23 December); the narrowed revision's run was not timed, and its files are
dated 05:37 to 05:40.

Sources
-------

Every view comes from the layout that sign-off passed. The DEF below is the
input whose sha256 each sign-off's ``report.json`` lists, and the SPEF files
are that sign-off's own extraction (``build/signoff/NAME/parasitics``). The
views' DEF, GDS, netlist and SPEF files are byte copies of these sources
(compared with ``cmp`` and ``sha256sum``).

=========  ========================================  ================================================================
revision   source                                    sha256 or extraction
=========  ========================================  ================================================================
base       ``build/segmenter/final.def``             ``81666287b1cb34df176e1c9eca36d61b392c08a012ca3db6d78c147252dee674``
base       ``build/segmenter/final.gds``             ``7d97635b67dd8994051ca096c01cbcc83c1ae2619006917a7bc35e22606d693d``
base       ``build/signoff/segmenter/parasitics``    extracted 04:31:51, 23 December
narrowed   ``build/segmenter_narrow/final.def``      ``065b65948ee9469f58d50660dc6cbdd63cc56ea0e7b10f1f8d5a71d8b80b1d9e``
narrowed   ``build/segmenter_narrow/final.gds``      ``9f7537529f505037b76181a3de8dbc56b64a847df176887a836bceaa7cfb596b``
narrowed   ``build/signoff/segmenter_narrow/``       extracted 05:12:02, 23 December
           ``parasitics``
=========  ========================================  ================================================================

Note that the base's GDS was written again at 05:06, after its sign-off, by a
rebuild that left its DEF unchanged. A GDS file carries its write date, so
this file's sha256 differs from the one in the base's ``report.json``
(``4e317bae...``). The narrowed revision's GDS is the one its sign-off read.

Views
-----

=================================  ==================================================
file                               content
=================================  ==================================================
``segmenter.gds``, ``.def``        final layout as routed
``segmenter.lef``                  abstract (``write_abstract_lef -bloat_occupied_layers``),
                                   1,740.96 x 1,663.2 um (base), 1,668.96 x 1,663.2 um
                                   (narrowed), 206 pins
``segmenter.v``                    final netlist (``6_final.v``)
``segmenter_CORNER.lib``           timing model of slow, typ and fast, one openroad
                                   session each with that corner alone loaded
``segmenter_CORNER.spef``          sign-off's extraction of the corner
``segmenter_MODE_CORNER.sdc``      func and shift constraints of each corner, standing
                                   alone
``segmenter_pins.csv``             signal pins: name, direction, edge, layer, centre in um
``sdc_check.txt``                  written SDC against sign-off's reading
``model_check.txt``                timing model against the flat layout
``work/``                          session logs, port timing tables, wrapper netlists
=================================  ==================================================

The timing models are written from the functional SDC without
``set_driving_cell``, ``set_load`` and the derates. Each model's library is
named after its corner (``segmenter_slow_1p08V_125C``), and its cell is
``segmenter``. ``write_timing_model`` writes the cell's ``area`` without its
semicolon, and ``flow/views.tcl`` adds it.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` take their port budgets
from ``at_mean_arrival``, a procedure that the sign-off tool installs and an
integrator does not have. It picks the register clock pin nearest the mean
clock arrival and returns it as ``-reference_pin``, so that every input and
output delay counts from that register's arrival. ``scripts/view_sdc.tcl``
reads each SDC as sign-off does, on the routed layout and its SPEF at one
corner, with the clock tree marked as built and every clock propagated. It
records the port timing under that reading, then evaluates the SDC again and
writes each command with each reference turned into a plain number: a ``-max``
delay gains the late arrival at the reference register, a ``-min`` delay the
early one, and an output delay loses it. A command that it cannot resolve
stops the session. The header of each file names the layout, the SPEF, its
extraction time, the corner and the reference registers, and the file ends
with ``set_propagated_clock [all_clocks]``.

The numbers move with the corner and the layout, so each revision and corner
gets its own file. Both modes use the same registers:

=========  =======  ============================================  ==============  ====================================  ==============
revision   corner   clk reference register                        clk early/late  pclk reference register               pclk early/late
=========  =======  ============================================  ==============  ====================================  ==============
base       slow     ``u_site5.sum_differences[24]``               2.495/2.757 ns  ``u_apb.holding_settings[176]``       1.357/1.500 ns
base       typ      ``u_site5.stored_word[37]``                   1.545/1.708 ns  ``u_apb.g_field[5].value[8]``         0.853/0.943 ns
base       fast     ``u_site5.stored_word[60]``                   1.001/1.107 ns  ``u_apb.holding_settings[15]``        0.568/0.628 ns
narrowed   slow     ``u_labeler.north_row_label[47][1]``          2.050/2.266 ns  ``u_apb.holding_settings[162]``       1.012/1.118 ns
narrowed   typ      ``u_labeler.current_row_label[58][0]``        1.296/1.433 ns  ``u_apb.g_field[1].value[1]``         0.649/0.717 ns
narrowed   fast     ``u_classifier.product[17]``                  0.872/0.964 ns  ``u_apb.g_field[1].value[6]``         0.446/0.493 ns
=========  =======  ============================================  ==============  ====================================  ==============

SDC check
~~~~~~~~~

``scripts/view_timing.tcl`` reads each written SDC alone, without sign-off's
procedures, on the same layout and corner, and ``scripts/port_compare.py``
compares the slack at every port check with sign-off's reading. It allows
1 ps, the rounding of the written delays, and fails on a check that only one
side has. Every file passed (``views/sdc_check.txt``):

=========  =====  =======  ======  ==================  ======================
revision   mode   corner   checks  largest difference  at
=========  =====  =======  ======  ==================  ======================
base       func   slow     380     0.44 ps             ``pix_tdata[21]`` setup
base       func   typ      380     0.42 ps             ``pix_tdata[12]`` hold
base       func   fast     380     0.46 ps             ``rec_tdata[0]`` min
base       shift  slow     396     0.44 ps             ``pix_tdata[13]`` setup
base       shift  typ      396     0.42 ps             ``pix_tdata[12]`` hold
base       shift  fast     396     0.46 ps             ``rec_tdata[17]`` min
narrowed   func   slow     380     0.50 ps             ``apb_paddr[2]`` setup
narrowed   func   typ      380     0.40 ps             ``scan_in[6]`` setup
narrowed   func   fast     380     0.46 ps             ``pix_tdata[11]`` hold
narrowed   shift  slow     396     0.50 ps             ``apb_paddr[3]`` setup
narrowed   shift  typ      396     0.41 ps             ``pix_tdata[0]`` setup
narrowed   shift  fast     396     0.46 ps             ``pix_tdata[11]`` hold
=========  =====  =======  ======  ==================  ======================

Timing model against the routed layout
--------------------------------------

Each model is read back in openroad as a black box: a wrapper netlist, written
from the port list of ``segmenter.v``, instantiates it with every port at the
top, under the same SDC as the flat layout. This compares what a top will see
through the model's own arcs, clocks and edges, rather than a parse of the
Liberty file. On both sides the constraints are the corner's view SDC without
the port drivers and without derates, and the flat side reads sign-off's SPEF.
Both sides are then timed again with the SDC's 5% derates added, as a top
applies them to the model.

Setup and hold give the latest and earliest allowed arrival at the input, and
clock to out the latest and earliest arrival at the output, in ns from the
clock edge at the block's clock pin, for the worst port of the group. diff is
the largest model minus flat difference at any one port of the group, held to
20 ps (``MODEL_TOLERANCE_PS`` in ``mk/views.mk``), and OCV is the same
difference with the derates on both sides. The APB inputs are ``apb_paddr``,
``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_pwdata``, the APB
outputs ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``.

Base (``build/segmenter/views/model_check.txt``, PASS):

===============================  ==============  =======  ========  =======  ======  =======  ========  =======  ======
ports                            check           slow                                fast
-------------------------------  --------------  ----------------------------------  ----------------------------------
\                                \               flat ns  model ns  diff ps  OCV ps  flat ns  model ns  diff ps  OCV ps
===============================  ==============  =======  ========  =======  ======  =======  ========  =======  ======
``rec_tdata``, ``rec_tvalid``    clock to out,   3.966    3.966     -0.6     -0.7    1.586    1.586     -0.5     -0.5
                                 max
``rec_tdata``, ``rec_tvalid``    clock to out,   3.422    3.421     -0.4     -0.4    1.349    1.349     -0.5     -0.4
                                 min
``pix_*``                        setup           8.815    8.815     0.0      +132.5  7.815    7.815     0.0      +54.1
``pix_*``                        hold            2.162    2.162     0.0      -131.6  0.898    0.898     0.0      -53.8
``rec_tready``                   setup           7.356    7.356     0.0      +200.0  7.193    7.193     0.0      +81.9
``rec_tready``                   hold            1.866    1.866     0.0      -130.2  0.785    0.785     0.0      -53.5
APB inputs                       setup           15.932   15.932    0.0      +304.4  18.498   18.498    0.0      +112.2
APB inputs                       hold            0.864    0.864     0.0      -166.5  0.400    0.400     0.0      -62.7
APB outputs                      clock to out,   2.984    2.981     -3.4     -3.6    1.151    1.149     -3.2     -3.4
                                 max
APB outputs                      clock to out,   2.052    2.052     -3.0     -2.9    0.830    0.830     -2.8     -2.6
                                 min
===============================  ==============  =======  ========  =======  ======  =======  ========  =======  ======

Narrowed revision (``build/segmenter_narrow/views/model_check.txt``, PASS):

===============================  ==============  =======  ========  =======  ======  =======  ========  =======  ======
ports                            check           slow                                fast
-------------------------------  --------------  ----------------------------------  ----------------------------------
\                                \               flat ns  model ns  diff ps  OCV ps  flat ns  model ns  diff ps  OCV ps
===============================  ==============  =======  ========  =======  ======  =======  ========  =======  ======
``rec_tdata``, ``rec_tvalid``    clock to out,   3.223    3.222     -1.1     -1.1    1.308    1.307     -1.1     -1.1
                                 max
``rec_tdata``, ``rec_tvalid``    clock to out,   2.485    2.485     -0.9     -0.9    1.064    1.064     -1.1     -1.0
                                 min
``pix_*``                        setup           7.334    7.334     0.0      +209.1  7.187    7.187     0.0      +85.8
``pix_*``                        hold            1.289    1.289     0.0      -205.5  0.537    0.537     0.0      -85.0
``rec_tready``                   setup           6.357    6.357     0.0      +214.8  6.879    6.879     0.0      +89.1
``rec_tready``                   hold            1.391    1.391     0.0      -117.9  0.643    0.643     0.0      -51.0
APB inputs                       setup           14.534   14.534    0.0      +327.5  17.988   17.988    0.0      +121.3
APB inputs                       hold            0.324    0.324     0.0      -131.4  0.212    0.212     0.0      -52.3
APB outputs                      clock to out,   2.258    2.257     -1.4     -1.4    0.886    0.885     -1.1     -1.1
                                 max
APB outputs                      clock to out,   1.591    1.590     -1.0     -1.0    0.666    0.665     -1.0     -1.0
                                 min
===============================  ==============  =======  ========  =======  ======  =======  ========  =======  ======

The inputs agree exactly. The outputs differ by 3.4 ps at most in the base and
1.4 ps in the narrowed revision, where the model's table of the output driver
stands in for the routed output wire. 20 ps lies well inside the 50 ps hold
uncertainty, and it catches the faults that were met: a model of the wrong
corner (see the self-tests below), and a first model of an earlier base
layout, written with the 10 fF ``set_load`` still in its SDC, which came out
43 to 48 ps late at every output because the load was counted twice. Without
``set_load`` in the model's SDC the outputs agree.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` sets the derates aside, so the model holds no on-chip
variation. A top that applies its 5% derate to the model scales the
clock-to-output arcs, which then agree with the derated flat layout within
3.6 ps (base) and 1.4 ps (narrowed), but it does not reach the setup and hold
arcs. The OCV column at the inputs is therefore the part of the block's own
derate that the model misses: a positive setup figure lets a signal arrive
that much later than the flat layout allows, and a negative hold figure that
much earlier. Until the model carries the block's derate on its check arcs, a
top must add these margins at the inputs, or time across the block flat with
``segmenter.v`` and the corner's SPEF. The largest are at the APB inputs at the
slow corner, 304.4 ps (base) and 327.5 ps (narrowed). ``doc/integration.rst``
(Hand-off views) lists them rounded up to the next ps.

Self-tests
----------

Both checks must be seen to fail on a bad input. ``mk/views.mk`` has a
self-test for each, outside ``revision-views``:

- ``sdc-check-selftest`` times the slow corner's functional SDC at the fast
  corner and compares it with sign-off's fast reading. It passes only when
  the comparison fails.
- ``model-check-selftest`` reads the typical model in the wrapper against the
  slow flat layout. It passes only when the model check fails.

They were run on copies of both views folders, with copies of each revision's
``final.def`` and fast SPEF, so that nothing was written into the build::

   make -f mk/views.mk model-check-selftest sdc-check-selftest \
     BUILD=SCRATCH/segmenter FINAL_DEF=SCRATCH/segmenter/final.def \
     SIGNOFF_NAME=segmenter SIGNOFF_PARASITICS=SCRATCH/segmenter/parasitics

and likewise for ``segmenter_narrow``. Both self-tests passed on both
revisions, in 36 s (base) and 38 s (narrowed):

==============================  ================================  ================================
self-test                       base                              narrowed
==============================  ================================  ================================
SDC check, slow SDC at fast     FAIL, 1,650.13 ps at              FAIL, 1,301.70 ps at
                                ``rec_tdata[17]`` max             ``rec_tdata[27]`` max
outputs missing hold there      99, worst -1.234 ns               99, worst -1.070 ns
worst output hold, sign-off     +0.200 ns                         +0.108 ns
worst input hold, slow SDC      +0.898 ns                         +0.676 ns
worst input hold, sign-off      +0.041 ns                         +0.110 ns
model check, typ model at slow  FAIL on 10 of 10 rows,            FAIL on 10 of 10 rows,
                                103 to 1,669 ps                   354 to 2,256 ps
==============================  ================================  ================================

This also shows why one SDC file per corner is needed: with the slow corner's
numbers at the fast corner every record and APB output misses hold, while
the input hold slack looks larger than it is.

Pin table
---------

``scripts/pin_table.py`` writes the 204 signal pins of each revision from its
DEF. VDD and VSS are left out, since their straps stand in the LEF. Both
tables hold the same pins on the same edges and layers. First and last run
south to north on the west and east edges, and west to east on the south edge:

=====  ====  ======  ==============  =========================  ============================  ====================  ====================
edge   pins  layer   direction       first                      last                          base                  narrowed
=====  ====  ======  ==============  =========================  ============================  ====================  ====================
west   37    Metal3  37 in           ``rst_n``, y 784.98        ``pix_tdata[31]``, y 875.70   x 0.50                x 0.50
south  101   Metal2  59 in, 42 out   ``presetn``, x 20.16       ``scan_out[7]``, x 212.16     y 0.50                y 0.50
east   66    Metal3  1 in, 65 out    ``rec_tready``, y 748.44   ``rec_tdata[63]``, y 912.24   x 1,740.46            x 1,668.46
north  0
=====  ====  ======  ==============  =========================  ============================  ====================  ====================

Compared pin by pin by name, the 37 west and 101 south pins of the narrowed
revision are exactly where the base has them. Every east pin lies 72.00 um
west of the base's at the same height, so the east order is unchanged.

Against the earlier base views
------------------------------

An earlier set of base views was written into a scratch folder from the base
layout before timing repair stopped rebuilding logic. Its figures against
the current views:

====================================  =======================  =================  =================
figure                                earlier base layout      base               narrowed
====================================  =======================  =================  =================
SDC check, largest difference         0.48 ps                  0.46 ps            0.50 ps
model check, largest at an output     3.2 ps                   3.4 ps             1.4 ps
OCV margin, APB input setup, slow     319 ps                   304.4 ps           327.5 ps
SDC self-test, largest difference     1,484 ps                 1,650 ps           1,302 ps
SDC self-test, outputs missing hold   99, by up to 1.25 ns     99, up to 1.23 ns  99, up to 1.07 ns
model self-test, row differences      76 to 1,828 ps           103 to 1,669 ps    354 to 2,256 ps
====================================  =======================  =================  =================

Not checked
-----------

The typical model and the shift mode are not compared with the flat layout,
and neither are the scan ports (their arcs are in the model). The abstract was
read back only to link the wrapper, and the GDS, DEF and SPEF are copies. The
self-tests are not part of ``make views`` and were run once, on copies. The
base's GDS was not compared shape by shape with the one that its sign-off
checked.
