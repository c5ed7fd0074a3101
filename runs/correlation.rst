Flow timing against sign-off
============================

Release 1.1 makes the flow read timing as sign-off reads it. This record
gives the fit of the wire estimates, how the flow now extracts, and, for
each revision and corner, the worst setup and hold slack by the flow and by
sign-off with the 20 worst endpoints of each.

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
working tree, whose build inputs are those of the release commit
``c1141d0``; the release run from a clean checkout repeats its final DEFs
(``runs/release_1_1.rst``). The flow reads mode ``func`` as
sign-off does, with ``scan_en`` held low. A difference is the flow's slack
less sign-off's; where an endpoint of one list is not among the flow's 20,
its flow slack is at least the 20th.

==========  ======  =====  =====  ========  ==========
revision    corner  check  flow   sign-off  difference
==========  ======  =====  =====  ========  ==========
base        slow    setup  1.011  1.019     -0.008
base        slow    hold   0.333  0.337     -0.004
base        fast    setup  2.624  2.634     -0.010
base        fast    hold   0.093  0.092     +0.001
narrowed    slow    setup  1.102  1.124     -0.022
narrowed    slow    hold   0.208  0.218     -0.010
narrowed    fast    setup  2.703  2.701     +0.002
narrowed    fast    hold   0.047  0.059     -0.012
==========  ======  =====  =====  ========  ==========

Every worst path lies within 22 ps, inside the aim of 50 ps. Over the 20
worst endpoints of each list the largest differences are -55 ps (base, slow
setup, ``u_records.rec_tdata[5]``), -74 ps (base, fast hold at the output
``rec_tdata[54]``) and -172 ps (narrowed, slow setup,
``u_accum.totals[0][62]``, 0.17 ns above the worst path); the medians are
-29 ps or less. The flow reads nearly all of them worse than sign-off, so
its repair errs on the safe side. What remains was not traced path by path
in this release. On release 1.0's routed base the same extraction was set
against sign-off's SPEF net by net (scratch run, not committed): the
router's extractor gave nets of 200 um and more 0.996 times sign-off's
capacitance (median) but shorter nets 1.066 times, and resistance 0.996
times; read with sign-off's own SPEF, the flow's timer gave the same worst
setup slack to 1 ps. The remaining differences are therefore the extractors'
capacitance on short nets, which adds load on every stage of a path of many
short nets, and not delay calculation, derates or constraints.

Base
----

Slow corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  1.011  1.019     -0.008
hold   0.333  0.337     -0.003
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

=========================================  =====  ========  ==========
endpoint                                   flow   sign-off  difference
=========================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``        1.011  1.019     -0.008
``u_records.rec_tdata[34]$_DFFE_PP0P_/D``  1.053  1.053     -0.001
``u_records.rec_tdata[61]$_DFFE_PP0P_/D``  1.083  1.117     -0.034
``u_records.rec_tdata[55]$_DFFE_PP0P_/D``  1.123  1.143     -0.020
``u_records.rec_tdata[15]$_DFFE_PP0P_/D``  1.143  1.179     -0.036
``u_records.rec_tdata[7]$_DFFE_PP0P_/D``   1.151  1.195     -0.044
``u_records.rec_tdata[16]$_DFFE_PP0P_/D``  1.164  1.169     -0.005
``u_records.rec_tdata[4]$_DFFE_PP0P_/D``   1.176  1.212     -0.036
``u_records.rec_tdata[40]$_DFFE_PP0P_/D``  1.187  1.216     -0.029
``u_records.rec_tdata[1]$_DFFE_PP0P_/D``   1.204  1.257     -0.053
``u_records.rec_tdata[62]$_DFFE_PP0P_/D``  1.213  1.221     -0.007
``u_records.rec_tdata[2]$_DFFE_PP0P_/D``   1.216  1.246     -0.030
``u_records.count[4]$_DFF_PP0_/D``         1.218  1.222     -0.004
``u_records.rec_tdata[5]$_DFFE_PP0P_/D``   1.235  1.290     -0.055
``u_records.rec_tdata[27]$_DFFE_PP0P_/D``  1.271  1.302     -0.031
``u_records.rec_tdata[42]$_DFFE_PP0P_/D``  1.275  1.308     -0.033
``u_records.rec_tdata[54]$_DFFE_PP0P_/D``  1.289  1.315     -0.026
``u_records.rec_tdata[49]$_DFFE_PP0P_/D``  1.290  1.302     -0.012
``u_records.rec_tdata[3]$_DFFE_PP0P_/D``   1.292  1.324     -0.032
``u_site0.stored_word[23]$_DFF_PP0_/D``    1.300  1.304     -0.004
=========================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=========================================  ========  ========  ==========
endpoint                                   flow      sign-off  difference
=========================================  ========  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``        1.011     1.019     -0.008
``u_records.rec_tdata[34]$_DFFE_PP0P_/D``  1.053     1.053     -0.001
``u_records.rec_tdata[61]$_DFFE_PP0P_/D``  1.083     1.117     -0.034
``u_records.rec_tdata[55]$_DFFE_PP0P_/D``  1.123     1.143     -0.020
``u_records.rec_tdata[16]$_DFFE_PP0P_/D``  1.164     1.169     -0.005
``u_records.rec_tdata[15]$_DFFE_PP0P_/D``  1.143     1.179     -0.036
``u_records.rec_tdata[7]$_DFFE_PP0P_/D``   1.151     1.195     -0.044
``u_records.rec_tdata[4]$_DFFE_PP0P_/D``   1.176     1.212     -0.036
``u_records.rec_tdata[40]$_DFFE_PP0P_/D``  1.187     1.216     -0.029
``u_records.rec_tdata[62]$_DFFE_PP0P_/D``  1.213     1.221     -0.007
``u_records.count[4]$_DFF_PP0_/D``         1.218     1.222     -0.004
``u_records.rec_tdata[2]$_DFFE_PP0P_/D``   1.216     1.246     -0.030
``u_records.rec_tdata[1]$_DFFE_PP0P_/D``   1.204     1.257     -0.053
``u_records.rec_tdata[5]$_DFFE_PP0P_/D``   1.235     1.290     -0.055
``u_records.rec_tdata[20]$_DFFE_PP0P_/D``  >= 1.300  1.298     >= +0.002
``u_records.rec_tdata[49]$_DFFE_PP0P_/D``  1.290     1.302     -0.012
``u_records.rec_tdata[27]$_DFFE_PP0P_/D``  1.271     1.302     -0.031
``u_site0.stored_word[23]$_DFF_PP0_/D``    1.300     1.304     -0.004
``u_records.rec_tdata[42]$_DFFE_PP0P_/D``  1.275     1.308     -0.033
``u_records.rec_tdata[54]$_DFFE_PP0P_/D``  1.289     1.315     -0.026
=========================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``u_accum.totals[6][52]$_DFFE_PP0P_/SCD``           0.333  0.344     -0.010
``u_accum.totals[6][4]$_DFFE_PP0P_/SCD``            0.336  0.345     -0.009
``u_records.g_entry[13].stored[44]$_DFF_PP0_/SCD``  0.339  0.343     -0.004
``u_accum.totals[3][17]$_DFFE_PP0P_/SCD``           0.339  0.349     -0.010
``u_records.g_entry[3].stored[55]$_DFF_PP0_/SCD``   0.340  0.344     -0.004
``u_site1.sum_counted$_DFFE_PP0P_/SCD``             0.342  0.337     +0.005
``u_accum.totals[6][56]$_DFFE_PP0P_/SCD``           0.344  0.353     -0.009
``u_accum.totals[0][9]$_DFFE_PP0P_/SCD``            0.346  0.355     -0.008
``u_site3.sum_differences[28]$_DFFE_PP0P_/SCD``     0.346  0.348     -0.001
``u_accum.totals[6][53]$_DFFE_PP0P_/SCD``           0.348  0.355     -0.007
``u_site3.stored_word[33]$_DFF_PP0_/SCD``           0.352  0.348     +0.004
``u_accum.u_acc1.u_macro/A_DIN[0]``                 0.355  0.338     +0.018
``u_records.g_entry[15].stored[23]$_DFF_PP0_/SCD``  0.356  0.356     -0.000
``u_accum.totals[7][5]$_DFFE_PP0P_/SCD``            0.356  0.358     -0.002
``u_accum.totals[6][14]$_DFFE_PP0P_/SCD``           0.356  0.366     -0.009
``u_records.g_entry[15].stored[46]$_DFF_PP0_/SCD``  0.358  0.359     -0.001
``u_accum.totals[6][3]$_DFFE_PP0P_/SCD``            0.360  0.370     -0.010
``u_site5.sum_differences[9]$_DFFE_PP0P_/SCD``      0.361  0.366     -0.005
``u_records.g_entry[3].stored[33]$_DFF_PP0_/SCD``   0.362  0.361     +0.001
``u_accum.totals[0][26]$_DFFE_PP0P_/SCD``           0.362  0.370     -0.007
==================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

==================================================  ========  ========  ==========
endpoint                                            flow      sign-off  difference
==================================================  ========  ========  ==========
``u_site1.sum_counted$_DFFE_PP0P_/SCD``             0.342     0.337     +0.005
``u_accum.u_acc1.u_macro/A_DIN[0]``                 0.355     0.338     +0.018
``u_records.g_entry[13].stored[44]$_DFF_PP0_/SCD``  0.339     0.343     -0.004
``u_accum.totals[6][52]$_DFFE_PP0P_/SCD``           0.333     0.344     -0.010
``u_records.g_entry[3].stored[55]$_DFF_PP0_/SCD``   0.340     0.344     -0.004
``u_accum.totals[6][4]$_DFFE_PP0P_/SCD``            0.336     0.345     -0.009
``u_site3.sum_differences[28]$_DFFE_PP0P_/SCD``     0.346     0.348     -0.001
``u_site3.stored_word[33]$_DFF_PP0_/SCD``           0.352     0.348     +0.004
``u_accum.totals[3][17]$_DFFE_PP0P_/SCD``           0.339     0.349     -0.010
``u_accum.totals[6][56]$_DFFE_PP0P_/SCD``           0.344     0.353     -0.009
``u_accum.totals[0][9]$_DFFE_PP0P_/SCD``            0.346     0.355     -0.008
``u_accum.totals[6][53]$_DFFE_PP0P_/SCD``           0.348     0.355     -0.007
``u_records.g_entry[15].stored[23]$_DFF_PP0_/SCD``  0.356     0.356     -0.000
``u_site3.u_sram.u_macro/A_DIN[41]``                >= 0.362  0.358     >= +0.004
``u_accum.totals[7][5]$_DFFE_PP0P_/SCD``            0.356     0.358     -0.002
``u_records.g_entry[15].stored[46]$_DFF_PP0_/SCD``  0.358     0.359     -0.001
``u_records.g_entry[3].stored[33]$_DFF_PP0_/SCD``   0.362     0.361     +0.001
``u_site7.sum_differences[14]$_DFFE_PP0P_/SCD``     >= 0.362  0.364     >= -0.002
``u_labeler.rec_second[39]$_DFFE_PP0P_/SCD``        >= 0.362  0.364     >= -0.002
``u_records.g_entry[9].stored[15]$_DFF_PP0_/SCD``   >= 0.362  0.365     >= -0.002
==================================================  ========  ========  ==========

Fast corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  2.624  2.634     -0.010
hold   0.093  0.092     +0.001
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

=========================================  =====  ========  ==========
endpoint                                   flow   sign-off  difference
=========================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``        2.624  2.634     -0.010
``u_records.rec_tdata[61]$_DFFE_PP0P_/D``  2.707  2.725     -0.018
``u_records.count[4]$_DFF_PP0_/D``         2.709  2.718     -0.009
``u_records.rec_tdata[34]$_DFFE_PP0P_/D``  2.716  2.724     -0.008
``u_records.rec_tdata[55]$_DFFE_PP0P_/D``  2.719  2.734     -0.015
``u_records.rec_tdata[15]$_DFFE_PP0P_/D``  2.720  2.738     -0.019
``u_records.rec_tdata[16]$_DFFE_PP0P_/D``  2.747  2.756     -0.009
``u_records.rec_tdata[7]$_DFFE_PP0P_/D``   2.751  2.774     -0.023
``u_records.rec_tdata[4]$_DFFE_PP0P_/D``   2.761  2.781     -0.020
``u_records.rec_tdata[42]$_DFFE_PP0P_/D``  2.763  2.781     -0.018
``u_records.rec_tdata[27]$_DFFE_PP0P_/D``  2.763  2.780     -0.017
``u_records.rec_tdata[40]$_DFFE_PP0P_/D``  2.764  2.782     -0.018
``u_records.count[3]$_DFF_PP0_/D``         2.768  2.777     -0.009
``u_records.rec_tdata[1]$_DFFE_PP0P_/D``   2.769  2.795     -0.026
``u_records.rec_tdata[62]$_DFFE_PP0P_/D``  2.771  2.781     -0.010
``u_records.rec_tdata[2]$_DFFE_PP0P_/D``   2.773  2.792     -0.018
``u_records.rec_tdata[54]$_DFFE_PP0P_/D``  2.774  2.791     -0.017
``u_records.rec_tdata[3]$_DFFE_PP0P_/D``   2.775  2.792     -0.018
``u_records.rec_tdata[51]$_DFFE_PP0P_/D``  2.778  2.794     -0.016
``u_records.rec_tdata[5]$_DFFE_PP0P_/D``   2.780  2.807     -0.026
=========================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=========================================  ========  ========  ==========
endpoint                                   flow      sign-off  difference
=========================================  ========  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``        2.624     2.634     -0.010
``u_records.count[4]$_DFF_PP0_/D``         2.709     2.718     -0.009
``u_records.rec_tdata[34]$_DFFE_PP0P_/D``  2.716     2.724     -0.008
``u_records.rec_tdata[61]$_DFFE_PP0P_/D``  2.707     2.725     -0.018
``u_records.rec_tdata[55]$_DFFE_PP0P_/D``  2.719     2.734     -0.015
``u_records.rec_tdata[15]$_DFFE_PP0P_/D``  2.720     2.738     -0.019
``u_records.rec_tdata[16]$_DFFE_PP0P_/D``  2.747     2.756     -0.009
``u_records.rec_tdata[7]$_DFFE_PP0P_/D``   2.751     2.774     -0.023
``u_records.count[3]$_DFF_PP0_/D``         2.768     2.777     -0.009
``u_records.rec_tdata[27]$_DFFE_PP0P_/D``  2.763     2.780     -0.017
``u_records.rec_tdata[42]$_DFFE_PP0P_/D``  2.763     2.781     -0.018
``u_records.rec_tdata[62]$_DFFE_PP0P_/D``  2.771     2.781     -0.010
``u_records.rec_tdata[4]$_DFFE_PP0P_/D``   2.761     2.781     -0.020
``u_records.rec_tdata[40]$_DFFE_PP0P_/D``  2.764     2.782     -0.018
``u_records.rec_tdata[54]$_DFFE_PP0P_/D``  2.774     2.791     -0.017
``u_records.rec_tdata[2]$_DFFE_PP0P_/D``   2.773     2.792     -0.018
``u_records.rec_tdata[3]$_DFFE_PP0P_/D``   2.775     2.792     -0.018
``u_records.rec_tdata[51]$_DFFE_PP0P_/D``  2.778     2.794     -0.016
``u_records.rec_tdata[1]$_DFFE_PP0P_/D``   2.769     2.795     -0.026
``u_records.rec_tdata[49]$_DFFE_PP0P_/D``  >= 2.780  2.797     >= -0.017
=========================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

======================================================  =====  ========  ==========
endpoint                                                flow   sign-off  difference
======================================================  =====  ========  ==========
``u_texture.vertical_pairs[1][0]$_DFFE_PP0P_/SCD``      0.093  0.092     +0.001
``u_site3.stored_word[33]$_DFF_PP0_/SCD``               0.098  0.096     +0.001
``u_site1.sum_counted$_DFFE_PP0P_/SCD``                 0.102  0.100     +0.002
``u_site1.sum_differences[14]$_DFFE_PP0P_/SCD``         0.103  0.103     +0.001
``rec_tdata[54]``                                       0.106  0.180     -0.074
``u_texture.vertical_pairs[1][3]$_DFFE_PP0P_/SCD``      0.107  0.108     -0.000
``u_texture.horizontal_pairs[1][15]$_DFFE_PP0P_/SCD``   0.108  0.108     +0.000
``u_site2.partial_sum[2]$_DFFE_PP0P_/SCD``              0.108  0.106     +0.002
``rec_tdata[61]``                                       0.109  0.181     -0.072
``u_site7.sum_differences[14]$_DFFE_PP0P_/SCD``         0.109  0.108     +0.002
``u_records.g_entry[15].stored[46]$_DFF_PP0_/SCD``      0.111  0.111     -0.000
``u_labeler.current_row_class[51][1]$_DFFE_PP0P_/SCD``  0.111  0.113     -0.002
``u_accum.totals[7][5]$_DFFE_PP0P_/SCD``                0.112  0.113     -0.001
``u_site1.sum_differences[20]$_DFFE_PP0P_/SCD``         0.112  0.111     +0.001
``u_site1.sum_differences[10]$_DFFE_PP0P_/SCD``         0.114  0.113     +0.001
``rec_tdata[55]``                                       0.114  0.188     -0.074
``u_site3.sum_differences[28]$_DFFE_PP0P_/SCD``         0.115  0.115     -0.000
``u_site1.sum_differences[22]$_DFFE_PP0P_/SCD``         0.115  0.114     +0.001
``u_labeler.current_row_label[45][3]$_DFFE_PP0P_/SCD``  0.115  0.110     +0.005
``rec_tdata[59]``                                       0.115  0.189     -0.074
======================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

======================================================  ========  ========  ==========
endpoint                                                flow      sign-off  difference
======================================================  ========  ========  ==========
``u_texture.vertical_pairs[1][0]$_DFFE_PP0P_/SCD``      0.093     0.092     +0.001
``u_site3.stored_word[33]$_DFF_PP0_/SCD``               0.098     0.096     +0.001
``u_site1.sum_counted$_DFFE_PP0P_/SCD``                 0.102     0.100     +0.002
``u_site1.sum_differences[14]$_DFFE_PP0P_/SCD``         0.103     0.103     +0.001
``u_site2.partial_sum[2]$_DFFE_PP0P_/SCD``              0.108     0.106     +0.002
``u_texture.vertical_pairs[1][3]$_DFFE_PP0P_/SCD``      0.107     0.108     -0.000
``u_texture.horizontal_pairs[1][15]$_DFFE_PP0P_/SCD``   0.108     0.108     +0.000
``u_site7.sum_differences[14]$_DFFE_PP0P_/SCD``         0.109     0.108     +0.002
``u_labeler.current_row_label[45][3]$_DFFE_PP0P_/SCD``  0.115     0.110     +0.005
``u_site1.sum_differences[20]$_DFFE_PP0P_/SCD``         0.112     0.111     +0.001
``u_records.g_entry[15].stored[46]$_DFF_PP0_/SCD``      0.111     0.111     -0.000
``u_labeler.current_row_class[12][0]$_DFFE_PP0P_/SCD``  >= 0.115  0.111     >= +0.004
``u_site1.sum_differences[10]$_DFFE_PP0P_/SCD``         0.114     0.113     +0.001
``u_labeler.current_row_class[51][1]$_DFFE_PP0P_/SCD``  0.111     0.113     -0.002
``u_accum.totals[7][5]$_DFFE_PP0P_/SCD``                0.112     0.113     -0.001
``u_site1.sum_differences[22]$_DFFE_PP0P_/SCD``         0.115     0.114     +0.001
``u_labeler.rec_second[39]$_DFFE_PP0P_/SCD``            >= 0.115  0.114     >= +0.000
``u_site1.sum_differences[2]$_DFFE_PP0P_/SCD``          >= 0.115  0.114     >= +0.000
``u_input.end_timer[6]$_DFF_PP0_/SCD``                  >= 0.115  0.114     >= +0.000
``u_site3.sum_differences[28]$_DFFE_PP0P_/SCD``         0.115     0.115     -0.000
======================================================  ========  ========  ==========

Narrowed revision
-----------------

Slow corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  1.102  1.124     -0.022
hold   0.208  0.218     -0.010
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

==============================================  =====  ========  ==========
endpoint                                        flow   sign-off  difference
==============================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``             1.102  1.124     -0.022
``u_texture.texture_square[20]$_DFFE_PP0P_/D``  1.144  1.229     -0.085
``u_accum.totals[0][62]$_DFFE_PP0P_/D``         1.196  1.368     -0.172
``u_site6.sum_differences[6]$_DFFE_PP0P_/D``    1.200  1.258     -0.059
``u_labeler.decide_held$_DFFE_PP0P_/D``         1.202  1.179     +0.023
``u_labeler.rec_first[0]$_DFFE_PP0P_/D``        1.218  1.181     +0.038
``u_site6.sum_differences[4]$_DFFE_PP0P_/D``    1.218  1.276     -0.058
``u_site6.stored_word[34]$_DFF_PP0_/D``         1.222  1.225     -0.003
``u_site6.sum_differences[1]$_DFFE_PP0P_/D``    1.239  1.298     -0.059
``u_texture.texture_square[19]$_DFFE_PP0P_/D``  1.259  1.339     -0.080
``u_labeler.rec_first[5]$_DFFE_PP0P_/D``        1.260  1.221     +0.039
``u_accum.totals[1][31]$_DFFE_PP0P_/D``         1.261  1.365     -0.104
``u_site6.stored_word[44]$_DFF_PP0_/D``         1.263  1.265     -0.002
``u_labeler.rec_first[4]$_DFFE_PP0P_/D``        1.264  1.247     +0.016
``u_labeler.west_label[3]$_DFFE_PP0P_/D``       1.275  1.280     -0.006
``u_site6.sum_differences[5]$_DFFE_PP0P_/D``    1.281  1.341     -0.060
``u_site6.sum_differences[26]$_DFFE_PP0P_/D``   1.287  1.323     -0.036
``u_accum.totals[4][17]$_DFFE_PP0P_/D``         1.289  1.345     -0.055
``u_site6.sum_differences[3]$_DFFE_PP0P_/D``    1.290  1.349     -0.059
``u_accum.totals[2][31]$_DFFE_PP0P_/D``         1.291  1.388     -0.096
==============================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

====================================================  ========  ========  ==========
endpoint                                              flow      sign-off  difference
====================================================  ========  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                   1.102     1.124     -0.022
``u_labeler.decide_held$_DFFE_PP0P_/D``               1.202     1.179     +0.023
``u_labeler.rec_first[0]$_DFFE_PP0P_/D``              1.218     1.181     +0.038
``u_labeler.rec_first[5]$_DFFE_PP0P_/D``              1.260     1.221     +0.039
``u_site6.stored_word[34]$_DFF_PP0_/D``               1.222     1.225     -0.003
``u_texture.texture_square[20]$_DFFE_PP0P_/D``        1.144     1.229     -0.085
``u_labeler.rec_first[4]$_DFFE_PP0P_/D``              1.264     1.247     +0.016
``u_site6.sum_differences[6]$_DFFE_PP0P_/D``          1.200     1.258     -0.059
``u_site6.stored_word[44]$_DFF_PP0_/D``               1.263     1.265     -0.002
``u_site6.sum_differences[4]$_DFFE_PP0P_/D``          1.218     1.276     -0.058
``u_labeler.west_label[3]$_DFFE_PP0P_/D``             1.275     1.280     -0.006
``u_site6.sum_differences[1]$_DFFE_PP0P_/D``          1.239     1.298     -0.059
``u_site6.sum_differences[26]$_DFFE_PP0P_/D``         1.287     1.323     -0.036
``u_records.count[4]$_DFF_PP0_/D``                    >= 1.291  1.324     >= -0.033
``u_labeler.north_label[2]$_DFFE_PP0P_/D``            >= 1.291  1.328     >= -0.036
``u_records.rec_tdata[28]$_DFFE_PP0P_/D``             >= 1.291  1.336     >= -0.045
``u_texture.texture_square[19]$_DFFE_PP0P_/D``        1.259     1.339     -0.080
``u_site6.sum_differences[22]$_DFFE_PP0P_/D``         >= 1.291  1.341     >= -0.049
``u_site6.sum_differences[5]$_DFFE_PP0P_/D``          1.281     1.341     -0.060
``u_labeler.current_row_label[49][3]$_DFFE_PP0P_/D``  >= 1.291  1.342     >= -0.050
====================================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

=======================================================  =====  ========  ==========
endpoint                                                 flow   sign-off  difference
=======================================================  =====  ========  ==========
``u_input.pin_data[11]$_DFF_PP0_/D``                     0.208  0.218     -0.010
``u_input.pin_data[9]$_DFF_PP0_/D``                      0.212  0.231     -0.019
``u_input.pin_data[12]$_DFF_PP0_/D``                     0.221  0.241     -0.020
``u_input.pin_data[7]$_DFF_PP0_/D``                      0.221  0.246     -0.025
``u_input.pin_data[13]$_DFF_PP0_/D``                     0.222  0.241     -0.020
``u_input.pin_valid$_DFF_PP0_/D``                        0.242  0.257     -0.015
``u_input.pin_data[3]$_DFF_PP0_/D``                      0.255  0.277     -0.022
``u_input.pin_data[10]$_DFF_PP0_/D``                     0.258  0.275     -0.017
``u_input.pin_data[30]$_DFF_PP0_/D``                     0.260  0.280     -0.021
``u_input.pin_user$_DFF_PP0_/D``                         0.263  0.282     -0.019
``u_input.pin_data[1]$_DFF_PP0_/D``                      0.265  0.282     -0.017
``u_input.pin_last$_DFF_PP0_/D``                         0.268  0.288     -0.020
``u_input.pin_data[2]$_DFF_PP0_/D``                      0.269  0.295     -0.026
``u_input.pin_data[25]$_DFF_PP0_/D``                     0.275  0.295     -0.020
``u_texture.horizontal_pairs[0][16]$_DFFE_PP0P_/SCD``    0.276  0.295     -0.019
``u_site6.stored_word[61]$_DFF_PP0_/SCD``                0.278  0.288     -0.011
``u_texture.horizontal_squares[0][10]$_DFFE_PP0P_/SCD``  0.284  0.298     -0.014
``u_input.pin_data[16]$_DFF_PP0_/D``                     0.286  0.320     -0.035
``u_input.pin_data[29]$_DFF_PP0_/D``                     0.287  0.306     -0.019
``u_settings.g_counter[0].count[8]$_DFF_PP0_/SCD``       0.304  0.334     -0.030
=======================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=======================================================  ========  ========  ==========
endpoint                                                 flow      sign-off  difference
=======================================================  ========  ========  ==========
``u_input.pin_data[11]$_DFF_PP0_/D``                     0.208     0.218     -0.010
``u_input.pin_data[9]$_DFF_PP0_/D``                      0.212     0.231     -0.019
``u_input.pin_data[12]$_DFF_PP0_/D``                     0.221     0.241     -0.020
``u_input.pin_data[13]$_DFF_PP0_/D``                     0.222     0.241     -0.020
``u_input.pin_data[7]$_DFF_PP0_/D``                      0.221     0.246     -0.025
``u_input.pin_valid$_DFF_PP0_/D``                        0.242     0.257     -0.015
``u_input.pin_data[10]$_DFF_PP0_/D``                     0.258     0.275     -0.017
``u_input.pin_data[3]$_DFF_PP0_/D``                      0.255     0.277     -0.022
``u_input.pin_data[30]$_DFF_PP0_/D``                     0.260     0.280     -0.021
``u_input.pin_user$_DFF_PP0_/D``                         0.263     0.282     -0.019
``u_input.pin_data[1]$_DFF_PP0_/D``                      0.265     0.282     -0.017
``u_input.pin_last$_DFF_PP0_/D``                         0.268     0.288     -0.020
``u_site6.stored_word[61]$_DFF_PP0_/SCD``                0.278     0.288     -0.011
``u_input.pin_data[2]$_DFF_PP0_/D``                      0.269     0.295     -0.026
``u_texture.horizontal_pairs[0][16]$_DFFE_PP0P_/SCD``    0.276     0.295     -0.019
``u_input.pin_data[25]$_DFF_PP0_/D``                     0.275     0.295     -0.020
``u_texture.horizontal_squares[0][10]$_DFFE_PP0P_/SCD``  0.284     0.298     -0.014
``u_site3.u_sram.u_macro/A_DIN[37]``                     >= 0.304  0.304     >= +0.000
``u_input.pin_data[29]$_DFF_PP0_/D``                     0.287     0.306     -0.019
``u_input.pin_data[0]$_DFF_PP0_/D``                      >= 0.304  0.320     >= -0.016
=======================================================  ========  ========  ==========

Fast corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  2.703  2.701     +0.002
hold   0.047  0.059     -0.012
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

===========================================  =====  ========  ==========
endpoint                                     flow   sign-off  difference
===========================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``          2.703  2.701     +0.002
``u_records.count[4]$_DFF_PP0_/D``           2.787  2.784     +0.003
``u_records.rec_tdata[28]$_DFFE_PP0P_/D``    2.847  2.840     +0.007
``u_records.count[3]$_DFF_PP0_/D``           2.848  2.844     +0.004
``u_records.rec_tdata[2]$_DFFE_PP0P_/D``     2.854  2.852     +0.002
``u_records.rec_tdata[7]$_DFFE_PP0P_/D``     2.856  2.855     +0.001
``u_records.rec_tdata[4]$_DFFE_PP0P_/D``     2.857  2.856     +0.001
``u_records.rec_tdata[47]$_DFFE_PP0P_/D``    2.858  2.857     +0.002
``u_records.rec_tdata[5]$_DFFE_PP0P_/D``     2.861  2.862     -0.001
``u_records.rec_tdata[9]$_DFFE_PP0P_/D``     2.862  2.863     -0.001
``u_records.rec_tdata[10]$_DFFE_PP0P_/D``    2.863  2.864     -0.001
``u_records.rec_tdata[18]$_DFFE_PP0P_/D``    2.863  2.864     -0.001
``u_records.rec_tdata[33]$_DFFE_PP0P_/D``    2.878  2.877     +0.001
``u_records.rec_tdata[23]$_DFFE_PP0P_/D``    2.884  2.884     -0.001
``u_records.read_pointer[3]$_DFFE_PP0P_/D``  2.900  2.893     +0.007
``u_records.rec_tdata[29]$_DFFE_PP0P_/D``    2.909  2.909     -0.000
``u_records.count[2]$_DFF_PP0_/D``           2.911  2.905     +0.005
``u_records.read_pointer[2]$_DFFE_PP0P_/D``  2.916  2.909     +0.007
``u_records.rec_tdata[20]$_DFFE_PP0P_/D``    2.918  2.919     -0.001
``u_records.count[1]$_DFF_PP0_/D``           2.924  2.918     +0.006
===========================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

===========================================  =====  ========  ==========
endpoint                                     flow   sign-off  difference
===========================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``          2.703  2.701     +0.002
``u_records.count[4]$_DFF_PP0_/D``           2.787  2.784     +0.003
``u_records.rec_tdata[28]$_DFFE_PP0P_/D``    2.847  2.840     +0.007
``u_records.count[3]$_DFF_PP0_/D``           2.848  2.844     +0.004
``u_records.rec_tdata[2]$_DFFE_PP0P_/D``     2.854  2.852     +0.002
``u_records.rec_tdata[7]$_DFFE_PP0P_/D``     2.856  2.855     +0.001
``u_records.rec_tdata[4]$_DFFE_PP0P_/D``     2.857  2.856     +0.001
``u_records.rec_tdata[47]$_DFFE_PP0P_/D``    2.858  2.857     +0.002
``u_records.rec_tdata[5]$_DFFE_PP0P_/D``     2.861  2.862     -0.001
``u_records.rec_tdata[9]$_DFFE_PP0P_/D``     2.862  2.863     -0.001
``u_records.rec_tdata[10]$_DFFE_PP0P_/D``    2.863  2.864     -0.001
``u_records.rec_tdata[18]$_DFFE_PP0P_/D``    2.863  2.864     -0.001
``u_records.rec_tdata[33]$_DFFE_PP0P_/D``    2.878  2.877     +0.001
``u_records.rec_tdata[23]$_DFFE_PP0P_/D``    2.884  2.884     -0.001
``u_records.read_pointer[3]$_DFFE_PP0P_/D``  2.900  2.893     +0.007
``u_records.count[2]$_DFF_PP0_/D``           2.911  2.905     +0.005
``u_records.rec_tdata[29]$_DFFE_PP0P_/D``    2.909  2.909     -0.000
``u_records.read_pointer[2]$_DFFE_PP0P_/D``  2.916  2.909     +0.007
``u_records.count[1]$_DFF_PP0_/D``           2.924  2.918     +0.006
``u_records.rec_tdata[20]$_DFFE_PP0P_/D``    2.918  2.919     -0.001
===========================================  =====  ========  ==========

Worst hold endpoints by the flow (ns):

=====================================================  =====  ========  ==========
endpoint                                               flow   sign-off  difference
=====================================================  =====  ========  ==========
``u_input.pin_data[9]$_DFF_PP0_/D``                    0.047  0.060     -0.013
``u_input.pin_data[11]$_DFF_PP0_/D``                   0.049  0.059     -0.009
``u_input.pin_data[16]$_DFF_PP0_/D``                   0.051  0.069     -0.018
``u_input.pin_data[12]$_DFF_PP0_/D``                   0.052  0.064     -0.012
``u_input.pin_data[13]$_DFF_PP0_/D``                   0.052  0.065     -0.013
``u_input.pin_data[7]$_DFF_PP0_/D``                    0.058  0.074     -0.015
``u_input.pin_data[3]$_DFF_PP0_/D``                    0.066  0.080     -0.014
``u_input.pin_data[30]$_DFF_PP0_/D``                   0.067  0.081     -0.014
``u_input.pin_data[10]$_DFF_PP0_/D``                   0.069  0.081     -0.012
``u_input.pin_user$_DFF_PP0_/D``                       0.070  0.083     -0.013
``u_input.pin_data[2]$_DFF_PP0_/D``                    0.070  0.086     -0.016
``u_input.pin_data[1]$_DFF_PP0_/D``                    0.070  0.083     -0.012
``u_input.pin_last$_DFF_PP0_/D``                       0.070  0.084     -0.014
``u_input.pin_data[25]$_DFF_PP0_/D``                   0.072  0.086     -0.014
``u_input.pin_valid$_DFF_PP0_/D``                      0.073  0.085     -0.012
``u_input.pin_data[0]$_DFF_PP0_/D``                    0.074  0.085     -0.011
``u_site6.stored_word[61]$_DFF_PP0_/SCD``              0.076  0.085     -0.009
``u_input.pin_data[29]$_DFF_PP0_/D``                   0.077  0.090     -0.013
``u_input.pin_data[6]$_DFF_PP0_/D``                    0.078  0.088     -0.010
``u_texture.horizontal_pairs[0][16]$_DFFE_PP0P_/SCD``  0.080  0.094     -0.014
=====================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=======================================================  ========  ========  ==========
endpoint                                                 flow      sign-off  difference
=======================================================  ========  ========  ==========
``u_input.pin_data[11]$_DFF_PP0_/D``                     0.049     0.059     -0.009
``u_input.pin_data[9]$_DFF_PP0_/D``                      0.047     0.060     -0.013
``u_input.pin_data[12]$_DFF_PP0_/D``                     0.052     0.064     -0.012
``u_input.pin_data[13]$_DFF_PP0_/D``                     0.052     0.065     -0.013
``u_input.pin_data[16]$_DFF_PP0_/D``                     0.051     0.069     -0.018
``u_input.pin_data[7]$_DFF_PP0_/D``                      0.058     0.074     -0.015
``u_input.pin_data[3]$_DFF_PP0_/D``                      0.066     0.080     -0.014
``u_input.pin_data[30]$_DFF_PP0_/D``                     0.067     0.081     -0.014
``u_input.pin_data[10]$_DFF_PP0_/D``                     0.069     0.081     -0.012
``u_input.pin_user$_DFF_PP0_/D``                         0.070     0.083     -0.013
``u_input.pin_data[1]$_DFF_PP0_/D``                      0.070     0.083     -0.012
``u_input.pin_last$_DFF_PP0_/D``                         0.070     0.084     -0.014
``u_input.pin_data[0]$_DFF_PP0_/D``                      0.074     0.085     -0.011
``u_input.pin_valid$_DFF_PP0_/D``                        0.073     0.085     -0.012
``u_site6.stored_word[61]$_DFF_PP0_/SCD``                0.076     0.085     -0.009
``u_input.pin_data[25]$_DFF_PP0_/D``                     0.072     0.086     -0.014
``u_input.pin_data[2]$_DFF_PP0_/D``                      0.070     0.086     -0.016
``u_input.pin_data[6]$_DFF_PP0_/D``                      0.078     0.088     -0.010
``u_input.pin_data[29]$_DFF_PP0_/D``                     0.077     0.090     -0.013
``u_texture.horizontal_squares[0][10]$_DFFE_PP0P_/SCD``  >= 0.080  0.093     >= -0.013
=======================================================  ========  ========  ==========
