# ============================================================================
# flow.sdc
# Functional constraints of txbf_part with test controls free
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 7.407 [get_ports clk]

# The flow sources this file again after clock tree synthesis, with
# ::clock_tree_built set, so that the port budgets count from the built tree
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
# Every input but clk comes from a repeater of the top's north band. clk has
# no driving cell here, because the abstract's timing views are written from
# this file and would count that cell into every arc. The sign-off modes add
# it.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Clock reference of the port budgets
# ----------------------------------------------------------------------------
# The flow reads a copy of this file from its results folder, so nothing is
# sourced by a path relative to this one.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Bus pins (clk)
# ----------------------------------------------------------------------------
# Every bus pin is registered on both sides of the boundary. The top's launch
# register, wire and repeaters get 4.4 ns of the 7.407 ns period and the
# partition keeps 3.0 ns, so inputs arrive 4.4 ns after the clock and outputs
# leave 4.4 ns before it. pulse_code spends its 4.4 ns in the top's pulser
# stage and that stage's 2.9 ns port budget.
set bus_inputs  [get_ports {cfg_* seq_* bist_* rb_in*}]
set bus_outputs [get_ports {part_ready rb_out* pulse_code*}]

set_input_delay  {*}$core_clock -max 4.4 $bus_inputs
set_input_delay  {*}$core_clock -min 0.0 $bus_inputs
set_output_delay {*}$core_clock -max 4.4 $bus_outputs
set_output_delay {*}$core_clock -min 0.0 $bus_outputs

# ----------------------------------------------------------------------------
# Scan and test controls (clk)
# ----------------------------------------------------------------------------
# Scan inputs and test_mode are timed against clk with the bus split, so
# that the flow builds and repairs the shift paths, hold included.
set test_inputs [get_ports {test_mode scan_en scan_in*}]

set_input_delay  {*}$core_clock -max 4.4 $test_inputs
set_input_delay  {*}$core_clock -min 0.0 $test_inputs

# scan_en only moves in the shift mode, at the tester's 40 ns period. Here
# it gets the whole clk period, so that repair does not size its tree for a
# 135 MHz target that no mode has.
set_input_delay  {*}$core_clock -max 0.0 [get_ports scan_en]

set_output_delay {*}$core_clock -max 4.4 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# test_mode is a static mode pin: every sign-off mode holds it constant by
# case analysis, so no path from it is ever launched. Only the flow, which
# leaves it free, needs the exception.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n asserts at any time: it clears the reset synchronizer directly, and
# every register through the bypass in test mode. Bounded like a crossing.
set_max_delay 7.4 -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no clock, so its paths have no hold relation to check
set_false_path -hold -from [get_ports rst_n]
