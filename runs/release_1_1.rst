Release 1.1
===========

Release 1.1 is commit ``c1141d0``. Its runs were made in a fresh clone of
that commit, with ``build/`` a link to an empty folder, an empty environment
but ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``, a ``HOME`` of its own and
``NUM_CORES`` = 4. Commits after it change only records, documents and
pictures, none of the files that a build reads. Release 1.0 is commit
``200347f`` (``runs/release_1_0.rst``).

What changed
------------

Release 1.1 rebuilds both revisions from release 1.0's synthesized netlist,
with no change of RTL, so that the narrowed revision can take a later
functional change in the metal and via layers alone:

* 744 spare cells (1.49% of the placed cells) in 62 clusters, fixed on a
  grid in every standard-cell region at the same places relative to the
  region in both revisions (``doc/plan.rst``, Spare cells). Each cluster
  holds inverters, NAND2, NOR2, AND2, OR2, XNOR2, MUX2, A21OI, O21AI, a buf_4
  and a scan flop with reset. Their inputs are tied by the cluster's four tie
  cells and their outputs are left open. ``scripts/check_spares.py`` lists
  them and fails on an untied input or a connected output.
* Decoupling cells in the free rows, placed before detailed routing, with
  DRC still clean (``runs/decap_fill.rst``).
* The flow's extraction made sign-off's, with wire estimates fitted per layer
  and corner to the routed base and the ECO stage's setup guard cut from 0.6
  to 0.05 ns. The flow's worst slacks then lie within 22 ps of sign-off's
  (``runs/correlation.rst``).
* A clock tree of buffers alone, with each SRAM clock pin on the tap whose
  lead lies nearest 1.0 ns.
* The scan shift simulation also on each routed netlist, in ``make signoff``.

``make signoff``
----------------

It synthesized the RTL, built the base and then the narrowed revision to GDS
in their own build folders, ran the whole sign-off of each configuration and
the project's own checks on each, in 4,022 s (67 minutes; 61 in release
1.0). Both configurations gave **SIGNOFF PASS** (base: 29 checks passed;
frozen, rebuilt, levels and faults had nothing to judge; narrowed: 30
passed; rebuilt, levels and faults had nothing to judge; lock has no locked
folder beside a clone). The ``record`` check passed on both, 21 of 21
figures within 2% of ``runs/signoff.csv``.

* The synthesized netlist equals release 1.0's byte for byte (sha256
  ``0f0efdf2...``): the RTL, synthesis script and libraries are unchanged.
* Each final DEF equals, byte for byte, the one of the working tree's whole
  sign-off that renewed ``runs/signoff.csv``.
  Their SHA-256 sums, which a later release checks before it starts from
  these layouts (``scripts/check_start.py``):

  ====================  ================================================================
  final DEF             SHA-256
  ====================  ================================================================
  ``segmenter``         ``4af77666d56f2822052613bb5711440591b7151c995e82be6dbd58996105feb7``
  ``segmenter_narrow``  ``9bbd8b604ee37ef229fd9fa5abdc071993ca14012591be1abd602a7ecd1c311c``
  ====================  ================================================================
* Own checks, all passed on both: four-state reset check (RTL, and the
  base's synthesized or the narrowed revision's routed netlist); scan shift
  through all eight chains of the stitched and of the routed netlist (62
  spare flops left out of the chains); clock check at the slow and fast
  corner; layout check; spare check (744 spare and 248 tie cells in 62
  clusters, 0 faults); flow-to-sign-off correlation (``runs/correlation.rst``).

====================================  ======================  ======================  ======================  ======================
figure                                base 1.0                base 1.1                narrowed 1.0            narrowed 1.1
====================================  ======================  ======================  ======================  ======================
setup slack, slow / fast corner       +0.434 / +2.723 ns      +1.019 / +2.634 ns      +0.333 / +2.538 ns      +1.124 / +2.701 ns
hold slack, slow / fast corner        +0.131 / +0.041 ns      +0.337 / +0.092 ns      +0.242 / +0.082 ns      +0.218 / +0.059 ns
flow's reading, setup slow / hold     --                      +1.011 / +0.093 ns      --                      +1.102 / +0.047 ns
fast
placed standard cells                 49,676                  49,844                  49,170                  49,896
spare cells (and tie cells)           --                      744 (248)               --                      744 (248)
decoupling cells, area                --                      54,432, 645,961 um2     --                      45,640, 533,637 um2
cell area                             883,638 um2             894,049 um2             875,936 um2             888,033 um2
utilization, with / without spares    52.7%                   53.3% / 52.6%           56.2%                   57.0% / 56.2%
die area                              2,895,565 um2           2,895,565 um2           2,775,814 um2           2,775,814 um2
IR drop, VDD / VSS                    0.166% / 0.140%         0.200% / 0.136%         0.150% / 0.132%         0.252% / 0.246%
power, workload, typical corner       73.15 mW                74.09 mW                73.42 mW                73.52 mW
DRC markers, main rules               0                       0                       0                       0
SRAM clock lead, slow corner          0.603 to 1.393 ns       0.991 to 1.241 ns       0.768 to 1.288 ns       0.906 to 1.141 ns
port skew, ``clk``, slow corner       0.261 ns                0.255 ns                0.312 ns                0.155 ns
frozen logic, ports, pin order        --                      --                      pass                    pass
====================================  ======================  ======================  ======================  ======================

The narrowed revision's frozen check compared its layout with the base's
routed DEF of the same run: 0 changes of logic, ports and pin order. The
flow's reading is ``flow/flow_timing.tcl`` on the final database; the ECO
stage found nothing to repair in either revision. The utilization is the
layout check's (spare and tie cells counted, decoupling and filler cells
not). The decoupling cells by region, and the IR drop and power of the base
without them, are in ``runs/decap_fill.rst``; the static drop of the
narrowed revision rose from 0.150% to 0.252% on VDD and was not traced, and
stays far under the 3% limit.

``signoff run --release``
-------------------------

Both configurations were then run with the release bars in the same clone
(``signoff run signoff/NAME.toml --release -j 4``, each with its own
``--out``), side by side: **SIGNOFF PASS** for ``segmenter`` (29 checks
passed, 1,493 s) and ``segmenter_narrow`` (30 passed, 1,340 s), ``record``
21 of 21 on both, nothing pending. The release bar at this size leaves out
the kit's extra DRC rules ("a release of over 10,000 cells"), which were run
separately (below).

Extra DRC rules
---------------

They were run once on each revision's final GDS of the clone, with a copy of
each configuration that sets ``[decks] extra_rules = true`` (scratch files,
not committed) and ``signoff run --only drc -j 3``: the ``drc`` check passed
on both (862 KLayout rules; 1,457 s and 1,365 s), with 0 markers counted by
sign-off. The report files hold only 1,032 markers of rule NW.b1 in each
revision, the same rule and count as in release 1.0, where every one lay
inside the kit's SRAM macros (``runs/release_1_0.rst``); in this run they
were counted by rule and file but not checked again against the macro
boxes. No marker of the decoupling cells' rules (M1.b among them) was
found.

``make views``
--------------

``make views`` in the same clone wrote every view of both revisions into
``build/segmenter/views`` and ``build/segmenter_narrow/views`` in 303 s (295
in release 1.0). Its checks passed on both: the SDC check reproduced
sign-off's port slacks within 0.45 ps (base) and 0.46 ps (narrowed) over
380 ``func`` and 396 ``shift`` checks at each corner, and the model check
passed at the slow and fast corners.

Continuous integration
----------------------

``.ci/run`` in another fresh clone of ``c1141d0``, with an empty
environment but ``PATH`` and no ``HOME``, passed in 601 s (744 s for release
1.0): the base through placement with the bench, mutants, coverage,
equivalence, early sign-off and the spare check's self-test (it failed the
copy with one spare output connected, as it must, and passed the real
layout), then the narrowed revision through placement with its checks,
``signoff run --early`` and the spare check.

Structure check and the spare cells
-----------------------------------

Sign-off's structure check passed on both revisions with no ``[[allow]]``
entry: it does not count the spares' open outputs or tied inputs as
constant outputs or unread inputs. A trial configuration with
``[[allow]]`` entries for ``constant_output`` and ``unread_input`` on
``spare_*`` (scratch run, not committed) failed the check with "2
[[allow]] names that match no finding", so none is listed. The equivalence
check (sign-off's ``equiv`` and ``rtl``, and the project's proof of the
globally placed netlist) passed with the spares in the netlist.
