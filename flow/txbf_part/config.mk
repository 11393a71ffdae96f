# ==============================================================================
# config.mk
# Flow settings of the partition txbf_part
# ==============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = txbf_part
export DESIGN_NICKNAME = txbf_part

export TXBF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export TXBF_FLOW := $(TXBF_ROOT)/flow

SRAM     = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Timing is repaired at both corners. Synthesis maps against the slow corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
# The partition's own files alone, so that a change of the top's RTL leaves
# the partition's stages as they are
TXBF_PART_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TXBF_ROOT)/designs/txbf_part.json'))['files']))")
export VERILOG_FILES      = $(TXBF_ROOT)/rtl/txbf_pkg.sv \
                            $(sort $(addprefix $(TXBF_ROOT)/,$(filter-out rtl/txbf_pkg.sv,$(TXBF_PART_RTL))))
export SDC_FILE           = $(TXBF_ROOT)/constraints/txbf_part/flow.sdc
export TXBF_FLOW_SDC      = $(SDC_FILE)

# The area script maps faster logic on this kit than the speed script. ABC's
# buffers are removed at the floorplan, and cells are counted without them.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 1,700 x 1,320 um: five SRAMs of 93,181 um2 and about 690,000 um2 of cells
# after the tree and repair, at 52% of the 2.22 mm2 core. The width is a
# whole number of sites and the height of rows.
export DIE_AREA  = 0 0 1700.16 1319.22
export CORE_AREA = 4.80 3.78 1695.36 1315.44

export MAKE_TRACKS        = $(TXBF_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL      = $(TXBF_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

export POST_FLOORPLAN_TCL = $(TXBF_FLOW)/txbf_part/floorplan.tcl
export PDN_TCL            = $(TXBF_FLOW)/txbf_part/pdn.tcl

export TXBF_SCAN_CHAINS   = 8
export TXBF_SCAN_FIRST    = 0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TXBF_FLOW)/common/post_global_place.tcl
export POST_RESIZE_TCL       = $(TXBF_FLOW)/common/supplies.tcl

# Repair aims 20% inside the capacitance and slew limits, since the limits
# met on the estimates before routing were missed by up to 20% on the
# extraction (run part-11)
export CAP_MARGIN            = 20
export SLEW_MARGIN           = 20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets too. The SRAM clock pins
# are left off the tree and get their own branch with the lead afterwards.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TXBF_FLOW)/common/sram_clock_detach.tcl
export POST_CTS_TCL           = $(TXBF_FLOW)/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.06

# The metrics reports take about half a minute a stage
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The floorplan applies the global-route settings before the macros are
# placed, so they are applied again before routing to close the macros.
export PRE_GLOBAL_ROUTE_TCL   = $(TXBF_FLOW)/common/fastroute.tcl
export PRE_DETAIL_ROUTE_TCL   = $(TXBF_FLOW)/common/decap.tcl

# One antenna round after the first pass of detailed routing. Each round
# reruns the router's first passes (five took 42 min in run part-14), and the
# ECO repairs the antennas that are left.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export POST_GLOBAL_ROUTE_TCL  = $(TXBF_FLOW)/common/supplies.tcl
export POST_DETAIL_ROUTE_TCL  = $(TXBF_FLOW)/common/supplies.tcl
export POST_FILLCELL_TCL      = $(TXBF_FLOW)/common/supplies.tcl

# Decap goes in before detailed routing, so the filler step places fill only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Density fill
# ------------------------------------------------------------------------------
# The Makefile writes the fill rules (FILL_CONFIG, on its command line, since
# the platform's would win otherwise), and those of TopMetal2, which fill.tcl
# places before the other layers. TopMetal2 stays clear of the top's trunk
# rows over the north edge, by the keep-out in um that the top's abstract
# obstruction leaves out too.
export USE_FILL               = 1
export PRE_DENSITY_FILL_TCL   = $(TXBF_FLOW)/txbf_part/fill.tcl
export TXBF_TOPMETAL2_FILL   ?= $(WORK_HOME)/txbf_part_fill_topmetal2.json
export TXBF_TRUNK_KEEPOUT     = 70
