# ============================================================================
# capture.sdc
# Scan capture mode constraints of txbf_part
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Stuck-at capture: test_mode high, so the tester controls every reset directly
set_case_analysis 1 [get_ports test_mode]

# Stuck-at capture: scan_en low, so registers load their functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock, ports and reset
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] test.sdc]
