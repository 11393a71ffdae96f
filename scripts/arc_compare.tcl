# ==============================================================================
# arc_compare.tcl
# Port timing of the top's Liberty model against flat timing
# ==============================================================================

# Anything that can't be read, and any figure that can't be taken, ends the
# session with exit code 1
proc fail {message} {
  puts "arc_compare: ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no file $path"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set corner      [setting ARC_CORNER]
set model       [require_file [setting ARC_MODEL]]
set reports     [setting ARC_REPORTS]
set top_design  hull_txbf
set part_design txbf_part
set part_copies 4
set mode        func
set derate      [expr {[info exists ::env(ARC_DERATE)] && $::env(ARC_DERATE) ne "" ? $::env(ARC_DERATE) : "none"}]

if {$derate ni {none sdc}} {
  fail "ARC_DERATE is '$derate', not none or sdc"
}

file mkdir $reports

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
# Only the clocks, the data inputs' driving cell, the outputs' load and the
# mode's case analysis are taken. Port delays, derating and clock latency
# are left out, as write_timing_model leaves them out of the model. With
# ARC_DERATE = sdc both views take the SDC's derating as well, as a chip
# that times the model with the same variation would.
set sdc_dir [file normalize [file join [file dirname [info script]] .. constraints $top_design]]

proc sdc_lines {path} {
  set stream [open [require_file $path]]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

set clocks   [dict create]
set drivers  {}
set loads    {}
set derates  {}
foreach line [sdc_lines $sdc_dir/flow.sdc] {
  if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line -> name period port]} {
    dict set clocks $name [list $period $port]
  } elseif {[regexp {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\s+-no_clocks\]\s*$} $line -> cell pin]} {
    lappend drivers [list $cell $pin]
  } elseif {[regexp {^set_load\s+(\S+)\s+\[all_outputs\]\s*$} $line -> load]} {
    lappend loads $load
  } elseif {[regexp {^set_timing_derate\s+(-early|-late)\s+(\S+)\s+(-cell_delay|-net_delay)\s*$} $line -> side factor kind]} {
    lappend derates [list $side $factor $kind]
  }
}
if {$derate eq "sdc" && [llength $derates] != 4} {
  fail "$sdc_dir/flow.sdc holds [llength $derates] derating lines, not 4"
}
if {[lsort [dict keys $clocks]] ne {clk pclk tck}} {
  fail "$sdc_dir/flow.sdc defines the clocks '[dict keys $clocks]', not clk, pclk and tck"
}
if {[llength $drivers] != 1 || [llength $loads] != 1} {
  fail "$sdc_dir/flow.sdc holds [llength $drivers] input driving cells and [llength $loads] output loads, not one of each"
}
lassign [lindex $drivers 0] driver_cell driver_pin
set output_load [lindex $loads 0]
dict for {name clock} $clocks {
  if {![string is double -strict [lindex $clock 0]]} {
    fail "clock $name has the period '[lindex $clock 0]'"
  }
}
if {![string is double -strict $output_load]} {
  fail "the output load '$output_load' is not a number"
}

set cases {}
foreach line [sdc_lines $sdc_dir/$mode.sdc] {
  if {[regexp {^set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]\s*$} $line -> value port]} {
    lappend cases $port $value
  } elseif {[regexp {^\s*set_case_analysis} $line]} {
    fail "$sdc_dir/$mode.sdc has a case analysis that is not understood: '$line'"
  }
}
if {[llength $cases] == 0} {
  fail "$sdc_dir/$mode.sdc sets no case analysis"
}

# Applied alike to the model's wrapper and to the flat netlist
proc constrain_ports {} {
  dict for {name clock} $::clocks {
    lassign $clock period port
    create_clock -name $name -period $period [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk -group pclk -group tck

  foreach {port value} $::cases {
    set_case_analysis $value [get_ports $port]
  }
  set_driving_cell -lib_cell $::driver_cell -pin $::driver_pin [all_inputs -no_clocks]
  set_load $::output_load [all_outputs]
  if {$::derate eq "sdc"} {
    foreach line $::derates {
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
set cell_dir [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set sram_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

switch $corner {
  slow {
    set libraries [list $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib]
  }
  default {
    fail "ARC_CORNER is '$corner', not slow or fast"
  }
}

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
# No Liberty of the partition is read, so that each copy links to its netlist
foreach netlist [list [setting ARC_TOP_NETLIST] [setting ARC_PART_NETLIST]] {
  if {[catch {read_verilog [require_file $netlist]} message]} {
    fail "the netlist $netlist was not read: $message"
  }
}
if {![link_design -no_black_boxes $top_design]} {
  fail "$top_design does not link with the netlists and libraries given"
}

# Partition copies
set partitions [get_cells -quiet -filter "ref_name == $part_design" *]
if {[llength $partitions] != $part_copies} {
  fail "$top_design holds [llength $partitions] copies of $part_design, not $part_copies"
}
foreach partition $partitions {
  if {[$partition is_leaf]} {
    fail "[get_full_name $partition] is a leaf cell, not the $part_design netlist"
  }
}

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

# Parasitics, with the design name of each SPEF header checked
proc spef_design {path} {
  set stream [open $path]
  set design ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
  }
  close $stream
  return $design
}

set top_spef  [require_file [setting ARC_TOP_SPEF]]
set part_spef [require_file [setting ARC_PART_SPEF]]
foreach {path design} [list $top_spef $top_design $part_spef $part_design] {
  set found [spef_design $path]
  if {$found ne $design} {
    fail "$path holds the parasitics of '$found', not of $design"
  }
}

constrain_ports

if {[catch {read_spef $top_spef} message]} {
  fail "$top_spef was not read: $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path [get_full_name $partition] $part_spef} message]} {
    fail "$part_spef was not read into [get_full_name $partition]: $message"
  }
}

# Every driver with a load must be annotated. A net that crosses a
# partition edge is annotated in two pieces, one from each level's
# extraction, so a partial driver passes when each load that it misses lies
# on the other side of that edge.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set drivers {}
set missed  [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "missing" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend drivers $section $name
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    dict lappend missed $name $load
  } elseif {[string trim $line] ne ""} {
    fail "the parasitic annotation report has an unknown line '$line'"
  }
}
if {$section ne "partial"} {
  fail "the parasitic annotation report was not understood"
}

proc copy_of {name} {
  return [expr {[regexp {^(u_part[0-3])/} $name -> copy] ? $copy : "top"}]
}

set boundary 0
set missing  0
foreach {section name} $drivers {
  if {$section eq "partial" && [dict exists $missed $name]} {
    set crossing 1
    foreach load [dict get $missed $name] {
      if {[copy_of $load] eq [copy_of $name]} {
        set crossing 0
      }
    }
    if {$crossing} {
      incr boundary
      continue
    }
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "unannotated driver $name is not in the netlist"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$section eq "partial" || $loads > 0} {
    if {$missing < 20} {
      puts "arc_compare: driver $name with $loads loads, annotation $section"
    }
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing drivers with loads lack parasitics"
}
puts "arc_compare: every driver with a load is annotated, $boundary across a partition edge in two pieces"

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
