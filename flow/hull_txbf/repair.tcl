# ==============================================================================
# repair.tcl
# Repeaters along the long nets of the strip
# ==============================================================================

# The partitions' pins carry no slew limit and a large buffer may drive the
# whole strip within its capacitance limit, so the flow's repair left the
# broadcast buses unbuffered across 6.7 mm, with 10 ns slews at u_part3. A
# wire length limit puts repeaters along them in the north band. The
# timing repair after the tree may still remove repeaters: it left scan_en
# driving 2.8 mm into u_part3 with a 2 ns slew, which the partition's
# scalar view does not charge. Every pin is therefore held to 0.5 ns, a
# limit that the later repairs keep.
set_max_transition 0.5 [current_design]
repair_design -max_wire_length 1000 -verbose

source $::env(TXBF_FLOW)/common/supplies.tcl
