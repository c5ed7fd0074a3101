First routed database and sign-off
==================================

The netlist of the placement trial was taken through the clock tree, routing,
a timing ECO stage and the final views in a core of 1,720.80 x 1,640.52 um,
with channel C taking what the outline leaves (607.20 um). Every stage ran from
the Makefile, from synthesis on.

Clock tree
----------

Left to itself, the tree builder spent skew on timing: clock latency at the
registers ranged from 1.05 to 1.82 ns at the slow corner, so registers at the
ports sat up to 0.7 ns from the mean that the port budgets count from. The
skew is now bounded at 0.3 ns. The SRAM clock pins are then taken off their
leaf nets and hung, each through a buffer of its own, on the first net towards
the root that arrives 1.0 ns ahead of the register mean (design review R12).
Measured on extracted wires after routing:

=========================  ===============  ===============
SRAM clock lead            slow corner      fast corner
=========================  ===============  ===============
least (ACC1, u_site5)      0.83 ns          0.35 ns
most (u_site7)             1.11 ns          0.46 ns
=========================  ===============  ===============

After the tree, setup and hold repair found 21 hold endpoints. The first
routed timing read -0.13 ns of hold on ``u_site6.u_sram.u_macro/A_DIN[2]``,
but the timer had not seen the extracted wires: it takes them only from a SPEF
file. Read back from SPEF, hold was +0.08 ns and the ECO stage had nothing to
repair. The ECO script now writes and reads the SPEF before it judges.

Routing demand across the columns (R10)
---------------------------------------

Nets crossing a vertical cut through each column's middle, from the global
route guides, against the tracks of each band (Metal5 over the macros also
carries the macro grid's straps, about 6% of its tracks):

=============  ================  ================  ================
column (x um)  south macro M5    corridor M3 / M5  north macro M5
=============  ================  ================  ================
1 (279.7)      424 (23%)         66 / 68 (40%)     262 (14%)
2 (478.6)      417 (22%)         36 / 41 (24%)     273 (15%)
3 (602.2)      419 (22%)         55 / 53 (32%)     288 (15%)
4 (801.2)      278 (15%)         59 / 48 (35%)     145 (8%)
5 (924.8)      267 (14%)         62 / 66 (39%)     132 (7%)
6 (1650.7)     54 (3%)           43 / 37 (25%)     12 (1%)
=============  ================  ================  ================

The corridor has 170 tracks on each layer. The buses cross on Metal5 as
planned, and no band is above 40%. The tightest global-route cell
(676.8, 403.2)-(705.6, 432.0) um, in channel B beside the SRAM pin fields,
reached 104% of what detailed routing can fill; 0.1% of the die is above 100%.
The router finished with no violations.

Scan ports
----------

The first trial sign-off failed ``electrical``: eleven scan ports met logic
with no buffer, and ``scan_out_gate_6``, placed at its chain's last flop, drove
320 fF to its pin (limit 300 fF). The chains are stitched after the ports get
their buffers, so the clock tree stage now moves each ``scan_out`` gate to its
pin and puts a buffer on every scan port.

Results
-------

========================  =============  ===============
figure                    global route   sign-off
========================  =============  ===============
setup slack               +0.94 ns       +0.84 ns
setup TNS                 0              0
hold slack                +0.10 ns       +0.06 ns (fast)
router violations         --             0
standard-cell area        --             0.873 mm2
utilization (spec)        --             52.1%
IR drop                   --             0.13%
========================  =============  ===============

The whole sign-off passed every check but ``drc`` and ``record``. ``drc``
found 8 markers of rule NW.b1 (P-well width between N-wells of different nets,
1.8 um) on the east side of ACC2, between the macro's N-well at its edge and
the first cell row 2.04 um away, whose N-well reaches 0.29 um beyond the
cell. The next run (``well_keepout``) widens the keep-out on that side. ``record``
has no figures to compare with until a run with ``--record``. DRC ran without
the kit's extra rules, as at a release.
