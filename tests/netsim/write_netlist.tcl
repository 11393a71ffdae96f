# ==============================================================================
# write_netlist.tcl
# Verilog netlist of a placed or routed database
# ==============================================================================

read_db $::env(TXBF_ODB)
write_verilog $::env(TXBF_NETLIST)
