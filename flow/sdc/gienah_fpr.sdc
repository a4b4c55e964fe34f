# MODE
if {![info exists ::fpr_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::fpr_mode $::env(SIGNOFF_MODE)
  } else {
    error "gienah_fpr.sdc: no mode; read one of func.sdc, func_fresh.sdc, shift.sdc, shift_fresh.sdc"
  }
}
if {$::fpr_mode ni {func func_fresh shift shift_fresh}} {
  error "gienah_fpr.sdc: unknown mode $::fpr_mode"
}
set fpr_shift [expr {$::fpr_mode in {shift shift_fresh}}]
set fpr_aged [expr {$::fpr_mode in {func shift}}]
set fpr_scan_free [expr {[info exists ::fpr_scan_free] && $::fpr_scan_free}]

# CLOCKS
if {$fpr_shift} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
} else {
  create_clock -name clk -period 7.30 [get_ports clk]
  create_clock -name apb_pclk -period 25.0 [get_ports apb_pclk]
}
set_clock_uncertainty -setup 0.22 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk apb_pclk}]
}

# TEST CONTROLS
if {$fpr_shift} {
  # Scan test holds test_mode high, which bypasses the reset synchronizers. scan_en stays free, so that its paths to
  # the scan flops and the clock gates are timed against its 20 ns budget, with the shift and capture paths behind it.
  set_case_analysis 1 [get_ports test_mode]
} elseif {!$fpr_scan_free} {
  # Functional operation holds test_mode and scan_en low.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# DRIVERS AND LOADS
# A timing model for hand-off is written without drivers, which it would otherwise count into its arcs.
if {![info exists ::fpr_no_drivers] || !$::fpr_no_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_pclk}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq pix_valid pix_data[*] scan_out[*]}]
set_load 0.020 [get_ports {afe_row_cmd[*] afe_row_strobe}]

# DERATES
# Aging adds 7% to every late cell delay on top of the 5% OCV derate (1.05 x 1.07), on data, clock and macro arcs alike.
if {$fpr_aged} {
  set_timing_derate -late -cell_delay 1.1235
} else {
  set_timing_derate -late -cell_delay 1.05
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# DESIGN RULES
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [get_clocks {clk apb_pclk}]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set fpr_core [at_mean_arrival clk]
set fpr_host [at_mean_arrival apb_pclk]
if {$fpr_shift} {
  source flow/sdc/ports_shift.sdc
} else {
  source flow/sdc/ports_func.sdc
}

# ASYNCHRONOUS INPUTS
# The resets and the display timing inputs are asynchronous and enter through two- and three-stage synchronizers.
# Their paths are bounded by one core period so that a synchronizer sees a settled edge, and carry no hold check.
# Their input delays name the clock without a reference pin, because -ignore_clock_latency keeps a reference
# register's clock arrival in the launch. With test_mode bypassing the synchronizers in scan shift, that arrival
# took 2.1 ns off the bound on the reset cones behind them.
set fpr_async [get_ports {rst_n apb_presetn disp_hsync disp_vsync disp_de}]
set_input_delay 0.0 -clock clk [get_ports {rst_n disp_hsync disp_vsync disp_de}]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 7.3 -ignore_clock_latency -from $fpr_async
set_false_path -hold -from $fpr_async

# CLOCK CROSSINGS
if {!$fpr_shift} {
  # In func and func_fresh, clk and apb_pclk are asynchronous. Every crossing goes through a toggle or request
  # handshake behind sync_cell stages, so each path is bounded by one core period and has no hold check.
  set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
  # The same bound applies from apb_pclk into the core.
  set_max_delay 7.3 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
} else {
  # In shift and shift_fresh, the tester drives both clock ports with one 40 ns shift clock, so the two domains
  # are one synchronous system: their paths have the setup check of that clock, scan_en's paths into the
  # apb_pclk chain and the APB clock gate among them. Capture takes one domain at a time (integration notes,
  # scan test), so a path from a register of one domain into the other has no hold check. scan_en's paths,
  # which start at a port, keep theirs.
  set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks apb_pclk]
  set_false_path -hold -from [all_registers -clock apb_pclk -clock_pins] -to [get_clocks clk]
}
