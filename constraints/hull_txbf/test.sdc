# ============================================================================
# test.sdc
# Scan test clocks, tester budgets and resets of hull_txbf
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Shift and capture run every clock from the tester at 25 MHz
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
create_clock -name tck  -period 40.0 [get_ports tck]

# Sign-off reads this file with ::clock_tree_built set, once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Tester budgets
# ----------------------------------------------------------------------------
# The tester applies inputs up to 10 ns after its clock edge and strobes
# outputs 10 ns ahead of the next one, each port against its own domain.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]
set jtag_clock [at_mean_arrival tck]

set core_inputs  [get_ports {trig line_valid line_index* scan_in*}]
set core_outputs [get_ports {pulse_code* pulse_strobe line_ready scan_out*}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr}]
set jtag_inputs  [get_ports {tms tdi}]

set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

set_input_delay  {*}$apb_clock  -max 10.0 $apb_inputs
set_input_delay  {*}$apb_clock  -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock  -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock  -min 0.0  $apb_outputs

set_input_delay  {*}$jtag_clock -max 10.0 $jtag_inputs
set_input_delay  {*}$jtag_clock -min 0.0  $jtag_inputs
set_output_delay {*}$jtag_clock -max 10.0 [get_ports tdo]
set_output_delay {*}$jtag_clock -min 0.0  [get_ports tdo]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {rst_n presetn trst_n}]

# In test mode each reset reaches its registers through the synchronizer
# bypass, driven by the tester at any time. Bounded like a crossing.
set_max_delay 7.4 -ignore_clock_latency -from $reset_inputs

# The resets have no clock, so their paths have no hold relation to check
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# TAP crossings
# ----------------------------------------------------------------------------
# The TAP is on no scan chain, so its paths to and from the core are
# functional crossings in both test modes. They keep the functional bound,
# because the two clock trees are not balanced against each other.

# TAP to core: BIST start level synchronizer
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# TAP to core: unbalanced trees, and a synchronizer needs no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Core to TAP: BIST status level synchronizers
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# Core to TAP: unbalanced trees, and a synchronizer needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
