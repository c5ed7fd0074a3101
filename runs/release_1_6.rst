Release 1.6
===========

Release 1.6 adds change request CR2, the tile window, to the base, the
narrowed and the column revision as a functional ECO of release 1.5's routed
layouts (``doc/plan.rst``, Change requests, CR2; ``runs/eco_cr2.rst``).
``rtl/``, ``tb/`` and the layout scripts are release 1.5's; CR2's RTL, model,
vectors and bench are ``eco/cr2.patch``.

Clean checkout
--------------

A fresh clone of ``6179cb8``, with an empty build folder and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and an empty ``HOME`` in the environment, ran:

==================================================  =======  ===================================================================================
run                                                 time     result
==================================================  =======  ===================================================================================
``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record``  3,755 s  SIGNOFF PASS on all three CR2 configurations; every own check passed; pending empty
``signoff run ... --release``, base                 3,581 s  SIGNOFF PASS, 30 checks, record and goals passed
``signoff run ... --release``, narrowed             3,305 s  SIGNOFF PASS, 30 checks, record and goals passed
``signoff run ... --release``, column               3,538 s  SIGNOFF PASS, 30 checks, record and goals passed
``make views NUM_CORES=4``                          465 s    passed on all three ECO'd layouts (SDC and model checks)
==================================================  =======  ===================================================================================

The clone rebuilt release 1.5's three final DEFs byte for byte
(``build/segmenter/final.def: OK`` and likewise for the narrowed and the
column revision, against ``eco/release_1_5.sha256``), so release 1.5's own
sign-off stands. The ECO'd final DEFs equal those built in the working tree
(SHA-256 ``21f82e5f...``, ``b10209c4...`` and ``f4f72681...``).

The first clone run asked ``signoff run`` for ``--release`` and ``--record``
at once, which the command refuses ("write it in a run of your own"); that
run built every layout and passed the frozen-table, reset, scan, spare,
layout and pin checks, and stopped at sign-off. The record and the release
bars then ran apart in the same clone, as the table gives; the three release
runs went side by side with ``-j 4`` each. ``lock`` is not applicable in the
clone, which has no locked copy beside it; the working tree's runs passed it.

The kit's extra DRC rules ran once on each ECO'd GDS of the working tree,
with ``decks.extra_rules`` set in a copy of the common configuration and
``--only drc``, one core each: passed on the base (4,705 s), the narrowed
revision (4,542 s) and the column (4,674 s), all three items each, the SRAMs
as black boxes. Those GDS files differ from the clone's in their bytes but
not in their layout: KLayout's ``strmcmp`` found no difference for any of
the three.

ECO'd revisions at sign-off
---------------------------

==================================  =================  =================  =================
figure                              base               narrowed           column
==================================  =================  =================  =================
setup slack, slow corner            +0.157 ns          +0.144 ns          +0.111 ns
hold slack, fast corner             +0.021 ns          +0.024 ns          +0.027 ns
workload power, typical corner      66.03 mW           67.69 mW           67.40 mW
power goal                          67.26 mW           68.39 mW           68.39 mW
static drop, VDD / VSS              0.213% / 0.158%    0.253% / 0.156%    0.248% / 0.159%
SRAM clock lead, slow corner        0.898 to 1.188 ns  0.944 to 1.359 ns  1.007 to 1.307 ns
utilization of the free core        52.2%              56.9%              53.6%
cells added / removed (frozen)      1,020 / 327        1,033 / 344        1,366 / 394
cells resized / moved (frozen)      0 / 0              0 / 0              0 / 0
nets rerouted (frozen)              2,264              2,361              3,707
flow against sign-off, worst setup  +58 ps             +23 ps             +56 ps
pins, spares, chains                equal, 62 in       equal, 62 in       equal, 62 in
                                    place, pass        place, pass        place, pass
DRC, LVS, antennas                  clean              clean              clean
==================================  =================  =================  =================

Figures are from each CR2 configuration's sign-off run with ``--record`` in
the clone (``runs/signoff.csv``) and its own checks (``make REVISION=...
cr2-revision-signoff``). Power and IR are at the typical corner on the
workload run of the patched bench.

What is open: the flow reads setup 56 and 58 ps above sign-off on the base
and the column, beyond the 50 ps aim of ``runs/correlation.rst``, and the
ECO keeps 21 to 27 ps of hold at the fast corner; both are listed in the
README. CI runs on each landing; its time is read from the landing.
