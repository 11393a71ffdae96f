# ==============================================================================
# flat_design.tcl
# Top and partition copies loaded flat in sta
# ==============================================================================

# Sourced first by flat_timing.tcl, arc_compare.tcl and timing_model.tcl,
# each of which sets flat_prefix to its own name for its messages

# ------------------------------------------------------------------------------
# Failures and settings
# ------------------------------------------------------------------------------
# Anything that can't be read, and any figure that can't be taken, ends the
# session with exit code 1
proc fail {message} {
  puts "$::flat_prefix: ERROR: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no file $path"
  }
  return $path
}

set flat_script_dir  [file dirname [file normalize [info script]]]
set flat_top_design  hull_txbf
set flat_part_design txbf_part
set flat_part_copies 4

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
proc flat_libraries {corner} {
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

  switch $corner {
    slow    { return [list $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib] }
    typ     { return [list $cell_dir/sg13g2_stdcell_typ_1p20V_25C.lib   $sram_dir/${sram}_typ_1p20V_25C.lib] }
    fast    { return [list $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib] }
    default { fail "no libraries for the corner '$corner'" }
  }
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# No Liberty of the partition is read, so that each copy links to its
# netlist. Returns the partition copies.
proc flat_link {top_netlist part_netlist} {
  foreach netlist [list $top_netlist $part_netlist] {
    if {[catch {read_verilog [require_file $netlist]} message]} {
      fail "the netlist $netlist was not read: $message"
    }
  }
  if {![link_design -no_black_boxes $::flat_top_design]} {
    fail "$::flat_top_design does not link with the netlists and libraries given"
  }

  set partitions [get_cells -quiet -filter "ref_name == $::flat_part_design" *]
  if {[llength $partitions] != $::flat_part_copies} {
    fail "$::flat_top_design holds [llength $partitions] copies of $::flat_part_design, not $::flat_part_copies"
  }
  foreach partition $partitions {
    if {[$partition is_leaf]} {
      fail "[get_full_name $partition] is a leaf cell, not the $::flat_part_design netlist"
    }
  }
  return $partitions
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
proc flat_spef_design {path} {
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

# Design names of the SPEF headers
proc flat_check_spef {top_spef part_spef} {
  foreach {path design} [list $top_spef $::flat_top_design $part_spef $::flat_part_design] {
    set found [flat_spef_design [require_file $path]]
    if {$found ne $design} {
      fail "$path holds the parasitics of '$found', not of $design"
    }
  }
}

proc flat_read_parasitics {top_spef part_spef partitions} {
  if {[catch {read_spef $top_spef} message]} {
    fail "$top_spef was not read: $message"
  }
  foreach partition $partitions {
    if {[catch {read_spef -path [get_full_name $partition] $part_spef} message]} {
      fail "$part_spef was not read into [get_full_name $partition]: $message"
    }
  }
}

# Every driver with a load must be annotated. A net that crosses a
# partition edge is annotated in two pieces, one from each level's
# extraction, and the timer reports the driver's side as partial. Such a
# driver counts as annotated when every load that it misses lies on the
# other side of that edge. The report lists each driver with one space
# ahead of its name, and under a partial one the loads that it misses.
proc flat_copy_of {name} {
  return [expr {[regexp {^(u_part[0-3])/} $name -> copy] ? $copy : "top"}]
}

proc flat_check_annotation {} {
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

  set boundary 0
  set missing  0
  foreach {section name} $drivers {
    if {$section eq "partial" && [dict exists $missed $name]} {
      set crossing 1
      foreach load [dict get $missed $name] {
        if {[flat_copy_of $load] eq [flat_copy_of $name]} {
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
        puts "$::flat_prefix: driver $name with $loads loads, annotation $section"
      }
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing drivers with loads lack parasitics"
  }
  puts "$::flat_prefix: every driver with a load is annotated, $boundary across a partition edge in two pieces"
}

# ------------------------------------------------------------------------------
# Port constraints of the flow and mode SDC
# ------------------------------------------------------------------------------
# Only the clocks, the driving cells, the outputs' load, the derating and
# the mode's case analysis are taken, into the dict ::flat_ports. Port
# delays, uncertainty and exceptions are left out, as write_timing_model
# leaves them out of a model.
proc flat_sdc_lines {path} {
  set stream [open [require_file $path]]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

proc flat_port_constraints {mode} {
  set sdc_dir [file normalize [file join $::flat_script_dir .. constraints $::flat_top_design]]

  set clocks  [dict create]
  set drivers [dict create]
  set loads   {}
  set derates {}
  foreach line [flat_sdc_lines $sdc_dir/flow.sdc] {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line -> name period port]} {
      if {![string is double -strict $period]} {
        fail "clock $name has the period '$period'"
      }
      dict set clocks $name [list $period $port]
    } elseif {[regexp {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\s+-no_clocks\]\s*$} $line -> cell pin]} {
      dict lappend drivers data [list $cell $pin]
    } elseif {[regexp {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[get_ports\s+\{clk pclk tck\}\]\s*$} $line -> cell pin]} {
      dict lappend drivers clock [list $cell $pin]
    } elseif {[regexp {^set_driving_cell} $line]} {
      fail "$sdc_dir/flow.sdc has a driving cell that is not understood: '$line'"
    } elseif {[regexp {^set_load\s+(\S+)\s+\[all_outputs\]\s*$} $line -> load]} {
      lappend loads $load
    } elseif {[regexp {^set_timing_derate\s+(-early|-late)\s+(\S+)\s+(-cell_delay|-net_delay)\s*$} $line -> side factor kind]} {
      lappend derates [list $side $factor $kind]
    }
  }
  if {[lsort [dict keys $clocks]] ne {clk pclk tck}} {
    fail "$sdc_dir/flow.sdc defines the clocks '[dict keys $clocks]', not clk, pclk and tck"
  }
  foreach kind {clock data} {
    if {![dict exists $drivers $kind] || [llength [dict get $drivers $kind]] != 1} {
      fail "$sdc_dir/flow.sdc does not hold one driving cell for the $kind inputs"
    }
  }
  if {[llength $loads] != 1 || ![string is double -strict [lindex $loads 0]]} {
    fail "$sdc_dir/flow.sdc does not hold one numeric load on all outputs"
  }
  if {[llength $derates] != 4} {
    fail "$sdc_dir/flow.sdc holds [llength $derates] derating lines, not 4"
  }

  set cases {}
  if {$mode ne "none"} {
    foreach line [flat_sdc_lines $sdc_dir/$mode.sdc] {
      if {[regexp {^set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]\s*$} $line -> value port]} {
        lappend cases $port $value
      } elseif {[regexp {^\s*set_case_analysis} $line]} {
        fail "$sdc_dir/$mode.sdc has a case analysis that is not understood: '$line'"
      }
    }
    if {[llength $cases] == 0} {
      fail "$sdc_dir/$mode.sdc sets no case analysis"
    }
  }

  set ::flat_ports [dict create clocks $clocks \
                      clock_driver [lindex [dict get $drivers clock] 0] \
                      data_driver  [lindex [dict get $drivers data] 0] \
                      load [lindex $loads 0] derates $derates cases $cases]
}

# Clocks, propagated and asynchronous to each other, and the case analysis
proc flat_apply_clocks {} {
  dict for {name clock} [dict get $::flat_ports clocks] {
    lassign $clock period port
    create_clock -name $name -period $period [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group clk -group pclk -group tck

  foreach {port value} [dict get $::flat_ports cases] {
    set_case_analysis $value [get_ports $port]
  }
}

# The SDC's driving cells on the clock and data inputs
proc flat_apply_drivers {} {
  lassign [dict get $::flat_ports clock_driver] cell pin
  set ports [lmap clock [dict values [dict get $::flat_ports clocks]] {lindex $clock 1}]
  set_driving_cell -lib_cell $cell -pin $pin [get_ports $ports]
  lassign [dict get $::flat_ports data_driver] cell pin
  set_driving_cell -lib_cell $cell -pin $pin [all_inputs -no_clocks]
}
