Narrowed revision: sign-off runs
================================

The narrowed revision kept from the placement trials (``runs/narrow_trials.rst``)
was routed with no violation and taken through the whole sign-off of
``signoff/segmenter_narrow.toml`` and the project's own checks with
``make REVISION=narrow revision-signoff NUM_CORES=4``. Three runs decided
something.

First run: the frozen check could not hold the logic
----------------------------------------------------

Every other check passed, but ``frozen`` failed twice.

- It could not read its start: the ``[frozen]`` table named the base's routed
  database in the router's own format, which sign-off's OpenROAD refuses
  ("incompatible database schema revision 0.139 > 0.129"). The table now names
  the base's routed DEF, ``build/segmenter/final.def``.
- Read from the DEF, the logic differed in 1,816 registers, for example
  ``u_accum.totals[0][15]`` ("its logic differs from _45774_.X on") and
  ``u_accum.totals[1][59]`` (from ``remap10450.Y``). Timing repair had rebuilt
  cones of logic in both revisions (455 ``remap`` cells in the routed base),
  each in its own way, while the check allows only sizes, buffers, inverter
  pairs, cloned gates and swaps of like pins. Timing repair now keeps the
  netlist's logic in every stage (``SKIP_PIN_SWAP`` in ``flow/config.mk``, the
  same option in the flow's own repair calls; ``tools/README.rst``), and both
  revisions were built again: neither holds a rebuilt gate, and the frozen
  check passes (3 of 3 items).

Second run: both revisions pass, the narrowed one by 16 ps
----------------------------------------------------------

With the logic kept, the base gave SIGNOFF PASS (setup +0.434 ns, hold
+0.041 ns at the fast corner, 49,676 placed cells, 0.884 mm2, utilization
52.7%) and so did the narrowed revision, but with +0.016 ns of setup slack at
the slow corner. Its worst path ran from ``u_labeler.north_label[6]`` through
13 cells to ``A_DIN[6]`` of PAR, whose clock leads by design: a ``sg13g2_inv_1``
drove 97 fF with a 0.61 ns slew, a ``sg13g2_buf_1`` 120 fF with 0.76 ns and
a ``sg13g2_o21ai_1`` 70 fF with 1.08 ns. The flow's own extraction read
+0.544 ns on the routed design (``6_0_eco.log``), so the ECO stage, which then
repaired only below 0 ns, left it alone. Sign-off extracts at its maximum RC
(the rules' capacitance times 1.12): its slack was 0.53 ns below the flow's on
the narrowed revision and 0.35 ns below on the base (+0.434 against +0.781).

Third run: the ECO stage keeps setup in hand
--------------------------------------------

The ECO stage now repairs setup wherever the flow's extraction reads less
than ``ECO_SETUP_MARGIN`` = 0.6 ns (``flow/config.mk``, ``flow/eco.tcl``), the
largest gap seen between the two extractions rounded up. On the narrowed
revision it found 2 endpoints under 0.6 ns, resized 6 cells (5 up, 1 down) and
routed 10 nets again (5 router violations in the first pass, none after); the
flow then read +0.626 ns. The base reads +0.781 ns, so its stage copies the
routed database unchanged and its layout is the second run's. Whole sign-off
of the narrowed revision: **SIGNOFF PASS**, 30 checks passed (rebuilt,
levels, faults and record had nothing to judge; the run recorded its figures
into ``runs/signoff.csv``).

========================  ====================  ====================  ====================
figure                    base (second run)     narrowed, second run  narrowed, third run
========================  ====================  ====================  ====================
setup slack, slow         +0.434 ns             +0.016 ns             +0.333 ns
hold slack, fast          +0.041 ns             +0.082 ns             +0.082 ns
hold slack, slow          +0.131 ns             +0.242 ns             +0.242 ns
placed cells              49,676                49,170                49,170
cell area                 0.884 mm2             0.876 mm2             0.876 mm2
utilization (spec)        52.7%                 56.2%                 56.2%
die area                  2,895,565 um2         2,775,814 um2         2,775,814 um2
DRC markers               0                     0                     0
IR drop, worst rail       0.17%                 0.15%                 0.15%
port skew                 0.26 ns               0.31 ns               0.31 ns
power, workload           73.1 mW               73.4 mW               73.4 mW
frozen (logic, ports,     --                    pass                  pass
pin order)
verdict                   PASS                  PASS                  PASS
========================  ====================  ====================  ====================

Worst paths of the signed-off layouts (sign-off's ``setup.rpt`` and ``hold.rpt``):

- base, setup, slow corner: ``u_input.pixel_beat[0]`` to
  ``u_site4.sum_differences[31]``, +0.434 ns; hold, fast corner: ``scan_in[2]``
  to ``u_site6.stored_word[61]``, +0.041 ns.
- narrowed, setup, slow corner: ``u_input.pixel_beat[0]`` to
  ``u_site4.sum_differences[21]``, +0.333 ns (the PAR input path now has more
  than that); hold, fast corner: ``u_accum.totals[0][13]`` to
  ``u_classifier.horizontal[0]``, +0.082 ns; hold, slow corner:
  ``u_accum.totals[4][48]`` to ``u_accum.totals[4][52]``, +0.242 ns.

The project's own checks, run on the narrowed revision with its own inputs
(``make REVISION=narrow checks`` and the layout check in the same target):

- four-state reset check on the RTL and on the narrowed routed netlist
  (``6_final.v``): XCHECK PASS at both ``pclk`` phases;
- scan shift through all eight chains of the narrowed stitched netlist
  (``build/segmenter_narrow/global_place.v``, chains 1,016 to 1,017 flops and
  573 on ``pclk``): SCAN PASS;
- clock check on the narrowed DEF with its own sign-off parasitics, at the
  slow and the fast corner: PASS, SRAM clock leads 0.77 to 1.29 ns at the slow corner;
- layout check at 56% +- 2 against the base's routed DEF: PASS (0 failed),
  with west and south pins equal to the reference, the 66 east pins in order
  at the reference's heights, channel C 535.20 um.
