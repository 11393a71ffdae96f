# ==============================================================================
# arc_compare.tcl
# Port timing of the top's Liberty model against flat timing
# ==============================================================================

set flat_prefix arc_compare
source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set corner      [setting ARC_CORNER]
set model       [require_file [setting ARC_MODEL]]
set reports     [setting ARC_REPORTS]
set mode        func
set derate      [setting ARC_DERATE none]
set limit       [setting ARC_LIMIT]

if {$derate ni {none sdc}} {
  fail "ARC_DERATE is '$derate', not none or sdc"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "ARC_LIMIT is '$limit', not a positive time in ns"
}

file mkdir $reports

set top_design $flat_top_design

# Port groups of the interface specification, each timed against its own
# clock. line_ready shares the pulser budget but is a group of its own.
set groups {
  line_inputs    input  clk  {line_valid line_index*}
  trig           input  clk  {trig}
  line_ready     output clk  {line_ready}
  pulser_outputs output clk  {pulse_code* pulse_strobe}
  apb_inputs     input  pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_outputs    output pclk {apb_prdata* apb_pready apb_pslverr}
  jtag_inputs    input  tck  {tdi tms}
  jtag_output    output tck  {tdo}
}

# ------------------------------------------------------------------------------
# Port constraints from the flow and mode SDC
# ------------------------------------------------------------------------------
# The clocks, the driving cells, the outputs' load and the mode's case
# analysis, applied alike to the model's wrapper and to the flat netlist,
# as a chip times the model. With ARC_DERATE = sdc both views take the
# SDC's derating as well.
flat_port_constraints $mode

proc constrain_ports {} {
  flat_apply_clocks
  flat_apply_drivers
  set_load [dict get $::flat_ports load] [all_outputs]
  if {$::derate eq "sdc"} {
    foreach line [dict get $::flat_ports derates] {
      lassign $line side factor kind
      set_timing_derate $side $factor $kind
    }
  }

  foreach {group direction clock patterns} $::groups {
    foreach pattern $patterns {
      if {[llength [get_ports -quiet $pattern]] == 0} {
        fail "[current_design] has no port $pattern of group $group"
      }
    }
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay 0.0 -clock $clock $ports
    } else {
      set_output_delay 0.0 -clock $clock $ports
    }
  }
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
if {$corner ni {slow typ fast}} {
  fail "ARC_CORNER is '$corner', not slow, typ or fast"
}
set libraries [flat_libraries $corner]

proc read_library {path} {
  if {[catch {read_liberty [require_file $path]} message]} {
    fail "the library $path was not read: $message"
  }
  set libraries [sta::liberty_library_iterator]
  set found ""
  while {[$libraries has_next]} {
    set library [$libraries next]
    if {[get_property $library filename] eq $path} {
      set found $library
    }
  }
  $libraries finish
  if {$found eq ""} {
    fail "the library $path was not read"
  }
  return $found
}

foreach library $libraries {
  read_library $library
}

# The model is read before any netlist, so that the wrapper's instance
# links to its cell and not to the flat netlist's module of the same name
set model_library [read_library $model]
set model_cell    [$model_library find_liberty_cell $top_design]
if {$model_cell eq "NULL" || $model_cell eq ""} {
  fail "$model holds no cell $top_design"
}
if {[llength [get_lib_cells -quiet */$top_design]] != 1} {
  fail "more than one library read holds a cell $top_design"
}
puts "arc_compare: model $model, library [$model_library name]"

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------
# Inputs give the setup and hold slack at zero input delay, outputs the
# latest and earliest arrival after their launching clock edge.
proc figure {value what} {
  if {![string is double -strict $value]} {
    fail "$what is '$value', not a number"
  }
  set value [sta::time_sta_ui $value]
  if {abs($value) > 1e6} {
    fail "$what is $value, not a timed figure"
  }
  return $value
}

proc launch_time {path_end what} {
  set tag [[$path_end path] tag]
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])(\s|$)} $tag -> clock mark]} {
    fail "$what has no launching clock edge in its tag '$tag'"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [[sta::find_clock $clock] time $edge]
}

proc measure {view} {
  set figures [dict create]
  foreach {group direction clock patterns} $::groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach side {max min} {
        set check [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : $side}]
        set what "$view $check of $name"
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack]
        } else {
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack]
        }
        if {[llength $ends] == 0} {
          dict set figures $group $name $check none
          continue
        }
        set end [lindex $ends 0]
        if {$direction eq "input"} {
          set value [figure [$end slack] $what]
        } else {
          set value [figure [expr {[$end data_arrival_time] - [launch_time $end $what]}] $what]
        }
        dict set figures $group $name $check $value
      }
    }

    # Worst path of the group
    set ports [get_ports $patterns]
    foreach side {max min} {
      set check [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : $side}]
      set through [expr {$direction eq "input" ? "-from" : "-to"}]
      report_checks $through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -fields {slew capacitance fanout input_pin} -digits 3 > $::reports/${view}_${group}_${check}.rpt
    }
  }
  return $figures
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
# One-instance wrapper with the model cell's ports
set wrapper_design ${top_design}_model
set wrapper $reports/$wrapper_design.v
set ports        {}
set connections  {}
set declarations {}
set port_iterator [$model_cell liberty_port_iterator]
while {[$port_iterator has_next]} {
  set port [$port_iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name      [$port name]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    fail "model port $name has the direction '$direction'"
  }
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {![regexp {\[(\d+)\]$} [$member name] -> index]} {
        fail "model bus $name has the member '[$member name]'"
      }
      lappend indices $index
    }
    $members finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$port_iterator finish

set stream [open $wrapper w]
puts $stream "module $wrapper_design ([join $ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $top_design u_model ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

if {[catch {read_verilog $wrapper} message]} {
  fail "the model wrapper $wrapper was not read: $message"
}
if {![link_design $wrapper_design]} {
  fail "the model wrapper does not link"
}
set model_instance [get_cells u_model]
if {[[$model_instance liberty_cell] liberty_library] ne $model_library} {
  fail "the wrapper's instance is not linked to the cell of $model"
}

constrain_ports
set model_figures [measure model]

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------
set partitions [flat_link [setting ARC_TOP_NETLIST] [setting ARC_PART_NETLIST]]

# Every leaf cell mapped, none to the model
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    fail "leaf instance [sta::get_full_name $instance] has no Liberty cell"
  }
  if {[$cell liberty_library] eq $model_library} {
    fail "leaf instance [sta::get_full_name $instance] is linked to the model"
  }
}

# Parasitics, read once the ports are constrained
set top_spef  [require_file [setting ARC_TOP_SPEF]]
set part_spef [require_file [setting ARC_PART_SPEF]]
flat_check_spef $top_spef $part_spef

constrain_ports
flat_read_parasitics $top_spef $part_spef $partitions
flat_check_annotation

set flat_figures [measure flat]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
# Every port of a group must be timed in both views or in neither, and every
# group must have a path in both. The difference is model minus flat.
proc worst {check values} {
  if {$check in {setup hold min}} {
    return [tcl::mathfunc::min {*}$values]
  }
  return [tcl::mathfunc::max {*}$values]
}

set table [open $reports/ports.txt w]
puts $table [format "%-16s %-18s %-6s %9s %9s %9s" group port check model flat difference]

set errors   {}
set untimed  {}
set largest  {0.0 none none}
set lines    {}
foreach {group direction clock patterns} $groups {
  set names [lsort [dict keys [dict get $flat_figures $group]]]
  set model_names [lsort [dict keys [dict get $model_figures $group]]]
  foreach name $names {
    if {$name ni $model_names} {
      lappend errors "model has no port $name"
    }
  }
  foreach name $model_names {
    if {$name ni $names} {
      lappend errors "flat netlist has no port $name"
    }
  }

  set checks [expr {$direction eq "input" ? {setup hold} : {max min}}]
  set summary [format "arc_compare %-4s %-14s ports %3d" $corner $group [llength $names]]
  set group_largest {0.0 none none}
  foreach check $checks {
    set model_values {}
    set flat_values  {}
    foreach name $names {
      if {![dict exists $model_figures $group $name]} {
        continue
      }
      set model_value [dict get $model_figures $group $name $check]
      set flat_value  [dict get $flat_figures $group $name $check]
      if {$model_value eq "none" && $flat_value eq "none"} {
        lappend untimed "$name $check"
        continue
      }
      if {$model_value eq "none" || $flat_value eq "none"} {
        set shown [lmap value [list $model_value $flat_value] {expr {$value eq "none" ? $value : [format %.3f $value]}}]
        lappend errors "$name has a $check path in only one view (model [lindex $shown 0], flat [lindex $shown 1])"
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      puts $table [format "%-16s %-18s %-6s %9.3f %9.3f %9.3f" $group $name $check $model_value $flat_value $difference]
      lappend model_values $model_value
      lappend flat_values  $flat_value
      if {abs($difference) > abs([lindex $group_largest 0])} {
        set group_largest [list $difference $name $check]
      }
    }
    if {[llength $model_values] == 0} {
      lappend errors "group $group has no $check path"
      append summary [format " %s none" $check]
      continue
    }
    set model_worst [worst $check $model_values]
    set flat_worst  [worst $check $flat_values]
    set difference  [expr {$model_worst - $flat_worst}]
    append summary [format " %s model %7.3f flat %7.3f diff %7.3f" $check $model_worst $flat_worst $difference]
  }
  lassign $group_largest difference name check
  append summary [format " port_diff %7.3f %s %s" $difference $name $check]
  if {abs($difference) > abs([lindex $largest 0])} {
    set largest [list $difference $name $check]
  }
  lappend lines $summary
}
close $table

foreach name [lsort -unique $untimed] {
  puts "arc_compare: NOTE: $name has no path in either view"
}
foreach message $errors {
  puts "arc_compare: ERROR: $message"
}
foreach line $lines {
  puts $line
}
if {[llength $errors] > 0} {
  fail "[llength $errors] port figures do not compare"
}

lassign $largest difference name check
set final [format "arc_compare %-4s largest difference %.3f ns at %s %s, derating %s" $corner $difference $name $check $derate]
set stream [open $reports/summary.txt w]
puts $stream [join [concat $lines [list $final]] "\n"]
close $stream
puts $final

if {abs($difference) > $limit} {
  fail [format "%s %s differs by %.3f ns, more than the limit of %.3f ns" $name $check $difference $limit]
}
