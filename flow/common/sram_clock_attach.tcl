# ==============================================================================
# sram_clock_attach.tcl
# SRAM clock branch with a lead set from timing
# ==============================================================================

# Runs after the tree is built and before timing repair, so that hold repair
# sees the lead. In a session with several corners the late arrivals are the
# slow corner's, since it is the latest of them, and the lead is set there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(TXBF_FLOW)/common/sram_lead.tcl

set property [odb::dbStringProperty_find $block txbf_sram_clock_pins]
if {$property eq "NULL"} {
  utl::error FLW 1010 "No SRAM clock pins were taken off the clock net before the tree"
}
set detached [$property getValue]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# The lead serves the SRAM input hold and the read path and is paid for by
# input setup. It counts from the earliest register that drives each SRAM,
# and the tree builds 1.1 ns in a window of 1.0 to 1.5 ns (plan.rst section
# 6.2). The SRAM clock slew is held at the slow corner to the 0.15 ns that
# sign-off allows at typical, which leaves about 20% in hand. Taps are looked
# for up to 0.6 ns ahead of the window, to cover two buffers and their wire,
# and up to 1,300 um away, since the root's nets lie about 1,000 to 1,250 um
# from the wave port SRAMs and only they arrive early enough for 1.1 ns.
set lead_least     1.00
set lead_most      1.50
set lead_target    1.10
set lead_guard     0.03
set max_fanout     8
set max_slew       0.15
set tap_reach      1300.0
set tap_band       0.10
set tap_count      2
set tap_ahead      0.60
set branch_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Hold repair aims at this margin, and so does the lead
set hold_margin 0.0
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
set register_cells [dict create]
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
if {[dict size $register_cells] == 0} {
  utl::error FLW 1011 "No register clock pin in the design"
}

# ------------------------------------------------------------------------------
# SRAMs and their clock pins
# ------------------------------------------------------------------------------
set root_nets {}
set sram_terms [dict create]
foreach entry $detached {
  lassign $entry inst_name term_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
    utl::error FLW 1012 "SRAM clock pin $inst_name/$term_name is not in the design"
  }
  dict lappend sram_terms $inst_name [$inst findITerm $term_name]
  lappend root_nets $net_name
}
set root_nets [lsort -unique $root_nets]

# Timing pins of each SRAM, found through the timer's names
set sram_pins [dict create]
set sram_masters [lsort -unique [lmap name [dict keys $sram_terms] {[[$block findInst $name] getMaster] getName}]]
foreach master $sram_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *]] {
    set iterm [sta::sta_to_db_pin $pin]
    set name  [[$iterm getInst] getName]
    if {[dict exists $sram_terms $name]} {
      dict lappend sram_pins $name [list [[$iterm getMTerm] getName] $pin]
    }
  }
}

proc ::txbf_sram_pin {sram_pins sram term} {
  foreach entry [dict get $sram_pins $sram] {
    if {[lindex $entry 0] eq $term} {
      return [lindex $entry 1]
    }
  }
  utl::error FLW 1013 "SRAM pin $sram/$term has no timing pin"
}

# Registers that drive each SRAM, whose earliest arrival sets its lead
set sram_drivers [dict create]
foreach sram [dict keys $sram_terms] {
  set cell [get_cells -of_objects [::txbf_sram_pin $sram_pins $sram A_CLK]]
  dict set sram_drivers $sram [::txbf_sram_drivers $cell $register_cells]
}

proc ::txbf_reference {sram_drivers sram} {
  return [lindex [::txbf_earliest [dict get $sram_drivers $sram]] 0]
}

# ------------------------------------------------------------------------------
# Tap points of the register tree
# ------------------------------------------------------------------------------
# Only nets reached from the root through buffers are taps, so that no SRAM
# hangs behind a clock gate or an inverted clock.
set taps  {}
set queue $root_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  lappend taps $net_name
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells [$master getName]] 0]
    if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [[$output getNet] getName]
    }
  }
}

proc ::txbf_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc ::txbf_driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

proc ::txbf_buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# ------------------------------------------------------------------------------
# Branch buffers
# ------------------------------------------------------------------------------
# Each branch is two buffers. The driver stands at the point of its tap net
# nearest the SRAM, so that the tap carries only a short stub, since a long
# stub on an upper tree net would slow every register below it. The driver
# carries the clock across the floor to the leaf buffer just outside the
# macro edge that holds the clock pins, which keeps the SRAM clock slew low.
set branches [dict create]
set index 0
foreach sram [lsort [dict keys $sram_terms]] {
  set terms [dict get $sram_terms $sram]
  set x 0
  set y 0
  foreach iterm $terms {
    lassign [$iterm getAvgXY] found term_x term_y
    set x [expr {$x + $term_x / [llength $terms]}]
    set y [expr {$y + $term_y / [llength $terms]}]
  }
  set box [[$block findInst $sram] getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 3 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 3 * $dbu}]
  }

  set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $branch_masters 0]] sram_clock_driver_$index]
  set leaf   [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $branch_masters 0]] sram_clock_buffer_$index]
  foreach buffer [list $driver $leaf] {
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  set trunk_net [odb::dbNet_create $block sram_clock_trunk_$index]
  set leaf_net  [odb::dbNet_create $block sram_clock_net_$index]
  $trunk_net setSigType CLOCK
  $leaf_net  setSigType CLOCK
  [$driver getFirstOutput] connect $trunk_net
  [::txbf_buffer_input $leaf] connect $trunk_net
  [$leaf getFirstOutput] connect $leaf_net
  foreach iterm $terms {
    $iterm connect $leaf_net
  }
  dict set branches $sram [list $driver $leaf [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr index
}

proc ::txbf_release {driver} {
  set input [::txbf_buffer_input $driver]
  set net   [$input getNet]
  if {$net ne "NULL"} {
    $input disconnect
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

proc ::txbf_hang {block driver leaf tap driver_master leaf_master x y} {
  ::txbf_release $driver
  $driver swapMaster [[ord::get_db] findMaster $driver_master]
  $leaf   swapMaster [[ord::get_db] findMaster $leaf_master]
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  [::txbf_buffer_input $driver] connect [$block findNet $tap]
  est::estimate_parasitic_net [get_nets $tap]
  est::estimate_parasitic_net [get_nets [[[$driver getFirstOutput] getNet] getName]]
  est::estimate_parasitic_net [get_nets [[[$leaf getFirstOutput] getNet] getName]]
}

# ------------------------------------------------------------------------------
# Arrival of every tap and buffer size
# ------------------------------------------------------------------------------
# Each branch is tried on the nearest taps whose arrival lies ahead of the
# lead window, with every pair of sizes. The arrivals found give the choice
# for any lead inside the window without timing every tap again.
set trials [dict create]
foreach sram [dict keys $branches] {
  lassign [dict get $branches $sram] driver leaf leaf_x leaf_y
  set clock_pin [::txbf_sram_pin $sram_pins $sram A_CLK]
  set reference [::txbf_reference $sram_drivers $sram]
  set latest    [expr {$reference - $lead_least * $::txbf_lead_derate}]
  set earliest  [expr {$reference - ($lead_most + $tap_ahead) * $::txbf_lead_derate}]
  set bands    [dict create]
  foreach tap $taps {
    set net [$block findNet $tap]
    if {[::txbf_net_loads $net] >= $max_fanout} {
      continue
    }
    set arrival [::txbf_driver_arrival $net]
    if {$arrival > $latest || $arrival < $earliest} {
      continue
    }
    set reach 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found term_x term_y
      set distance [expr {abs($term_x / $dbu - $leaf_x) + abs($term_y / $dbu - $leaf_y)}]
      if {$distance < $reach} {
        set reach   $distance
        set point_x $term_x
        set point_y $term_y
      }
    }
    if {$reach <= $tap_reach} {
      dict lappend bands [expr {int(($arrival - $earliest) / $tap_band)}] [list $tap $reach $point_x $point_y]
    }
  }

  # The nearest taps of every band of arrival, so that early taps far away
  # are tried as well as late ones close by
  set candidates {}
  foreach band [dict keys $bands] {
    lappend candidates {*}[lrange [lsort -real -index 1 [dict get $bands $band]] 0 [expr {$tap_count - 1}]]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 1014 "No tap of the register tree within $tap_reach um of $sram"
  }

  foreach candidate $candidates {
    lassign $candidate tap reach point_x point_y
    foreach driver_master $branch_masters {
      foreach leaf_master $branch_masters {
        ::txbf_hang $block $driver $leaf $tap $driver_master $leaf_master $point_x $point_y
        if {[get_property $clock_pin slew_max_rise] <= $max_slew} {
          set arrival [get_property $clock_pin arrival_max_rise]
          dict lappend trials $sram [list $tap $driver_master $leaf_master $point_x $point_y $arrival]
        }
      }
    }
    ::txbf_release $driver
  }
  if {![dict exists $trials $sram]} {
    utl::error FLW 1022 "No tap gives $sram a clock slew of $max_slew ns or less"
  }
  set arrivals [lmap trial [dict get $trials $sram] {lindex $trial 5}]
  utl::info FLW 1026 [format "%s earliest driver %.3f ns, %d taps, arrivals %.3f to %.3f ns" $sram $reference \
    [llength $candidates] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ------------------------------------------------------------------------------
# Choice of tap and sizes
# ------------------------------------------------------------------------------
# Each SRAM first takes the choice of least error in its own trials among
# those inside the lead window. SRAMs that share a tap load it together, so
# the best few choices of each are then timed again with all the others in
# place. A tap keeps at most the Liberty fanout limit of 8, which binds
# clock nets too.
proc ::txbf_attach {block branches trials sram_pins sram_drivers lead window max_fanout} {
  lassign $window least most
  set derate $::txbf_lead_derate
  foreach pass {cached timed} {
    foreach sram [dict keys $branches] {
      set reference [::txbf_reference $sram_drivers $sram]
      set target    [expr {$reference - $lead * $derate}]
      lassign [dict get $branches $sram] driver leaf
      set clock_pin [::txbf_sram_pin $sram_pins $sram A_CLK]
      ::txbf_release $driver

      set ranked {}
      foreach trial [dict get $trials $sram] {
        set arrival [lindex $trial 5]
        set reached [expr {($reference - $arrival) / $derate}]
        if {$reached >= $least && $reached <= $most} {
          lappend ranked [lreplace $trial 5 5 [expr {abs($target - $arrival)}]]
        }
      }

      set chosen {}
      set tried  0
      foreach choice [lsort -real -index 5 $ranked] {
        if {[::txbf_net_loads [$block findNet [lindex $choice 0]]] >= $max_fanout} {
          continue
        }
        if {$pass eq "cached"} {
          set chosen $choice
          break
        }
        ::txbf_hang $block $driver $leaf {*}[lrange $choice 0 4]
        set arrival [get_property $clock_pin arrival_max_rise]
        set error   [expr {abs($target - $arrival)}]
        set reached [expr {($reference - $arrival) / $derate}]
        set inside  [expr {$reached >= $least && $reached <= $most}]
        if {$inside && ($chosen eq {} || $error < [lindex $chosen 5])} {
          set chosen [lreplace $choice 5 5 $error]
        }
        ::txbf_release $driver
        if {[incr tried] == 8} {
          break
        }
      }
      if {$chosen eq {}} {
        utl::error FLW 1015 "No tap gives $sram a lead inside $least to $most ns below the fanout limit"
      }
      ::txbf_hang $block $driver $leaf {*}[lrange $chosen 0 4]
    }
  }

  foreach sram [dict keys $branches] {
    lassign [dict get $branches $sram] driver leaf
    set clock_pin [::txbf_sram_pin $sram_pins $sram A_CLK]
    set target    [expr {[::txbf_reference $sram_drivers $sram] - $lead * $derate}]
    utl::info FLW 1023 [format "%s arrival %.3f ns for %.3f ns from %s through %s and %s" $sram \
      [get_property $clock_pin arrival_max_rise] $target [[[::txbf_buffer_input $driver] getNet] getName] \
      [[$driver getMaster] getName] [[$leaf getMaster] getName]]
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# SRAM timing
# ------------------------------------------------------------------------------
proc ::txbf_worst_slack {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    utl::error FLW 1016 "No timing path for find_timing_paths $args"
  }
  return $worst
}

# Lead of each SRAM over its earliest driving register, and its worst
# slacks: input hold and setup at the SRAM pins, read path and read data
# hold at the registers that capture it. The fast lead is read from the
# early arrivals, which are the fast corner's.
proc ::txbf_sram_timing {sram_pins sram_drivers sram_names} {
  set timing [dict create]
  foreach sram $sram_names {
    set clock_pin [::txbf_sram_pin $sram_pins $sram A_CLK]
    set inputs {}
    foreach entry [dict get $sram_pins $sram] {
      set pin [lindex $entry 1]
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    set early_register [tcl::mathfunc::min {*}[lmap pin [dict get $sram_drivers $sram] {get_property $pin arrival_min_rise}]]
    dict set timing $sram slow_lead  [::txbf_lead $clock_pin [dict get $sram_drivers $sram]]
    dict set timing $sram fast_lead  [expr {$early_register - [get_property $clock_pin arrival_min_rise]}]
    dict set timing $sram slow_hold  [::txbf_worst_slack -path_delay min -to $inputs -scenes slow]
    dict set timing $sram fast_hold  [::txbf_worst_slack -path_delay min -to $inputs -scenes fast]
    dict set timing $sram slow_setup [::txbf_worst_slack -path_delay max -to $inputs -scenes slow]
    dict set timing $sram slow_read  [::txbf_worst_slack -path_delay max -from $clock_pin -scenes slow]
    dict set timing $sram fast_read_hold [::txbf_worst_slack -path_delay min -from $clock_pin -scenes fast]
  }
  return $timing
}

proc ::txbf_print_timing {title timing} {
  set columns {slow_lead fast_lead slow_hold fast_hold slow_setup slow_read fast_read_hold}
  utl::report "$title"
  utl::report [format "  %-44s %9s %9s %9s %9s %10s %9s %14s" sram {*}$columns]
  foreach sram [dict keys $timing] {
    set values {}
    foreach column $columns {
      lappend values [format %.3f [dict get $timing $sram $column]]
    }
    utl::report [format "  %-44s %9s %9s %9s %9s %10s %9s %14s" $sram {*}$values]
  }
}

# ------------------------------------------------------------------------------
# Lead from the hold requirement and the read path
# ------------------------------------------------------------------------------
# Every slack moves with the SRAM clock about one for one: a larger lead adds
# to input hold and the read path and takes from input setup. The SRAM clock
# slew and the hold constraint change with the tap, so the lead is found
# again at each lead tried. It only rises from round to round, so that the
# search ends. The guard keeps the lead reached, within the step of taps and
# sizes, inside the window.
proc ::txbf_lead_choice {timing hold_margin target window guard} {
  lassign $window least most
  set hold  -1e9
  set read  -1e9
  set setup 1e9
  foreach sram [dict keys $timing] {
    set lead  [dict get $timing $sram slow_lead]
    set hold  [expr {max($hold, $lead - [dict get $timing $sram slow_hold] + $hold_margin)}]
    set read  [expr {max($read, $lead - [dict get $timing $sram slow_read])}]
    set setup [expr {min($setup, $lead + [dict get $timing $sram slow_setup])}]
  }
  set chosen [expr {min(max($least + $guard, $target, $hold, $read), $most - $guard, $setup)}]
  return [list $chosen $hold $read $setup]
}

set sram_names [lsort [dict keys $branches]]
set window     [list $lead_least $lead_most]
set lead       $lead_target
for {set round 1} {$round <= 4} {incr round} {
  ::txbf_attach $block $branches $trials $sram_pins $sram_drivers $lead $window $max_fanout
  set timing [::txbf_sram_timing $sram_pins $sram_drivers $sram_names]
  ::txbf_print_timing [format "SRAM clock at the lead %.3f ns" $lead] $timing

  lassign [::txbf_lead_choice $timing $hold_margin $lead_target $window $lead_guard] next lead_hold lead_read lead_setup
  utl::info FLW 1017 [format "SRAM lead for input hold %.3f, read path %.3f, input setup at most %.3f ns" \
    $lead_hold $lead_read $lead_setup]
  if {$next - $lead < 0.01 || $round == 4} {
    break
  }
  set lead $next
}

utl::info FLW 1018 [format "SRAM lead chosen %.3f ns in the window %.2f to %.2f ns" $lead $lead_least $lead_most]
if {$lead_hold > $lead} {
  utl::warn FLW 1019 [format "The lead leaves %.3f ns of SRAM input hold to repair" [expr {$lead_hold - $lead}]]
}

# ------------------------------------------------------------------------------
# Branch at the chosen lead
# ------------------------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set timing [::txbf_sram_timing $sram_pins $sram_drivers $sram_names]
::txbf_print_timing "SRAM clock at the chosen lead, placed" $timing

# ------------------------------------------------------------------------------
# Lead report
# ------------------------------------------------------------------------------
# One line a SRAM, read by scripts/check_sram_lead.py
set report [open $::env(REPORTS_DIR)/4_cts_sram_lead.rpt w]
puts $report "SRAM lead at the slow corner from the earliest driving register, without derating (ns)"
puts $report [format "%-44s %-60s %8s %8s %8s" sram register register_at sram_at lead]
foreach sram $sram_names {
  set clock_pin [::txbf_sram_pin $sram_pins $sram A_CLK]
  lassign [::txbf_earliest [dict get $sram_drivers $sram]] register_at register
  puts $report [format "%-44s %-60s %8.3f %8.3f %8.3f" $sram [get_full_name $register] \
    $register_at [get_property $clock_pin arrival_max_rise] [dict get $timing $sram slow_lead]]
}
close $report

foreach sram $sram_names {
  set reached [dict get $timing $sram slow_lead]
  if {$reached < $lead_least || $reached > $lead_most} {
    utl::error FLW 1021 [format "SRAM lead of %s is %.3f ns, outside %.2f to %.2f ns" $sram $reached $lead_least $lead_most]
  }
  lassign [dict get $branches $sram] driver leaf
  set tap_net [[::txbf_buffer_input $driver] getNet]
  utl::info FLW 1020 [format "%s on %s through %s %s and %s %s, tap fanout %d" $sram [$tap_net getName] \
    [$driver getName] [[$driver getMaster] getName] [$leaf getName] [[$leaf getMaster] getName] \
    [::txbf_net_loads $tap_net]]
}
