# ==============================================================================
# config.mk
# Flow settings of the top hull_txbf
# ==============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = hull_txbf
export DESIGN_NICKNAME = hull_txbf

export TXBF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TXBF_FLOW := $(TXBF_ROOT)/flow

# The Makefile names the partition's views: the ECO variant's for the final
# top, the base variant's for an early top
TXBF_PART_VIEWS ?= $(WORK_HOME)/results/$(PLATFORM)/txbf_part/eco
PART_VIEWS       = $(TXBF_PART_VIEWS)
SRAM       = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The partition is a hard macro: its abstract, one Liberty view per corner,
# and its layout. The SRAM views come along, since the RTL of the SRAM
# wrapper is read with the rest and the GDS merge needs the macro.
export ADDITIONAL_LEFS      = $(PART_VIEWS)/txbf_part.lef $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PART_VIEWS)/6_final.gds $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PART_VIEWS)/txbf_part_slow.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PART_VIEWS)/txbf_part_fast.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(PART_VIEWS)/txbf_part_typ.lib  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(TXBF_ROOT)/rtl/txbf_pkg.sv \
                            $(filter-out %/txbf_pkg.sv,$(sort $(wildcard $(TXBF_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES   = txbf_part
export SDC_FILE           = $(TXBF_ROOT)/constraints/hull_txbf/flow.sdc
export TXBF_FLOW_SDC      = $(SDC_FILE)

export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Four partitions of 1,700 um in a row with 30 um channels, the top's own
# logic region (146 um up to the first partition's keep-out) to the west, a
# north band of about 87 um for the broadcast buses and the clock trunk, and
# a south band for the pulser stage.
export DIE_AREA  = 0 0 7070.40 1440.18
export CORE_AREA = 4.80 3.78 7065.60 1436.40

export MAKE_TRACKS        = $(TXBF_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL      = $(TXBF_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1

export POST_FLOORPLAN_TCL = $(TXBF_FLOW)/hull_txbf/floorplan.tcl
export PDN_TCL            = $(TXBF_FLOW)/hull_txbf/pdn.tcl
export POST_PDN_TCL       = $(TXBF_FLOW)/hull_txbf/post_pdn.tcl

# The partitions are placed by the floorplan script. The macro placer still
# checks the free area first, with this halo round every fixed partition.
export MACRO_PLACE_HALO   = 3.78 3.78

# The TAP stays off the chains
export TXBF_SCAN_CHAINS   = 4
export TXBF_SCAN_FIRST    = 32
export TXBF_SCAN_EXCLUDE  = u_tap/*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55

# The partitions close Metal1 to TopMetal1, so the placer's congestion map
# counts every broadcast net that spans them as overflow, whatever the top's
# cells do, and its inflation rounds only disturbed the placement. Buffering
# during global placement is left to the repair after it: on the unfinished
# placement it buffered nets that had not yet reached their region.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0

export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(TXBF_FLOW)/hull_txbf/edges.tcl
export POST_GLOBAL_PLACE_TCL  = $(TXBF_FLOW)/hull_txbf/place.tcl
export POST_RESIZE_TCL        = $(TXBF_FLOW)/hull_txbf/repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The trunk and the partition taps are built by the hook before the tree
# builder, which then builds only the logic region's local tree and the
# pclk and tck trees. Leaves drive at most 8 sinks, the platform's fanout
# limit. The hook after it balances the branches and repairs timing.
export PRE_CTS_TCL            = $(TXBF_FLOW)/hull_txbf/trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -distance_between_buffers 100 \
                                -clk_nets {clock_logic pclk tck}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TXBF_FLOW)/hull_txbf/clock.tcl
export HOLD_SLACK_MARGIN      = 0.06

# The ECO repairs hold to 0.10 ns, not the partition's 0.03. Flat timing of
# run top-18e read the trig input's hold 52 ps below the top's own run at
# the fast corner, with the partitions' real clock loads in place of their
# views.
export TXBF_ECO_HOLD_MARGIN   = 0.10

# The metrics reports take about half a minute a stage
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The floorplan applies the global-route settings before the partitions are
# placed, so the hook before routing applies them again, after it has put
# antenna diodes at the partition boundary.
export PRE_GLOBAL_ROUTE_TCL   = $(TXBF_FLOW)/hull_txbf/antennas.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TXBF_FLOW)/common/supplies.tcl
export POST_DETAIL_ROUTE_TCL  = $(TXBF_FLOW)/common/supplies.tcl
export POST_FILLCELL_TCL      = $(TXBF_FLOW)/common/supplies.tcl
export PRE_DETAIL_ROUTE_TCL   = $(TXBF_FLOW)/common/decap.tcl

# Decap leaves no room for a diode after detailed routing at the top
# (DPL-0036 on ANTENNA_3). Antennas left by the router are repaired in the
# ECO stage, which takes the decap out first.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap goes in before detailed routing, so the filler step places fill only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Density fill by the rules that the Makefile names (FILL_CONFIG), with
# TopMetal2 over the partitions
export USE_FILL = 1
