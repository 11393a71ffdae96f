# ============================================================================
# test.sdc
# Scan test clock, tester budgets and reset of txbf_part
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Shift and capture run from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Pin budgets
# ----------------------------------------------------------------------------
# The functional split of 4.4 ns outside the partition is kept, which the
# longer tester period covers with room to spare.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set data_inputs  [get_ports {cfg_* seq_* bist_* rb_in* scan_in*}]
set data_outputs [get_ports {part_ready rb_out* pulse_code* scan_out*}]

set_input_delay  {*}$core_clock -max 4.4 $data_inputs
set_input_delay  {*}$core_clock -min 0.0 $data_inputs
set_output_delay {*}$core_clock -max 4.4 $data_outputs
set_output_delay {*}$core_clock -min 0.0 $data_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# In test mode rst_n reaches every register through the synchronizer bypass,
# driven by the tester at any time. Bounded like a crossing.
set_max_delay 7.4 -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no clock, so its paths have no hold relation to check
set_false_path -hold -from [get_ports rst_n]
