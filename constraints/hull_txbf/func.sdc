# ============================================================================
# func.sdc
# Functional mode constraints of hull_txbf
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: test_mode low, so every reset synchronizer is in use and
# the pulser stage passes the codes
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan_en low, so registers load their functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks, ports, resets and crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flow.sdc]
