# ==============================================================================
# timing_report.tcl
# Slack summary and worst paths of one flow stage
# ==============================================================================

# Run through the flow's 'run' target with one corner loaded, as sign-off
# times one corner a session. TXBF_STAGE names the stage (3_place, 4_cts).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TXBF_STAGE).odb $::env(TXBF_STAGE).sdc

# The final stage has the flow's own extraction; routed stages before it
# are timed with global-route estimates
set spef $::env(RESULTS_DIR)/$::env(TXBF_STAGE).spef
if {[string match 6_* $::env(TXBF_STAGE)] && [file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {[string match 5_* $::env(TXBF_STAGE)] || [string match 6_* $::env(TXBF_STAGE)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {[string match 4_* $::env(TXBF_STAGE)]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

set stem    $::env(REPORTS_DIR)/timing_$::env(TXBF_STAGE)_$::env(CORNERS)
set summary [open $stem.txt w]
puts $summary [format "%-10s %-8s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f  hold_tns %10.3f" \
  $::env(TXBF_STAGE) $::env(CORNERS) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $stem.endpoints.rpt

# Paths launched by registers and macros alone, without the test controls
# that the flow constraints leave free
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $stem.registers.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 3 > $stem.registers_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 3 > $stem.paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 3 > $stem.hold.rpt

puts [exec cat $stem.txt]
