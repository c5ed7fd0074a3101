Flow timing against sign-off
============================

Release 1.1 makes the flow read timing as sign-off reads it. This record
gives the fit of the wire estimates, how the flow now extracts, and, for
each revision and corner, the worst setup and hold slack by the flow and by
sign-off with the 20 worst endpoints of each, for release 1.3's layouts.
Release 1.1's tables are in this file at commit ``c1141d0``.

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
working tree, whose build inputs are those of release 1.3's commit
(``runs/release_1_3.rst``). The flow reads mode ``func`` as sign-off does,
with ``scan_en`` held low. A difference is the flow's slack less sign-off's;
where an endpoint of one list is not among the flow's 20, its flow slack is
at least the 20th.

Base
----

Slow corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  0.698  0.749     -0.051
hold   0.152  0.291     -0.139
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

==============================================  =====  ========  ==========
endpoint                                        flow   sign-off  difference
==============================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``             0.698  0.749     -0.051
``u_records.count[4]$_DFF_PP0_/D``              0.831  0.869     -0.038
``u_records.count[3]$_DFF_PP0_/D``              1.135  1.168     -0.033
``u_records.count[2]$_DFF_PP0_/D``              1.136  1.170     -0.035
``u_texture.texture_grad_v[20]$_DFFE_PP0P_/D``  1.202  1.327     -0.125
``u_labeler.par_data[4]$_DFFE_PP0P_/D``         1.292  1.237     +0.054
``u_labeler.par_data[2]$_DFFE_PP0P_/D``         1.293  1.252     +0.041
``u_texture.texture_square[20]$_DFFE_PP0P_/D``  1.294  1.385     -0.091
``u_labeler.par_data[1]$_DFFE_PP0P_/D``         1.296  1.249     +0.047
``u_labeler.par_data[0]$_DFFE_PP0P_/D``         1.300  1.246     +0.054
``u_labeler.par_data[3]$_DFFE_PP0P_/D``         1.302  1.253     +0.048
``u_texture.texture_grad_v[19]$_DFFE_PP0P_/D``  1.303  1.428     -0.125
``u_labeler.par_data[6]$_DFFE_PP0P_/D``         1.305  1.261     +0.043
``u_hlags.lag_sums[25]$_DFFE_PP0P_/D``          1.313  1.354     -0.041
``u_site4.partial_sum[12]$_DFFE_PP0P_/D``       1.317  1.339     -0.022
``u_labeler.par_data[5]$_DFFE_PP0P_/D``         1.334  1.290     +0.043
``u_labeler.par_data[7]$_DFFE_PP0P_/D``         1.343  1.310     +0.033
``u_labeler.rec_first[3]$_DFFE_PP0P_/D``        1.345  1.306     +0.039
``u_accum.totals[2][63]$_DFFE_PP0P_/D``         1.354  1.419     -0.065
``u_texture.texture_grad_v[18]$_DFFE_PP0P_/D``  1.360  1.487     -0.127
==============================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

===================================================  ========  ========  ==========
endpoint                                             flow      sign-off  difference
===================================================  ========  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                  0.698     0.749     -0.051
``u_records.count[4]$_DFF_PP0_/D``                   0.831     0.869     -0.038
``u_records.count[3]$_DFF_PP0_/D``                   1.135     1.168     -0.033
``u_records.count[2]$_DFF_PP0_/D``                   1.136     1.170     -0.035
``u_labeler.par_data[4]$_DFFE_PP0P_/D``              1.292     1.237     +0.054
``u_labeler.par_data[0]$_DFFE_PP0P_/D``              1.300     1.246     +0.054
``u_labeler.par_data[1]$_DFFE_PP0P_/D``              1.296     1.249     +0.047
``u_labeler.par_data[2]$_DFFE_PP0P_/D``              1.293     1.252     +0.041
``u_labeler.par_data[3]$_DFFE_PP0P_/D``              1.302     1.253     +0.048
``u_labeler.par_data[6]$_DFFE_PP0P_/D``              1.305     1.261     +0.043
``u_labeler.par_data[5]$_DFFE_PP0P_/D``              1.334     1.290     +0.043
``u_labeler.rec_first[3]$_DFFE_PP0P_/D``             1.345     1.306     +0.039
``u_labeler.current_row_label[4][5]$_DFFE_PP0P_/D``  >= 1.360  1.308     >= +0.052
``u_labeler.par_data[7]$_DFFE_PP0P_/D``              1.343     1.310     +0.033
``u_labeler.par_data[13]$_DFFE_PP0P_/D``             >= 1.360  1.324     >= +0.036
``u_labeler.north_label[5]$_DFFE_PP0P_/D``           >= 1.360  1.324     >= +0.036
``u_texture.texture_grad_v[20]$_DFFE_PP0P_/D``       1.202     1.327     -0.125
``u_labeler.north_label[6]$_DFFE_PP0P_/D``           >= 1.360  1.332     >= +0.028
``u_site4.partial_sum[12]$_DFFE_PP0P_/D``            1.317     1.339     -0.022
``u_labeler.west_label[0]$_DFFE_PP0P_/D``            >= 1.360  1.341     >= +0.019
===================================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

======================================================  =====  ========  ==========
endpoint                                                flow   sign-off  difference
======================================================  =====  ========  ==========
``rec_tdata[63]``                                       0.152  0.317     -0.165
``rec_tdata[61]``                                       0.202  0.362     -0.160
``rec_tdata[62]``                                       0.231  0.399     -0.168
``u_labeler.u_rec.u_macro/A_DIN[48]``                   0.291  0.291     +0.000
``u_labeler.u_rec.u_macro/A_DIN[53]``                   0.300  0.297     +0.003
``u_site6.sum_lag_one$_DFFE_PP0P_/D``                   0.300  0.303     -0.003
``u_site5.stored_word[6]$_DFF_PP0_/SCD``                0.301  0.301     +0.001
``u_labeler.u_rec.u_macro/A_DIN[50]``                   0.305  0.298     +0.007
``rec_tvalid``                                          0.306  0.379     -0.072
``u_labeler.north_row_label[16][6]$_DFFE_PP0P_/SCD``    0.307  0.295     +0.012
``u_records.g_entry[1].stored[29]$_DFF_PP0_/SCD``       0.311  0.324     -0.013
``u_records.g_entry[0].stored[5]$_DFF_PP0_/SCD``        0.312  0.326     -0.014
``u_labeler.current_row_class[52][0]$_DFFE_PP0P_/SCD``  0.313  0.307     +0.006
``u_records.g_entry[1].stored[23]$_DFF_PP0_/SCD``       0.314  0.327     -0.013
``u_labeler.current_row_label[5][3]$_DFFE_PP0P_/SCD``   0.316  0.308     +0.008
``rec_tdata[50]``                                       0.317  0.389     -0.072
``u_labeler.current_row_class[5][0]$_DFFE_PP0P_/SCD``   0.318  0.311     +0.007
``u_records.g_entry[0].stored[28]$_DFF_PP0_/SCD``       0.318  0.331     -0.013
``u_labeler.current_row_label[5][5]$_DFFE_PP0P_/SCD``   0.319  0.314     +0.005
``u_records.g_entry[1].stored[52]$_DFF_PP0_/SCD``       0.319  0.326     -0.007
======================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

======================================================  ========  ========  ==========
endpoint                                                flow      sign-off  difference
======================================================  ========  ========  ==========
``u_labeler.u_rec.u_macro/A_DIN[48]``                   0.291     0.291     +0.000
``u_labeler.north_row_label[16][6]$_DFFE_PP0P_/SCD``    0.307     0.295     +0.012
``u_labeler.u_rec.u_macro/A_DIN[53]``                   0.300     0.297     +0.003
``u_labeler.u_rec.u_macro/A_DIN[50]``                   0.305     0.298     +0.007
``u_site5.stored_word[6]$_DFF_PP0_/SCD``                0.301     0.301     +0.001
``u_site6.sum_lag_one$_DFFE_PP0P_/D``                   0.300     0.303     -0.003
``u_labeler.current_row_class[52][0]$_DFFE_PP0P_/SCD``  0.313     0.307     +0.006
``u_labeler.current_row_label[5][3]$_DFFE_PP0P_/SCD``   0.316     0.308     +0.008
``u_labeler.current_row_class[5][0]$_DFFE_PP0P_/SCD``   0.318     0.311     +0.007
``u_labeler.current_row_label[5][5]$_DFFE_PP0P_/SCD``   0.319     0.314     +0.005
``u_labeler.north_row_valid[37]$_DFFE_PP0P_/SCD``       >= 0.319  0.314     >= +0.005
``u_labeler.north_row_label[16][3]$_DFFE_PP0P_/SCD``    >= 0.319  0.316     >= +0.003
``u_records.g_entry[9].stored[42]$_DFF_PP0_/D``         >= 0.319  0.316     >= +0.003
``rec_tdata[63]``                                       0.152     0.317     -0.165
``u_labeler.current_row_label[0][2]$_DFFE_PP0P_/SCD``   >= 0.319  0.318     >= +0.001
``u_labeler.current_row_label[17][4]$_DFFE_PP0P_/SCD``  >= 0.319  0.320     >= -0.001
``u_site4.sum_lag_one$_DFFE_PP0P_/D``                   >= 0.319  0.321     >= -0.002
``u_settings.active[140]$_DFF_PP0_/SCD``                >= 0.319  0.321     >= -0.002
``u_labeler.north_row_label[15][2]$_DFFE_PP0P_/SCD``    >= 0.319  0.321     >= -0.002
``u_site5.stored_word[25]$_DFF_PP0_/SCD``               >= 0.319  0.323     >= -0.003
======================================================  ========  ========  ==========

Fast corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  2.551  2.566     -0.015
hold   0.035  0.035     -0.000
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                 2.551  2.566     -0.015
``u_records.count[4]$_DFF_PP0_/D``                  2.631  2.643     -0.011
``u_records.count[2]$_DFF_PP0_/D``                  2.751  2.761     -0.010
``u_records.count[3]$_DFF_PP0_/D``                  2.752  2.762     -0.010
``u_records.count[1]$_DFF_PP0_/D``                  2.862  2.874     -0.013
``u_records.count[0]$_DFF_PP0_/D``                  2.934  2.945     -0.010
``clockgate$_3/GATE``                               2.953  2.962     -0.010
``clockgate$_2/GATE``                               2.953  2.963     -0.010
``clockgate$_6/GATE``                               2.960  2.970     -0.010
``clockgate$_4/GATE``                               2.967  2.975     -0.009
``clockgate$_5/GATE``                               2.967  2.976     -0.009
``clockgate$_10/GATE``                              3.064  3.074     -0.010
``u_input.pin_data[31]$_DFF_PP0_/D``                3.123  3.121     +0.003
``clockgate$_7/GATE``                               3.187  3.196     -0.009
``clockgate$_8/GATE``                               3.190  3.199     -0.009
``clockgate$_9/GATE``                               3.190  3.199     -0.009
``u_input.pin_user$_DFF_PP0_/D``                    3.215  3.213     +0.003
``u_input.pin_data[0]$_DFF_PP0_/D``                 3.220  3.218     +0.003
``u_settings.g_counter[1].count[5]$_DFF_PP0_/SCD``  3.226  3.220     +0.006
``u_input.pin_data[6]$_DFF_PP0_/D``                 3.231  3.230     +0.002
==================================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                 2.551  2.566     -0.015
``u_records.count[4]$_DFF_PP0_/D``                  2.631  2.643     -0.011
``u_records.count[2]$_DFF_PP0_/D``                  2.751  2.761     -0.010
``u_records.count[3]$_DFF_PP0_/D``                  2.752  2.762     -0.010
``u_records.count[1]$_DFF_PP0_/D``                  2.862  2.874     -0.013
``u_records.count[0]$_DFF_PP0_/D``                  2.934  2.945     -0.010
``clockgate$_3/GATE``                               2.953  2.962     -0.010
``clockgate$_2/GATE``                               2.953  2.963     -0.010
``clockgate$_6/GATE``                               2.960  2.970     -0.010
``clockgate$_4/GATE``                               2.967  2.975     -0.009
``clockgate$_5/GATE``                               2.967  2.976     -0.009
``clockgate$_10/GATE``                              3.064  3.074     -0.010
``u_input.pin_data[31]$_DFF_PP0_/D``                3.123  3.121     +0.003
``clockgate$_7/GATE``                               3.187  3.196     -0.009
``clockgate$_8/GATE``                               3.190  3.199     -0.009
``clockgate$_9/GATE``                               3.190  3.199     -0.009
``u_input.pin_user$_DFF_PP0_/D``                    3.215  3.213     +0.003
``u_input.pin_data[0]$_DFF_PP0_/D``                 3.220  3.218     +0.003
``u_settings.g_counter[1].count[5]$_DFF_PP0_/SCD``  3.226  3.220     +0.006
``u_input.pin_data[6]$_DFF_PP0_/D``                 3.231  3.230     +0.002
==================================================  =====  ========  ==========

Worst hold endpoints by the flow (ns):

=====================================  =====  ========  ==========
endpoint                               flow   sign-off  difference
=====================================  =====  ========  ==========
``rec_tdata[63]``                      0.035  0.103     -0.068
``u_labeler.u_rec.u_macro/A_DIN[48]``  0.037  0.035     +0.002
``u_labeler.u_rec.u_macro/A_DIN[53]``  0.041  0.038     +0.003
``u_labeler.u_rec.u_macro/A_DIN[50]``  0.042  0.037     +0.004
``u_labeler.u_rec.u_macro/A_DIN[51]``  0.050  0.047     +0.003
``u_labeler.u_rec.u_macro/A_DIN[49]``  0.051  0.048     +0.003
``rec_tdata[61]``                      0.054  0.120     -0.067
``u_labeler.u_rec.u_macro/A_DIN[46]``  0.054  0.051     +0.003
``u_labeler.u_rec.u_macro/A_DIN[43]``  0.056  0.053     +0.003
``u_labeler.u_rec.u_macro/A_DIN[41]``  0.058  0.055     +0.003
``u_labeler.u_rec.u_macro/A_DIN[45]``  0.060  0.056     +0.004
``u_labeler.u_rec.u_macro/A_DIN[34]``  0.060  0.058     +0.002
``u_labeler.u_rec.u_macro/A_DIN[44]``  0.060  0.057     +0.003
``rec_tdata[62]``                      0.061  0.130     -0.069
``u_labeler.u_rec.u_macro/A_DIN[47]``  0.061  0.059     +0.003
``u_labeler.u_rec.u_macro/A_DIN[32]``  0.064  0.061     +0.003
``u_labeler.u_rec.u_macro/A_DIN[42]``  0.066  0.063     +0.003
``u_labeler.u_rec.u_macro/A_DIN[37]``  0.067  0.063     +0.004
``u_labeler.u_rec.u_macro/A_DIN[52]``  0.069  0.066     +0.004
``u_labeler.u_rec.u_macro/A_DIN[15]``  0.072  0.073     -0.001
=====================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

=========================================  ========  ========  ==========
endpoint                                   flow      sign-off  difference
=========================================  ========  ========  ==========
``u_labeler.u_rec.u_macro/A_DIN[48]``      0.037     0.035     +0.002
``u_labeler.u_rec.u_macro/A_DIN[50]``      0.042     0.037     +0.004
``u_labeler.u_rec.u_macro/A_DIN[53]``      0.041     0.038     +0.003
``u_labeler.u_rec.u_macro/A_DIN[51]``      0.050     0.047     +0.003
``u_labeler.u_rec.u_macro/A_DIN[49]``      0.051     0.048     +0.003
``u_labeler.u_rec.u_macro/A_DIN[46]``      0.054     0.051     +0.003
``u_labeler.u_rec.u_macro/A_DIN[43]``      0.056     0.053     +0.003
``u_labeler.u_rec.u_macro/A_DIN[41]``      0.058     0.055     +0.003
``u_labeler.u_rec.u_macro/A_DIN[45]``      0.060     0.056     +0.004
``u_labeler.u_rec.u_macro/A_DIN[44]``      0.060     0.057     +0.003
``u_labeler.u_rec.u_macro/A_DIN[34]``      0.060     0.058     +0.002
``u_labeler.u_rec.u_macro/A_DIN[47]``      0.061     0.059     +0.003
``u_labeler.u_rec.u_macro/A_DIN[32]``      0.064     0.061     +0.003
``u_labeler.u_rec.u_macro/A_DIN[42]``      0.066     0.063     +0.003
``u_labeler.u_rec.u_macro/A_DIN[37]``      0.067     0.063     +0.004
``u_labeler.u_rec.u_macro/A_DIN[52]``      0.069     0.066     +0.004
``u_labeler.u_rec.u_macro/A_DIN[38]``      >= 0.072  0.067     >= +0.005
``u_site6.stored_word[46]$_DFF_PP0_/SCD``  >= 0.072  0.072     >= +0.000
``u_labeler.u_rec.u_macro/A_DIN[36]``      >= 0.072  0.073     >= -0.000
``u_labeler.u_rec.u_macro/A_DIN[15]``      0.072     0.073     -0.001
=========================================  ========  ========  ==========

Narrowed revision
-----------------

Slow corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  0.873  0.924     -0.051
hold   0.241  0.238     +0.003
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

====================================================  =====  ========  ==========
endpoint                                              flow   sign-off  difference
====================================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                   0.873  0.924     -0.051
``u_input.end_waiting[0]$_DFFE_PP0P_/D``              1.081  1.116     -0.035
``u_records.count[4]$_DFF_PP0_/D``                    1.105  1.143     -0.037
``u_classifier.class_period[4]$_DFFE_PP0P_/D``        1.118  1.165     -0.048
``u_texture.texture_grad_h[18]$_DFFE_PP0P_/D``        1.122  1.214     -0.092
``u_settings.u_shadow_gate.u_cell/GATE``              1.125  1.134     -0.009
``u_site5.sum_differences[7]$_DFFE_PP0P_/D``          1.135  1.191     -0.055
``u_input.end_waiting[1]$_DFFE_PP0P_/D``              1.153  1.188     -0.035
``u_classifier.class_period[1]$_DFFE_PP0P_/D``        1.154  1.195     -0.041
``u_accum.totals[4][43]$_DFFE_PP0P_/D``               1.167  1.294     -0.127
``u_texture.texture_grad_h[19]$_DFFE_PP0P_/D``        1.177  1.265     -0.088
``u_classifier.class_period[3]$_DFFE_PP0P_/D``        1.186  1.226     -0.040
``u_accum.totals[2][47]$_DFFE_PP0P_/D``               1.186  1.255     -0.068
``u_site0.sum_differences[7]$_DFFE_PP0P_/D``          1.189  1.167     +0.023
``u_labeler.current_row_label[13][3]$_DFFE_PP0P_/D``  1.192  1.121     +0.071
``u_accum.totals[0][15]$_DFFE_PP0P_/D``               1.194  1.266     -0.072
``u_accum.totals[3][31]$_DFFE_PP0P_/D``               1.196  1.288     -0.093
``u_classifier.class_period[0]$_DFFE_PP0P_/D``        1.196  1.241     -0.045
``u_site6.sum_differences[31]$_DFFE_PP0P_/D``         1.197  1.207     -0.010
``u_texture.texture_square[20]$_DFFE_PP0P_/D``        1.198  1.285     -0.087
====================================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

====================================================  ========  ========  ==========
endpoint                                              flow      sign-off  difference
====================================================  ========  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                   0.873     0.924     -0.051
``u_input.end_waiting[0]$_DFFE_PP0P_/D``              1.081     1.116     -0.035
``u_labeler.current_row_label[13][3]$_DFFE_PP0P_/D``  1.192     1.121     +0.071
``u_settings.u_shadow_gate.u_cell/GATE``              1.125     1.134     -0.009
``u_records.count[4]$_DFF_PP0_/D``                    1.105     1.143     -0.037
``u_labeler.decide_held$_DFFE_PP0P_/D``               >= 1.198  1.150     >= +0.048
``u_labeler.current_row_label[52][3]$_DFFE_PP0P_/D``  >= 1.198  1.151     >= +0.047
``u_classifier.class_period[4]$_DFFE_PP0P_/D``        1.118     1.165     -0.048
``u_site0.sum_differences[7]$_DFFE_PP0P_/D``          1.189     1.167     +0.023
``u_labeler.record_word[20]$_DFFE_PP0P_/D``           >= 1.198  1.175     >= +0.023
``u_labeler.current_row_label[60][3]$_DFFE_PP0P_/D``  >= 1.198  1.178     >= +0.020
``u_labeler.current_row_label[42][3]$_DFFE_PP0P_/D``  >= 1.198  1.179     >= +0.019
``u_input.end_waiting[1]$_DFFE_PP0P_/D``              1.153     1.188     -0.035
``u_labeler.current_row_label[44][3]$_DFFE_PP0P_/D``  >= 1.198  1.188     >= +0.010
``u_site5.sum_differences[7]$_DFFE_PP0P_/D``          1.135     1.191     -0.055
``u_classifier.class_period[1]$_DFFE_PP0P_/D``        1.154     1.195     -0.041
``u_site6.sum_differences[31]$_DFFE_PP0P_/D``         1.197     1.207     -0.010
``u_texture.texture_grad_h[18]$_DFFE_PP0P_/D``        1.122     1.214     -0.092
``u_labeler.current_row_label[33][5]$_DFFE_PP0P_/D``  >= 1.198  1.221     >= -0.023
``u_classifier.class_period[3]$_DFFE_PP0P_/D``        1.186     1.226     -0.040
====================================================  ========  ========  ==========

Worst hold endpoints by the flow (ns):

======================================================  =====  ========  ==========
endpoint                                                flow   sign-off  difference
======================================================  =====  ========  ==========
``u_labeler.u_rec.u_macro/A_DIN[53]``                   0.241  0.238     +0.003
``u_labeler.u_rec.u_macro/A_DIN[51]``                   0.270  0.268     +0.002
``u_accum.u_acc0.u_macro/A_DIN[42]``                    0.278  0.270     +0.009
``u_labeler.north_row_label[20][4]$_DFFE_PP0P_/SCD``    0.292  0.292     +0.000
``u_input.pin_data[7]$_DFF_PP0_/D``                     0.298  0.292     +0.005
``u_input.pin_data[9]$_DFF_PP0_/D``                     0.298  0.292     +0.006
``u_labeler.current_row_label[52][5]$_DFFE_PP0P_/SCD``  0.299  0.295     +0.004
``u_input.pin_data[3]$_DFF_PP0_/D``                     0.299  0.294     +0.006
``u_labeler.u_rec.u_macro/A_DIN[48]``                   0.300  0.294     +0.006
``u_input.pin_data[8]$_DFF_PP0_/D``                     0.300  0.294     +0.006
``u_input.pin_data[12]$_DFF_PP0_/D``                    0.301  0.295     +0.006
``u_input.pin_data[11]$_DFF_PP0_/D``                    0.302  0.296     +0.006
``u_accum.totals[3][5]$_DFFE_PP0P_/SCD``                0.304  0.304     -0.000
``u_input.pin_data[6]$_DFF_PP0_/D``                     0.304  0.298     +0.006
``u_labeler.north_row_label[16][6]$_DFFE_PP0P_/SCD``    0.304  0.293     +0.011
``u_accum.u_acc0.u_macro/A_DIN[52]``                    0.304  0.293     +0.012
``u_input.pin_data[2]$_DFF_PP0_/D``                     0.305  0.298     +0.006
``u_accum.u_acc0.u_macro/A_DIN[48]``                    0.305  0.296     +0.009
``u_labeler.u_rec.u_macro/A_DIN[52]``                   0.307  0.306     +0.001
``u_site4.sum_counted$_DFFE_PP0P_/D``                   0.307  0.294     +0.013
======================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

======================================================  ========  ========  ==========
endpoint                                                flow      sign-off  difference
======================================================  ========  ========  ==========
``u_labeler.u_rec.u_macro/A_DIN[53]``                   0.241     0.238     +0.003
``u_labeler.u_rec.u_macro/A_DIN[51]``                   0.270     0.268     +0.002
``u_accum.u_acc0.u_macro/A_DIN[42]``                    0.278     0.270     +0.009
``u_labeler.north_row_label[20][4]$_DFFE_PP0P_/SCD``    0.292     0.292     +0.000
``u_input.pin_data[9]$_DFF_PP0_/D``                     0.298     0.292     +0.006
``u_input.pin_data[7]$_DFF_PP0_/D``                     0.298     0.292     +0.005
``u_accum.u_acc0.u_macro/A_DIN[52]``                    0.304     0.293     +0.012
``u_labeler.north_row_label[16][6]$_DFFE_PP0P_/SCD``    0.304     0.293     +0.011
``u_input.pin_data[8]$_DFF_PP0_/D``                     0.300     0.294     +0.006
``u_site4.sum_counted$_DFFE_PP0P_/D``                   0.307     0.294     +0.013
``u_input.pin_data[3]$_DFF_PP0_/D``                     0.299     0.294     +0.006
``u_labeler.u_rec.u_macro/A_DIN[48]``                   0.300     0.294     +0.006
``u_labeler.current_row_label[52][5]$_DFFE_PP0P_/SCD``  0.299     0.295     +0.004
``u_input.pin_data[12]$_DFF_PP0_/D``                    0.301     0.295     +0.006
``u_accum.u_acc0.u_macro/A_DIN[48]``                    0.305     0.296     +0.009
``u_input.pin_data[11]$_DFF_PP0_/D``                    0.302     0.296     +0.006
``u_input.pin_data[2]$_DFF_PP0_/D``                     0.305     0.298     +0.006
``u_input.pin_data[6]$_DFF_PP0_/D``                     0.304     0.298     +0.006
``u_accum.u_acc0.u_macro/A_DIN[53]``                    >= 0.307  0.298     >= +0.008
``u_accum.u_acc0.u_macro/A_DIN[54]``                    >= 0.307  0.301     >= +0.005
======================================================  ========  ========  ==========

Fast corner
~~~~~~~~~~~

Worst slack (ns), mode func:

=====  =====  ========  ==========
check  flow   sign-off  difference
=====  =====  ========  ==========
setup  2.616  2.631     -0.014
hold   0.056  0.055     +0.001
=====  =====  ========  ==========

Worst setup endpoints by the flow (ns):

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                 2.616  2.631     -0.014
``u_records.count[4]$_DFF_PP0_/D``                  2.695  2.706     -0.011
``u_records.count[3]$_DFF_PP0_/D``                  2.819  2.829     -0.010
``u_records.count[2]$_DFF_PP0_/D``                  2.875  2.885     -0.010
``u_records.count[1]$_DFF_PP0_/D``                  3.016  3.022     -0.006
``u_records.count[0]$_DFF_PP0_/D``                  3.061  3.068     -0.007
``clockgate$_4/GATE``                               3.071  3.076     -0.005
``clockgate$_5/GATE``                               3.071  3.076     -0.005
``clockgate$_3/GATE``                               3.073  3.078     -0.005
``clockgate$_2/GATE``                               3.076  3.081     -0.005
``clockgate$_6/GATE``                               3.079  3.084     -0.005
``clockgate$_9/GATE``                               3.083  3.087     -0.004
``clockgate$_8/GATE``                               3.084  3.088     -0.004
``clockgate$_10/GATE``                              3.085  3.089     -0.004
``clockgate$_7/GATE``                               3.085  3.089     -0.004
``u_core_reset.second_stage$_DFF_PN0_/SCD``         3.235  3.235     +0.000
``u_settings.g_counter[3].count[2]$_DFF_PP0_/SCD``  3.286  3.278     +0.008
``u_settings.g_counter[1].count[5]$_DFF_PP0_/SCD``  3.319  3.317     +0.002
``u_records.rec_tvalid$_DFFE_PP0P_/D``              3.331  3.333     -0.002
``u_input.pin_last$_DFF_PP0_/D``                    3.353  3.352     +0.001
==================================================  =====  ========  ==========

Worst setup endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

==================================================  =====  ========  ==========
endpoint                                            flow   sign-off  difference
==================================================  =====  ========  ==========
``u_records.fifo_full$_DFF_PP0_/D``                 2.616  2.631     -0.014
``u_records.count[4]$_DFF_PP0_/D``                  2.695  2.706     -0.011
``u_records.count[3]$_DFF_PP0_/D``                  2.819  2.829     -0.010
``u_records.count[2]$_DFF_PP0_/D``                  2.875  2.885     -0.010
``u_records.count[1]$_DFF_PP0_/D``                  3.016  3.022     -0.006
``u_records.count[0]$_DFF_PP0_/D``                  3.061  3.068     -0.007
``clockgate$_4/GATE``                               3.071  3.076     -0.005
``clockgate$_5/GATE``                               3.071  3.076     -0.005
``clockgate$_3/GATE``                               3.073  3.078     -0.005
``clockgate$_2/GATE``                               3.076  3.081     -0.005
``clockgate$_6/GATE``                               3.079  3.084     -0.005
``clockgate$_9/GATE``                               3.083  3.087     -0.004
``clockgate$_8/GATE``                               3.084  3.088     -0.004
``clockgate$_7/GATE``                               3.085  3.089     -0.004
``clockgate$_10/GATE``                              3.085  3.089     -0.004
``u_core_reset.second_stage$_DFF_PN0_/SCD``         3.235  3.235     +0.000
``u_settings.g_counter[3].count[2]$_DFF_PP0_/SCD``  3.286  3.278     +0.008
``u_settings.g_counter[1].count[5]$_DFF_PP0_/SCD``  3.319  3.317     +0.002
``u_records.rec_tvalid$_DFFE_PP0P_/D``              3.331  3.333     -0.002
``u_input.pin_last$_DFF_PP0_/D``                    3.353  3.352     +0.001
==================================================  =====  ========  ==========

Worst hold endpoints by the flow (ns):

======================================================  =====  ========  ==========
endpoint                                                flow   sign-off  difference
======================================================  =====  ========  ==========
``u_classifier.step[2]$_DFFE_PP0P_/SCD``                0.056  0.055     +0.001
``u_classifier.step[1]$_DFFE_PP0P_/SCD``                0.066  0.063     +0.002
``u_accum.totals[1][23]$_DFFE_PP0P_/SCD``               0.069  0.063     +0.006
``u_labeler.current_row_label[52][5]$_DFFE_PP0P_/SCD``  0.069  0.067     +0.002
``u_labeler.north_row_label[20][4]$_DFFE_PP0P_/SCD``    0.071  0.071     +0.000
``u_labeler.u_rec.u_macro/A_DIN[53]``                   0.072  0.071     +0.001
``u_labeler.north_row_label[16][6]$_DFFE_PP0P_/SCD``    0.074  0.070     +0.004
``u_accum.totals[4][23]$_DFFE_PP0P_/SCD``               0.076  0.077     -0.000
``u_accum.totals[7][59]$_DFFE_PP0P_/SCD``               0.078  0.083     -0.005
``u_accum.totals[7][60]$_DFFE_PP0P_/SCD``               0.079  0.084     -0.005
``rec_tvalid``                                          0.080  0.119     -0.039
``u_labeler.current_row_label[17][0]$_DFFE_PP0P_/SCD``  0.080  0.077     +0.003
``u_labeler.u_rec.u_macro/A_DIN[51]``                   0.081  0.080     +0.001
``u_accum.totals[1][21]$_DFFE_PP0P_/SCD``               0.083  0.084     -0.001
``u_labeler.current_row_label[3][4]$_DFFE_PP0P_/SCD``   0.084  0.082     +0.002
``u_labeler.current_row_label[18][6]$_DFFE_PP0P_/SCD``  0.084  0.079     +0.004
``u_input.stage_beat[3]$_DFFE_PP0P_/SCD``               0.086  0.088     -0.002
``u_labeler.current_row_valid[17]$_DFFE_PP0P_/SCD``     0.086  0.084     +0.003
``u_labeler.store_region[20]$_DFFE_PP0P_/SCD``          0.087  0.086     +0.001
``u_texture.texture_square[16]$_DFFE_PP0P_/SCD``        0.087  0.082     +0.005
======================================================  =====  ========  ==========

Worst hold endpoints by sign-off (ns); where the flow's list lacks one, its flow slack is at least the last of that list:

======================================================  ========  ========  ==========
endpoint                                                flow      sign-off  difference
======================================================  ========  ========  ==========
``u_classifier.step[2]$_DFFE_PP0P_/SCD``                0.056     0.055     +0.001
``u_accum.totals[1][23]$_DFFE_PP0P_/SCD``               0.069     0.063     +0.006
``u_classifier.step[1]$_DFFE_PP0P_/SCD``                0.066     0.063     +0.002
``u_labeler.current_row_label[52][5]$_DFFE_PP0P_/SCD``  0.069     0.067     +0.002
``u_labeler.north_row_label[16][6]$_DFFE_PP0P_/SCD``    0.074     0.070     +0.004
``u_labeler.north_row_label[20][4]$_DFFE_PP0P_/SCD``    0.071     0.071     +0.000
``u_labeler.u_rec.u_macro/A_DIN[53]``                   0.072     0.071     +0.001
``u_accum.totals[4][23]$_DFFE_PP0P_/SCD``               0.076     0.077     -0.000
``u_labeler.current_row_label[17][0]$_DFFE_PP0P_/SCD``  0.080     0.077     +0.003
``u_labeler.current_row_label[18][6]$_DFFE_PP0P_/SCD``  0.084     0.079     +0.004
``u_labeler.u_rec.u_macro/A_DIN[51]``                   0.081     0.080     +0.001
``u_texture.texture_square[16]$_DFFE_PP0P_/SCD``        0.087     0.082     +0.005
``u_labeler.current_row_label[3][4]$_DFFE_PP0P_/SCD``   0.084     0.082     +0.002
``u_accum.totals[7][59]$_DFFE_PP0P_/SCD``               0.078     0.083     -0.005
``u_labeler.current_row_valid[17]$_DFFE_PP0P_/SCD``     0.086     0.084     +0.003
``u_accum.totals[7][60]$_DFFE_PP0P_/SCD``               0.079     0.084     -0.005
``u_accum.term_square[4]$_DFFE_PP0P_/SCD``              >= 0.087  0.084     >= +0.003
``u_accum.totals[1][21]$_DFFE_PP0P_/SCD``               0.083     0.084     -0.001
``u_labeler.store_region[20]$_DFFE_PP0P_/SCD``          0.087     0.086     +0.001
``u_labeler.current_row_label[17][2]$_DFFE_PP0P_/SCD``  >= 0.087  0.086     >= +0.001
======================================================  ========  ========  ==========
