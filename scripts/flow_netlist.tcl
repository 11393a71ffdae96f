# ==============================================================================
# flow_netlist.tcl
# Netlist of a final database with its antenna diodes
# ==============================================================================

# The flow's 6_final.v leaves out the antenna diodes that its SPEF keeps, so
# that a load reached only through a diode's pin loses its parasitics. This
# netlist keeps every cell with a signal pin, diodes included, and leaves out
# spacers, taps and cells without one.
set database $env(NETLIST_ODB)
set netlist  $env(NETLIST_OUT)

read_db $database

set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {!$signal || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend removed [$master getName]
    }
  }
}

write_verilog -remove_cells $removed $netlist
puts "flow_netlist: $netlist written, [llength $removed] masters left out"
