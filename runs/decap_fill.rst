Decoupling cells in the free rows
=================================

Until release 1.0 the flow filled the free rows with filler cells alone,
and ``flow/config.mk`` said that decoupling cells break rule M1.b. No run of
this project had shown it. The note stems from the flow's filler stage,
which runs after detailed routing: decoupling cells put in then meet Metal1
wires already laid, and sign-off warns that decap cells added after routing
can break spacing to wires (``signoff help layout``, routing).

Release 1.1 places the kit's ``sg13g2_decap_8`` and ``sg13g2_decap_4`` before
detailed routing (``flow/decap_fill.tcl``, the flow's hook before detailed
routing), so that the router lays its wires around their plates. The filler
placer fills every gap, so gaps that no sum of 7 and 4 sites makes also take
filler cells; those are taken out again, which leaves gaps of one to three
sites for the router's antenna diodes, and the filler stage after routing
closes them with ``sg13g2_fill_1`` and ``sg13g2_fill_2``. When the ECO stage
repairs, it puts each decoupling cell back where it stood unless a new or
moved cell took its sites (``flow/eco.tcl``); in release 1.1 neither
revision needed a repair.

Runs
----

* A first trial on the base without spare cells, in a scratch build (not
  committed): the hook placed 55,618 decoupling cells and took 20,357 filler
  cells out again; detailed routing ended with 0 violations and sign-off's
  ``drc`` (the kit's main rules) and ``routing`` checks passed (3 of 3 and
  6 of 6 items). The first attempt of that trial, with decoupling cells
  alone in the filler placer, stopped on a gap of 17 sites (DPL-0002), which
  led to the filler cells in the same pass.
* Release 1.1, both revisions with spare cells, whole sign-off in the
  working tree and again from a clean checkout (``runs/release_1_1.rst``):
  ``drc`` passed with 0 markers on the main rules, ``routing``, ``lvs`` and
  ``antenna`` passed. The kit's extra rules were run once on each final GDS
  (``runs/release_1_1.rst``).

No decoupling cell broke a rule in any of these runs, so decoupling cells
stay in the flow.

Decoupling area by region
-------------------------

``scripts/decap_report.py`` on each final DEF of release 1.1 (areas in um2;
"cells" are all other standard cells, spares included; the share is the
decoupling area over the row area that cells, decoupling and filler cells
take in the region):

======================  =======  =======  =========  ========  =========  =====
base                    decap_8  decap_4  decap um2  fill um2  cells um2  share
======================  =======  =======  =========  ========  =========  =====
west strip              11,721   1,803    161,952    11,255    167,070    47.6%
channel A               3,502    637      49,101     4,280     62,181     42.5%
channel B               2,606    630      37,671     4,255     73,674     32.6%
channel C               25,379   4,982    358,491    31,269    560,334    37.7%
corridor                1,278    202      17,698     1,194     24,188     41.1%
east strip              1,611    81       21,049     1,698     6,603      71.7%
total                   46,097   8,335    645,961    53,951    894,049    40.5%
======================  =======  =======  =========  ========  =========  =====

======================  =======  =======  =========  ========  =========  =====
narrowed                decap_8  decap_4  decap um2  fill um2  cells um2  share
======================  =======  =======  =========  ========  =========  =====
west strip              9,932    2,024    140,834    12,801    186,743    41.4%
channel A               2,860    685      41,296     4,387     69,880     35.7%
channel B               2,543    705      37,415     4,238     73,801     32.4%
channel C               19,508   4,692    281,820    29,484    520,778    33.9%
corridor                900      261      13,325     1,448     28,261     31.0%
east strip              1,441    89       18,948     1,816     8,569      64.6%
total                   37,184   8,456    533,637    54,174    888,033    36.2%
======================  =======  =======  =========  ========  =========  =====

Sign-off counts neither decoupling nor filler cells in the cell area
(894,049 and 888,033 um2, ``runs/signoff.csv``), and the layout check's
utilization leaves them out too.

IR drop and power with and without them
---------------------------------------

The base's final DEF of release 1.1 was copied with its 54,432 decoupling
cells deleted and nothing else changed, and ``signoff run --only power,ir``
ran on the copy (scratch run, not committed). Beside it, the whole sign-off
of the same layout with the cells:

============================  ===================  ===================
base, release 1.1             without decap cells  with decap cells
============================  ===================  ===================
static IR drop, VDD           0.117% (1.40 mV)     0.200% (2.40 mV)
static IR drop, VSS           0.128% (1.54 mV)     0.136% (1.64 mV)
power, workload, typical      74.05 mW             74.09 mW
leakage                       0.014 mW             0.053 mW
============================  ===================  ===================

The cells add 0.040 mW of leakage and nothing else to the power. The static
drop is a DC analysis, in which a decoupling cell draws only its leakage;
the rise of the worst VDD drop from 1.40 to 2.40 mV, with its worst point
moving from ``load_slew3943`` to ``clkbuf_2_3__f__00892_``, was not traced
further. Both lie far under the 3% limit. The static analysis cannot show
what the cells are for, the supply noise of switching; no dynamic drop
analysis was run.
