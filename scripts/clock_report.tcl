# ==============================================================================
# clock_report.tcl
# Clock insertion delay, skew and SRAM lead
# ==============================================================================

# Run through the flow's 'run' target with one corner in CORNERS, since a
# session with several corners mixes their latencies. TXBF_ODB and TXBF_SDC
# name the database and its constraints, TXBF_SPEF optional parasitics and
# TXBF_CLOCK the clock (clk by default).
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1090 "Clock report wants exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set report_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $::env(TXBF_ODB)
read_sdc $::env(TXBF_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

set_propagated_clock [all_clocks]
if {[info exists ::env(TXBF_SPEF)] && $::env(TXBF_SPEF) ne ""} {
  read_spef $::env(TXBF_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
source $::env(TXBF_FLOW)/common/sram_lead.tcl

# Groups that must not be empty, by design
set required [dict create \
  txbf_part {registers gated sram} \
  hull_txbf {registers partition}]
if {![dict exists $required $::env(DESIGN_NAME)]} {
  utl::error FLW 1091 "No clock groups are defined for $::env(DESIGN_NAME)"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set timing_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set timing_pins [sta::sta_to_db_pin $pin] $pin
}
set register_terms $timing_pins

set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $block_masters] {
  set cells [get_cells -hierarchical -filter "ref_name == $master" *]
  foreach pin [get_pins -of_objects $cells -filter "is_clock == 1"] {
    dict set timing_pins [sta::sta_to_db_pin $pin] $pin
  }
}

# Clock latency inside a hardened partition, from its Liberty view. A macro
# whose view gives none is an SRAM.
proc ::txbf_block_latency {corner master pin_name} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set stream [open $file]
    set text   [read $stream]
    close $stream
    if {![regexp -indices "cell *\\(\"?$master\"?\\)" $text cell_at]} {
      continue
    }
    if {![regexp -indices -start [lindex $cell_at 1] "pin *\\(\"?$pin_name\"?\\)" $text pin_at]} {
      continue
    }
    set start [lindex $pin_at 1]
    set next  [string first "pin" $text [expr {$start + 1}]]
    set path  [string first "max_clock_tree_path" $text $start]
    if {$path < 0 || ($next >= 0 && $path > $next)} {
      continue
    }
    if {[regexp -start $path {cell_rise[^"]*"([-0-9.eE]+)"} $text match latency]} {
      return $latency
    }
  }
  return ""
}

# Every clock pin reached from a clock source, through buffers, inverters
# and clock gates. A pin behind a gate belongs to the gated group.
set groups  [dict create registers {} gated {} sram {} partition {}]
set latency [dict create]
set views   [dict create]
set queue {}
set report_clock clk
if {[info exists ::env(TXBF_CLOCK)] && $::env(TXBF_CLOCK) ne ""} {
  set report_clock $::env(TXBF_CLOCK)
}
foreach source [get_property [get_clocks $report_clock] sources] {
  if {[$source is_top_level_port]} {
    lappend queue [list [[sta::sta_to_db_port [$source port]] getNet] 0]
  } else {
    lappend queue [list [[sta::sta_to_db_pin $source] getNet] 0]
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net gated
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1

  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [dict exists $timing_pins $iterm]} {
      set pin  [dict get $timing_pins $iterm]
      set view [list [$master getName] [[$iterm getMTerm] getName]]
      if {![dict exists $views $view]} {
        dict set views $view [::txbf_block_latency $report_corner {*}$view]
      }
      if {[dict get $views $view] eq ""} {
        dict lappend groups sram $pin
      } else {
        dict lappend groups partition $pin
        dict set latency $pin [dict get $views $view]
      }
      continue
    }
    if {[dict exists $register_terms $iterm]} {
      dict lappend groups [expr {$gated ? "gated" : "registers"}] [dict get $timing_pins $iterm]
      continue
    }

    # Buffers and inverters pass the clock on. Any other cell on the tree
    # is taken as a clock gate.
    set lib_cell [lindex [get_lib_cells [$master getName]] 0]
    set passes   [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$gated || !$passes}]]
      }
    }
  }
}

foreach group [dict get $required $::env(DESIGN_NAME)] {
  if {[llength [dict get $groups $group]] == 0} {
    utl::error FLW 1092 "Clock group '$group' has no pins in $::env(DESIGN_NAME)"
  }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
# Late arrivals at this corner. A partition's clock pin adds the latency
# that its Liberty view gives.
proc ::txbf_arrivals {pins latency} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      utl::error FLW 1093 "Clock pin [get_full_name $pin] has no clock arrival"
    }
    if {[dict exists $latency $pin]} {
      set arrival [expr {$arrival + [dict get $latency $pin]}]
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc ::txbf_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set rows {}
set statistics [dict create]
foreach group {registers gated all sram partition} {
  if {$group eq "all"} {
    set pins [concat [dict get $groups registers] [dict get $groups gated]]
  } else {
    set pins [dict get $groups $group]
  }
  if {[llength $pins] == 0} {
    lappend rows [format "  %-10s %6d %8s %8s %8s %8s %9s" $group 0 - - - - -]
    continue
  }

  set arrivals [::txbf_arrivals $pins $latency]
  set least    [tcl::mathfunc::min {*}$arrivals]
  set most     [tcl::mathfunc::max {*}$arrivals]
  set mean     [::txbf_mean $arrivals]
  set slew     0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  dict set statistics $group [list $least $mean $most]
  lappend rows [format "  %-10s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" \
    $group [llength $pins] $least $mean $most [expr {$most - $least}] $slew]
}

utl::report "Insertion delay of $report_clock at the $report_corner corner (ns, late arrivals)"
utl::report [format "  %-10s %6s %8s %8s %8s %8s %9s" group pins min mean max skew max_slew]
foreach row $rows {
  utl::report $row
}

# ------------------------------------------------------------------------------
# SRAM lead
# ------------------------------------------------------------------------------
# Lead of each SRAM clock pin over the earliest register that drives it
# (sram_lead.tcl), and the worst slacks that it serves: input hold at the
# SRAM and the read path into the capturing registers
lassign [dict get $statistics all] least mean most
set summary [format "CLOCK %s %s %s registers %.3f/%.3f/%.3f skew %.3f" \
  $report_corner $::env(DESIGN_NAME) $report_clock $least $mean $most [expr {$most - $least}]]

if {[dict exists $statistics partition]} {
  lassign [dict get $statistics partition] least mean most
  append summary [format " partitions %.3f/%.3f/%.3f skew %.3f" $least $mean $most [expr {$most - $least}]]
}

# A path end lives only until the next search, so each slack is read at once
proc ::txbf_worst_slack {args} {
  set slacks [lmap path_end [find_timing_paths {*}$args] {get_property $path_end slack}]
  if {[llength $slacks] == 0} {
    utl::error FLW 1094 "No timing path for find_timing_paths $args"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

if {[llength [dict get $groups sram]] > 0} {
  set register_cells [dict create]
  foreach pin [concat [dict get $groups registers] [dict get $groups gated]] {
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set leads     {}
  set holds     {}
  set reads     {}
  utl::report ""
  utl::report "SRAM lead at the $report_corner corner from the earliest driving register, without derating (ns)"
  utl::report [format "  %-46s %8s %8s %10s %10s" sram arrival lead input_hold read_path]
  foreach pin [dict get $groups sram] {
    set sram [get_cells -of_objects $pin]
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set hold [::txbf_worst_slack -path_delay min -to [::txbf_sram_inputs $sram]]
    set read [::txbf_worst_slack -path_delay max -from $pin]
    set arrival [get_property $pin arrival_max_rise]
    set lead    [::txbf_lead $pin [::txbf_sram_drivers $sram $register_cells]]
    lappend leads $lead
    lappend holds $hold
    lappend reads $read
    utl::report [format "  %-46s %8.3f %8.3f %10.3f %10.3f" [get_full_name $sram] $arrival $lead $hold $read]
  }
  if {[llength $leads] == 0} {
    utl::error FLW 1095 "No SRAM clock pin launches the read data"
  }
  append summary [format " sram_lead %.3f/%.3f/%.3f input_hold %.3f read_path %.3f" \
    [tcl::mathfunc::min {*}$leads] [::txbf_mean $leads] [tcl::mathfunc::max {*}$leads] \
    [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::min {*}$reads]]
}

utl::report ""
utl::report $summary
