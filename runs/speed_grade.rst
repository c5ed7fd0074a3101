Speed grade, release 1.4: 160 MHz
=================================

Release 1.4 closes both revisions with the core clock at 6.25 ns (160 MHz)
in place of 7.30 ns (137 MHz), with every other figure of the plan as it was
(``doc/plan.rst``, Speed grade, release 1.4). This record gives, for each
class of path, the worst slack at 6.25 ns before and after, the fix and the
stage where it was judged, the power before and after, and what failed or
was not tried.

Sources of the figures:

* **before**: release 1.3's routed layouts (commit ``a56aade``; final DEFs
  ``b93b0be8...`` base, ``a3ea1fec...`` narrowed), timed by sign-off at
  6.25 ns with release 1.4's constraints (``signoff run ... --only timing``
  with its own ``--out``), and their power by sign-off's ``power`` check in a
  scratch clone of ``a56aade`` with the locked limits, the core period in
  both constraint files and ``design.json`` set to 6.25 ns;
* **after**: the working tree's layouts of commit ``cd91097``, whose build
  inputs are release 1.4's, timed and powered the same way (runs ``t_k6``
  and ``p_k6``); the release's clean-checkout sign-off repeats them
  (``runs/release_1_4.rst``);
* **runs**: each layout of the working tree that decided something has a
  row in ``runs/runs.csv`` (sign-off's timing group): ``t1`` and ``p1`` are
  ``r14_first_base`` (port and reset fixes, tree left free), ``t2`` and
  ``p2`` ``r14_tree_kept_base``, ``t3`` and ``p3`` ``r14_lb_reads_*``,
  ``t_k4`` and ``p_k4`` ``r14_fifo_keep_*``, ``t_k6`` and ``p_k6``
  ``r14_sram_taps_*``; ``r14_before_*`` are release 1.3's layouts;
* **classes**: ``scripts/timing_classes.py`` on each sign-off timing run, at
  the slow corner (setup and recovery) and the fast corner (hold and
  removal): every endpoint whose worst path has less than 1.0 ns of setup
  slack (0.1 ns of hold) is sorted into a class by its start and end, and
  the worst reset recovery and removal are read at any slack. A class that
  the table leaves out had no endpoint under the margin.

Where 6.25 ns fails in release 1.3
----------------------------------

Sign-off at 6.25 ns on release 1.3's layouts: setup -0.301 ns on the base
(2 of 16,523 endpoints miss, 0.482 ns in all) and -0.126 ns on the narrowed
revision (1 endpoint); hold +0.035 / +0.055 ns at the fast corner, unchanged
since hold does not depend on the period. Every other check of the timing
group passed (parasitics, corners, electrical, clocks, constraints, SDC,
exceptions).

Endpoints within 1.0 ns of failing, slow corner (count below 0 / count
within 1.0 ns / worst slack):

==================  ===========================  ============================
class               base                         narrowed
==================  ===========================  ============================
ports               2 / 6 / -0.301 ns            1 / 6 / -0.126 ns
SRAM reads          0 / 213 / +0.187 ns          0 / 205 / +0.235 ns
find hop            0 / 18 / +0.424 ns           0 / 24 / +0.180 ns
SRAM inputs, other  0 / 15 / +0.421 ns           0 / 21 / +0.274 ns
arithmetic          0 / 131 / +0.277 ns          0 / 157 / +0.164 ns
clock-gate enables  0 / 13 / +0.540 ns           0 / 20 / +0.084 ns
reset recovery      +0.663 ns (7,758 pins)       +0.246 ns
other               0 / 1,145 / +0.258 ns        0 / 1,354 / +0.066 ns
==================  ===========================  ============================

The worst path of each class, read stage by stage (base unless named):

* **Ports**, ``rec_tready`` to ``u_records.fifo_full``: the input delay
  counts from the mean register arrival (2.235 ns), so the port switches at
  5.545 ns; its buffer (0.106 ns), the read accept (``nor2b``, ``nor2`` at
  six loads, 0.59 ns, with a 0.63 ns slew), a repair buffer (0.355 ns), then
  the count's adder and the full compare in seven gates (``xor2``,
  ``nand2``, ``a221oi``, ``nand2``, ``a221oi``, ``xnor2``, ``nor4``; 1.29 ns)
  and two inverters reach ``fifo_full``'s D at 8.047 ns, against 7.746 ns
  required (register at 8.290 ns, 0.22 ns uncertainty, 0.323 ns setup).
  2.5 ns of logic and wire for a budget of 2.2.
* **SRAM reads**, PAR ``A_DOUT[4]`` to ``u_labeler.par_data[4]``: the macro's
  clock arrives at 1.313 ns, its access is 5.276 ns, and a ``buf_1`` that
  repair put on the 0.12 pF wire to the register takes 0.619 ns (0.76 ns
  slew, so the register needs 0.519 ns of setup): 7.259 ns against 7.446 ns.
  The capture register stands away from the macro pins.
* **Find hop**, ``u_labeler.north_label[4]`` to the PAR macro's ``A_REN``:
  clock-to-output 0.514 ns, the label compare and the address select in
  eleven gates (3.54 ns, the last an ``a21oi`` at 0.85 ns into 73 fF) and a
  slew buffer (0.446 ns) reach the pin at 6.849 ns; the macro, clocked
  1.16 ns ahead of the launching register, wants it by 7.273 ns.
* **Arithmetic**, ``u_texture.vertical_pairs[0][1]`` to
  ``texture_grad_v[20]``: 0.394 ns to the output, 25 cells of the gradient's
  sum and carry network (4.79 ns, one ``o21ai`` at 0.71 ns on a 49 fF net),
  7.501 ns against 7.778 ns.
* **Clock-gate enables**: on the base, ``rec_tready`` into the gate of the
  output register (``clockgate$_3``), the same read accept and a fanout
  buffer (0.355 ns), 6.956 ns against 7.495 ns at the gate, whose clock pin
  is 0.54 ns ahead of the port registers' mean arrival. On the narrowed revision, the
  core reset through the chain of slew buffers into the settings shadow's
  gate enable: +0.084 ns.
* **Reset recovery**: from ``u_core_reset.second_stage`` through the scan
  bypass multiplexer and a chain of repair buffers in series, 16 on the base's
  worst path and 25 on the narrowed revision's (5.0 ns from the
  synchronizer's output to the reset pin of ``u_labeler.north_row_label``),
  most of them ``buf_1`` at 0.3 to 0.4 ns each with 0.25 to 0.34 ns slews.

At the fast corner nothing failed hold; the least hold slack was +0.035 ns
(base, into the REC macro's ``A_DIN[48]``) and +0.055 ns (narrowed, a scan
input), and reset removal +0.234 / +0.227 ns (the APB reset into
``u_apb.apb_pready``).

Fixes and what they gained
--------------------------

=====================  ============================================  ============  ==================  ==================
class                  fix                                           judged at     base before/after   narrowed
=====================  ============================================  ============  ==================  ==================
ports                  ``rec_tready`` selects between next values    route and     -0.301 / +0.817 ns  -0.126 / over 1 ns
                       built from registers (kept nets), one         sign-off
                       multiplexer to each register
SRAM reads             none; lead window derived at 6.25 ns (plan)   sign-off      +0.187 / +0.579 ns  +0.235 / +0.637 ns
find hop               none; bound derived (plan)                    sign-off      +0.424 / +0.864 ns  +0.180 / over 1 ns
arithmetic             none; synthesis aims at 82% of 6.25 ns        synthesis     +0.277 / +0.805 ns  +0.164 / +0.902 ns
clock-gate enables     through the port and reset fixes              sign-off      +0.540 / over 1 ns  +0.084 / +0.912 ns
reset recovery, slow   buffered tree from each synchronizer          placement,    +0.663 / +2.691 ns  +0.246 / +2.107 ns
                                                                     route
reset removal, fast    (same)                                        sign-off      +0.234 / +0.249 ns  +0.227 / +0.228 ns
other                  none                                          sign-off      +0.258 / +0.587 ns  +0.066 / +0.777 ns
worst setup, slow      all of the above                              sign-off      -0.301 / +0.579 ns  -0.126 / +0.637 ns
worst hold, fast       hold repair as before, on the routed          sign-off      +0.035 / +0.084 ns  +0.055 / +0.079 ns
                       database too
=====================  ============================================  ============  ==================  ==================

"Over 1 ns": no endpoint of the class within 1.0 ns of failing.

No change alters the pipeline: the FIFO keeps every register and its
cycle behaviour (proved), the line-buffer change leaves out reads whose
words no register passes on, and the reset tree and the SRAM clock taps are
layout; so ``doc/design_review.rst`` gains no row.

Every class gained more than its own fix explains: the whole layout was
built again at 6.25 ns, so synthesis aimed at 5.1 ns instead of 6.0 ns and
repair worked to the new period (the synthesized netlist has 33,601 cells,
1,782,970 um2, against release 1.3's 33,092 at 7.30 ns).

*Ports.* The FIFO's count, full flag, read pointer and ``rec_tvalid`` each
take two next values, one for either value of ``rec_tready``, computed from
registers and ``record_write``; ``(* keep *)`` holds those values as nets
through synthesis, and ``rec_tready`` selects. In the base after, the port's
path is its input buffer, a hold buffer, two inverters (the select and its
complement for the whole FIFO) and one multiplexer (an ``a22oi`` and its
inverter) into ``fifo_full``: 6.779 ns against 7.595 ns. A first build without the keep
passed timing (+0.801 ns) but with nine gates between the port and
``count[2]``: synthesis had folded the select back into the count's logic.
The unit keeps every register and is proved equal to release 1.3's from
reset (``make unit-equivalence``, where the equivalence step exits 0; the
self-test, with one select inverted, exits 1).

*Reset distribution.* ``flow/reset_tree.tcl`` builds the tree after global
placement: on the base, the core reset's 7,044 pins in 1,024 clusters of up
to 8 under ``buf_2``, 128 ``buf_4``, 16 ``buf_8`` and 2 ``buf_16``, 1,170
buffers. The APB and holding resets' nets carry no more than 8 loads after
synthesis and get no tree. A first build left the tree free: timing repair
took the tree's buffers into trees of its own and strung up to 17 of them in
series again (recovery +0.872 ns on the base, run ``t1``). Kept from repair
(dont-touch on its buffers and nets), the worst reset pin is four buffers
below the multiplexer: 0.517, 0.822, 0.307 and 0.379 ns on the base, and
recovery +2.691 ns (base) and +2.107 ns (narrowed) at the slow corner,
+4.554 / +4.457 ns at the fast one; removal +0.708 / +0.650 ns at the slow
corner and +0.249 / +0.228 ns at the fast one (the APB reset, unchanged in
form). The multiplexer drives the two ``buf_16`` over 0.22 pF and takes
0.62 ns with a 0.7 ns slew: a buffer at the root was not tried.

*SRAM reads, the find hop and arithmetic* needed no change of form: at
6.25 ns with the lead window of 0.6 to 1.5 ns the read path keeps +0.58 ns
or more and the find hop +0.86 ns or more (``doc/plan.rst`` derives the
bounds). The project's clock check holds every SRAM clock pin to the window
in the release's sign-off (``runs/release_1_4.rst``).

*Hold.* Hold repair runs in placement, the tree and global routing with a
0.1 ns margin, and again in the ECO stage on the routed, extracted database
with a 0.02 ns margin (``flow/eco.tcl``), which found nothing under its
margin on either revision (flow's reading +0.069 / +0.078 ns). Hold buffers
in the final layouts (``scripts/power_breakdown.py`` on sign-off's
``power/instances.tsv``): base 569 (477 on scan chains, 59 data, 21 SRAM
inputs, 11 ports, 1 scan enable), 0.073 mW; narrowed 499 (240 scan chains,
218 data, 23 SRAM inputs, 18 ports), 0.090 mW. Release 1.3 at 6.25 ns: 827
(0.123 mW) and 531 (0.049 mW).

Power
-----

Sign-off's ``power`` check, workload at 6.25 ns, typical corner:

==========================  ===========  ===========  ============  ============
figure (mW)                 base before  base after   narr. before  narr. after
==========================  ===========  ===========  ============  ============
``power_mw``                67.18        65.44        68.30         67.09
goal (1.3 x 7.30 / 6.25)    67.26        67.26        68.39         68.39
SRAMs                       27.22        25.18        27.21         25.16
registers                   19.16        19.13        19.54         20.07
clock-tree buffers          9.29         9.55         9.38          9.77
logic                       5.79         5.67         5.75          5.96
clock gates                 1.91         1.90         1.90          1.90
repair buffers              3.47         3.74         4.27          3.97
hold buffers                0.12         0.07         0.05          0.09
==========================  ===========  ===========  ============  ============

Release 1.3's layouts at 6.25 ns already read just under the goals (the
leakage does not grow with the clock). The first layouts of release 1.4
(port and reset fixes only) read 67.66 mW on the base (run ``p1``), 0.40 mW
over the goal: setup repair (+0.3 mW) and the tree (+0.27 mW) had grown with
the faster clock. The line-buffer reads above a frame's first lines, left
out from commit ``e58615d``, took the base from 67.32 mW (run ``p2``, with
the kept reset tree) to 65.92 mW (``p3``), 1.40 mW, against 1.3 mW
expected. The SRAMs' share fell by 2.05 mW on each revision; on the narrowed revision
registers and the clock tree grew by 0.5 and 0.4 mW. The release's layouts
(with the SRAM clock taps of commit ``cd91097``) read 65.44 and 67.09 mW.
Energy per cycle, base: 65.44 mW x 6.25 ns = 409.0 pJ against release 1.3's
57.59 mW x 7.30 ns = 420.4 pJ (-2.7%); narrowed 419.3 pJ against 427.5 pJ
(-1.9%).

Flow against sign-off
---------------------

The flow's reading of the routed layouts' worst setup path (``flow/eco.tcl``
on the extracted database) against sign-off's: base +0.601 against
+0.579 ns (22 ps above), narrowed +0.682 against +0.637 ns (45 ps above),
within the 50 ps aim on both but now on the optimistic side; ``make
correlation`` in the release's clean checkout reads the same
(``runs/correlation.rst``).

Failed, or not tried
--------------------

* A free reset tree (run ``t1``): repair rebuilt it into a chain of 17;
  kept since.
* The FIFO's selects without ``keep``: timing met, but not the form.
* SRAM clock taps chosen by lead alone (run ``t_k4``): in these layouts
  only a few nets near the tree's root gave a lead in the window (routed
  insertion 1.96 to 2.31 ns at the slow corner, as in release 1.3), and
  eleven of the narrowed revision's thirteen SRAM
  buffers went onto one net, which then drove 17 loads against the limit
  of 8 (sign-off's ``electrical`` failed; the base's first layouts had 13 on
  one net in run ``t3``). Taps that are full are now passed over; that
  alone left one macro of the narrowed revision with no tap with room in
  the window, so the four pairs of line-buffer macros that face each other
  across a channel share a buffer (9 buffers for 13 pins). Leads on the
  base 0.90 to 1.18 ns at the slow corner, clock check passed.
* Not tried: a buffer at the reset tree's root (the multiplexer takes
  0.62 ns), a deeper synthesis aim than 82% of the period, ``repair_timing
  -recover_power``, activity-weighted clock gates, and a faster grade (the
  plan's bound is about 5.4 ns, from the find hop and the PAR read).
