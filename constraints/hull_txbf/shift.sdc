# ============================================================================
# shift.sdc
# Scan shift mode constraints of hull_txbf
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift: test_mode high, so the tester controls every reset directly
# and the pulser stage holds every code at 0
set_case_analysis 1 [get_ports test_mode]

# Scan shift: scan_en high, so every scanned register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks, ports, resets and TAP crossings
# ----------------------------------------------------------------------------
# APB and core are timed together here, because a chain that changes between
# them does so through a lockup latch whose hold must be checked.
source [file join [file dirname [info script]] test.sdc]
