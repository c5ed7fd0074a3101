Flow timing against sign-off
============================

Release 1.1 makes the flow read timing as sign-off reads it. This record
gives the fit of the wire estimates, how the flow now extracts, and, for
each revision and corner, the worst setup and hold slack by the flow and by
sign-off with the 20 worst endpoints of each, for release 1.4's layouts.
Release 1.1's tables are in this file at commit ``c1141d0``, release 1.3's
endpoint tables at commit ``27fb503``.

Release 2.1
-----------

The flow's reading of each routed layout of release 2.1 against its
clean-checkout sign-off (``make correlation``, worst slack in ns, mode
func):

===========================  ==============  ==============  ==============
check                        base            narrowed        column
===========================  ==============  ==============  ==============
setup, slow corner           0.734 / 0.736   0.494 / 0.469   0.392 / 0.387
hold, slow corner            0.247 / 0.241   0.227 / 0.224   0.286 / 0.272
setup, fast corner           1.997 / 1.998   2.011 / 2.020   1.958 / 1.957
hold, fast corner            0.081 / 0.081   0.053 / 0.063   0.081 / 0.076
===========================  ==============  ==============  ==============

Each cell gives the flow's slack, then sign-off's. At the binding checks
every difference is within the aim of 50 ps: the narrowed revision's flow
reads setup 25 ps high and hold 10 ps low, and the others differ by 5 ps or
less.

Release 2.0
-----------

The flow's reading of each routed layout of release 2.0 against its
clean-checkout sign-off (``make correlation``, worst slack in ns, mode
func):

===========================  ==============  ==============  ==============
check                        base            narrowed        column
===========================  ==============  ==============  ==============
setup, slow corner           0.666 / 0.664   0.478 / 0.520   0.160 / 0.143
hold, slow corner            0.262 / 0.271   0.232 / 0.233   0.288 / 0.297
setup, fast corner           2.020 / 2.024   2.089 / 2.018   1.854 / 1.848
hold, fast corner            0.069 / 0.068   0.021 / 0.008   0.082 / 0.084
===========================  ==============  ==============  ==============

Each cell gives the flow's slack, then sign-off's. At the binding checks,
setup at the slow corner and hold at the fast one, every difference is
within the aim of 50 ps: the narrowed revision's flow reads setup 42 ps low
and hold 13 ps high, the column's setup 17 ps high. The narrowed
revision's setup at the fast corner, 2 ns from binding, reads 71 ps high.

Release 1.4
-----------

Release 1.4 lays out both revisions again at 6.25 ns with the flow of
release 1.3 (constraints read again after extraction, extraction scaled by
1.092 and 0.858) unchanged in these respects. The tables below are of the
release's layouts (``make correlation`` in the clean checkout of
``0ddb876``, ``runs/release_1_4.rst``):

==========  ======  =====  =====  ========  ==========
revision    corner  check  flow   sign-off  difference
==========  ======  =====  =====  ========  ==========
base        slow    setup  0.601  0.579     +0.022
base        slow    hold   0.242  0.272     -0.030
base        fast    setup  2.006  2.004     +0.002
base        fast    hold   0.069  0.084     -0.015
narrowed    slow    setup  0.682  0.637     +0.045
narrowed    slow    hold   0.189  0.190     -0.001
narrowed    fast    setup  2.041  2.052     -0.011
narrowed    fast    hold   0.078  0.079     -0.001
==========  ======  =====  =====  ========  ==========

The worst setup path reads within the aim of 50 ps in both revisions, but
now above sign-off's: +22 ps on the base and +45 ps on the narrowed
revision, where release 1.3's layouts read 51 ps below. The worst paths are
SRAM reads into their capture registers (``u_site3.stored_word``, base;
``u_labeler.rec_first``, narrowed); the extraction scale was fitted to
release 1.3's first layouts, whose worst paths were made of many short nets,
and was not fitted again. Which stages of these paths the flow reads faster
was not read out. A flow that reads a path 45 ps better than sign-off can
stop repair too early; the setup slack of +0.58 ns or more leaves it no
miss in release 1.4. Hold reads within 30 ps, on the safe side.

Release 1.3
-----------

Release 1.2's metal change left the flow's reading of the worst setup path
137 ps (base) and 185 ps (narrowed) below sign-off's. Release 1.3's first
routed layouts (the release's RTL and flow, before the changes below) showed
the same: the narrowed revision's worst flow path, ``rec_tready`` to
``u_records.fifo_full``, read 0.736 ns against sign-off's 0.923 ns
(-0.188 ns), and the base's -0.067 ns. Three changes were tried, in this
order:

1. **Port delays read after extraction.** The flow read the constraints, and
   with them the mean register arrival that the port budgets count from,
   before it extracted the wires; sign-off reads them with its extraction.
   The input delay of ``rec_tready`` then counted from a register 0.19 ns
   later than sign-off's. ``flow/flow_timing.tcl`` and ``flow/eco.tcl`` now
   read the constraints again after extraction: the narrowed revision's
   worst path read -0.066 ns against sign-off, from the same reference
   register within 8 ps.
2. **Extraction options as sign-off's.** The remaining difference lies in the
   stage delays: stage by stage, with each extraction read into OpenROAD on
   the same path (``u_texture.texture_grad_h[18]``, narrowed), the router's
   extraction made each stage 1 to 2% slower and one net's stage 58 ps
   slower, 0.144 ns over the path. Net by net the router's extraction gives
   nets under 5 fF 12 to 13% more capacitance than sign-off's (median) and
   nets over 20 fF the same, 2.4 to 2.7% more in total
   (``scripts/extract_scale.py``). Extracting with OpenROAD's default
   coupling reach, context depth, coupling threshold and resistance limit,
   which sign-off's extraction uses, changed no slack.
3. **Capacitance scale fitted to sign-off's.** ``EXTRACT_CAP_SCALES`` takes
   sign-off's 1.12 and 0.88 over the total ratio of the first layouts (slow
   1.092, fast 0.858; ``flow/config.mk``). On the first narrowed layout it
   read -0.050 ns. Since this scale also enters the ECO stage, both
   revisions were laid out again with it and with change 1.

The tables below are of the release's layouts, with all three in place:

==========  ======  =====  =====  ========  ==========
revision    corner  check  flow   sign-off  difference
==========  ======  =====  =====  ========  ==========
base        slow    setup  0.698  0.749     -0.051
base        slow    hold   0.152  0.291     -0.139
base        fast    setup  2.551  2.566     -0.015
base        fast    hold   0.035  0.035     -0.000
narrowed    slow    setup  0.873  0.924     -0.051
narrowed    slow    hold   0.241  0.238     +0.003
narrowed    fast    setup  2.616  2.631     -0.014
narrowed    fast    hold   0.056  0.055     +0.001
==========  ======  =====  =====  ========  ==========

The worst setup path reads 51 ps below sign-off's in both revisions, 1 ps
outside the aim of 50 ps (listed in the README). The three changes took the
narrowed revision from -188 ps to -51 ps; the remainder is the router's
extraction of short nets, which a total scale corrects only in the mean.
The base's worst hold path at the slow corner reads 139 ps below sign-off's,
on the safe side. Both worst setup paths are ``rec_tready`` to
``u_records.fifo_full`` (narrowed) and a path of many short nets (base); the
endpoints below are the tables of ``make correlation``.

Extraction in the flow
----------------------

In release 1.0 the ECO stage extracted with ``define_process_corner
-ext_model_index 0`` and read the nominal result at both corners, with the
cut layers at the resistance that the platform's layer settings leave in the
database. It read 0.35 ns (base) and 0.53 ns (narrowed) more setup slack than
sign-off (``runs/narrow_signoff.rst``), and ``ECO_SETUP_MARGIN`` = 0.6 ns
covered the gap.

Sign-off extracts once with the kit's rules (``IHP_rcx_patterns.rules``),
each cut layer at the technology LEF's resistance (22 ohm for ``Cont``,
20 ohm for ``Via1`` to ``Via4``, 4.0 and 2.2 ohm for ``TopVia1`` and
``TopVia2``), and reads the result at the slow corner with 1.12 times the
capacitance and at the fast corner with 0.88 times it, resistance unchanged
(``signoff help timing``, corners and parasitics; the ``*C_UNIT`` lines of
its SPEF files). ``flow/extract.tcl`` now does the same: it sets the cut
layers from the LEF, extracts with the same rules, writes the nominal SPEF
and one copy per corner with its capacitance unit scaled
(``EXTRACT_CAP_SCALES`` in ``flow/config.mk``), and reads each copy for its
corner. The ECO stage (``flow/eco.tcl``) times and repairs on those files,
after reading the constraints again so that port delays follow the tree as
it stands. ``ECO_SETUP_MARGIN`` is now 0.05 ns and ``ECO_HOLD_MARGIN``
0.02 ns, guards on top of the constraints' uncertainties (0.22 ns setup,
0.05 ns hold): the worst-path differences below are at most 22 ps, and the
ECO stage found nothing to repair in either revision (flow reading of the
routed base: setup +1.011 ns, hold +0.093 ns; narrowed: +1.102 ns,
+0.047 ns; ``6_0_eco.log``).

From release 1.3 the copies are read at 1.092 and 0.858 times the
capacitance instead of 1.12 and 0.88 (Release 1.3, above), and the
constraints are read again after extraction in both scripts.

Wire estimates
--------------

Placement, clock tree and global route estimate wires with
``flow/set_rc.tcl`` (``LAYER_PARASITICS_FILE``) in place of the platform's
``setRC.tcl``. ``scripts/fit_rc.py`` wrote it from release 1.0's routed base
(its final DEF against sign-off's nominal SPEF of it; ``make fit-rc`` fits it
again to the current base). For each of 50,484 nets it takes the routed
length per layer and the via count per cut layer from the DEF's wiring, and
the total capacitance and the sum of resistances from the SPEF, and fits
per-layer values by non-negative least squares, each net weighted by one
over the square root of its length. The slow corner takes 1.12 times the
fitted capacitance and the fast corner 0.88 times; resistance is the same at
both. Placement's layer-independent values are the fitted capacitance over
the total routed length and the slope of net resistance against net length,
for signal nets and for the 1,811 clock nets (``USE CLOCK`` nets,
``clknet_*`` nets and the clock ports). Nominal values, from the fit report:

=========  ===========  ===============  ===============  ===============  ===============
layer      length       R, fitted        R, platform      C, fitted        C, platform
           share        (kohm/um)        (kohm/um)        (pF/um)          (pF/um)
=========  ===========  ===============  ===============  ===============  ===============
Metal2     18.1%        4.447e-4         2.535e-3         1.428e-4         1.691e-4
Metal3     26.1%        4.440e-4         1.543e-3         1.723e-4         1.828e-4
Metal4     30.8%        4.387e-4         6.314e-4         1.726e-4         1.665e-4
Metal5     25.0%        4.407e-4         6.841e-4         1.249e-4         8.574e-5
Via1-Via4  per cut      2.004e-2 to      2.0e-3           --               --
                        2.007e-2 (kohm)
signal     --           1.398e-3         2.073e-3         1.576e-4         1.731e-4
clock      --           2.089e-3         2.486e-3         1.214e-4         1.448e-4
=========  ===========  ===============  ===============  ===============  ===============

The resistance fit has R-squared 1.0000 (residuals -0.3% to +0.4%, 5th to
95th percentile of nets) and returns the LEF's 20 ohm per cut. The
capacitance fit has R-squared 0.959 and explains the total, but single nets
lie -36% to +29% off, since coupling depends on the neighbours. Metal1
carries no routed wire and is not set; it is no routing layer of the flow.

With these values and the clock tree built of buffers alone (below), the
routed base meets setup at the slow corner by +1.019 ns at sign-off, against
+0.434 ns in release 1.0; the narrowed revision by +1.124 ns (+0.333 ns).
Both changes entered the same run, so the gain is not split between them.
Release 1.3 keeps these estimates: they set placement, the tree and global
routing, not the flow's final reading, and the flow's power estimate after
the tree, on these estimates, lay within 1.2% of sign-off's power of the
routed base (``runs/power_recovery.rst``), so they were not fitted again.

Clock tree
----------

The SRAM clock pins take taps of the tree by their lead over the mean
register arrival (``flow/cts.tcl``): each pin gets a buffer of its own, whose
input tries the tree's nets from the pin's leaf towards the root and stays
on the one whose lead lies nearest 1.0 ns within 0.75 to 1.35 ns (0.7 to
1.4 ns where no net lies in the first window). The first trial of the
narrowed revision found two SRAMs with no tap between 0.70 and 1.43 ns,
because its tree mixed inverters and buffers and only every other level
carried the rising edge; the tree is now built of buffers alone
(``-buf_list`` in ``CTS_ARGS``). The clock check of the routed layouts gives
leads of 0.991 to 1.241 ns (base) and 0.906 to 1.141 ns (narrowed) at the
slow corner, inside the plan's 0.6 to 1.5 ns with 0.26 ns to spare at
least.

Results
-------

The tables below were written by ``scripts/correlation.py`` (``make
correlation``, part of ``make signoff``) from the flow's reading of each
final layout (``flow/flow_timing.tcl``, ``build/REVISION/flow_timing/``) and
sign-off's ``timing/func/CORNER/sta.tsv`` of the whole sign-off run in the
clean checkout of release 1.4's commit (``runs/release_1_4.rst``), at
6.25 ns. The flow reads mode ``func`` as sign-off does, with ``scan_en``
held low. A difference is the flow's slack less sign-off's; where an
endpoint of one list is not among the flow's 20, its flow slack is at least
the 20th.

Base
----

Slow corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  0.601  0.579     +0.022
hold   0.242  0.272     -0.030
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

=============================================  =====  ========  ==========
endpoint                                       flow   sign-off  difference
=============================================  =====  ========  ==========
``u_site3.stored_word[20]$_DFF_PP0_/D``        0.601  0.579     +0.022
``u_site0.stored_word[30]$_DFF_PP0_/D``        0.604  0.582     +0.022
``u_site3.stored_word[9]$_DFF_PP0_/D``         0.622  0.598     +0.024
``u_site1.stored_word[43]$_DFF_PP0_/D``        0.642  0.635     +0.008
``u_site1.stored_word[47]$_DFF_PP0_/D``        0.646  0.641     +0.006
``u_labeler.decide_held$_DFFE_PP0P_/D``        0.647  0.587     +0.061
``u_site3.stored_word[21]$_DFF_PP0_/D``        0.648  0.617     +0.031
``u_site1.stored_word[51]$_DFF_PP0_/D``        0.651  0.664     -0.012
``u_site3.stored_word[11]$_DFF_PP0_/D``        0.655  0.644     +0.011
``u_site6.sum_differences[23]$_DFFE_PP0P_/D``  0.666  0.752     -0.086
``u_accum.read_word[2][9]$_DFF_PP0_/D``        0.669  0.658     +0.011
``u_site1.stored_word[57]$_DFF_PP0_/D``        0.678  0.662     +0.017
``u_site3.stored_word[29]$_DFF_PP0_/D``        0.687  0.653     +0.034
``u_site6.stored_word[32]$_DFF_PP0_/D``        0.689  0.673     +0.016
``u_site4.stored_word[19]$_DFF_PP0_/D``        0.691  0.655     +0.036
``u_site3.stored_word[3]$_DFF_PP0_/D``         0.693  0.676     +0.017
``u_site3.stored_word[1]$_DFF_PP0_/D``         0.694  0.689     +0.006
``u_site2.stored_word[37]$_DFF_PP0_/D``        0.699  0.697     +0.003
``u_site6.stored_word[55]$_DFF_PP0_/D``        0.699  0.693     +0.006
``u_accum.read_word[2][0]$_DFF_PP0_/D``        0.703  0.692     +0.011
=============================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=======================================  ========  ========  ==========
endpoint                                 flow      sign-off  difference
=======================================  ========  ========  ==========
``u_site3.stored_word[20]$_DFF_PP0_/D``  0.601     0.579     +0.022
``u_site0.stored_word[30]$_DFF_PP0_/D``  0.604     0.582     +0.022
``u_labeler.decide_held$_DFFE_PP0P_/D``  0.647     0.587     +0.061
``u_site3.stored_word[9]$_DFF_PP0_/D``   0.622     0.598     +0.024
``u_site3.stored_word[21]$_DFF_PP0_/D``  0.648     0.617     +0.031
``u_site1.stored_word[43]$_DFF_PP0_/D``  0.642     0.635     +0.008
``u_site1.stored_word[47]$_DFF_PP0_/D``  0.646     0.641     +0.006
``u_site3.stored_word[11]$_DFF_PP0_/D``  0.655     0.644     +0.011
``u_site3.stored_word[29]$_DFF_PP0_/D``  0.687     0.653     +0.034
``u_site4.stored_word[19]$_DFF_PP0_/D``  0.691     0.655     +0.036
``u_accum.read_word[2][9]$_DFF_PP0_/D``  0.669     0.658     +0.011
``u_site1.stored_word[57]$_DFF_PP0_/D``  0.678     0.662     +0.017
``u_site1.stored_word[51]$_DFF_PP0_/D``  0.651     0.664     -0.012
``u_site6.stored_word[32]$_DFF_PP0_/D``  0.689     0.673     +0.016
``u_site3.stored_word[3]$_DFF_PP0_/D``   0.693     0.676     +0.017
``u_site3.stored_word[1]$_DFF_PP0_/D``   0.694     0.689     +0.006
``u_accum.read_word[2][0]$_DFF_PP0_/D``  0.703     0.692     +0.011
``u_site6.stored_word[55]$_DFF_PP0_/D``  0.699     0.693     +0.006
``u_site4.stored_word[17]$_DFF_PP0_/D``  >= 0.703  0.694     >= +0.010
``u_site1.stored_word[58]$_DFF_PP0_/D``  >= 0.703  0.695     >= +0.008
=======================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

======================================================  =====  ========  ==========
endpoint                                                flow   sign-off  difference
======================================================  =====  ========  ==========
``rec_tdata[38]``                                       0.242  0.411     -0.169
``rec_tdata[28]``                                       0.261  0.431     -0.170
``rec_tdata[36]``                                       0.261  0.428     -0.167
``u_input.pin_data[24]$_DFF_PP0_/D``                    0.265  0.272     -0.007
``rec_tdata[31]``                                       0.270  0.439     -0.169
``rec_tdata[37]``                                       0.271  0.438     -0.168
``rec_tdata[35]``                                       0.274  0.447     -0.173
``rec_tdata[49]``                                       0.278  0.449     -0.171
``rec_tdata[50]``                                       0.279  0.445     -0.167
``u_site3.sum_lag_one$_DFFE_PP0P_/D``                   0.279  0.279     -0.001
``rec_tdata[0]``                                        0.280  0.437     -0.158
``u_input.late_in_row$_DFF_PP0_/SCD``                   0.283  0.282     +0.001
``u_labeler.current_row_class[36][1]$_DFFE_PP0P_/SCD``  0.287  0.282     +0.006
``rec_tdata[48]``                                       0.288  0.454     -0.166
``u_hlags.sum_differences[0][28]$_DFFE_PP0P_/SCD``      0.291  0.296     -0.005
``rec_tdata[26]``                                       0.293  0.460     -0.167
``rec_tdata[30]``                                       0.293  0.461     -0.167
``rec_tdata[7]``                                        0.294  0.458     -0.164
``rec_tdata[32]``                                       0.295  0.469     -0.174
``rec_tdata[25]``                                       0.296  0.468     -0.172
======================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

======================================================  ========  ========  ==========
endpoint                                                flow      sign-off  difference
======================================================  ========  ========  ==========
``u_input.pin_data[24]$_DFF_PP0_/D``                    0.265     0.272     -0.007
``u_site3.sum_lag_one$_DFFE_PP0P_/D``                   0.279     0.279     -0.001
``u_input.late_in_row$_DFF_PP0_/SCD``                   0.283     0.282     +0.001
``u_labeler.current_row_class[36][1]$_DFFE_PP0P_/SCD``  0.287     0.282     +0.006
``u_hlags.sum_differences[0][28]$_DFFE_PP0P_/SCD``      0.291     0.296     -0.005
``u_texture.texture_grad_h[7]$_DFFE_PP0P_/SCD``         >= 0.296  0.308     >= -0.012
``u_site4.sum_lag_one$_DFFE_PP0P_/D``                   >= 0.296  0.308     >= -0.012
``u_labeler.current_row_label[32][1]$_DFFE_PP0P_/SCD``  >= 0.296  0.310     >= -0.014
``u_records.g_entry[6].stored[17]$_DFF_PP0_/SCD``       >= 0.296  0.311     >= -0.015
``u_labeler.rec_second[17]$_DFFE_PP0P_/SCD``            >= 0.296  0.312     >= -0.016
``u_texture.texture_square[5]$_DFFE_PP0P_/SCD``         >= 0.296  0.313     >= -0.016
``u_site3.sum_counted$_DFFE_PP0P_/SCD``                 >= 0.296  0.314     >= -0.017
``u_labeler.rec_first[19]$_DFFE_PP0P_/SCD``             >= 0.296  0.314     >= -0.018
``u_records.g_entry[5].stored[15]$_DFF_PP0_/SCD``       >= 0.296  0.314     >= -0.018
``u_texture.texture_square[12]$_DFFE_PP0P_/SCD``        >= 0.296  0.314     >= -0.018
``u_accum.phase[0]$_DFF_PP0_/SCD``                      >= 0.296  0.315     >= -0.019
``u_input.pin_data[25]$_DFF_PP0_/D``                    >= 0.296  0.316     >= -0.020
``u_records.g_entry[6].stored[47]$_DFF_PP0_/SCD``       >= 0.296  0.317     >= -0.021
``u_accum.totals[5][63]$_DFFE_PP0P_/SCD``               >= 0.296  0.319     >= -0.022
``u_records.g_entry[6].stored[42]$_DFF_PP0_/SCD``       >= 0.296  0.320     >= -0.024
======================================================  ========  ========  ==========

Fast corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  2.006  2.004     +0.002
hold   0.069  0.084     -0.015
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

=========================================  =====  ========  ==========
endpoint                                   flow   sign-off  difference
=========================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``        2.006  2.004     +0.002
``clockgate$_3/GATE``                      2.116  2.116     -0.000
``clockgate$_7/GATE``                      2.117  2.118     -0.001
``clockgate$_2/GATE``                      2.117  2.118     -0.001
``clockgate$_4/GATE``                      2.131  2.134     -0.003
``clockgate$_6/GATE``                      2.133  2.137     -0.003
``clockgate$_5/GATE``                      2.133  2.137     -0.004
``u_records.read_pointer[1]$_DFF_PP0_/D``  2.153  2.156     -0.002
``u_records.read_pointer[2]$_DFF_PP0_/D``  2.159  2.161     -0.003
``u_records.count[3]$_DFF_PP0_/D``         2.166  2.167     -0.001
``u_records.count[2]$_DFF_PP0_/D``         2.169  2.170     -0.001
``u_records.count[0]$_DFF_PP0_/D``         2.170  2.172     -0.002
``u_records.count[1]$_DFF_PP0_/D``         2.172  2.173     -0.001
``u_records.rec_tvalid$_DFF_PP0_/D``       2.173  2.175     -0.002
``u_records.read_pointer[0]$_DFF_PP0_/D``  2.174  2.176     -0.002
``u_records.count[4]$_DFF_PP0_/D``         2.176  2.179     -0.003
``u_records.read_pointer[3]$_DFF_PP0_/D``  2.177  2.180     -0.003
``u_input.pin_data[27]$_DFF_PP0_/D``       2.206  2.203     +0.003
``u_input.pin_data[28]$_DFF_PP0_/D``       2.207  2.205     +0.003
``u_input.pin_data[18]$_DFF_PP0_/D``       2.208  2.205     +0.003
=========================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=========================================  ========  ========  ==========
endpoint                                   flow      sign-off  difference
=========================================  ========  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``        2.006     2.004     +0.002
``clockgate$_3/GATE``                      2.116     2.116     -0.000
``clockgate$_7/GATE``                      2.117     2.118     -0.001
``clockgate$_2/GATE``                      2.117     2.118     -0.001
``clockgate$_4/GATE``                      2.131     2.134     -0.003
``clockgate$_6/GATE``                      2.133     2.137     -0.003
``clockgate$_5/GATE``                      2.133     2.137     -0.004
``u_records.read_pointer[1]$_DFF_PP0_/D``  2.153     2.156     -0.002
``u_records.read_pointer[2]$_DFF_PP0_/D``  2.159     2.161     -0.003
``u_records.count[3]$_DFF_PP0_/D``         2.166     2.167     -0.001
``u_records.count[2]$_DFF_PP0_/D``         2.169     2.170     -0.001
``u_records.count[0]$_DFF_PP0_/D``         2.170     2.172     -0.002
``u_records.count[1]$_DFF_PP0_/D``         2.172     2.173     -0.001
``u_records.rec_tvalid$_DFF_PP0_/D``       2.173     2.175     -0.002
``u_records.read_pointer[0]$_DFF_PP0_/D``  2.174     2.176     -0.002
``u_records.count[4]$_DFF_PP0_/D``         2.176     2.179     -0.003
``u_records.read_pointer[3]$_DFF_PP0_/D``  2.177     2.180     -0.003
``u_input.pin_data[27]$_DFF_PP0_/D``       2.206     2.203     +0.003
``u_input.pin_data[28]$_DFF_PP0_/D``       2.207     2.205     +0.003
``u_site0.stored_word[5]$_DFF_PP0_/SCD``   >= 2.208  2.205     >= +0.003
=========================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

======================================================  =====  ========  ==========
endpoint                                                flow   sign-off  difference
======================================================  =====  ========  ==========
``rec_tdata[38]``                                       0.069  0.137     -0.068
``rec_tdata[36]``                                       0.074  0.142     -0.068
``rec_tdata[28]``                                       0.074  0.143     -0.069
``rec_tdata[31]``                                       0.077  0.145     -0.068
``rec_tdata[37]``                                       0.077  0.145     -0.068
``rec_tdata[35]``                                       0.077  0.147     -0.070
``rec_tdata[49]``                                       0.080  0.148     -0.069
``rec_tdata[50]``                                       0.080  0.147     -0.068
``rec_tdata[0]``                                        0.080  0.145     -0.065
``rec_tdata[7]``                                        0.082  0.149     -0.067
``rec_tdata[48]``                                       0.082  0.150     -0.068
``rec_tdata[30]``                                       0.084  0.152     -0.068
``rec_tdata[26]``                                       0.084  0.152     -0.068
``rec_tdata[32]``                                       0.085  0.154     -0.070
``rec_tdata[25]``                                       0.085  0.154     -0.069
``u_labeler.current_row_class[36][1]$_DFFE_PP0P_/SCD``  0.086  0.084     +0.002
``rec_tdata[52]``                                       0.086  0.155     -0.069
``rec_tdata[58]``                                       0.087  0.156     -0.069
``rec_tdata[33]``                                       0.088  0.158     -0.070
``u_labeler.rec_second[33]$_DFFE_PP0P_/SCD``            0.088  0.086     +0.001
======================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

======================================================  ========  ========  ==========
endpoint                                                flow      sign-off  difference
======================================================  ========  ========  ==========
``u_labeler.current_row_class[36][1]$_DFFE_PP0P_/SCD``  0.086     0.084     +0.002
``u_labeler.rec_second[33]$_DFFE_PP0P_/SCD``            0.088     0.086     +0.001
``u_labeler.rec_second[44]$_DFFE_PP0P_/SCD``            >= 0.088  0.088     >= +0.000
``u_labeler.rec_second[32]$_DFFE_PP0P_/SCD``            >= 0.088  0.090     >= -0.002
``u_labeler.rec_second[12]$_DFFE_PP0P_/SCD``            >= 0.088  0.092     >= -0.004
``u_input.pin_data[24]$_DFF_PP0_/D``                    >= 0.088  0.092     >= -0.004
``u_labeler.current_row_label[32][1]$_DFFE_PP0P_/SCD``  >= 0.088  0.092     >= -0.005
``u_labeler.rec_first[19]$_DFFE_PP0P_/SCD``             >= 0.088  0.093     >= -0.005
``u_labeler.rec_second[11]$_DFFE_PP0P_/SCD``            >= 0.088  0.093     >= -0.005
``u_labeler.rec_second[10]$_DFFE_PP0P_/SCD``            >= 0.088  0.093     >= -0.005
``u_labeler.rec_second[13]$_DFFE_PP0P_/SCD``            >= 0.088  0.093     >= -0.005
``u_labeler.rec_second[8]$_DFFE_PP0P_/SCD``             >= 0.088  0.094     >= -0.006
``u_input.late_in_row$_DFF_PP0_/SCD``                   >= 0.088  0.094     >= -0.006
``u_labeler.rec_second[17]$_DFFE_PP0P_/SCD``            >= 0.088  0.095     >= -0.007
``u_labeler.rec_second[39]$_DFFE_PP0P_/SCD``            >= 0.088  0.095     >= -0.007
``u_labeler.rec_second[9]$_DFFE_PP0P_/SCD``             >= 0.088  0.095     >= -0.008
``u_labeler.rec_second[7]$_DFFE_PP0P_/SCD``             >= 0.088  0.096     >= -0.008
``u_texture.texture_grad_h[7]$_DFFE_PP0P_/SCD``         >= 0.088  0.096     >= -0.008
``u_settings.shadow[94]$_DFF_PP0_/SCD``                 >= 0.088  0.097     >= -0.009
``u_records.g_entry[5].stored[15]$_DFF_PP0_/SCD``       >= 0.088  0.097     >= -0.009
======================================================  ========  ========  ==========

Narrowed revision
-----------------

Slow corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  0.682  0.637     +0.046
hold   0.189  0.190     -0.001
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

========================================  =====  ========  ==========
endpoint                                  flow   sign-off  difference
========================================  =====  ========  ==========
``u_labeler.rec_first[4]$_DFFE_PP0P_/D``  0.682  0.637     +0.046
``u_labeler.rec_first[0]$_DFFE_PP0P_/D``  0.687  0.647     +0.040
``u_site7.stored_word[25]$_DFF_PP0_/D``   0.714  0.720     -0.007
``u_site5.stored_word[33]$_DFF_PP0_/D``   0.719  0.730     -0.011
``u_site2.stored_word[45]$_DFF_PP0_/D``   0.731  0.710     +0.021
``u_site1.stored_word[43]$_DFF_PP0_/D``   0.734  0.748     -0.014
``u_site0.stored_word[31]$_DFF_PP0_/D``   0.735  0.719     +0.017
``u_accum.read_word[2][33]$_DFF_PP0_/D``  0.738  0.747     -0.009
``u_site1.stored_word[50]$_DFF_PP0_/D``   0.740  0.755     -0.015
``u_site7.stored_word[10]$_DFF_PP0_/D``   0.740  0.747     -0.007
``u_site7.stored_word[30]$_DFF_PP0_/D``   0.741  0.754     -0.013
``u_site5.stored_word[11]$_DFF_PP0_/D``   0.744  0.758     -0.015
``u_site2.stored_word[39]$_DFF_PP0_/D``   0.746  0.727     +0.019
``u_accum.read_word[2][59]$_DFF_PP0_/D``  0.748  0.746     +0.001
``u_site7.stored_word[31]$_DFF_PP0_/D``   0.749  0.755     -0.007
``u_accum.read_word[2][0]$_DFF_PP0_/D``   0.753  0.759     -0.005
``u_site4.stored_word[25]$_DFF_PP0_/D``   0.763  0.764     -0.001
``u_accum.read_word[2][34]$_DFF_PP0_/D``  0.765  0.765     +0.001
``u_accum.read_word[2][46]$_DFF_PP0_/D``  0.766  0.766     -0.000
``u_accum.read_word[2][61]$_DFF_PP0_/D``  0.768  0.766     +0.003
========================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

========================================  ========  ========  ==========
endpoint                                  flow      sign-off  difference
========================================  ========  ========  ==========
``u_labeler.rec_first[4]$_DFFE_PP0P_/D``  0.682     0.637     +0.046
``u_labeler.rec_first[0]$_DFFE_PP0P_/D``  0.687     0.647     +0.040
``u_site2.stored_word[45]$_DFF_PP0_/D``   0.731     0.710     +0.021
``u_site0.stored_word[31]$_DFF_PP0_/D``   0.735     0.719     +0.017
``u_site7.stored_word[25]$_DFF_PP0_/D``   0.714     0.720     -0.007
``u_site2.stored_word[39]$_DFF_PP0_/D``   0.746     0.727     +0.019
``u_site5.stored_word[33]$_DFF_PP0_/D``   0.719     0.730     -0.011
``u_accum.read_word[2][59]$_DFF_PP0_/D``  0.748     0.746     +0.001
``u_accum.read_word[2][33]$_DFF_PP0_/D``  0.738     0.747     -0.009
``u_site7.stored_word[10]$_DFF_PP0_/D``   0.740     0.747     -0.007
``u_site1.stored_word[43]$_DFF_PP0_/D``   0.734     0.748     -0.014
``u_site7.stored_word[30]$_DFF_PP0_/D``   0.741     0.754     -0.013
``u_site1.stored_word[50]$_DFF_PP0_/D``   0.740     0.755     -0.015
``u_site7.stored_word[31]$_DFF_PP0_/D``   0.749     0.755     -0.007
``u_site5.stored_word[11]$_DFF_PP0_/D``   0.744     0.758     -0.015
``u_accum.read_word[2][0]$_DFF_PP0_/D``   0.753     0.759     -0.005
``u_accum.read_word[0][8]$_DFF_PP0_/D``   >= 0.768  0.761     >= +0.007
``u_site2.stored_word[37]$_DFF_PP0_/D``   >= 0.768  0.763     >= +0.005
``u_site4.stored_word[25]$_DFF_PP0_/D``   0.763     0.764     -0.001
``u_accum.read_word[2][34]$_DFF_PP0_/D``  0.765     0.765     +0.001
========================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

=========================================  =====  ========  ==========
endpoint                                   flow   sign-off  difference
=========================================  =====  ========  ==========
``u_input.pin_data[31]$_DFF_PP0_/D``       0.189  0.194     -0.005
``u_input.pin_data[18]$_DFF_PP0_/D``       0.190  0.193     -0.003
``u_input.pin_data[19]$_DFF_PP0_/D``       0.190  0.190     -0.000
``u_input.pin_data[15]$_DFF_PP0_/D``       0.193  0.198     -0.005
``u_input.pin_data[25]$_DFF_PP0_/D``       0.195  0.199     -0.004
``u_input.pin_data[20]$_DFF_PP0_/D``       0.195  0.200     -0.005
``u_input.pin_data[22]$_DFF_PP0_/D``       0.198  0.203     -0.005
``u_input.pin_data[23]$_DFF_PP0_/D``       0.201  0.205     -0.004
``u_input.pin_data[10]$_DFF_PP0_/D``       0.206  0.206     +0.000
``u_input.pin_data[14]$_DFF_PP0_/D``       0.209  0.214     -0.005
``u_site6.stored_word[60]$_DFF_PP0_/SCD``  0.214  0.221     -0.007
``u_input.pin_data[24]$_DFF_PP0_/D``       0.226  0.230     -0.003
``u_input.pin_data[13]$_DFF_PP0_/D``       0.240  0.243     -0.004
``u_input.pin_data[11]$_DFF_PP0_/D``       0.241  0.245     -0.004
``u_input.pin_data[8]$_DFF_PP0_/D``        0.249  0.253     -0.003
``u_input.pin_data[5]$_DFF_PP0_/D``        0.251  0.255     -0.003
``u_site0.stored_word[5]$_DFF_PP0_/SCD``   0.253  0.261     -0.008
``u_input.pin_data[2]$_DFF_PP0_/D``        0.253  0.256     -0.003
``u_input.pin_data[3]$_DFF_PP0_/D``        0.253  0.257     -0.003
``u_input.pin_data[29]$_DFF_PP0_/D``       0.257  0.260     -0.003
=========================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=========================================  =====  ========  ==========
endpoint                                   flow   sign-off  difference
=========================================  =====  ========  ==========
``u_input.pin_data[19]$_DFF_PP0_/D``       0.190  0.190     -0.000
``u_input.pin_data[18]$_DFF_PP0_/D``       0.190  0.193     -0.003
``u_input.pin_data[31]$_DFF_PP0_/D``       0.189  0.194     -0.005
``u_input.pin_data[15]$_DFF_PP0_/D``       0.193  0.198     -0.005
``u_input.pin_data[25]$_DFF_PP0_/D``       0.195  0.199     -0.004
``u_input.pin_data[20]$_DFF_PP0_/D``       0.195  0.200     -0.005
``u_input.pin_data[22]$_DFF_PP0_/D``       0.198  0.203     -0.005
``u_input.pin_data[23]$_DFF_PP0_/D``       0.201  0.205     -0.004
``u_input.pin_data[10]$_DFF_PP0_/D``       0.206  0.206     +0.000
``u_input.pin_data[14]$_DFF_PP0_/D``       0.209  0.214     -0.005
``u_site6.stored_word[60]$_DFF_PP0_/SCD``  0.214  0.221     -0.007
``u_input.pin_data[24]$_DFF_PP0_/D``       0.226  0.230     -0.003
``u_input.pin_data[13]$_DFF_PP0_/D``       0.240  0.243     -0.004
``u_input.pin_data[11]$_DFF_PP0_/D``       0.241  0.245     -0.004
``u_input.pin_data[8]$_DFF_PP0_/D``        0.249  0.253     -0.003
``u_input.pin_data[5]$_DFF_PP0_/D``        0.251  0.255     -0.003
``u_input.pin_data[2]$_DFF_PP0_/D``        0.253  0.256     -0.003
``u_input.pin_data[3]$_DFF_PP0_/D``        0.253  0.257     -0.003
``u_input.pin_data[29]$_DFF_PP0_/D``       0.257  0.260     -0.003
``u_site0.stored_word[5]$_DFF_PP0_/SCD``   0.253  0.261     -0.008
=========================================  =====  ========  ==========

Fast corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  2.041  2.052     -0.011
hold   0.078  0.079     -0.001
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``clockgate$_2/GATE``                               2.041  2.052     -0.011
``u_records.read_pointer[3]$_DFF_PP0_/D``           2.099  2.105     -0.006
``u_records.fifo_full$_DFF_PP0_/D``                 2.115  2.117     -0.003
``clockgate$_3/GATE``                               2.123  2.133     -0.010
``clockgate$_7/GATE``                               2.123  2.133     -0.010
``clockgate$_4/GATE``                               2.127  2.137     -0.010
``clockgate$_6/GATE``                               2.129  2.140     -0.010
``u_records.count[0]$_DFF_PP0_/D``                  2.134  2.140     -0.006
``u_records.read_pointer[2]$_DFF_PP0_/D``           2.136  2.142     -0.005
``u_records.count[2]$_DFF_PP0_/D``                  2.136  2.143     -0.006
``u_records.read_pointer[1]$_DFF_PP0_/D``           2.138  2.144     -0.006
``u_records.rec_tvalid$_DFF_PP0_/D``                2.176  2.182     -0.006
``clockgate$_9/GATE``                               2.201  2.209     -0.008
``clockgate$_8/GATE``                               2.201  2.210     -0.008
``u_records.count[1]$_DFF_PP0_/D``                  2.207  2.212     -0.005
``u_records.count[3]$_DFF_PP0_/D``                  2.208  2.214     -0.005
``u_records.count[4]$_DFF_PP0_/D``                  2.214  2.220     -0.006
``clockgate$_5/GATE``                               2.239  2.247     -0.008
``u_records.read_pointer[0]$_DFF_PP0_/D``           2.247  2.252     -0.005
``u_settings.g_counter[1].count[6]$_DFF_PP0_/SCD``  2.301  2.296     +0.006
==================================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``clockgate$_2/GATE``                               2.041  2.052     -0.011
``u_records.read_pointer[3]$_DFF_PP0_/D``           2.099  2.105     -0.006
``u_records.fifo_full$_DFF_PP0_/D``                 2.115  2.117     -0.003
``clockgate$_3/GATE``                               2.123  2.133     -0.010
``clockgate$_7/GATE``                               2.123  2.133     -0.010
``clockgate$_4/GATE``                               2.127  2.137     -0.010
``clockgate$_6/GATE``                               2.129  2.140     -0.010
``u_records.count[0]$_DFF_PP0_/D``                  2.134  2.140     -0.006
``u_records.read_pointer[2]$_DFF_PP0_/D``           2.136  2.142     -0.005
``u_records.count[2]$_DFF_PP0_/D``                  2.136  2.143     -0.006
``u_records.read_pointer[1]$_DFF_PP0_/D``           2.138  2.144     -0.006
``u_records.rec_tvalid$_DFF_PP0_/D``                2.176  2.182     -0.006
``clockgate$_9/GATE``                               2.201  2.209     -0.008
``clockgate$_8/GATE``                               2.201  2.210     -0.008
``u_records.count[1]$_DFF_PP0_/D``                  2.207  2.212     -0.005
``u_records.count[3]$_DFF_PP0_/D``                  2.208  2.214     -0.005
``u_records.count[4]$_DFF_PP0_/D``                  2.214  2.220     -0.006
``clockgate$_5/GATE``                               2.239  2.247     -0.008
``u_records.read_pointer[0]$_DFF_PP0_/D``           2.247  2.252     -0.005
``u_settings.g_counter[1].count[6]$_DFF_PP0_/SCD``  2.301  2.296     +0.006
==================================================  =====  ========  ==========

Worst hold endpoints by the flow (ns):

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``u_records.g_entry[8].stored[6]$_DFF_PP0_/SCD``    0.078  0.079     -0.001
``u_records.g_entry[12].stored[47]$_DFF_PP0_/SCD``  0.079  0.080     -0.001
``u_site6.stored_word[60]$_DFF_PP0_/SCD``           0.084  0.087     -0.003
``u_records.g_entry[8].stored[45]$_DFF_PP0_/D``     0.084  0.084     -0.000
``u_settings.g_counter[4].count[8]$_DFF_PP0_/SCD``  0.091  0.098     -0.007
``u_records.g_entry[8].stored[15]$_DFF_PP0_/SCD``   0.091  0.093     -0.001
``u_records.g_entry[5].stored[55]$_DFF_PP0_/SCD``   0.091  0.092     -0.000
``u_records.g_entry[9].stored[41]$_DFF_PP0_/D``     0.093  0.094     -0.002
``u_records.g_entry[9].stored[29]$_DFF_PP0_/D``     0.093  0.096     -0.003
``u_records.g_entry[8].stored[41]$_DFF_PP0_/D``     0.093  0.093     -0.000
``u_input.pin_data[18]$_DFF_PP0_/D``                0.094  0.096     -0.002
``u_records.g_entry[9].stored[43]$_DFF_PP0_/D``     0.094  0.097     -0.003
``u_input.pin_data[19]$_DFF_PP0_/D``                0.094  0.096     -0.002
``u_records.g_entry[8].stored[47]$_DFF_PP0_/D``     0.094  0.096     -0.001
``rec_tdata[28]``                                   0.095  0.168     -0.073
``u_settings.g_counter[3].count[8]$_DFF_PP0_/SCD``  0.095  0.099     -0.003
``u_input.pin_data[25]$_DFF_PP0_/D``                0.096  0.098     -0.002
``u_input.pin_data[22]$_DFF_PP0_/D``                0.097  0.100     -0.003
``u_records.g_entry[9].stored[59]$_DFF_PP0_/SCD``   0.097  0.100     -0.002
``u_input.pin_data[23]$_DFF_PP0_/D``                0.098  0.100     -0.003
==================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

==================================================  ========  ========  ==========
endpoint                                            flow      sign-off  difference
==================================================  ========  ========  ==========
``u_records.g_entry[8].stored[6]$_DFF_PP0_/SCD``    0.078     0.079     -0.001
``u_records.g_entry[12].stored[47]$_DFF_PP0_/SCD``  0.079     0.080     -0.001
``u_records.g_entry[8].stored[45]$_DFF_PP0_/D``     0.084     0.084     -0.000
``u_site6.stored_word[60]$_DFF_PP0_/SCD``           0.084     0.087     -0.003
``u_records.g_entry[5].stored[55]$_DFF_PP0_/SCD``   0.091     0.092     -0.000
``u_records.g_entry[8].stored[15]$_DFF_PP0_/SCD``   0.091     0.093     -0.001
``u_records.g_entry[8].stored[41]$_DFF_PP0_/D``     0.093     0.093     -0.000
``u_records.g_entry[9].stored[41]$_DFF_PP0_/D``     0.093     0.094     -0.002
``u_records.g_entry[9].stored[29]$_DFF_PP0_/D``     0.093     0.096     -0.003
``u_records.g_entry[8].stored[47]$_DFF_PP0_/D``     0.094     0.096     -0.001
``u_input.pin_data[19]$_DFF_PP0_/D``                0.094     0.096     -0.002
``u_input.pin_data[18]$_DFF_PP0_/D``                0.094     0.096     -0.002
``u_records.g_entry[9].stored[43]$_DFF_PP0_/D``     0.094     0.097     -0.003
``u_settings.g_counter[4].count[8]$_DFF_PP0_/SCD``  0.091     0.098     -0.007
``u_records.g_entry[6].stored[9]$_DFF_PP0_/SCD``    >= 0.098  0.098     >= -0.001
``u_input.pin_data[25]$_DFF_PP0_/D``                0.096     0.098     -0.002
``u_settings.status_word[31]$_DFF_P_/D``            >= 0.098  0.099     >= -0.001
``u_settings.g_counter[3].count[8]$_DFF_PP0_/SCD``  0.095     0.099     -0.003
``u_records.g_entry[8].stored[42]$_DFF_PP0_/D``     >= 0.098  0.099     >= -0.002
``u_records.g_entry[8].stored[40]$_DFF_PP0_/D``     >= 0.098  0.100     >= -0.002
==================================================  ========  ========  ==========
