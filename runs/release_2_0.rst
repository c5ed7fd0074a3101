Release 2.0
===========

Release 2.0 is the second spin: CR2 in the RTL, every revision laid out
again on every layer, and outlines set from the measured cell area
(``doc/plan.rst``, Second spin; ``runs/area_recovery.rst``). The release
commit is ``b2428c8``.

Clean-checkout runs
-------------------

Each run was made in a fresh clone with an empty build folder and an empty
home, at ``NUM_CORES`` = 4, with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``HOME`` set.

``make signoff SIGNOFF_ARGS=--record`` ran first at commit ``904af56``
(4,221 s, three revisions side by side): SIGNOFF PASS on ``segmenter``,
``segmenter_narrow`` and ``segmenter_column``, every own check passing on
the base and the narrowed revision, and one own check failing on the column:
the clock check read REC's clock lead at 1.883 ns, outside 0.6 to 1.5 ns.
REC hung on the clock port's net, whose wire across the die slowed every
register during the tree's repair. Two commits followed, each changing one
flow script:

* ``cbfeea0``: ``flow/cts.tcl`` moves an SRAM buffer whose lead leaves 0.7
  to 1.4 ns during repair to a tap below the port's net. The column's REC
  then read 0.90 ns in the flow, but a repair buffer drove 367 fF against
  the kit's 300 fF at sign-off's slow corner (``signoff run --only
  electrical`` in the working tree).
* ``b2428c8``: ``flow/eco.tcl`` opens the routed ECO with ``repair_design``,
  keeping 5% in hand, when an output reads above 95% of its limit on the
  extracted wires. A first version that repaired only outputs over the limit
  left a register at 306 fF.

With both, the base's and the narrowed revision's final DEFs stay byte for
byte those of ``904af56`` (sha256 ``c89433c2...`` and ``21b03d5f...``, where
both read at most 50% of their capacitance limits and keep every tap), so
their sign-off stands. The column was built and signed off again in the
same clone at ``b2428c8`` (``make REVISION=column revision-signoff
SIGNOFF_ARGS=--record``).

==================================  =========================  =========================  =========================
run                                 base                       narrowed                   column
==================================  =========================  =========================  =========================
``signoff run``, whole              SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed    SIGNOFF PASS, 29 passed
own checks                          all pass                   all pass                   all pass
``signoff run --release``           PASS, 2,930 s              PASS, 2,981 s              PASS, 3,060 s
kit's extra DRC rules, one core     pass, 3,456 s (a first     pass, 4,003 s              pass, 3,550 s
                                    run was killed by the
                                    memory limit at 3,905 s)
==================================  =========================  =========================  =========================

``make views`` passed in the clone after the first sign-off (342 s); the
column's views were written again after its second sign-off
(``make REVISION=column revision-views``, passed, 143 s).
``signoff run --release`` passed record and goals on all three.

``lock`` is not applicable in a clone, which has no locked copy beside it;
``make test`` passed it in the working tree. The own checks are the
four-state reset check, scan shift on the globally placed and the routed
netlist, the clock check at both corners, the spare check, the layout check
and the pin check against ``pins/``.

Sign-off figures
----------------

==================================  =================  =================  =================
figure                              base               narrowed           column
==================================  =================  =================  =================
setup slack, slow corner            +0.664 ns          +0.520 ns          +0.143 ns
hold slack, fast corner             +0.068 ns          +0.008 ns          +0.084 ns
workload power, typical corner      65.52 mW           65.51 mW           64.76 mW
power goal                          66.031 mW          67.692 mW          67.397 mW
static drop, VDD / VSS              0.242% / 0.269%    0.364% / 0.215%    0.242% / 0.181%
SRAM clock lead, slow corner        0.799 to 1.029 ns  0.879 to 1.204 ns  0.896 to 1.196 ns
register clock skew, slow corner    0.450 ns           0.460 ns           0.730 ns
die area (goal)                     2,790,983 um2      2,671,232 um2      2,875,824 um2
                                    (2,790,983)        (2,671,233)        (2,875,824)
cell area (um2)                     813,466            820,795            815,584
utilization                         51.7%              56.4%              49.3%
flow's setup against sign-off       +2 ps              -42 ps             +17 ps
flow's hold against sign-off        -1 ps              +13 ps             -2 ps
==================================  =================  =================  =================

Chains and hold buffers
-----------------------

The chain order is the base's in every revision; the narrowed and column
revisions stitch it before global placement. Figures from
``scripts/chain_hold.py`` on the final DEFs of release 1.6 and 2.0:

========================  ===========  ===========  ===========  ===========  ===========  ===========
figure                    base 1.6     base 2.0     narrow 1.6   narrow 2.0   column 1.6   column 2.0
========================  ===========  ===========  ===========  ===========  ===========  ===========
chain wire (mm)           208.7        178.5        892.7        208.8        407.3        331.9
hold cells on chains      474          62           280          96           523          38
hold buffers in all       568          160          483          624          929          157
========================  ===========  ===========  ===========  ===========  ===========  ===========

Weaknesses and what was not run
-------------------------------

* The narrowed revision keeps 8 ps of hold at the fast corner, and the flow
  reads its hold 13 ps more optimistic than sign-off.
* The extra DRC rules ran on the working tree's GDS, whose layouts equal
  the clone's: KLayout's ``strmcmp`` found no difference for any of the
  three. Their first base run was killed by the memory limit
  while three sign-offs ran beside it, and the rerun passed.
* Sign-off's equivalence check rests 14 of 25,527 compare points (the
  classifier's ``product``) on 20,000 random cycles rather than a proof.
* The column's utilization is 49.3% (``doc/plan.rst``, Second spin).
