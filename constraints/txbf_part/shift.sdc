# ============================================================================
# shift.sdc
# Scan shift mode constraints of txbf_part
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: test_mode high, so the tester controls every reset directly
set_case_analysis 1 [get_ports test_mode]

# Scan shift: scan_en high, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock, ports and reset
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] test.sdc]
