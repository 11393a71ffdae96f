# ==============================================================================
# pdn.tcl
# Partition power grid and SRAM connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The partition is fed from its north edge only, through the TopMetal1 straps,
# which are its supply pins. At the peak load of 57 mW, 5 um straps dropped
# 6.5 mV from the north edge to the south rows, two thirds of the worst drop
# (run part-14e). Straps of 14 um at a 75 um pitch per net take that part to
# about 2.5 mV. The top's analysis also counts this strap resistance.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44  -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 14.00 -pitch 75.00 -offset 18.00

# The rows of the west channel beside the line tables end at the column, and
# the first VDD strap lies over the macros. A VDD strap of its own over the
# channel feeds them: without it their drop reached 1.25% (run part-11). It
# stands 5.2 um east of the first VSS strap, inside the channel rows.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -pitch 1000.00 -offset 31.70 \
  -number_of_straps 1 -nets VDD

# Rails reach TopMetal1 through via stacks two cuts wide, so that Metal2 and
# Metal4 keep most of their tracks under the straps. Metal5 straps are kept
# off the core: where they crossed these stacks, pdngen ran for over half an
# hour without finishing, and the drop is set by TopMetal1 anyway.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4 (VDD! in the lower third,
# VDDARRAY! above it, VSS! full height). Horizontal Metal5 straps every 20 um
# cross both VDD pin groups on every column.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 4.00 -spacing 8.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
