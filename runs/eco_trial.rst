Trial of the timing ECO stage
=============================

The routed design of the well keep-out run met timing, so the ECO stage had
nothing to repair. To see that its repair path works, it was run once on a
scratch copy with its hold margin raised from 0.02 to 0.12 ns, above the
routed hold slack of +0.08 ns.

The stage found 67 hold endpoints under the raised margin and inserted 1,390
hold buffers, moving only new and resized cells. It took the wires off the
2,524 nets whose pins changed or moved, routed them again (672 violations in
the first pass, none after the third), repaired antennas and filled the rows
again. The database that it wrote is not the one that was signed off: the
scratch copy was then rebuilt with the normal margin.

The buffer count is high for 67 endpoints and was not examined further. At
the normal margin of 0.02 ns the stage copies the routed database unchanged,
which is what the signed-off build did. The timing of the trial's output was
not measured.
