# ============================================================================
# func.sdc
# Functional mode constraints of txbf_part
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: test_mode low, so every reset synchronizer is in use
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan_en low, so registers load their functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock, ports and reset
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flow.sdc]

# ----------------------------------------------------------------------------
# Clock driver
# ----------------------------------------------------------------------------
# A leaf buffer of the top's tree
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
