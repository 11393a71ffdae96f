# ==============================================================================
# cell_counts.tcl
# Cell counts and areas of one flow database
# ==============================================================================

# Usage: openroad -no_init -exit scripts/cell_counts.tcl with TXBF_ODB naming
# the database and TXBF_CELLS the text file that a line is appended to.

read_db $::env(TXBF_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set counts [dict create cells 0 buffers 0 inverters 0 flops 0 scan_flops 0 latches 0 \
                        clock_gates 0 ties 0 fill 0 macros 0]
set area   [dict create cells 0.0 buffers 0.0 macros 0.0]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set size   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} $name]} {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $size}]
  switch -regexp $name {
    {^sg13g2_(buf|dlygate)}  {
      dict incr counts buffers
      dict set area buffers [expr {[dict get $area buffers] + $size}]
    }
    {^sg13g2_inv}            { dict incr counts inverters }
    {^sg13g2_sdf}            { dict incr counts flops; dict incr counts scan_flops }
    {^sg13g2_df}             { dict incr counts flops }
    {^sg13g2_dl[hl]}         { dict incr counts latches }
    {^sg13g2_s?lgcp}         { dict incr counts clock_gates }
    {^sg13g2_tie}            { dict incr counts ties }
  }
}

set line [format "%-28s %-12s cells %6d  buffers %6d  without_buffers %6d  flops %5d  scan_flops %5d  latches %3d  clock_gates %3d  ties %4d  macros %2d  cell_area_um2 %9.0f  without_buffers_um2 %9.0f  macro_area_um2 %9.0f" \
  [$block getName] [file rootname [file tail $::env(TXBF_ODB)]] \
  [dict get $counts cells] [dict get $counts buffers] \
  [expr {[dict get $counts cells] - [dict get $counts buffers]}] \
  [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts latches] \
  [dict get $counts clock_gates] [dict get $counts ties] [dict get $counts macros] \
  [dict get $area cells] [expr {[dict get $area cells] - [dict get $area buffers]}] \
  [dict get $area macros]]

puts $line
set output [open $::env(TXBF_CELLS) a]
puts $output $line
close $output
