First synthesis and the choice of LAGS
======================================

The first synthesis of the full RTL was run at
``LAGS`` = 24, the planned value, and then at 16, 20 and 28 on the same RTL
(flat netlist, registers kept, slow corner, before scan).

======  ======  ==========  ====================
LAGS    cells   flops       worst slack (ns)
======  ======  ==========  ====================
16      38,471  7,459       -0.86
20      41,315  --          -0.96
24      43,986  7,923       -1.02
28      46,786  --          -0.90
======  ======  ==========  ====================

``LAGS`` = 16 comes nearest the 32,000 cells of the plan, so the design uses
it. Per unit at ``LAGS`` = 16, after the pipelining below, with the
architecture's size guide:

===================  ========  ========  ========
unit                 cells     flops     guide
===================  ========  ========  ========
pixel input          779       209       1,000
line-buffer sites    8 x 707   8 x 113   8 x 700
horizontal lags      4,313     428       6,000
texture energy       4,073     523       2,500
accumulator          5,587     1,052     3,500
classifier           2,898     578       3,500
region labeler       11,581    1,698     7,500
record output        2,352     1,103     2,000
APB registers        1,007     569       2,000
core settings        818       618       --
===================  ========  ========  ========

No register was added at a channel crossing (design review R13): the lag-1
buses are registered only on arrival at the texture unit.

Timing
------

At every ``LAGS`` the worst paths were the same: the pixel-phase register
through the selection of the line-buffer word, the absolute difference and the
four-input sum (``u_hlags.beat_sum``, ``u_site*.beat_sum``), and the texture
unit's horizontal total. Two causes were found. The RTL put a difference and a
four-input sum in one stage, and synthesis aimed every path at the full period
without counting the 5% derate, so its own estimate claimed margin where its
report showed -0.94 ns.

The fix registers the four differences before their sum in the sites and the
horizontal lag unit, registers the lag-1 buses on arrival at the texture unit,
builds the classifier's square of the sum over three steps, and makes
synthesis aim at 82% of the period with the derate counted.

=================================  ==========  =========  ======
run (LAGS = 16)                    WNS (ns)    TNS (ns)   cells
=================================  ==========  =========  ======
first RTL, first script            -0.865      -54.0      38,471
pipelined RTL, first script        -0.944      -25.1      38,267
pipelined RTL, aim 0.82            +0.612      0          38,526
=================================  ==========  =========  ======

The tightest endpoint left is the ``rec_tready`` port into the FIFO's full
flag, whose budget the architecture fixes. Not checked here: wires, which
come with placement.
