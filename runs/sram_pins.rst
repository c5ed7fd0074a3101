SRAM pins of the signed-off layout
==================================

The routed layout of the ``well_keepout`` run (core 1,720.80 x 1,640.52 um)
was read by the project's clock check (``make -f mk/checks.mk clock-check``)
on the parasitics that sign-off extracted, one corner a session, and by the
sign-off grid check.

Supply pins (design review R11)
-------------------------------

Sign-off's grid check found every supply pin on a net of its kind, nothing cut
off from VDD or VSS, and a way in for both nets, so every ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pin of the 13 SRAMs reaches the Metal5 macro straps.
Static drop was 0.15% on VDD and 0.10% on VSS, fed at the assumed crossings of
the chip's TopMetal2 straps.

Clock lead and hold (design review R12)
---------------------------------------

=============================  ===============  ===============
figure                         slow corner      fast corner
=============================  ===============  ===============
register insertion, clk        2.20 to 2.74 ns  0.91 to 1.11 ns
register skew                  0.54 ns          0.20 ns
SRAM clock lead                0.77 to 1.32 ns  0.33 to 0.53 ns
worst hold into an SRAM        +0.35 ns (ACC1)  +0.10 ns (ACC1)
=============================  ===============  ===============

Every SRAM clock pin lies in the 0.6 to 1.5 ns window that the plan derives.
The clock check reads hold with the functional SDC as written; sign-off's own
worst hold on an SRAM pin at the slow corner was +0.22 ns
(``u_labeler.u_rec.u_macro/A_DIN[52]``), and its worst hold of all, at the fast
corner, +0.09 ns. The register skew includes the gated branches, which the
tree builder balances less tightly than the free ones. Sign-off's port skew,
which the budgets depend on, was 0.20 ns against 0.5 ns allowed.

The check fails as it should on the placed design, which has no clock tree
(``clock-check-selftest``: every SRAM lead outside the window).
