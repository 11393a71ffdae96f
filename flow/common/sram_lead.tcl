# ==============================================================================
# sram_lead.tcl
# SRAM clock lead from the earliest driving register
# ==============================================================================

# The specification's lead has no derating. Every cell and net of the clock
# paths carries the late derate of the flow's constraints, 1.05, and the clock
# starts at 0 ns, so the late arrivals are divided by it.
set ::txbf_lead_derate 1.05

# Input pins of an SRAM other than its clocks
proc ::txbf_sram_inputs {sram} {
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  return $inputs
}

# Clock pins of the registers whose outputs reach the inputs through logic.
# register_cells maps a register's name to its clock pin. OpenROAD has no
# all_fanin, so the timer's own search is called: flat, all levels, not
# through disabled arcs or constants.
proc ::txbf_sram_drivers {sram register_cells} {
  set drivers {}
  foreach cell [sta::find_fanin_insts [::txbf_sram_inputs $sram] 1 0 0 0 0 0] {
    set name [get_full_name $cell]
    if {[dict exists $register_cells $name]} {
      lappend drivers [dict get $register_cells $name]
    }
  }
  if {[llength $drivers] == 0} {
    utl::error FLW 1024 "No register drives an input of [get_full_name $sram]"
  }
  return [lsort -unique $drivers]
}

# Earliest late arrival among the pins, and the pin that has it
proc ::txbf_earliest {pins} {
  set earliest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      utl::error FLW 1025 "Clock pin [get_full_name $pin] has no clock arrival"
    }
    if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
  }
  return $earliest
}

# Lead of an SRAM clock pin over its earliest driving register, in ns
proc ::txbf_lead {clock_pin drivers} {
  set register [lindex [::txbf_earliest $drivers] 0]
  return [expr {($register - [get_property $clock_pin arrival_max_rise]) / $::txbf_lead_derate}]
}
