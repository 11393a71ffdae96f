# ==============================================================================
# pdn.tcl
# Top power grid, supply trunk and partition connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The partitions obstruct TopMetal1, so the upright straps stand only over
# the top's own logic, the bands and the channels. At 50 um per net they
# hold the top logic region to about 3 mV at 12 mW. Where a channel falls
# between two straps, pdngen adds a pair of its own to the channel.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 50.00 -offset 10.00

# Supply trunk, two rows of TopMetal2 along the whole strip. The lower row
# lies over the partitions' north edges and meets their TopMetal1 straps
# there, the upper row feeds the north band and carries the taps, and
# feeds.tcl joins the two over every partition strap. The lower row has VDD
# to the south and the upper row VSS, so that the two VSS straps face each
# other across the partition edge. Each row is a pair of 20 um straps that
# ends about 14 um inside the partitions' or the core's north edge. Offsets
# run from the core's south edge to the first strap's centre line.
#
# The straps of a pair stand 5 um apart, since TopMetal2 asks that much
# between lines wider than 5 um over a parallel run of more than 50 um
# (TM2.bR), and these run side by side over the whole strip.
set partition_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "txbf_part"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set partition_top [expr {$partition_top / double([[ord::get_db_block] getDbUnitsPerMicron])}]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

set trunk_width   20.00
set trunk_spacing  5.00
set trunk_reach   [expr {$trunk_width * 1.5 + $trunk_spacing}]
set lower_row [expr {$partition_top - 13.60 - $trunk_reach - $core_y0}]
set upper_row [expr {$core_y1 - 14.54 - $trunk_reach - $core_y0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $trunk_width -spacing $trunk_spacing -pitch 2000.0 \
  -offset $lower_row -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $trunk_width -spacing $trunk_spacing -pitch 2000.0 \
  -offset $upper_row

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Their supply pins are their TopMetal1 straps: vias to the trunk only
define_pdn_grid -name partition -macro -cells txbf_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
