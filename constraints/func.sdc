# Segmenter functional mode

source /opt/signoff/sdc.tcl

# Core clock period
# The one place that states it: every period-based bound below, the shift
# mode's crossings (constraints/shift.sdc), the flow, the power estimate and
# the views read it from here (doc/plan.rst, Speed grade, release 1.4).
set core_period_ns 6.25

# Clocks
create_clock -name clk -period $core_period_ns [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan control low
# The functional mode has scan_mode and scan_en low. The flow leaves scan_en free
# (SDC_SCAN_EN_FREE), so that placement and repair also see the shift paths.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SDC_SCAN_EN_FREE)] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Core clock reference
set core [at_mean_arrival clk]

# Pixel stream
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set_input_delay {*}$core -max 3.30 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs

# Record stream
set_input_delay {*}$core -max 3.30 [get_ports rec_tready]
set_input_delay {*}$core -min 0.0 [get_ports rec_tready]
set record_outputs [get_ports {rec_tdata[*] rec_tvalid}]
set_output_delay {*}$core -max 2.55 $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs

# Core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.30 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.55 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
# Time scan_en for setup only, in the flow
# Sign-off holds scan_en constant in both modes, so only repair reads this.
# The tester moves scan_en far from the clock edges. Setup keeps its tree,
# which is built by location and kept from repair, within the period. Timed
# for hold from the edge, the tree took 324 hold buffers more at the clock
# tree, so hold is not timed from the port.
if {[info exists ::env(SDC_SCAN_EN_FREE)] && ![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core 0.0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# APB clock reference
set apb [at_mean_arrival pclk]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# APB scan chain
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so their pins get only a bound of one period of their own clock
# and no hold check.
# For synthesis alone (SDC_CONTROLS_AS_INPUTS), the reset pins, and the scan
# pins that reach every register's reset through the synchronizers' bypass,
# are timed as inputs of their clocks instead: synthesis turns no register
# enable into a clock gate behind an untimed reset or a path exception, and
# an exception from a reset pin reaches every register through its reset arc
# (doc/plan.rst, Power). Layout and sign-off read the bounds below.
if {[info exists ::env(SDC_CONTROLS_AS_INPUTS)] && ![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay 0.0 -clock clk [get_ports {rst_n scan_mode scan_en}]
  set_input_delay 0.0 -clock pclk [get_ports presetn]
} else {
  set_max_delay -ignore_clock_latency $core_period_ns -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
  set_false_path -hold -from [get_ports presetn]
}

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or
# is data that a four-phase handshake holds still, so it needs only a bound of
# one core clock period and no hold check.
set_max_delay -ignore_clock_latency $core_period_ns -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period_ns -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
