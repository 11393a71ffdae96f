# ==============================================================================
# timing_model.tcl
# Top's Liberty model from the flat netlist
# ==============================================================================

set flat_prefix timing_model
source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set corner      [setting MODEL_CORNER]
set step        [setting MODEL_STEP]
set transitions [setting MODEL_TRANSITIONS]

if {$corner ni {slow typ fast}} {
  fail "MODEL_CORNER is '$corner', not slow, typ or fast"
}
if {$step ni {transitions model}} {
  fail "MODEL_STEP is '$step', not transitions or model"
}

# ------------------------------------------------------------------------------
# Libraries, netlists and constraints
# ------------------------------------------------------------------------------
foreach library [flat_libraries $corner] {
  if {[catch {read_liberty [require_file $library]} message]} {
    fail "the library $library was not read: $message"
  }
}

set partitions [flat_link [setting MODEL_TOP_NETLIST] [setting MODEL_PART_NETLIST]]

foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    fail "leaf instance [sta::get_full_name $instance] has no Liberty cell"
  }
}

set top_spef  [require_file [setting MODEL_TOP_SPEF]]
set part_spef [require_file [setting MODEL_PART_SPEF]]
flat_check_spef $top_spef $part_spef

# The model covers every mode at once, as no case analysis is set, so that
# scan and test inputs keep their arcs
flat_port_constraints none
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
flat_apply_clocks
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Input transitions
# ------------------------------------------------------------------------------
# The transitions step times each input behind the SDC's driving cell and
# writes the transition that the cell gives into the input's load. The model
# step sets those transitions without the cells, since write_timing_model
# counts a driving cell's delay into every arc of its input and the chip's
# own driver then adds it again. Without any transition the inputs would be
# ideal, and the constraints optimistic by the slew of a real driver.
set transition_kinds {rise max max_rise fall max max_fall rise min min_rise fall min min_fall}

if {$step eq "transitions"} {
  flat_apply_drivers
}

if {$step eq "model"} {
  set stream [open [require_file $transitions]]
  set read 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || [llength [get_ports -quiet [lindex $line 0]]] != 1} {
      fail "$transitions has the line '$line'"
    }
    set port [get_ports [lindex $line 0]]
    foreach {edge side name} $transition_kinds value [lrange $line 1 end] {
      if {![string is double -strict $value] || $value <= 0} {
        fail "$transitions gives [lindex $line 0] the $name transition '$value'"
      }
      set_input_transition -$edge -$side $value $port
    }
    incr read
  }
  close $stream
  if {$read != [llength [all_inputs]]} {
    fail "$transitions holds $read inputs, the design [llength [all_inputs]]"
  }
}

flat_read_parasitics $top_spef $part_spef $partitions
flat_check_annotation

# ------------------------------------------------------------------------------
# Transitions
# ------------------------------------------------------------------------------
if {$step eq "transitions"} {
  set stream [open $transitions w]
  puts $stream "# Input transitions behind the SDC's driving cells, corner $corner, ns"
  puts $stream "# written by scripts/timing_model.tcl"
  puts $stream [format "# %-20s %9s %9s %9s %9s" port max_rise max_fall min_rise min_fall]
  foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
    set pin [sta::find_pin $port]
    set values {}
    foreach {edge side name} $transition_kinds {
      set value [get_property $pin slew_$name]
      if {![string is double -strict $value] || $value <= 0} {
        close $stream
        fail "input $port has the $name transition '$value'"
      }
      lappend values [format %.4f $value]
    }
    puts $stream [format "%-22s %9s %9s %9s %9s" $port {*}$values]
  }
  close $stream
  puts "timing_model: $corner transitions written to $transitions, [llength [all_inputs]] inputs"
  exit 0
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
set model [setting MODEL_LIBERTY]
file mkdir [file dirname $model]
write_timing_model -library_name ${flat_top_design}_$corner -cell_name $flat_top_design $model
if {![file isfile $model] || [file size $model] == 0} {
  fail "write_timing_model wrote no $model"
}
puts "timing_model: $corner model written to $model"
