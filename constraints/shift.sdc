# Segmenter scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks at 25 MHz, with no fixed phase between them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan control high
# Shift mode has scan_en and scan_mode high: every flop takes its scan input,
# every clock gate is open and every reset synchronizer follows its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Core clock reference
set core [at_mean_arrival clk]

# Core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 10.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# Pixel and record streams at their functional budgets
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set_input_delay {*}$core -max 3.30 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_input_delay {*}$core -max 3.30 [get_ports rec_tready]
set_input_delay {*}$core -min 0.0 [get_ports rec_tready]
set record_outputs [get_ports {rec_tdata[*] rec_tvalid}]
set_output_delay {*}$core -max 2.55 $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs

# APB clock reference
set apb [at_mean_arrival pclk]

# APB scan chain
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# APB at its functional budget
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Resets
# With scan_mode high each reset pin reaches its whole domain's flops through
# the synchronizer's bypass. The tester holds it still while it shifts, so the
# pin gets a bound of half a shift period and no hold check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The bound is the functional core clock period, read from the functional
# constraints beside this file, which state it once.
set func_sdc [file join [file dirname [info script]] func.sdc]
if {![regexp -line {^set core_period_ns ([0-9.]+)$} [read [open $func_sdc]] -> core_period_ns]} {
  error "shift.sdc: no core period in $func_sdc"
}
# No chain crosses a clock, and the functional crossings are cut by the scan
# multiplexers. What remains enters a synchronizer, so it needs only a bound and
# no hold check.
set_max_delay -ignore_clock_latency $core_period_ns -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period_ns -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
