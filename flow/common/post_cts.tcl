# ==============================================================================
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# ==============================================================================

# SRAM clock branch, where the pins were taken off before the tree
if {[odb::dbStringProperty_find [ord::get_db_block] txbf_sram_clock_pins] ne "NULL"} {
  source $::env(TXBF_FLOW)/common/sram_clock_attach.tcl
}

# Port delays count from the mean clock arrival once the tree exists, so the
# SDC is read again before repair. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
uplevel #0 [list source $::env(TXBF_FLOW_SDC)]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Tree and repair buffers join the supplies
source $::env(TXBF_FLOW)/common/supplies.tcl
