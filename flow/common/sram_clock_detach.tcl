# ==============================================================================
# sram_clock_detach.tcl
# SRAM clock pins taken off the clock net
# ==============================================================================

# The tree builder puts every hard macro on a macro tree of its own, with a
# lead over the registers that nobody sets. The SRAM clock pins leave the net
# here and join a branch of chosen lead after the tree is built
# (sram_clock_attach.tcl). The pins and their nets are kept in a property of
# the block, so that the attach step can also run in a later session.
set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}

set detached {}
foreach master [lsort -unique $masters] {
  set cells [get_cells -hierarchical -filter "ref_name == $master" *]
  foreach pin [get_pins -of_objects $cells -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

if {[llength $detached] == 0} {
  utl::error FLW 1030 "No macro clock pin found to take off the clock net"
}

set property [odb::dbStringProperty_find $block txbf_sram_clock_pins]
if {$property ne "NULL"} {
  odb::dbProperty_destroy $property
}
odb::dbStringProperty_create $block txbf_sram_clock_pins $detached

utl::info FLW 1031 "[llength $detached] macro clock pins taken off the clock net before the tree"
