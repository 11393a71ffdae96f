# ==============================================================================
# trunk.tcl
# Clock trunk, partition taps and branch roots of the top
# ==============================================================================

# The clock enters at the middle of the north edge and runs east and west
# along the north band. Every partition's clock pin gets a tap of its own,
# the top's logic region one branch at the west end of the trunk, and
# registers beside the partitions (the pulser strobe) a branch down the
# nearest channel. The tree builder then builds only the logic region's
# local tree and the pclk and tck trees. The clock.tcl hook balances the
# branches once that local tree exists.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# Mean centre of a list of pins in um
proc txbf_mean_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# One clock buffer at (x, y) in um, driven by a net; returns its output net
proc txbf_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set x [expr {(round($x * $dbu) / 480) * 480}]
  set y [expr {(round($y * $dbu) / 3780) * 3780}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers in a straight run from (x0, y0) to (x1, y1), no two farther apart
# than the span; returns the net of the last one, which stands at (x1, y1)
proc txbf_clock_run {name input x0 y0 x1 y1 span} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set steps  [expr {max(1, int(ceil($length / $span)))}]
  set net    $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x   [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y   [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [txbf_clock_buffer "${name}_$step" $net $x $y]
  }
  return $net
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set partitions {}
set registers  {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $iterm]
  } else {
    lappend registers $iterm
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != 4} {
  utl::error FLW 1060 "Expected 4 partition clock pins on clk, found [llength $partitions]"
}

# Registers up to 60 um east of u_part0's west edge form the logic region,
# the rest stand at the edges. The legalizer moves a few of the region's
# north-east registers into the band above u_part0.
set logic_edge [expr {[[[[lindex $partitions 0] getInst] getBBox] xMin] + 60 * $dbu}]
set logic_registers {}
set edge_registers  {}
foreach iterm $registers {
  if {[[[$iterm getInst] getBBox] xMax] <= $logic_edge} {
    lappend logic_registers $iterm
  } else {
    lappend edge_registers $iterm
  }
}
foreach iterm [concat $partitions $registers] {
  $iterm disconnect
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# Buffers stand at most 450 um apart on the top row of the north band, where
# the 2.5 ohm/um clock wire adds little to the stage delay. Closer buffers
# only add insertion delay, which the partitions' 2 ns of their own already
# makes long.
set span      450.0
set trunk_y   [expr {($core_y1 * $dbu - 2 * $row_height) / double($dbu)}]
set tap_y     [expr {$trunk_y - 4 * $row_height / double($dbu)}]
set port_box  [[lindex [$clock_port getBPins] 0] getBBox]
set root_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_net  [txbf_clock_buffer clock_root $clock_net $root_x $trunk_y]

# Partition clock pins, in top coordinates
set tap_points {}
foreach iterm $partitions {
  set box [$iterm getBBox]
  lappend tap_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
}

# Middle of the logic region's registers
lassign [txbf_mean_centre $logic_registers] logic_x logic_y

set west_taps {}
set east_taps {}
foreach item $tap_points {
  lassign $item tap_x iterm
  if {$tap_x < $root_x} {
    lappend west_taps [list [expr {$root_x - $tap_x}] $tap_x $iterm]
  } else {
    lappend east_taps [list [expr {$tap_x - $root_x}] $tap_x $iterm]
  }
}

# Each side's run passes every tap in turn. The tap buffer drives its
# partition's clock pin alone, so the balancing step can delay it alone.
foreach taps [list $west_taps $east_taps] {
  set net $root_net
  set x   $root_x
  foreach tap [lsort -real -index 0 $taps] {
    lassign $tap distance tap_x iterm
    set name [[$iterm getInst] getName]
    set net  [txbf_clock_run clock_trunk_$name $net $x $trunk_y $tap_x $trunk_y $span]
    $iterm connect [txbf_clock_buffer clock_tap_$name $net $tap_x $tap_y]
    set x $tap_x
  }
  if {$taps eq $west_taps} {
    set west_end_net $net
    set west_end_x   $x
  }
}

# The logic branch runs on to the region and drops to its middle, where
# the tree builder starts the local tree.
set net       [txbf_clock_run clock_trunk_logic $west_end_net $west_end_x $trunk_y $logic_x $trunk_y $span]
set logic_net [txbf_clock_run clock_logic $net $logic_x $trunk_y $logic_x $logic_y $span]
$logic_net rename clock_logic

foreach iterm $logic_registers {
  $iterm connect $logic_net
}
utl::info FLW 1061 "Clock trunk: [llength $partitions] partition taps, [llength $logic_registers] registers on [$logic_net getName]"

# ------------------------------------------------------------------------------
# Edge registers
# ------------------------------------------------------------------------------
# Registers beside the partitions get a branch from the root down the
# channel nearest to them, then along the south band. With eight or fewer
# the branch's last buffer drives them directly.
if {[llength $edge_registers] > 0} {
  if {[llength $edge_registers] > 8} {
    utl::error FLW 1062 "[llength $edge_registers] registers outside the logic region, a branch drives 8"
  }
  lassign [txbf_mean_centre $edge_registers] edge_x edge_y

  # Middle of the channel nearest the registers
  set channel_x $root_x
  set best      inf
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set x [expr {([[[$west getInst] getBBox] xMax] + [[[$east getInst] getBBox] xMin]) / 2.0 / $dbu}]
    if {abs($x - $edge_x) < $best} {
      set best      [expr {abs($x - $edge_x)}]
      set channel_x $x
    }
  }

  set net [txbf_clock_run clock_edge_north $root_net $root_x $trunk_y $channel_x $trunk_y $span]
  set net [txbf_clock_run clock_edge_channel $net $channel_x $trunk_y $channel_x $edge_y $span]
  set net [txbf_clock_run clock_edge $net $channel_x $edge_y $edge_x $edge_y $span]
  $net rename clock_edge
  foreach iterm $edge_registers {
    $iterm connect $net
  }
  utl::info FLW 1063 "Clock edge branch: [llength $edge_registers] registers on [$net getName]"
}
