Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit ``7228521``, with an
empty build folder and ``NUM_CORES`` = 4, from synthesis to GDS, then the
whole sign-off and the project's own checks. It took 29 minutes.

The result is SIGNOFF PASS: 29 checks passed, and lock (no locked folder
beside the clone), frozen, rebuilt, levels and faults had nothing to judge.
The lock check passes in the project's own folder. Every figure equals the
``well_keepout`` run, so the layout rebuilds exactly from the committed files
at that thread count:

===================  ==============  ==============
figure               well_keepout    clean_rebuild
===================  ==============  ==============
setup slack          +0.658 ns       +0.658 ns
hold slack           +0.094 ns       +0.094 ns
placed cells         48,536          48,536
cell area            0.872 mm2       0.872 mm2
IR drop              0.15%           0.15%
DRC markers          0               0
power                72.57 mW        72.57 mW
===================  ==============  ==============

The own checks passed: the four-state reset check on the RTL and the
synthesized netlist, the scan shift through every chain of the stitched
netlist, the clock check at both corners and the layout check.

Continuous integration (``.ci/run``) was run in another fresh clone with no
``HOME``: it passed in 615 s.
