Hand-off views of the base
==========================

The views were written from the signed-off base layout (``build/segmenter/final.def``)
and the parasitics that its sign-off run extracted on 23 December at 01:44
(``build/signoff/segmenter/parasitics``), into a scratch folder outside the
build tree:

.. code-block:: sh

   make -f mk/views.mk revision-views BUILD=SCRATCH/segmenter \
     FINAL_DEF=build/segmenter/final.def FINAL_GDS=build/segmenter/final.gds \
     RESULTS=build/segmenter/flow/results/ihp-sg13g2/segmenter/base SIGNOFF_NAME=segmenter
   make -f mk/views.mk model-check-selftest sdc-check-selftest BUILD=SCRATCH/segmenter ...

In the build, ``make views`` runs ``revision-views`` once for each revision. The
target empties ``$(BUILD)/views`` and writes every view afresh. It builds no
layout: a missing DEF, GDS, netlist or SPEF stops it with the file's name. It
runs its openroad sessions four at a time, one thread each, and took 2 min 23 s
and 3 min 8 s in two runs.

Views
-----

=================================  ==================================================
file                               content
=================================  ==================================================
``segmenter.gds``, ``.def``        final layout as routed
``segmenter.lef``                  abstract (``write_abstract_lef -bloat_occupied_layers``)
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
``segmenter``. The pin table holds the 204 signal pins (37 west on Metal3, 101
south on Metal2, 66 east on Metal3, none north). VDD and VSS are left out,
since their straps stand in the LEF.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` take their port budgets
from ``at_mean_arrival``, a procedure that the sign-off tool installs and an
integrator does not have. It picks the register clock pin nearest the mean
clock arrival and returns it as ``-reference_pin``, so that every input and
output delay counts from that register's arrival. ``scripts/view_sdc.tcl``
reads each SDC as sign-off does, on the routed layout at one corner, and writes
a copy with each reference turned into a plain number: a ``-max`` delay gains
the late arrival at the reference register, a ``-min`` delay the early one, and
an output delay loses it. The header of each file names the layout, the SPEF,
the corner and the reference registers.

The numbers move with the corner, so each corner gets its own file:

=======  ======================================  ==============  ==============
corner   clk reference register                  clk early/late  pclk early/late
=======  ======================================  ==============  ==============
slow     ``u_texture.texture_grad_v[6]``         2.279/2.519 ns  1.319/1.458 ns
typ      ``u_site6.stored_word[9]``              1.418/1.567 ns  0.831/0.918 ns
fast     ``u_site6.sum_differences[0]``          0.936/1.035 ns  0.557/0.615 ns
=======  ======================================  ==============  ==============

Every written SDC, read alone, gave the slack of sign-off's reading at every
port check within 0.48 ps, the rounding of its delays to 1 ps
(``views/sdc_check.txt``: 380 checks in func and 396 in shift at each corner).
The slow corner's SDC timed at the fast corner differs by up to 1,484 ps
(``rec_tdata[21]``), so ``sdc-check-selftest`` fails as it must. It also shows
why one file is not enough: with the slow numbers at the fast corner, 99
outputs miss hold by up to 1.25 ns, where sign-off's reading leaves +0.09 ns,
and the input hold slack rises from +0.10 to +0.86 ns.

Timing model against the routed layout
--------------------------------------

Each model is read back in openroad as a black box: a wrapper netlist, written
from the port list of ``segmenter.v``, instantiates it with every port at the
top, under the same SDC as the flat layout. This compares what a top will see
through the model's own arcs, clocks and edges, rather than a parse of the
Liberty file. On both sides the constraints are the corner's view SDC without
the port drivers and without derates, and the flat side reads sign-off's SPEF.
The table gives the worst port of each group and the largest model minus flat
difference at any one port of it (``views/model_check.txt``):

===============================  =================  =======  ========  =======  =======  ========  =======
ports                            check              slow                        fast
-------------------------------  -----------------  --------------------------  --------------------------
\                                \                  flat ns  model ns  diff ps  flat ns  model ns  diff ps
===============================  =================  =======  ========  =======  =======  ========  =======
``rec_tdata``, ``rec_tvalid``    clock to out, max  2.996    2.995     -1.1     1.208    1.208     -0.8
``rec_tdata``, ``rec_tvalid``    clock to out, min  2.676    2.676     -1.0     1.103    1.103     -0.8
``pix_*``                        setup              8.089    8.089     0.0      7.533    7.533     0.0
``pix_*``                        hold               1.793    1.793     0.0      0.764    0.764     0.0
``rec_tready``                   setup              6.929    6.929     0.0      7.063    7.063     0.0
``rec_tready``                   hold               1.510    1.510     0.0      0.666    0.665     0.0
APB inputs                       setup              15.564   15.564    0.0      18.383   18.383    0.0
APB inputs                       hold               0.825    0.825     0.0      0.400    0.400     0.0
APB outputs                      clock to out, max  2.977    2.976     -3.2     1.162    1.159     -2.9
APB outputs                      clock to out, min  1.977    1.977     -2.6     0.819    0.818     -2.5
===============================  =================  =======  ========  =======  =======  ========  =======

Setup and hold give the latest and earliest allowed arrival at the input, and
clock to out the latest and earliest arrival at the output, in ns from the
clock edge at the block's clock pin. The APB inputs are ``apb_paddr``,
``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_pwdata``, the APB
outputs ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``.

The check allows 20 ps at any port. The inputs agree exactly. The outputs
differ by 3.2 ps at most, where the model's table of the output driver stands
in for the routed output wire. 20 ps lies well inside the 50 ps hold
uncertainty, and it catches the faults that were met: the typical corner's
model against the slow layout differs by 76 to 1,828 ps
(``model-check-selftest`` fails on all ten rows), and a first model, written
with the 10 fF ``set_load`` still in its SDC, came out 43 to 48 ps late at
every output, the load counted twice. Without ``set_load`` in the model's SDC
the outputs agree.

What the model leaves out
-------------------------

``write_timing_model`` sets the derates aside, so the model holds no on-chip
variation. A top that applies its 5% derate to the model scales the
clock-to-output arcs, which then agree with the derated flat layout within
3.3 ps, but it does not reach the setup and hold arcs. With 5% on both sides the
model is optimistic at the inputs by:

==================  ==============  ==============
ports               slow            fast
==================  ==============  ==============
``pix_*``           159 ps, both    66 ps, both
``rec_tready``      200 ps setup,   82 ps setup,
                    125 ps hold     52 ps hold
APB inputs          319 ps setup,   119 ps setup,
                    157 ps hold     62 ps hold
==================  ==============  ==============

The last column of ``model_check.txt`` gives these figures for each revision.
Until the model carries the block's own derate on its check arcs, a top must
add them at these ports, or time across the block flat with its netlist and
SPEF.

Not checked
-----------

The typical model and the shift mode are not compared with the flat layout,
and neither are the scan ports (their arcs are in the model). The abstract was
read back only to link the wrapper, and the GDS, DEF and SPEF are copies.
``write_timing_model`` writes the cell's ``area`` without its semicolon, and
``flow/views.tcl`` adds it. The narrowed revision has not been run.
