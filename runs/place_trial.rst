First placement of the pipelined netlist
========================================

The pipelined netlist at ``LAGS`` = 16 was placed in a trial outline of
1,776.48 x 1,640.52 um (core), with scan swapped in after the floorplan, the
chains stitched after global placement, and setup repair at both corners.

================================  ============
figure                            value
================================  ============
placed cells (macros aside)       46,470
standard-cell area                0.838 mm2
utilization (specification)       47.6%
global placement overflow         0.099
worst setup slack, ideal clocks   +0.89 ns
worst hold slack, ideal clocks    -0.62 ns
================================  ============

The hold misses are on SRAM data inputs (``u_site7.u_sram.u_macro/A_DIN[43]``
first), as the architecture expects until the SRAM clock pins are clocked
0.8 ns early in the clock tree (design review R12). Setup has margin for the
tree and the wires.

The placed-layout check then failed only on 16 supply pins of the eight
``scan_out`` gates, which the stitching script had added after the grid was
connected. The script now connects them. At 47.6% the trial outline is too
large; the next runs use a core 1,720.80 um wide, and the outline is fixed at
RTL freeze from the routed cell area.
