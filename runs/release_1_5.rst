Release 1.5
===========

Release 1.5 adds the column revision (``segmenter_column``), a third layout
of the frozen netlist in a die 1,200.00 x 2,411.64 um with pixels at the
south edge and records at the north (``doc/plan.rst``, Column revision,
release 1.5; ``runs/column_trials.rst``). The base and the narrowed revision
are those of release 1.4.

Clean checkout
--------------

A fresh clone of the release candidate ``5a0dd40``, with an empty build
folder and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and an empty ``HOME``
in the environment, ran:

==============================================  =======  =============================
run                                             time     result
==============================================  =======  =============================
``make signoff NUM_CORES=4``                    2,824 s  SIGNOFF PASS on ``segmenter``,
                                                         ``segmenter_narrow`` and
                                                         ``segmenter_column``; every own
                                                         check passed; pending empty
``make views NUM_CORES=4``                      346 s    passed on all three revisions
==============================================  =======  =============================

The base's and the narrowed revision's final DEFs equal release 1.4's byte
for byte (SHA-256 ``6059fcc5...`` and ``714c4206...``), so their release
runs of release 1.4 stand. The column's final DEF (``f323d0fa...``) equals
the one built in the working tree, on which ``signoff run
signoff/segmenter_column.toml --release`` passed (2,533 s, record and goals
passed) and the kit's extra DRC rules passed once on the final GDS
(``decks.extra_rules`` set in a copy of the common configuration, ``--only
drc``, 1,754 s). CI ran on the landing.

Column revision at sign-off
---------------------------

==================================  ==================  ========================
figure                              column              target
==================================  ==================  ========================
setup slack, slow corner            +0.148 ns           at least +0.10 ns (goal)
hold slack, fast corner             +0.084 ns           met
workload power, typical corner      66.72 mW            at most 68.39 mW (goal)
clock network power                 12.02 mW            --
static drop                         0.25% (2.98 mV)     at most 3% per rail
die                                 1,200.00 x          width 1,200.00 um (goal),
                                    2,411.64 um         area 2,896,000 um2
utilization of the free core        52.3%               52% +- 2 points
SRAM clock lead, slow corner        1.01 to 1.30 ns     0.6 to 1.5 ns
flow against sign-off, worst setup  +24 ps              within 50 ps
global-route overflow               1,414 tracks        --
detailed route, DRC, LVS, antenna   clean               clean
==================================  ==================  ========================

Figures are from the column's sign-off run with ``--record`` and its own
checks (``make REVISION=column revision-signoff``), which the clean checkout
repeated. Correlation: the flow read +0.172 ns of setup and sign-off
+0.148 ns, hold +0.057 / +0.084 ns at the fast corner.

Open
----

* The partial sums of the horizontal lags and the texture unit cross the
  tier boundary in the west strip, which the tier rule would keep inside
  one tier; every cut stays under 0.8 of its Metal4 supply.
* The power prediction at the tree reads 0.8 to 1.5 mW under sign-off on the
  column.
* The narrowed revision keeps release 1.4's scan chains stitched after
  placement (885 mm of chain wire against the base's 201 mm); stitching its
  frozen order before placement, as the column does, was not tried on it.
