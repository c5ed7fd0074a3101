Release 1.0
===========

Release 1.0 is commit ``200347f``, tagged ``v1.0``. The tag exists only in
the repository where it was made, so the release is named by its commit. Its
runs were made in a fresh clone of that commit, with ``build/`` a link to an
empty folder, no ``HOME`` of the user's and ``NUM_CORES`` = 4. Commits after it change only
records and documents (``git diff --stat v1.0``), none of the files that a
build reads.

What was handed over
--------------------

Both routed revisions went to chip integration with the RTL, the bench and
the reference model, the flow that builds the base and the narrowed revision
to GDS, both sign-off configurations and the project's own checks. ``make
views`` writes each revision's hand-off views, and ``doc/integration.rst`` is
the integration guide.

The RTL was frozen at commit ``dce5d76``. The outline was set from the routed
design of the frozen RTL, with 0.872 mm2 of standard cells. A core of
1,720.80 x 1,640.52 um in a die of 1,740.96 x 1,663.20 um (2.896 mm2) gives
52% (``doc/plan.rst``, Outline at RTL freeze). The narrowed core is
1,648.80 x 1,640.52 um in a die of 1,668.96 x 1,663.20 um (2.776 mm2), which
is 7% of the base's free core less (``doc/plan.rst``, Narrowed revision). The
narrowed revision reads the base's synthesized netlist unchanged and keeps
its scan chains flop for flop. Timing repair keeps the netlist's logic since
commit ``7d64a66``.

``make signoff``
----------------

It synthesized the RTL, built the base and then the narrowed revision to GDS
in their own build folders, ran the whole sign-off of each configuration and
the project's own checks on each, in 3,673 s (61 minutes). Both
configurations gave **SIGNOFF PASS** (base: 29 checks passed; lock, frozen,
rebuilt, levels and faults had nothing to judge; narrowed: 30 passed; lock,
rebuilt, levels and faults had nothing to judge; lock has no locked folder
beside a clone). The ``record`` check passed on both: every main figure lay
within 2% of ``runs/signoff.csv``. Each final DEF equals, byte for byte, the
one signed off in the working tree (sha256 ``81666287...`` for the base,
``065b6594...`` for the narrowed revision), and of the 102 and 107 figures of
the two reports only the simulator's run time differs. The own checks
passed on both: four-state reset check (RTL, and the base's synthesized or the
narrowed routed netlist), scan shift through all eight chains, clock check at
the slow and the fast corner, layout check (52.7% and 56.2% utilization).

=================================  ==================  ==================
figure                             base                narrowed
=================================  ==================  ==================
setup slack, slow corner           +0.434 ns           +0.333 ns
hold slack, fast / slow corner     +0.041 / +0.131 ns  +0.082 / +0.242 ns
placed standard cells              49,676              49,170
cell area                          883,638 um2         875,936 um2
utilization (spec)                 52.7%               56.2%
die area                           2,895,565 um2       2,775,814 um2
DRC markers (main rules)           0                   0
IR drop, VDD / VSS                 0.166% / 0.140%     0.150% / 0.132%
port skew, ``clk``, slow corner    0.261 ns            0.312 ns
power, workload, typical corner    73.15 mW            73.42 mW
frozen logic, ports, pin order     --                  pass
=================================  ==================  ==================

``signoff run --release``
-------------------------

Both configurations were then run with the release bars in the same clone
(``signoff run signoff/NAME.toml --release -j 4``, each with its own
``--out``), side by side:

==============================  ==================  ==================
figure                          base                narrowed
==============================  ==================  ==================
verdict                         **SIGNOFF PASS**    **SIGNOFF PASS**
checks passed                   29                  30
nothing to judge                lock, frozen,       lock, rebuilt,
                                rebuilt, levels,    levels, faults
                                faults
run time                        1,480 s             1,386 s
record (within 2%)              21 of 21            21 of 21
==============================  ==================  ==================

Nothing was pending. The release bar at this size leaves out the kit's
extra DRC rules ("this is a release of over 10,000 cells"), which were run
separately (below).

Extra DRC rules
---------------

Sign-off's release bar leaves the kit's extra DRC rules out for blocks over
10,000 cells. They were run once on each revision's final GDS, outside CI and
outside sign-off, with a copy of each configuration that sets
``[decks] extra_rules = true`` and ``signoff run --only drc``. The GDS files
were streamed from the same DEFs as the release's (sha256 ``81666287...`` and
``065b6594...``); a GDS differs from a later stream of the same DEF only in
the date that it holds.

==============================  ==============  ==============
figure                          base            narrowed
==============================  ==============  ==============
KLayout rules run               862             862
run time, 4 threads             1,527 s         1,366 s
markers counted by sign-off     0               0
verdict of the drc check        PASS            PASS
markers inside the kit's SRAMs  1,032 (NW.b1)   1,032 (NW.b1)
==============================  ==============  ==============

The only markers in the report files are 1,032 of rule NW.b1 in the table
of N-well rules, in each revision. Every one lies inside one of the 13 SRAM
macros (checked against the macro boxes of each DEF), which sign-off takes
as the kit's black boxes, and none touches the block's own cells or wells.
They are the kit's SRAM layout, not the layout's, and are listed here rather
than mended.

``make views``
--------------

``make views`` in the same clone wrote every view of both revisions into
``build/segmenter/views`` and ``build/segmenter_narrow/views`` in 295 s: GDS,
DEF, abstract LEF, Liberty models of the slow, typical and fast corners, the
netlist, SPEF of each corner, the stand-alone SDC of each mode and corner and
the pin table. Its checks passed on both: the SDC check reproduced sign-off's
port slacks within 0.46 ps (base) and 0.50 ps (narrowed) over 380 ``func`` and
396 ``shift`` checks at each corner, and the model check passed at the slow
and fast corners. ``model_check.txt`` and the pin tables equal those that
``runs/views.rst`` describes, byte for byte.

Continuous integration
----------------------

``.ci/run`` in another fresh clone of ``9dde0a1`` (whose build files equal
the release's), with an empty environment and no ``HOME``, passed in 744 s:
the base through placement with the bench, mutants, coverage, equivalence
and early sign-off, then the narrowed revision through placement with its
checks and ``signoff run --early`` (SIGNOFF PARTIAL, as an early run is).
