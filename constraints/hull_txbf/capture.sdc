# ============================================================================
# capture.sdc
# Scan capture mode constraints of hull_txbf
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Stuck-at capture: test_mode high, so the tester controls every reset
# directly and the pulser stage holds every code at 0
set_case_analysis 1 [get_ports test_mode]

# Stuck-at capture: scan_en low, so registers load their functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks, ports, resets and TAP crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] test.sdc]

# ----------------------------------------------------------------------------
# APB crossings
# ----------------------------------------------------------------------------
# The tester pulses one clock domain in each capture, so paths between APB
# and core are functional crossings only. They keep the functional bound,
# because the two clock trees are not balanced against each other.

# APB to core: request synchronizer and held address, data and direction
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# APB to core: captured apart, and a synchronizer needs no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB: acknowledge and busy synchronizers and held read data
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Core to APB: captured apart, and a synchronizer needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
