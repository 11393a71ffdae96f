# ==============================================================================
# supplies.tcl
# Supply connections of cells added since the grid
# ==============================================================================

# The grid step connects only the cells that exist then. Buffers, ties,
# lockup latches, clock cells and fill added later are joined to the rules
# that the grid step stored in the database.
global_connect

set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {($kind eq "POWER" || $kind eq "GROUND") &&
        ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 940 "$loose supply pins are on no supply net after global_connect"
}
utl::info FLW 941 "Every supply pin is on its supply net"
