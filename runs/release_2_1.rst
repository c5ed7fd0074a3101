Release 2.1
===========

Release 2.1 mends the frame queue. In release 2.0 the labeler lost a frame
start when more than three waited for their swaps, and frames that started
and ended while ``presetn`` held back the core's first copy after ``rst_n``
were opened at their swap and never closed, so every later frame's parameter
records came one frame late until the next ``rst_n``. The RTL changed in the
input unit, the labeler and the core's counters (``doc/plan.rst``, Frame end
and Shadow swap and parameter records), and every revision was laid out
again on every layer with release 2.0's outlines and pins. The release
commit is ``d86ade1``.

Function
--------

The locked bench's run 12 holds test ``frame_starts``. It failed on release
2.0's RTL (``five frame starts on consecutive beats: 16 records, expected
four parameter records for each``) and passes on release 2.1's, and the other
eleven runs pass too. The runs below were made in the working tree with the
simulator's C++ at -O0 and at 6.25 ns, and then by sign-off's ``bench``,
``mutants`` and ``coverage`` checks in every revision's sign-off.

==================================  ==============================================================
check                               result
==================================  ==============================================================
bench, 12 runs                      pass (``make bench``, 1,441 s, and in each sign-off)
mutants                             pass, 90% of all and 95% of control mutants killed
model tests                         33 passed; the three new ones fail on release 2.0's model
closing-pass queue test             11 cases pass; its self-test fails 8 of 11 on release 2.0's
                                    RTL with release 1.6's labeler, as it must
==================================  ==============================================================

The surviving mutants are those that no port shows: a synchronizer's first
stage and ``current_row_code`` never reset, the status acknowledge stuck at
0 in the mirror load, and one control mutant in the north row's write
enable. None is in the frame queue's logic.

The closing-pass queue test measured how many cycles the labeler's queue
ends before the first tile slot of the next full frame. A short frame now
costs 5 cycles at line 30 with the FIFO full, against 8 in release 2.0.

============  ====================  ==================
short frames  ``overlap_longestN``  ``overlap_waferN``
============  ====================  ==================
0             26                    284
1             21                    279
2             16                    267
3             11                    269
4             6                     257
7             6
============  ====================  ==================

With seven short frames the three oldest are passed over (the testbench saw
``start_skip`` three times, each with five frames waiting), so five wait, as
with four.

Layout runs
-----------

Each run was made in a fresh clone with an empty build folder and an empty
home, at ``NUM_CORES`` = 4, with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``HOME`` set.

``make signoff SIGNOFF_ARGS=--record`` at ``7aabcf1`` (the frame-queue RTL)
gave SIGNOFF PASS with every own check passing on the base and the column.
The narrowed revision's clock-tree stage stopped twice, and each stop led to
one change of ``flow/cts.tcl``:

* The tree put both nets of the first line-buffer pair's branch that lay in
  the SRAM lead window (0.734 and 1.058 ns) at the fanout limit of 8 with
  two other pairs, and the script found no tap. A group whose branch has no
  net in the window with room now tries the tree's other nets
  (``5ebb74a``). In the narrowed revision three groups took such a net
  (0.945, 0.884 and 0.845 ns).
* ACC2 then hung on the clock port's net at 1.375 ns, and after repair the
  best net of its branch gave 0.642 ns, below the 0.7 ns floor. The move
  after repair now tries the tree's other nets as well (``31c54dc``, and
  ``d86ade1``, which passes the fanout limit to the new procedure). ACC2
  ended at 0.829 ns.

Neither change touches the base or the column: no group of theirs met
either case, and their final DEFs rebuilt at ``d86ade1`` equal those of
``7aabcf1`` byte for byte (sha256 ``365efe4b...`` and ``6fdac040...``). The
narrowed revision was then built and signed off in a fresh clone of
``d86ade1`` (``make signoff SIGNOFF_ARGS=--record SIGNOFF_REVISIONS=narrow``).

==================================  =========================  =========================  =========================
run                                 base                       narrowed                   column
==================================  =========================  =========================  =========================
clone                               ``7aabcf1``                ``d86ade1``                ``7aabcf1``
``signoff run``, whole              SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed    SIGNOFF PASS, 29 passed
own checks                          all pass                   all pass                   all pass
``signoff run --release``           PASS, 5,608 s              not finished at landing     PASS, 5,654 s
==================================  =========================  =========================  =========================

In the first clone ``make signoff`` took 7,276 s and ended with an error
from the narrowed revision's stop, after the base's and the column's
sign-offs and own checks had passed. In the second clone it took 7,794 s
for the base and the narrowed revision and passed. Three clones, the bench
and ``make test`` ran side by side, so every run took longer than in release
2.0. ``signoff run --release`` ran in the clone that had just
recorded the revision's figures, with its own output folder. ``make test``
passed in a fresh clone of ``d86ade1`` with an empty home (2,690 s, under
the same load).

``lock`` is not applicable in a clone, which has no locked copy beside it;
``make bench`` passed it in the working tree. The own checks are the
four-state reset check, scan shift on the globally placed and the routed
netlist, the clock check at both corners, the spare check, the layout check
and the pin check against ``pins/``, whose 204 signal pins each revision
keeps.

Sign-off figures
----------------

Flow against sign-off is the flow's own reading of the final layout less
sign-off's (``make correlation``).

==================================  =================  =================  =================
figure                              base               narrowed           column
==================================  =================  =================  =================
setup slack, slow corner            +0.736 ns          +0.469 ns          +0.387 ns
(release 2.0)                       (+0.664 ns)        (+0.520 ns)        (+0.143 ns)
hold slack, fast corner             +0.081 ns          +0.063 ns          +0.076 ns
(release 2.0)                       (+0.068 ns)        (+0.008 ns)        (+0.084 ns)
workload power, typical corner      64.71 mW           65.11 mW           64.94 mW
power goal                          66.031 mW          67.692 mW          67.397 mW
static drop, VDD / VSS              0.218% / 0.241%    0.379% / 0.195%    0.275% / 0.182%
SRAM clock lead, slow corner        0.837 to 1.192 ns  0.776 to 1.131 ns  0.914 to 1.094 ns
register clock skew, slow corner    0.340 ns           0.335 ns           0.430 ns
die area (goal)                     2,790,983 um2      2,671,232 um2      2,875,824 um2
                                    (2,790,983)        (2,671,233)        (2,875,824)
cell area (um2)                     813,463            816,734            815,985
utilization                         51.7%              56.1%              49.3%
cells, synthesized / placed         33,574 / 41,487    33,574 / 41,851    33,574 / 41,880
flops                               7,315              7,315              7,315
first global route overflow         428                1,034              1,587
flow's setup against sign-off       -2 ps              +25 ps             +5 ps
flow's hold against sign-off        0 ps               -10 ps             +5 ps
==================================  =================  =================  =================

The frame queue adds one flop to release 2.0's 7,314, and synthesis gives
33,574 cells against 33,243. The scan chains are 953 and 954 flops long on
``clk`` and 641 on ``pclk``.

Weaknesses and what was not run
-------------------------------

* The closing-pass queue ends 6 cycles before the first tile slot in the
  worst case built, and 2 cycles before it with the last frame's parameter
  records. The bound of five waiting frames rests on that measured margin.
* The model cannot tell a frame passed over from one whose records drop at
  line 30 in the closing-pass queue cases, which give the same records and
  ``REGION_DROPS`` both ways; the RTL's margin and ``start_skip`` do.
* The model still expects queued passes to end within 400 beats of line 30
  (``doc/plan.rst``, Second spin, Closing-pass queue).
* Sign-off's equivalence check of the base rests 18 of 25,534 compare points
  (the classifier's ``product``) on 20,000 random cycles rather than a proof,
  against 14 of 25,527 in release 2.0.
* ``signoff run --release`` on the narrowed revision, started after its
  record, had passed every check group through ``bench`` at 3,320 s when the
  records landed, and its verdict is not part of this record.
* The kit's extra DRC rules, which sign-off leaves out for a block of over
  10,000 cells, were not run on release 2.1's GDS; sign-off's DRC of the main
  rules passed with 0 markers on all three.
* The column's utilization is 49.3% (``doc/plan.rst``, Second spin).
