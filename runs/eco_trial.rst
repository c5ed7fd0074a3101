Trial of the timing ECO stage
=============================

The routed design of the well keep-out run met timing, so the ECO stage had
nothing to repair. To see that its repair path works, it was run once on a
scratch copy with its hold margin raised from 0.02 to 0.12 ns, above the
routed hold slack of +0.08 ns.

The stage found 67 hold endpoints under the raised margin and inserted 1,390
hold buffers, moving only new and resized cells. It took the wires off the
2,524 nets whose pins changed or moved, routed them again (672 violations in
the first pass, none after the third), repaired antennas and filled the rows
again. The database that it wrote is not the one that was signed off: the
scratch copy was then rebuilt with the normal margin.

Why 1,390 buffers
-----------------

The trial was run again on a scratch copy of ``build/segmenter/flow`` that
held only ``5_route.odb`` and ``5_route.sdc``. Each script ran as the ``eco``
target runs the stage, through the flow's ``run`` target::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=COPY \
      FLOW_VARIANT=base OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=4 \
      SYNTH_NETLIST_FILES=build/segmenter/synth/segmenter.v \
      run RUN_SCRIPT=SCRIPT RUN_LOG_NAME_STEM=6_0_eco ECO_HOLD_MARGIN=0.12

``flow/eco.tcl`` as committed gave the trial's figures again (67 endpoints,
53 cells resized, 1,390 hold buffers, 2,524 nets routed again). A copy of it
with reports added gave the same counts. Before the repair it wrote every hold
endpoint under the margin at each corner (``report_checks -path_delay min
-scenes`` with ``-slack_max 0.12``, ``-endpoint_path_count 1``, end and
summary formats), their setup slack, and the 12 worst paths. After the
repair it wrote, for each new cell, the pins of the old netlist that it
drives. A third script timed each database that the stage wrote on freshly
extracted wires.

Every one of the 67 endpoints misses at the fast corner. The slow corner's
worst hold slack was +0.26 ns, with no endpoint under the margin, and the
SRAM inputs had +0.35 ns there and +0.13 ns at the fast corner. Setup slack
limits nothing, because the 67 endpoints have 2.74 ns or more at the slow
corner.

===============================================  ==========
endpoint under 0.12 ns, fast corner              count
===============================================  ==========
scan data pin, register to register              29
scan data pin, from ``scan_in`` (head of chain)  3
record output port                               26
pixel input register                             6
``apb_pready`` register, from ``apb_psel``       1
other register data pin                          2
===============================================  ==========

The worst was +0.082 ns, from ``scan_in[5]`` to the head of its chain, then
+0.083 ns from ``pix_tdata[31]``. None of the 67 is a scan enable pin, and
none of the new cells drives one, so leaving ``scan_en`` free in the flow
constraints played no part. The scan data checks are timed in sign-off's
``func`` and ``shift`` modes as well.

Only 94 of the new cells lie on the path to an endpoint that missed the
margin. The others pad endpoints that already met it:

==============================================  ======
pins driven by the new cells                    cells
==============================================  ======
endpoints under 0.12 ns, or on their paths      94
scan data pins at +0.12 to +0.21 ns             971
register data pins that met the margin          192
scan and register data pins together            48
record outputs that met the margin              50
SRAM inputs, pixel registers, other             10
cell inputs inside logic                        25
total                                           1,390
==============================================  ======

Nearly all are ``sg13g2_buf_1`` (1,384), on 1,145 pins: 857 pins got one,
267 two and 21 three. By default the router's hold repair also pads
endpoints that meet the margin by up to about 0.1 ns, not only those that
miss it. The worst slack in its progress table passed the margin after 446
buffers, and the repair went on to 1,390. Here that band is crowded, because
a scan hop is a short wire from one flop's output to the next flop's scan
input, so 3,798 scan data pins and 952 register data pins sit between +0.12
and +0.20 ns at the fast corner. The count follows from the margin falling
into that crowd, not from the corners, the buffer cell or endpoints that could
not be mended.

The stage was then run on the same copy with one change: its hold repair
got the router's own option that confines it to the endpoints under the
margin. OpenROAD's ``repair_timing -hold`` works that way without an option,
and the stage was written for it. The counts come from the stage's log, the
slacks from timing each database on wires extracted again.

====================================  ==========  ==========  ===========
figure                                routed      stage as    confined
                                      base        committed   repair
====================================  ==========  ==========  ===========
endpoints under 0.12 ns, fast         67          0           0
endpoints under 0.12 ns, slow         0           0           0
worst hold, fast corner (ns)          +0.0823     +0.1458     +0.1205
worst hold, slow corner (ns)          +0.2615     +0.4237     +0.3521
worst setup, slow corner (ns)         +0.9896     +0.9885     +0.9896
hold buffers                          none        1,390       71
cells resized                         none        53          1
nets routed again                     none        2,524       143
router violations, first pass         none        672         35
router violations, last pass          0           0           0
====================================  ==========  ==========  ===========

The padding does not need a raised margin. With the margin at 0.09 ns two
endpoints missed it and the repair alone inserted 601 buffers (2 when
confined), and at 0.10 ns nine missed and it inserted 957 (9 when confined).
A routed revision that misses the normal margin of 0.02 ns at a few
endpoints can therefore get hundreds of buffers and rerouted nets from this
stage, as many as its slack distribution holds just above the margin. The
option is the router's own, so it is set in ``tools/tools.mk`` and reaches
the stage through the variable ``ECO_HOLD_ARGS``, which ``flow/eco.tcl``
passes to its hold repair. The stage has confined its hold repair so since
this record was written.

At the normal margin the stage found nothing to repair and its
``6_1_fill.odb`` was byte for byte the ``5_route.odb`` that it read, as in the
signed-off build. Neither trial database went through sign-off. The router's
version is the one in ``tools/README.rst``.
