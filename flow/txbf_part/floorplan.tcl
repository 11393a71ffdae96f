# ==============================================================================
# floorplan.tcl
# Partition SRAM placement, keep-outs and pins
# ==============================================================================

source $::env(TXBF_FLOW)/common/scan_replace.tcl
source $::env(TXBF_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height 3.78

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

lassign [ord::get_die_area]  die_x0  die_y0  die_x1  die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# The line tables stand in a column at the north-west corner. Tables 0 and
# 1 face each other across one logic band, and table 2 backs onto table 1
# with its pins to the south. The waveform copies lie along the south edge,
# pins to the north, under the elements that read them. Every pin edge thus
# faces either the shared band or the open middle of the core, and no band
# lies between two pin edges of different groups.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set line_tables {}
set wave_copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[string match *u_line_loader/* $name]} {
    lappend line_tables $name
  } elseif {[string match *u_datapath/* $name]} {
    lappend wave_copies $name
  } else {
    utl::error FLW 910 "SRAM $name is neither in u_line_loader nor in u_datapath"
  }
}
if {[llength $line_tables] != 3 || [llength $wave_copies] != 2} {
  utl::error FLW 911 "Expected 3 line tables and 2 waveform copies, found\
    [llength $line_tables] and [llength $wave_copies]"
}
lassign [lsort -dictionary $line_tables] line_table0 line_table1 line_table2
lassign [lsort -dictionary $wave_copies] wave_copy0 wave_copy1

set macro_master [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {[$macro_master getWidth]  / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set site_width   0.48

# Origins on whole rows and sites
proc row_floor {y} {
  lassign [ord::get_core_area] core_x0 core_y0
  return [expr {$core_y0 + floor(($y - $core_y0) / 3.78 + 1e-6) * 3.78}]
}
proc site_floor {x} {
  lassign [ord::get_core_area] core_x0
  return [expr {$core_x0 + floor(($x - $core_x0) / 0.48 + 1e-6) * 0.48}]
}

# The shared band is 32 rows before rounding. Tables 1 and 2 are two rows
# apart, one row of keep-out each.
set shared_band 120.96
set back_gap    [expr {2 * $row_height}]

# A 40 um channel between the column and the west core edge carries the
# vertical wires from the shared band past tables 1 and 2. Without it, about
# 160 nets (line write data, BIST address, the loaded delays) had to detour
# 700 um east, and the westernmost overflowed over the macros.
set west_channel 40.0
set column_x [site_floor [expr {$core_x0 + $west_channel}]]

set line0_y [row_floor [expr {$core_y1 - $macro_height}]]
set line1_y [row_floor [expr {$line0_y - $shared_band - $macro_height}]]
set line2_y [row_floor [expr {$line1_y - $back_gap - $macro_height}]]
set wave1_x [site_floor [expr {$core_x1 - $macro_width}]]

set placements [list \
  $line_table0 $column_x $line0_y R0 \
  $line_table1 $column_x $line1_y MX \
  $line_table2 $column_x $line2_y R0 \
  $wave_copy0  $core_x0 $core_y0 MX \
  $wave_copy1  $wave1_x $core_y0 MX]

# y is the south edge of the placed macro. place_inst takes the master's
# origin, which MX moves to the north edge.
foreach {name x y orientation} $placements {
  set origin_y [expr {$orientation eq "MX" ? $y + $macro_height : $y}]
  place_inst -name $name -origin [list $x $origin_y] -orientation $orientation -status FIRM
  set box [[$block findInst $name] getBBox]
  puts [format "Macro %-50s at (%8.2f, %8.2f) %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# A hard keep-out of two rows in front of the pin edge, one row behind the
# macro and 10 um at both ends. In front of it, a soft band keeps global
# placement off the pin escapes, while legalization and repair may use it.
set keepout_front [expr {2 * $row_height}]
set keepout_back  $row_height
set keepout_end   10.0
set escape_depth  10.0

foreach {name x y orientation} $placements {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max([$box xMin] / double($dbu) - $keepout_end, $core_x0)}]
  set x1 [expr {min([$box xMax] / double($dbu) + $keepout_end, $core_x1)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]

  # R0 has its pins on the south edge, MX on the north edge
  if {$orientation eq "R0"} {
    set hard_y0   [expr {$y0 - $keepout_front}]
    set hard_y1   [expr {min($y1 + $keepout_back, $core_y1)}]
    set escape_y0 [expr {$hard_y0 - $escape_depth}]
    set escape_y1 $hard_y0
  } else {
    set hard_y0   [expr {max($y0 - $keepout_back, $core_y0)}]
    set hard_y1   [expr {$y1 + $keepout_front}]
    set escape_y0 $hard_y1
    set escape_y1 [expr {$hard_y1 + $escape_depth}]
  }

  odb::dbBlockage_create $block [um $x0] [um $hard_y0] [um $x1] [um $hard_y1]

  set escape [odb::dbBlockage_create $block [um $x0] [um $escape_y0] [um $x1] [um $escape_y1]]
  $escape setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pulser codes in element order, in the gap between the waveform copies at
# the middle of the south edge
set wave0_box [[$block findInst $wave_copy0] getBBox]
set wave1_box [[$block findInst $wave_copy1] getBBox]
set gap_x0 [expr {[$wave0_box xMax] / double($dbu) + $keepout_end}]
set gap_x1 [expr {[$wave1_box xMin] / double($dbu) - $keepout_end}]
txbf_spread_pins [txbf_ports pulse_code*] south $gap_x0 $gap_x1

# North edge east of the line tables, clock and controls first
set line0_box [[$block findInst $line_table0] getBBox]
set east_column_x [expr {[$line0_box xMax] / double($dbu) + $keepout_end + 10.0}]
set scan_pins {}
foreach scan_in [txbf_ports scan_in*] scan_out [txbf_ports scan_out*] {
  lappend scan_pins $scan_in $scan_out
}
set north_pins [concat \
  {clk rst_n test_mode scan_en} \
  [txbf_ports seq_*] \
  [txbf_ports cfg_*] \
  [txbf_ports bist_*] \
  part_ready \
  $scan_pins]
txbf_spread_pins $north_pins north $east_column_x [expr {$die_x1 - 10.0}]

# Readback chain: rb_in from the east neighbour and rb_out to the west one at
# the same heights, midway between the waveform copies and table 2, so that
# the top joins neighbours with straight wires across the channel
set line2_box   [[$block findInst $line_table2] getBBox]
set open_bottom [expr {[$wave0_box yMax] / double($dbu) + $keepout_front + $escape_depth}]
set open_top    [expr {[$line2_box yMin] / double($dbu) - $keepout_front - $escape_depth}]
set open_middle [expr {($open_bottom + $open_top) / 2.0}]
set rb_span     160.0
txbf_spread_pins [txbf_ports rb_out*] west [expr {$open_middle - $rb_span / 2}] [expr {$open_middle + $rb_span / 2}]
txbf_spread_pins [txbf_ports rb_in*]  east [expr {$open_middle - $rb_span / 2}] [expr {$open_middle + $rb_span / 2}]
