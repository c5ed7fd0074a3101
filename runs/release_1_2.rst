Release 1.2
===========

Release 1.2 is commit ``984d6b4``: change request CR1 (``doc/plan.rst``,
Change requests) made in metal and vias on both routed revisions of release
1.1 (``runs/eco_cr1.rst``). Its runs were made in a fresh clone of that
commit, with ``build/`` a link to an empty folder, an empty environment but
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``, a ``HOME`` of its own and
``NUM_CORES`` = 4. Commits after it change only records and documents.
Release 1.1 is commit ``c1141d0`` (``runs/release_1_1.rst``) and still
builds from that commit; release 1.2's build rebuilds it.

The RTL took CR1 at commit ``2e70dc2``, after the specification, the model,
the vectors and the bench (``doc/plan.rst``, Change requests;
``tb/README.rst``). Each of the bench's new checks was seen to fail on
release 1.1's RTL. One patch serves both revisions, ``eco/cr1.patch``. In it
15 spare gates decode record bit 0 after the output register, and two more
make ``ID`` bit 0. The changed nets are routed in a scratch layout and spliced
into release 1.1's DEF (``runs/eco_cr1.rst``).

A first candidate, ``01d4215``, failed its clean-checkout ``make signoff``:
the base's ``size``, ``equiv``, ``gatesim`` and ``record`` checks found no
synthesized netlist, because since the metal change no layout stage asks
for the changed RTL's synthesis, and the working tree still had it from an
earlier step. ``984d6b4`` makes each revision's sign-off build it. The
candidate's run was stopped; one of its processes, the release 1.1 build of
the narrowed revision, went on writing into the new clone's
``build/release_1_1`` for its first minutes until it stopped with an error.
The new run's rebuilt release 1.1 DEFs of both revisions equal the SHA-256
that ``runs/release_1_1.rst`` lists, so the start is exact.

``make signoff``
----------------

It synthesized the changed RTL (the ``equiv`` reference, not laid out),
rebuilt release 1.1's base and narrowed layouts from commit ``c1141d0`` in
``build/release_1_1``, checked each final DEF against its recorded SHA-256
(both passed), made CR1 in each (``make REVISION=... cr1 gds``), and ran the
whole sign-off of each configuration and the project's own checks, in
5,107 s (85 minutes; 67 in release 1.1). Both configurations gave **SIGNOFF
PASS** (30 checks passed each; lock, rebuilt, levels and faults had nothing
to judge). ``record`` passed on both, 21 of 21 figures within 2% of
``runs/signoff.csv``.

* The synthesized netlist equals the working tree's byte for byte (sha256
  ``56bdfc41...``), and each patched final DEF equals the working tree's
  (sha256 ``683e2815...`` base, ``52519acd...`` narrowed).
* The metal change in each revision: 46 nets changed, 0 of 124,507 (base)
  and 115,963 (narrowed) components differing, shapes changed only on
  Metal1, Via1, Metal2, Via2 and Metal3 (``scripts/def_compare.py``); 0
  markers of the router's check and 0 wiring faults of the patched layout.
* ``frozen``, both: 14 of 14 items, 0 changes of base layers, ports, pins,
  pin order, outline, clock tree and of each of Metal4, Via3, Metal5, Via4,
  TopVia1, TopMetal1, TopVia2 and TopMetal2; cells added, removed, resized
  and moved 0, nets rerouted 46.
* ``equiv``, both, against the changed RTL's netlist, and ``rtl`` against the
  changed RTL: passed, as in ``runs/eco_cr1.rst``.
* Own checks, all passed on both: four-state reset check (RTL, and the
  base's synthesized or the narrowed revision's patched netlist); scan shift
  through all eight chains of release 1.1's stitched and of the patched
  routed netlist; clock check at the slow and fast corner; layout check (the
  narrowed revision's pins against the patched base); spare check with the
  patch (17 used spares, every other spare tied and open); correlation.

====================================  ======================  ======================  ======================  ======================
figure                                base 1.1                base 1.2                narrowed 1.1            narrowed 1.2
====================================  ======================  ======================  ======================  ======================
setup slack, slow / fast corner       +1.019 / +2.634 ns      +0.998 / +2.627 ns      +1.124 / +2.701 ns      +0.758 / +2.700 ns
hold slack, slow / fast corner        +0.337 / +0.092 ns      +0.337 / +0.092 ns      +0.218 / +0.059 ns      +0.218 / +0.059 ns
``rec_tdata[0]`` setup, slow corner   +3.443 ns               +1.100 ns               +3.538 ns               +0.758 ns
flow's reading, setup slow            +1.011 ns               +0.861 ns               +1.102 ns               +0.573 ns
placed standard cells                 49,844                  49,844                  49,896                  49,896
spare cells used                      --                      17 of 744               --                      17 of 744
IR drop, VDD / VSS                    0.200% / 0.136%         0.200% / 0.136%         0.252% / 0.246%         0.252% / 0.246%
power, workload, typical corner       74.09 mW                74.09 mW                73.52 mW                73.52 mW
DRC markers, main rules               0                       0                       0                       0
port skew, ``clk``, slow corner       0.255 ns                0.259 ns                0.155 ns                0.155 ns
frozen check                          --                      pass, against 1.1       pass, logic against     pass, against 1.1
                                                                                      the base
masks changed from release 1.1        --                      5                       --                      5
====================================  ======================  ======================  ======================  ======================

The base's worst setup path stays the one from ``rec_tready`` (+0.998 ns,
21 ps less than in 1.1; that path's cells and wires are unchanged, and the
difference was not traced); the narrowed revision's is now the new
``rec_tdata[0]`` path. The flow's own reading of the worst setup path lies
0.137 ns (base) and 0.185 ns (narrowed) below sign-off's, against 22 ps in
release 1.1 (``build/NAME/correlation.rst``); not traced.

``signoff run --release``
-------------------------

Both configurations were run with the release bars in the same clone
(``signoff run signoff/NAME.toml --release -j 4``, each with its own
``--out``), each once its revision's GDS existed, beside ``make signoff``:
**SIGNOFF PASS** for ``segmenter`` (30 checks passed, 2,092 s) and
``segmenter_narrow`` (30 passed, 1,834 s), ``record`` 21 of 21 on both,
nothing pending. The release bar at this size leaves out the kit's extra DRC
rules, which were run separately.

Extra DRC rules
---------------

They were run once on each revision's final GDS of the clone, with a copy of
each configuration that sets ``[decks] extra_rules = true`` (scratch files,
not committed) and ``signoff run --only drc -j 3``: the ``drc`` check passed
on both (862 KLayout rules; 1,870 s and 1,619 s), with 0 markers counted by
sign-off. The report files hold only 1,032 markers of rule NW.b1 in each
revision, the same rule and count as in releases 1.0 and 1.1. A scratch
script (not committed) compared their places with the 13 SRAM boxes of each
final DEF: all 1,032 lie inside an SRAM box in both revisions, so they come
from the kit's macros, which DRC reads as black boxes.

``make views``
--------------

``make views`` in the same clone wrote every view of both revisions into
``build/NAME/views`` in 325 s (303 in release 1.1) and then failed, as it
did in the working tree. Its SDC check passed on both: sign-off's port slacks
within 0.45 ps over 380 ``func`` and 396 ``shift`` checks at each corner.
Its model check **failed** on both, on one row at each corner: the timing
model's earliest clock-to-output of ``rec_tdata[0]``. The model, written by
OpenROAD's ``write_timing_model``, has one arc from ``clk`` to each output,
from its latest path; since CR1 ``rec_tdata[0]`` is reached by the decode
(latest) and by register bit 0 through the select (earliest):

==============================  ==========  ==========  ==========  ==========
earliest ``rec_tdata[0]``, ns   base slow   base fast   narr. slow  narr. fast
==============================  ==========  ==========  ==========  ==========
flat layout                     3.926       1.547       3.251       1.290
timing model                    5.356       2.055       5.107       1.966
==============================  ==========  ==========  ==========  ==========

(``build/NAME/views/work/flat_CORNER.tsv`` and ``model_CORNER.tsv``). The
model is right for setup and optimistic for hold on that port by 0.51 to
1.86 ns. In the working tree a second timing group with the earliest delays
was added to the model for this port; the timer kept the first group of a
pin and clock and ignored the second (placed first, it read the earliest
delays for setup too), so none is written. The failure stays as a listed
miss (README, Known weaknesses; ``doc/integration.rst``).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of the candidate ``01d4215``, with an empty
environment but ``PATH`` and no ``HOME``, passed in 755 s (601 s for release
1.1): the bench with the CR1 checks, mutants, coverage, the changed RTL
through placement with equivalence and early sign-off, and the narrowed
revision's placement checks. ``984d6b4`` changes only the ``signoff`` and
``views`` targets of the Makefile, which CI does not run.
