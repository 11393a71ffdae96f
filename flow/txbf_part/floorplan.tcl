# ==============================================================================
# floorplan.tcl
# Partition comb floorplan, keep-outs and pins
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
# SRAM column
# ------------------------------------------------------------------------------
# Line tables first, then the two waveform copies, from north to south. The
# waveform copies sit next to the loop engines on the south edge.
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
set column [concat [lsort -dictionary $line_tables] [lsort -dictionary $wave_copies]]

# Each macro has a logic band of its own below its pin edge. A line-table
# band holds the SRAM wrapper and collar (about 30,000 um2 of cells). A
# waveform band also holds the port and the three word buffers of each of
# its four elements (about 89,000 um2), so it is about twice as tall. The
# band below the last macro runs down to the core edge (about 213 um).
# Slots are whole rows, so the macro edges and the row cuts coincide.
set macro_master  [[ord::get_db] findMaster $sram_master]
set macro_height  [expr {[$macro_master getHeight] / double($dbu)}]
set band_heights  {100.0 100.0 100.0 205.0}
set top_rows      [expr {int(floor(($core_y1 - $core_y0 - $macro_height) / $row_height))}]
set macro_x       $core_x0
set macro_y       [expr {$core_y0 + $top_rows * $row_height}]

foreach name $column band [concat $band_heights 0.0] {
  place_inst -name $name -origin [list $macro_x $macro_y] -orientation R0 -status FIRM
  puts [format "Macro %-50s at (%8.2f, %8.2f) R0" $name $macro_x $macro_y]
  set slot_rows [expr {int(ceil(($macro_height + $band) / $row_height))}]
  set macro_y   [expr {$macro_y - $slot_rows * $row_height}]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# A hard keep-out of two rows below the pin edge and one row above, and 10 um
# to the east. Below it, a soft band keeps global placement off the pin
# escapes, while legalization and repair may still use it.
set keepout_south [expr {2 * $row_height}]
set keepout_north $row_height
set keepout_east  10.0
set escape_height 10.0

foreach name $column {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]

  odb::dbBlockage_create $block \
    [um $core_x0] [um [expr {$y0 - $keepout_south}]] \
    [um [expr {$x1 + $keepout_east}]] [um [expr {min($y1 + $keepout_north, $core_y1)}]]

  set escape [odb::dbBlockage_create $block \
    [um $core_x0] [um [expr {$y0 - $keepout_south - $escape_height}]] \
    [um [expr {$x1 + $keepout_east}]] [um [expr {$y0 - $keepout_south}]]]
  $escape setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pulser codes: element j's three bits are centred on the j-th eighth of the
# south edge, bit 0 to the west.
set element_pitch [expr {($die_x1 - $die_x0) / 8.0}]
set bit_pitch     1.92
for {set element 0} {$element < 8} {incr element} {
  set bits {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend bits "pulse_code\[[expr {3 * $element + $bit}]\]"
  }
  set centre [expr {$die_x0 + ($element + 0.5) * $element_pitch}]
  txbf_place_pins $bits south [expr {$centre - $bit_pitch}] $bit_pitch
}

# North edge over the east column, clock and controls first
set top_macro [[$block findInst [lindex $column 0]] getBBox]
set east_column_x [expr {[$top_macro xMax] / double($dbu) + $keepout_east + 10.0}]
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
# the same heights, in the band below the first line table, so that the top
# joins neighbours with straight wires across the channel.
set second_macro [[$block findInst [lindex $column 1]] getBBox]
set band_top     [expr {[$top_macro yMin] / double($dbu) - $keepout_south - $escape_height}]
set band_bottom  [expr {[$second_macro yMax] / double($dbu) + $keepout_north}]
txbf_spread_pins [txbf_ports rb_out*] west $band_bottom $band_top
txbf_spread_pins [txbf_ports rb_in*]  east $band_bottom $band_top
