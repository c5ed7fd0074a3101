Well keep-out and the first passing sign-off
============================================

The first whole sign-off failed DRC on 8 markers of rule NW.b1 (at least
1.8 um of P-well between N-wells of different nets), all on the east side of
ACC2, for example at (1710.99, 697.05) um. The SRAM's N-well reaches its edge
there, at x = 1710.12 um, and the first cell row starts 2.04 um away, with an
N-well that reaches 0.29 um beyond the cell, which leaves 1.75 um. Rows start
1.92 um from a macro by the floorplan's keep-out, so every cell or filler in
the first site column beside ACC2 could break the rule. The other macros have
the same side facing the back-to-back gaps, which hold no rows, or the west
strip (column 1), where the macro's well stays clear of the edge.

A keep-out of 2.88 um now covers the side of each SRAM opposite its pins, from
the macro placement stage on. After the rebuild no cell or filler stands in the
first two site columns beside ACC2 and REC, and the whole sign-off passed.

=====================  ===================  ===================
figure                 first_route          well_keepout
=====================  ===================  ===================
DRC markers            8 (NW.b1)            0
setup slack            +0.84 ns             +0.66 ns
hold slack             +0.06 ns             +0.09 ns
router violations      0                    0
standard-cell area     0.873 mm2            0.872 mm2
utilization (spec)     52.1%                52.0%
IR drop                0.13%                0.15%
port skew              0.10 ns              0.20 ns
verdict                FAIL (drc, record)   PASS
=====================  ===================  ===================

Setup slack moved by 0.18 ns with the new placement. The worst path is still
met by 9% of the period. The run recorded its figures in ``runs/signoff.csv``.

Of the project's own checks, the four-state reset check and the layout check
passed. The scan shift simulation shifted every chain at its length, but its
chain trace stopped at each chain's ``scan_out`` gate (an AND with
``scan_mode``), which it did not know, and so failed. The trace now passes
through an AND gate whose other input is ``scan_mode``, and the check passes on
the same netlist; its self-test still fails on the swapped chains.

A second ``make signoff`` from the committed defaults (no outline given on the
command line, no ``--record``) rebuilt the layout to the same routed slack and
passed every check, ``record`` included, and the project's three checks.
