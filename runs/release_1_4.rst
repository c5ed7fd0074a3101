Release 1.4
===========

Release 1.4 is commit ``9a20e24``: the 160 MHz speed grade of both
revisions, with the core clock at 6.25 ns in the locked limits and every
layer laid out again from the RTL (``doc/plan.rst``, Speed grade, release
1.4; ``runs/speed_grade.rst``). Its runs were made in a fresh clone of that
commit, with ``build/`` a link to an empty folder, an empty environment but
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``, a ``HOME`` of its own and
``NUM_CORES`` = 4. ``make signoff`` and the release bars ran on
``0ddb876``; ``9a20e24`` changes only the view writer
(``scripts/view_sdc.tcl``) and ``tools/README.rst``, which ``make signoff``
does not read, and ``make views`` ran on it in the same clone. Commits after
it change only records and documents.
Release 1.3 is commit ``a56aade`` (``runs/release_1_3.rst``), the signed-off
137 MHz release, and builds from its commit.

What changed
------------

Both revisions are laid out again from the RTL with the outlines, pins,
function and every other limit of release 1.3:

* The core period is stated once, in ``constraints/func.sdc``. The reset and
  crossing bounds of both modes, the flow's power estimate and
  ``design.json`` follow it.
* The record FIFO's count, full flag, read pointer and ``rec_tvalid`` take
  their next values for either ``rec_tready`` from registers, kept as nets
  through synthesis, and ``rec_tready`` only selects (commits ``a0fd524``
  and ``6ee2426``). Release 1.3's layouts missed there by 0.301 ns at
  6.25 ns. ``make unit-equivalence`` proves the unit equal to release 1.3's
  (``tools/unit_equivalence.sh``, below).
* Each reset synchronizer's net is a buffered tree of clusters of at most 8,
  built after global placement and kept from repair
  (``flow/reset_tree.tcl``), in place of chains of up to 25 slew buffers.
* SRAM clock taps keep the fanout limit, and facing line-buffer macros share
  a clock buffer (``flow/cts.tcl``).
* A line-buffer site is read only where its word belongs to the frame
  (commit ``e58615d``), which brings the power under release 1.3's energy per
  cycle. The condition serves power alone, so a mutant of it changes no port,
  and sign-off's draw sets it aside as an unused read.
* ``scripts/timing_classes.py`` sorts a sign-off run's endpoints into the
  classes of the speed-grade analysis.

None of these changes the function at the ports, and ``ID`` stays
0x53470101.

``make signoff``
----------------

In the clone, ``make signoff`` synthesized the RTL, laid out the base and
then the narrowed revision to GDS in their own build folders, ran the whole
sign-off of each configuration at 6.25 ns and the project's own checks on
each, in 4,451 s (74 minutes; 72 in release 1.3). Both configurations gave **SIGNOFF PASS** (base:
29 checks passed, lock, frozen, rebuilt, levels and faults with nothing to
judge; narrowed: 30 passed, lock, rebuilt, levels and faults with nothing to
judge; lock has no locked folder beside a clone). ``goals`` passed on both,
with the power bounds of release 1.4 and the setup floor, and ``record``
compared every figure with ``runs/signoff.csv``, which ``signoff run
--record`` had written from the working tree's layouts of the same build
inputs.

* Each final DEF equals the working tree's byte for byte (sha256
  ``6059fcc57dc35f20...`` base, ``714c4206841d5b8a...`` narrowed), so the figures below,
  from the working tree's whole sign-off, are the release's.
* Own checks, all passed on both: four-state reset check (RTL, and the
  base's synthesized or the narrowed revision's routed netlist); scan shift
  through all eight chains of the stitched and of the routed netlist; clock
  check at the slow and fast corner; layout check; the pin check, 204 signal
  pins equal to ``pins/NAME.csv``; spare check (744 spare and 248 tie cells
  in 62 clusters, 0 faults); correlation.

====================================  ======================  ======================  ======================  ======================
figure                                base 1.3 (7.30 ns)      base 1.4 (6.25 ns)      narrowed 1.3            narrowed 1.4
====================================  ======================  ======================  ======================  ======================
core clock                            7.30 ns, 137 MHz        6.25 ns, 160 MHz        7.30 ns                 6.25 ns
power, workload, typical corner       57.59 mW                65.44 mW                58.56 mW                67.09 mW
power goal                            at most 66.68 mW        at most 67.26 mW        at most 66.17 mW        at most 68.39 mW
energy per cycle                      420.4 pJ                409.0 pJ (-2.7%)        427.5 pJ                419.3 pJ (-1.9%)
setup slack, slow corner              +0.749 ns               +0.579 ns               +0.924 ns               +0.637 ns
hold slack, fast corner               +0.035 ns               +0.084 ns               +0.055 ns               +0.079 ns
reset recovery, slow / removal, fast  --                      +2.691 / +0.249 ns      --                      +2.107 / +0.228 ns
flow's reading, worst setup, slow     +0.698 ns (-51 ps)      +0.601 ns (+22 ps)      +0.873 ns (-51 ps)      +0.682 ns (+45 ps)
synthesized / placed cells            33,079 / 44,604         33,588 / 44,934         33,079 / 45,012         33,588 / 45,489
cell area, utilization                856,106 um2, 51.1%      858,284 um2, 51.2%      857,407 um2, 55.0%      869,317 um2, 55.8%
IR drop, VDD / VSS                    0.278% / 0.120%         0.213% / 0.158%         0.181% / 0.200%         0.253% / 0.156%
SRAM clock lead, slow corner          0.879 to 1.054 ns       0.896 to 1.181 ns       0.876 to 1.246 ns       0.936 to 1.356 ns
SRAM clock buffers                    13                      9                       13                      9
port skew, ``clk``, slow corner       0.209 ns                0.100 ns                0.164 ns                0.149 ns
hold buffers                          827 (at 6.25 ns)        569, 0.073 mW           531 (at 6.25 ns)        499, 0.090 mW
DRC markers, main rules               0                       0                       0                       0
pins against release 1.2              equal (204)             equal (204)             equal (204)             equal (204)
mutants, coverage                     26/30, 19/20; 100%,     26/30, 19/20; 100%,     26/30, 19/20; 100%,     26/30, 19/20; 100%,
                                      98.95%                  98.97%                  98.95%                  98.97%
====================================  ======================  ======================  ======================  ======================

Without the spare cells the layout check reads 50.4% (base) and 55.0%
(narrowed). The 744 spare cells are 1.66% and 1.64% of the placed cells. The
decoupling cells number 57,255 (0.686 mm2) in the base and 47,079
(0.559 mm2) in the narrowed revision.
Release 1.3's hold buffer counts are of its layouts read at 6.25 ns
(``runs/speed_grade.rst``). The flow's reading is ``make correlation``'s
(``runs/correlation.rst``).

Release 1.4 also meets 137 MHz
------------------------------

One scratch timing run at 7.30 ns on the release's layouts (a clone of
``0ddb876`` whose ``constraints/func.sdc`` states ``core_period_ns 7.30``,
``build/`` the release clone's, ``signoff run signoff/NAME.toml --only
timing`` with its own ``--out``): the ``slack`` check passed on both, setup
+1.629 ns (base) and +1.687 ns (narrowed) at the slow corner, hold
+0.084 / +0.079 ns at the fast corner. Its ``sdc`` check failed, as
it must, on the period of 7.30 ns against the locked 6.25 ns; that run signs
nothing off and only shows the slack.

Other checks of the release's RTL
---------------------------------

* ``make unit-equivalence`` (in ``make test``): the record output unit
  proved equal to release 1.3's from reset by the equivalence tool (exit 0);
  its self-test, with one select inverted, exit 1.
* ``make record-bit0`` in the working tree of the same RTL: PASS, bounded to
  24 formal steps (350 s).

``make views``
--------------

``make views`` on ``0ddb876`` in the clone stopped after 84 s at the base's
first shift-mode view: the view writer evaluates each constraint file in an
interpreter of its own, where ``constraints/shift.sdc`` could not find
``func.sdc`` beside it for the core period (``couldn't open "./func.sdc"``).
``9a20e24`` gives that interpreter the file's own name as its script, as
sign-off's reading does; checked out in the same clone, ``make views``
wrote every view of both revisions and **passed** in 348 s. Its SDC check:
sign-off's port slacks within 0.44 ps (base) and 0.49 ps (narrowed) over 380
``func`` and 396 ``shift`` checks at each corner. Its model check: every row
within the 20 ps allowed at the slow and the fast corner, the largest
difference 2.2 ps (base) and 1.3 ps (narrowed); clock to output of
``rec_tdata`` and ``rec_tvalid``, base, slow corner: 3.211 / 2.571 ns latest
/ earliest in the flat layout, 3.210 / 2.571 ns in the model.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``0ddb876``, with an empty environment but
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and no ``HOME``, passed in 734 s
(707 s for release 1.3): the model's tests, the bench, mutants and coverage
on the RTL of release 1.4, the unit equivalence and its self-test, both
revisions through placement with their checks, the equivalence proof and
``signoff run --early`` of each.

``signoff run --release``
-------------------------

Both configurations were run with the release bars in the same clone, on
``0ddb876`` (``signoff run signoff/NAME.toml --release -j 4``, each with its
own ``--out``), once ``make signoff`` had ended: **SIGNOFF PASS** for
``segmenter`` (29 checks passed, 1,826 s) and ``segmenter_narrow`` (30
passed, 1,776 s), ``goals`` and ``record`` passed on both, nothing pending.
The release bar at this size leaves out the kit's extra DRC rules, which
were run separately.

Extra DRC rules
---------------

They were run once on each revision's final GDS of the clone, with a copy of
each configuration that sets ``[decks] extra_rules = true`` (scratch files in
the clone's build folder, not committed) and ``signoff run --only drc -j
3``: the ``drc`` check passed on both (1,668 s and 1,631 s), with 0 markers
counted by sign-off. The report files hold only 1,032 markers of rule NW.b1
in each revision, the rule and count of releases 1.0 to 1.3; a scratch
script (not committed) compared each marker's polygon with the 13 SRAM boxes
of the final DEF: all 1,032 lie inside an SRAM box in both revisions, so they
come from the kit's macros, which DRC reads as black boxes.
