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

@SIGNOFF@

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

@CHECKS@

``signoff run --release``
-------------------------

@RELEASE@

Extra DRC rules
---------------

@EXTRA@

``make views``
--------------

@VIEWS@

Continuous integration
----------------------

@CI@
