# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with every partition copy
# ==============================================================================

set flat_prefix flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set mode        [setting FLAT_MODE]
set corner      [setting FLAT_CORNER]
set parasitics  [setting FLAT_PARASITICS spef]
set clocks      [setting FLAT_CLOCKS propagated]
set reports     [setting FLAT_REPORTS]

if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is '$corner', not slow or fast"
}
if {$mode ni {func shift capture}} {
  fail "FLAT_MODE is '$mode', not func, shift or capture"
}
if {$parasitics ni {spef none}} {
  fail "FLAT_PARASITICS is '$parasitics', not spef or none"
}
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS is '$clocks', not propagated or ideal"
}

# Parasitics and propagated clocks are skipped only on request, for netlists
# from before routing or clock tree synthesis
if {$parasitics eq "none"} {
  puts "flat_timing: NOTE: parasitics skipped on request, wires count as ideal"
}
if {$clocks eq "ideal"} {
  puts "flat_timing: NOTE: clocks kept ideal on request"
}

file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
foreach library [flat_libraries $corner] {
  read_liberty [require_file $library]
}

set partitions [flat_link [setting FLAT_TOP_NETLIST] [setting FLAT_PART_NETLIST]]

# Every leaf cell mapped
set unmapped 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unmapped
  }
}
if {$unmapped > 0} {
  fail "$unmapped leaf instances have no Liberty cell"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {$parasitics eq "spef"} {
  set top_spef  [require_file [setting FLAT_TOP_SPEF]]
  set part_spef [require_file [setting FLAT_PART_SPEF]]
  flat_check_spef $top_spef $part_spef
}

proc read_parasitics {} {
  if {$::parasitics eq "spef"} {
    flat_read_parasitics $::top_spef $::part_spef $::partitions
  }
}

read_parasitics

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------
# Analysis settings
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# The mode SDC leaves out the flow's own exceptions once SIGNOFF_MODE is set
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

set sdc [file normalize [file join [file dirname [info script]] .. constraints $flat_top_design $mode.sdc]]
read_sdc [require_file $sdc]

# Core clock
if {[llength [get_clocks -quiet clk]] == 0} {
  fail "$sdc defines no clock clk"
}

# Read again: once the SDC has asked for a clock arrival, the timer keeps the
# reduced wire models of that moment, which a later set_load does not reach.
read_parasitics

if {$parasitics eq "spef"} {
  flat_check_annotation
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
# Worst and total negative slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

if {$setup_wns > 1e6 || $hold_wns > 1e6} {
  fail "the $mode constraints leave no path constrained"
}

# Endpoints and worst paths
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end > $reports/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports/hold_paths.rpt

# ------------------------------------------------------------------------------
# Partition boundaries
# ------------------------------------------------------------------------------
# A path crosses a boundary where it passes a pin of a partition copy: into
# one, out of one, or from one copy to its neighbour on the readback chain.
proc worst_slack {side pins} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "none"
  }
  return [format %.3f $slack]
}

# Worst slack by copy and direction
set boundary_pins {}
set table [open $reports/crossing.txt w]
puts $table [format "%-10s %-9s %10s %10s" instance direction setup_wns hold_wns]
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $name/*]
    lappend boundary_pins {*}$pins
    puts $table [format "%-10s %-9s %10s %10s" $name $direction \
      [slack_text [worst_slack max $pins]] [slack_text [worst_slack min $pins]]]
  }
}
close $table

# Every boundary pin
set crossing_setup [worst_slack max $boundary_pins]
set crossing_hold  [worst_slack min $boundary_pins]
if {$crossing_setup eq "" || $crossing_hold eq ""} {
  fail "no constrained path crosses a partition boundary in $mode"
}

report_checks -through $boundary_pins -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -format end > $reports/crossing_setup_endpoints.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 50 -endpoint_path_count 1 \
  -format end > $reports/crossing_hold_endpoints.rpt
report_checks -through $boundary_pins -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports/crossing_setup_paths.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 3 > $reports/crossing_hold_paths.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
# ESTIMATE marks a run whose slack is met on skipped parasitics or ideal
# clocks, which signs nothing off.
if {$setup_wns < 0 || $hold_wns < 0} {
  set verdict FAIL
} elseif {$parasitics eq "spef" && $clocks eq "propagated"} {
  set verdict PASS
} else {
  set verdict ESTIMATE
}

# Summary line
set summary [format "flat_timing %-7s %-4s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f crossing_setup_wns %8.3f crossing_hold_wns %8.3f parasitics %-4s clocks %-10s %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $crossing_setup $crossing_hold $parasitics $clocks $verdict]

set stream [open $reports/summary.txt w]
puts $stream $summary
close $stream

set stream [open $reports/crossing.txt]
puts -nonewline [read $stream]
close $stream
puts $summary
