# ==============================================================================
# floorplan.tcl
# Partition row, bands, keep-outs and pins of the top
# ==============================================================================

source $::env(TXBF_FLOW)/common/scan_replace.tcl
source $::env(TXBF_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

lassign [ord::get_die_area]  die_x0  die_y0  die_x1  die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# u_part0 to u_part3 from west to east, after the top's own logic region.
# The south band of seven rows holds the pulser stage under the code pins,
# and what is left above the partitions is the north band.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txbf_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 930 "Expected 4 partitions, found [llength $partitions]"
}

set partition_master [[ord::get_db] findMaster txbf_part]
set partition_width  [expr {[$partition_master getWidth]  / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# The top's cells of run top-18e2 (98,386 um2, band repeaters and output
# stage included) fill the logic region to 47% over the core's height.
set top_logic_width 119.52
set channel         [expr {62 * $site_width}]
set south_band      [expr {7 * $row_height}]
set pitch           [expr {$partition_width + $channel}]
set partition_x     [txbf_snap [expr {$core_x0 + $top_logic_width + $channel}] $site_width]
set partition_y     [expr {$core_y0 + $south_band}]

set origins {}
foreach name $partitions {
  place_inst -name $name -origin [list $partition_x $partition_y] -orientation R0 -status FIRM
  puts [format "Partition %-8s at (%8.2f, %8.2f) R0" $name $partition_x $partition_y]
  lappend origins $partition_x
  set partition_x [expr {$partition_x + $pitch}]
}
set north_band_y [expr {$partition_y + $partition_height}]
puts [format "North band %.2f um, south band %.2f um, channels %.2f um" \
  [expr {$core_y1 - $north_band_y}] $south_band $channel]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# A row's width of hard keep-out round every partition leaves room for the
# pin escapes. It is built from four strips that stay off the partition:
# the macro placer's area check fails on a blockage over a fixed macro. The
# channels get soft blockages, so global placement keeps them free for the
# readback wires and power straps while repair buffers may still use them.
set halo [um $row_height]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]
  odb::dbBlockage_create $block $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  odb::dbBlockage_create $block $x0 [expr {$y0 - $halo}] $x1 $y0
  odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + $halo}]
}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set channel_box [odb::dbBlockage_create $block \
    [[[$block findInst $west] getBBox] xMax] [um $partition_y] \
    [[[$block findInst $east] getBBox] xMin] [um $north_band_y]]
  $channel_box setSoft
}

# Global placement sees only the top logic region west of u_part0. Given
# the south band as well, it did not converge on this outline. The north band is kept for the
# broadcast buses, their repeaters and the clock trunk, the south band and
# the strip east of u_part3 for the pulser stage and the readback ties,
# which the placement hook puts under their pins. Repair buffers and the
# legalizer may still use all three.
set west_edge [expr {[[[$block findInst [lindex $partitions 0]] getBBox] xMin] - $halo}]
set east_edge [[[$block findInst [lindex $partitions end]] getBBox] xMax]
foreach band [list \
  [list $west_edge [um $north_band_y] [um $core_x1] [um $core_y1]] \
  [list $west_edge [um $core_y0] [um $core_x1] [um $partition_y]] \
  [list $east_edge [um $core_y0] [um $core_x1] [um $core_y1]]] {
  [odb::dbBlockage_create $block {*}$band] setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Centre of a partition pin, in top coordinates
proc txbf_partition_pin_x {partition pin} {
  set block [ord::get_db_block]
  set inst  [$block findInst $partition]
  set mterm [[$inst getMaster] findMTerm $pin]
  set box   [$mterm getBBox]
  return [expr {([[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2) / double([$block getDbUnitsPerMicron])}]
}

# Pulser codes straight below each partition's code pins, element order
for {set part 0} {$part < 4} {incr part} {
  for {set bit 0} {$bit < 24} {incr bit} {
    set x [txbf_partition_pin_x [lindex $partitions $part] "pulse_code\[$bit\]"]
    txbf_place_pins [list "pulse_code\[[expr {24 * $part + $bit}]\]"] south $x 0
  }
}

# The strobe in the middle of the row, below the channel between u_part1 and u_part2
set strobe_x [expr {([[[$block findInst [lindex $partitions 1]] getBBox] xMax] + \
                     [[[$block findInst [lindex $partitions 2]] getBBox] xMin]) / 2.0 / $dbu}]
txbf_place_pins pulse_strobe south $strobe_x 0

# Each partition's scan chains straight above its own scan pins
for {set part 0} {$part < 4} {incr part} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set index [expr {8 * $part + $chain}]
    foreach port {scan_in scan_out} {
      set x [txbf_partition_pin_x [lindex $partitions $part] "$port\[$chain\]"]
      txbf_place_pins [list "$port\[$index\]"] north $x 0
    }
  }
}

# The clock enters at the middle of the north edge. The reset and the test
# controls, which reach every partition, stand beside it: from the west
# corner the core reset could not reach u_part3 within its bound.
txbf_place_pins clk north [expr {($die_x0 + $die_x1) / 2.0}] 0
txbf_place_pins {rst_n scan_en test_mode} north [expr {($die_x0 + $die_x1) / 2.0 + 10.0}] 10.0

# Everything else over the top logic region, from the west corner: the top's
# chains, then line control, APB and JTAG. Pins over the north
# band drew their port buffers and logic into the band, where global
# placement has no free area.
set top_scan {}
foreach chain {32 33 34 35} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_pins [concat \
  $top_scan \
  {trig line_valid} \
  [txbf_ports line_index*] \
  line_ready \
  {pclk presetn apb_psel apb_penable apb_pwrite} \
  [txbf_ports apb_paddr*] \
  [txbf_ports apb_pwdata*] \
  [txbf_ports apb_prdata*] \
  {apb_pready apb_pslverr tck trst_n tms tdi tdo}]
set north_end [expr {$west_edge / double($dbu) - 10.0}]
txbf_spread_pins $north_pins north [expr {$die_x0 + 10.0}] $north_end
