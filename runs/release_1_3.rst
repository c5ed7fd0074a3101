Release 1.3
===========

Release 1.3 is commit ``a56aade``: both revisions laid out again on every
layer for power, from the RTL of change request CR1 and the changes of
``doc/plan.rst`` (Power recovery, release 1.3; ``runs/power_recovery.rst``).
Its runs were made in a fresh clone of that commit, with ``build/`` a link to
an empty folder, an empty environment but ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME``, a ``HOME`` of its own and ``NUM_CORES`` = 4. Commits after it
change only records and documents. Release 1.2 is commit ``984d6b4``
(``runs/release_1_2.rst``) and builds from that commit, release 1.1's
layouts and the metal patch ``eco/cr1.patch`` with it; release 1.1 is commit
``c1141d0``.

What changed
------------

Every layer is laid out again from the RTL with the function, outlines, pins
and limits of release 1.2:

* Synthesis turns every register enable of eight bits or more into a clock
  gate of the kit's cell with a test enable, 398 of them (``tools/``), and
  layout joins each test enable to ``scan_en``.
* The RTL changes at commit ``7860e5a`` with no change of function at the
  ports. It clocks the 704 registers at the SRAM outputs only in the cycle
  after a read, and disables the accumulator's macros in the spare word's
  read and write cycles (a third of their accesses). It decodes
  ``rec_tdata[0]`` ahead of the output register, so that the port comes from
  a register and ``make views`` passes.
* The clock tree is built without a buffer distance and without size-16
  buffers.
* The flow reads the constraints again after extraction and scales the
  router's extraction to sign-off's (``runs/correlation.rst``).
* ``make power-estimate`` reads a stage's power on the workload run of its
  own netlist, and ``scripts/power_breakdown.py`` splits a power table by
  group, unit, cell class, repair cause and clock gate.
* Every signal pin equals release 1.2's (``pins/``, below).

The capture gates and the spare accesses serve power alone. A mutant that
holds one of these enables on changes no port, so sign-off's draw would not
catch it if it fell there.

Release 1.2 rebuilt
-------------------

Release 1.2 was rebuilt from a fresh clone of ``984d6b4`` with ``make
signoff`` at ``NUM_CORES`` = 4 in an empty environment (74 minutes): SIGNOFF
PASS on both configurations, and each final DEF equal to the SHA-256 that
``runs/release_1_2.rst`` records (``683e2815...`` base, ``52519acd...``
narrowed). Its power figures are the "before" of ``runs/power_recovery.rst``,
and ``make pin-lists`` wrote ``pins/segmenter.csv`` and
``pins/segmenter_narrow.csv`` from its final DEFs: 204 signal pins each (37
west, 101 south, 66 east), the west and south pins equal between the two
revisions, the east pins 72.00 um apart in x.

``make signoff``
----------------

In the clone of ``1af7430`` (``a56aade`` changes only the placed layout check
of ``make test``, which ``make signoff`` does not run), ``make signoff``
synthesized the RTL, laid out the base and then the narrowed revision to GDS
in their own build folders, ran the whole sign-off of each configuration and
the project's own checks on each, in 4,329 s (72 minutes; 85 in release
1.2). Both configurations gave **SIGNOFF PASS** (base: 29 checks passed,
lock, frozen, rebuilt, levels and faults with nothing to judge; narrowed: 30
passed, lock, rebuilt, levels and faults with nothing to judge; lock has no
locked folder beside a clone). ``goals`` passed on both, with the power
bounds and the setup floor, and ``record`` 21 of 21 figures within 2% of
``runs/signoff.csv``.

* Each final DEF equals the working tree's byte for byte (sha256
  ``b93b0be8f03d02ef...`` base, ``a3ea1fec6e90e624...`` narrowed), so the
  figures below, from the working tree's whole sign-off, are the release's.
* Own checks, all passed on both: four-state reset check (RTL, and the
  base's synthesized or the narrowed revision's routed netlist); scan shift
  through all eight chains of the stitched and of the routed netlist; clock
  check at the slow and fast corner; layout check; the pin check, 204 signal
  pins equal to ``pins/NAME.csv``; spare check (744 spare and 248 tie cells
  in 62 clusters, 0 faults); correlation.

====================================  ======================  ======================  ======================  ======================
figure                                base 1.2                base 1.3                narrowed 1.2            narrowed 1.3
====================================  ======================  ======================  ======================  ======================
power, workload, typical corner       74.09 mW                57.59 mW (-22.3%)       73.52 mW                58.56 mW (-20.4%)
power goal                            --                      at most 66.68 mW        --                      at most 66.17 mW
setup slack, slow / fast corner       +0.998 / +2.627 ns      +0.749 / +2.566 ns      +0.758 / +2.700 ns      +0.924 / +2.631 ns
hold slack, slow / fast corner        +0.337 / +0.092 ns      +0.291 / +0.035 ns      +0.218 / +0.059 ns      +0.238 / +0.055 ns
flow's reading, worst setup, slow     +0.861 ns (-137 ps)     +0.698 ns (-51 ps)      +0.573 ns (-185 ps)     +0.873 ns (-51 ps)
synthesized / placed cells            38,958 / 49,844         33,079 / 44,604         38,958 / 49,896         33,079 / 45,012
cell area, utilization                894,049 um2, 53.3%      856,106 um2, 51.1%      888,033 um2, 57.0%      857,407 um2, 55.0%
clock gates (RTL / synthesis)         52 / 0                  61 / 398                52 / 0                  61 / 398
IR drop, VDD / VSS                    0.200% / 0.136%         0.278% / 0.120%         0.252% / 0.246%         0.181% / 0.200%
SRAM clock lead, slow corner          0.991 to 1.241 ns       0.879 to 1.054 ns       0.906 to 1.141 ns       0.876 to 1.246 ns
port skew, ``clk``, slow corner       0.259 ns                0.209 ns                0.155 ns                0.164 ns
DRC markers, main rules               0                       0                       0                       0
pins against release 1.2              --                      equal (204)             --                      equal (204)
mutants, coverage                     26/30, 19/20; 100%,     26/30, 19/20; 100%,     26/30, 19/20; 100%,     26/30, 19/20; 100%,
                                      98.9%                   98.95%                  98.9%                   98.95%
====================================  ======================  ======================  ======================  ======================

The power falls by 16.50 mW (base) and 14.96 mW (narrowed); where it went is
in ``runs/power_recovery.rst``. The setup floor of +0.10 ns holds with
0.65 ns and more to spare. The flow's reading of the worst setup path lies
51 ps below sign-off's in both revisions, 1 ps outside the aim of 50 ps
(``runs/correlation.rst``).

The record port was also checked against release 1.2's record output with
``scripts/record_bit0_proof.sh`` (``make record-bit0``) in the working tree:
PASS, bounded to 24 formal steps
from reset (at most 12 edges of ``clk``; about 6 minutes), and its self-test
(``make record-bit0-selftest``, the bit resetting to 0) failed at step 1 as
it must. Runs of the same check to 36 and 48 steps did not end within their
30-minute limit and failed, as a check that cannot finish must; the
unbounded proof (PDR) did not end within 15 minutes.

``signoff run --release``
-------------------------

Both configurations were run with the release bars in the same clone
(``signoff run signoff/NAME.toml --release -j 4``, each with its own
``--out``) once ``make signoff`` had ended: **SIGNOFF PASS** for
``segmenter`` (29 checks passed, 1,882 s) and ``segmenter_narrow`` (30
passed, 1,631 s), ``goals`` and ``record`` (21 of 21) passed on both, nothing
pending. The release bar at this size leaves out the kit's extra DRC rules,
which were run separately.

Extra DRC rules
---------------

They were run once on each revision's final GDS of the clone, with a copy of
each configuration that sets ``[decks] extra_rules = true`` (scratch files
in the clone's build folder, not committed) and ``signoff run --only drc -j
3``: the ``drc`` check passed on both (1,527 s and 1,446 s), with 0 markers
counted by sign-off. The report files hold only 1,032 markers of rule NW.b1
in each revision, the rule and count of releases 1.0 to 1.2. A scratch
script (not committed) compared each marker's polygon with the 13 SRAM
boxes of the final DEF (placement, orientation and the LEF's size): all
1,032 lie inside an SRAM box in both revisions, so they come from the kit's
macros, which DRC reads as black boxes.

``make views``
--------------

``make views`` in the same clone wrote every view of both revisions into
``build/NAME/views`` and **passed** on both, in 235 s (325 s in release 1.2,
which failed). Its SDC check: sign-off's port slacks within 0.48 ps (base)
and 0.49 ps (narrowed) over 380 ``func`` and 396 ``shift`` checks at each
corner. Its model check: every row within the 20 ps allowed, at the slow and
the fast corner, ``rec_tdata[0]`` included now that it comes from a register
(clock to output of ``rec_tdata`` and ``rec_tvalid``, base, slow corner:
3.410 / 2.479 ns latest / earliest in the flat layout, 3.409 / 2.479 ns in
the model). Each revision's ``model_check.txt`` equals the working tree's.

Continuous integration
----------------------

``.ci/run`` in a fresh clone, with an empty environment but ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` and no ``HOME``: on ``1af7430`` it failed after
551 s, at the layout check of the base's placed design (utilization 48.65%
against 52% with 3 points of tolerance: with the enables' multiplexers gone
the placed design is smaller, in the same outline). ``a56aade`` checks the
placed design against the final target less the 2.5 points that the tree,
hold repair and the ECO stage add (2.4 and 2.3 measured), at the final check's
2 points; on ``a56aade`` ``.ci/run`` passed in 707 s (755 s for release 1.2's
candidate): the model's tests, the bench, mutants and coverage on the RTL of
release 1.3, both revisions through placement with their checks, the
equivalence proof and ``signoff run --early`` of each.
