# ==============================================================================
# Makefile
# Build of hull-txbf from RTL to layout
# ==============================================================================

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow directory of OpenROAD-flow-scripts)
endif
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must name the directory that holds ihp-sg13g2)
endif

NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
PLATFORM  := ihp-sg13g2

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
PART = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/txbf_part/config.mk FILL_CONFIG=$(PART_FILL_CONFIG)

# Fill rules of both levels: denser than the platform's on Metal2 to Metal5
# (scripts/fill_rules.py). The partition fills TopMetal2 in a step of its own,
# which keeps it clear of the top's trunk rows over the partition's north
# edge (flow/txbf_part/fill.tcl). The platform sets its own rules after the
# design's settings, so they are named on the command line.
FILL_RULES       = python3 scripts/fill_rules.py $(FLOW_HOME)/platforms/$(PLATFORM)/fill.json
PART_FILL_CONFIG = $(WORK_HOME)/txbf_part_fill.json
PART_TM2_CONFIG  = $(WORK_HOME)/txbf_part_fill_topmetal2.json
TOP_FILL_CONFIG  = $(WORK_HOME)/hull_txbf_fill.json
$(shell mkdir -p $(WORK_HOME) && \
  $(FILL_RULES) $(PART_FILL_CONFIG) TopMetal2 && \
  $(FILL_RULES) $(PART_TM2_CONFIG) Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 && \
  $(FILL_RULES) $(TOP_FILL_CONFIG) --metal1-rows)
TOP  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hull_txbf/config.mk TXBF_PART_VIEWS=$(PART_VIEW_DIR) FILL_CONFIG=$(TOP_FILL_CONFIG)

PART_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/txbf_part/base
TOP_RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/hull_txbf/base

# The final databases of both levels come from their ECO variants
PART_ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/txbf_part/eco
TOP_ECO_RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/hull_txbf/eco

# The top reads the partition's views from this stage, those of the final
# stage from the ECO variant
PART_ABSTRACT_SOURCE ?= 6_final
PART_VIEW_DIR  = $(if $(filter 6_final,$(PART_ABSTRACT_SOURCE)),$(PART_ECO_RESULTS),$(PART_RESULTS))
PART_VIEW_FLOW = $(PART) FLOW_VARIANT=$(if $(filter 6_final,$(PART_ABSTRACT_SOURCE)),eco,base)
stage_of_3_place = place
stage_of_4_cts   = cts
stage_of_5_1_grt = grt
stage_of_6_final = final

.PHONY: all signoff clean part_clean top_clean
all: part_eco
	$(MAKE) top_eco
	$(MAKE) top_taps

# The flow does not track its hook scripts: after a change to one, clean the
# level and build it again.
part_clean:
	$(PART) clean_all

top_clean:
	$(TOP) clean_all

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
.PHONY: part_synth part_floorplan part_place part_cts part_grt part_route part_final part_abstract

part_synth:
	$(PART) synth

part_floorplan:
	$(PART) floorplan

part_place:
	$(PART) place

part_cts:
	$(PART) cts

part_grt:
	$(PART) 5_1_grt

part_route:
	$(PART) route

part_final:
	$(PART) finish

# One session for each corner: with several corners loaded, the fast view
# would get the slow clock-to-output. Each view's library gets its corner's
# name, since the timer keeps only the first of several equal names. The
# abstract's TopMetal2 obstruction ends where the partition's fill does.
define write_views
	for corner in fast typ slow; do \
	  $(PART_VIEW_FLOW) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) || exit 1; \
	  sed -i "s/^library (txbf_part)/library (txbf_part_$$corner)/" $(PART_VIEW_DIR)/txbf_part_$$corner.lib; \
	done
	python3 scripts/abstract_keepout.py $(PART_VIEW_DIR)/txbf_part.lef TopMetal2 $(PART_TRUNK_KEEPOUT)
endef

# The partition's TopMetal2 fill keeps clear of the top's trunk rows
PART_TRUNK_KEEPOUT := $(shell sed -n 's/^export TXBF_TRUNK_KEEPOUT *= *//p' flow/txbf_part/config.mk)

part_abstract: $(PART_VIEW_DIR)/$(PART_ABSTRACT_SOURCE).odb
	$(write_views)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# The last repair runs on the routed database of each level, as a variant of
# its own (flow/common/eco.tcl), followed by the flow's filler, fill, report
# and GDS steps. The partition takes a second round from the first one's
# result and extraction, since the first round's own routing left some nets
# over their capacitance limit again (run part-13e2). A failed ECO leaves no
# 6_final.odb behind.
PART_ECO_ROUNDS ?= 2
TOP_ECO_ROUNDS  ?= 1

define run_eco
	rm -rf $(3)
	mkdir -p $(3)
	cp $(2)/6_final.odb  $(3)/eco_input.odb
	cp $(2)/6_final.sdc  $(3)/eco_input.sdc
	cp $(2)/6_final.spef $(3)/eco_input.spef
	for round in $$(seq 1 $(4)); do \
	  if [ $$round -gt 1 ]; then \
	    for kind in odb sdc spef; do mv $(3)/6_final.$$kind $(3)/eco_input.$$kind || exit 1; done; \
	  fi; \
	  $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco_$$round || exit 1; \
	  $(1) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds || exit 1; \
	done
endef

.PHONY: part_eco top_eco
part_eco: $(PART_ECO_RESULTS)/6_final.odb

$(PART_ECO_RESULTS)/6_final.odb: $(PART_RESULTS)/6_final.odb
	$(call run_eco,$(PART),$(PART_RESULTS),$(PART_ECO_RESULTS),$(PART_ECO_ROUNDS))

top_eco: $(TOP_ECO_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb
	$(call run_eco,$(TOP),$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_ROUNDS))

# ------------------------------------------------------------------------------
# Supply tap ECO
# ------------------------------------------------------------------------------
# Release 1.1 opens every supply tap to the north edge by a metal-only ECO of
# the released top (eco/taps.tcl, doc/plan.rst section 10.3). It changes
# TopMetal2 and its fill alone, and its variant is the hand-off database.
# The released top is still built as before.
TAPS_RESULTS     = $(WORK_HOME)/results/$(PLATFORM)/hull_txbf/taps
TAPS_FILL_CONFIG = $(WORK_HOME)/hull_txbf_fill_topmetal2.json
$(shell $(FILL_RULES) $(TAPS_FILL_CONFIG) Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)

.PHONY: top_taps
top_taps: $(TAPS_RESULTS)/6_final.odb

$(TAPS_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_final.odb eco/taps.tcl
	rm -rf $(TAPS_RESULTS)
	mkdir -p $(TAPS_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TAPS_RESULTS)/eco_input.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TAPS_RESULTS)/eco_input.sdc
	$(TOP) FLOW_VARIANT=taps run RUN_SCRIPT=$(CURDIR)/eco/taps.tcl RUN_LOG_NAME_STEM=taps \
	  TXBF_TAPS_FILL_CONFIG=$(TAPS_FILL_CONFIG)
	cp $(TAPS_RESULTS)/eco_input.sdc $(TAPS_RESULTS)/6_1_fill.sdc
	cp $(TAPS_RESULTS)/eco_input.sdc $(TAPS_RESULTS)/6_final.sdc
	$(TOP) FLOW_VARIANT=taps do-6_report do-gds

# Pictures of VSS tap 1's corridor in the released and the ECO's GDS
TAPS_IMAGE_BOX = 1540,1300,1680,1445

.PHONY: taps_image
taps_image:
	mkdir -p $(IMAGE_DIR)
	$(PYTHON_EXE) scripts/taps_image.py --gds $(TOP_ECO_RESULTS)/6_final.gds --box $(TAPS_IMAGE_BOX) \
	  --width 500 --output $(IMAGE_DIR)/hull_txbf_tap_release.png
	$(PYTHON_EXE) scripts/taps_image.py --gds $(TAPS_RESULTS)/6_final.gds --box $(TAPS_IMAGE_BOX) \
	  --width 500 --output $(IMAGE_DIR)/hull_txbf_tap_eco.png

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The flow tracks the stages of each level itself. The partition's views are
# written again only when the database they come from is newer, so that an
# unchanged partition does not make the top run again. Views of the final
# stage come from the ECO variant.

PART_VIEWS = $(PART_VIEW_DIR)/txbf_part.lef \
             $(PART_VIEW_DIR)/txbf_part_slow.lib \
             $(PART_VIEW_DIR)/txbf_part_typ.lib \
             $(PART_VIEW_DIR)/txbf_part_fast.lib

$(PART_RESULTS)/3_place.odb:
	$(MAKE) part_place

$(PART_RESULTS)/4_cts.odb:
	$(MAKE) part_cts

$(PART_RESULTS)/6_final.odb:
	$(MAKE) part_final

$(PART_VIEWS) &: $(PART_VIEW_DIR)/$(PART_ABSTRACT_SOURCE).odb
	$(write_views)

.PHONY: top_synth top_floorplan top_place top_cts top_grt top_route top_final

top_synth: $(PART_VIEWS)
	$(TOP) synth

top_floorplan: $(PART_VIEWS)
	$(TOP) floorplan

top_place: $(PART_VIEWS)
	$(TOP) place

top_cts: $(PART_VIEWS)
	$(TOP) cts

top_grt: $(PART_VIEWS)
	$(TOP) 5_1_grt

top_route: $(PART_VIEWS)
	$(TOP) route

top_final: $(PART_VIEWS)
	$(TOP) finish

$(TOP_RESULTS)/6_final.odb: $(PART_VIEWS)
	$(TOP) finish

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Cell counts of every stage that exists, with and without buffers
CELL_STAGES = 1_synth 2_1_floorplan 3_place 4_cts 6_final

define count_cells
	rm -f $(WORK_HOME)/reports/$(PLATFORM)/$(1)/base/cells.txt
	for stage in $(CELL_STAGES); do \
	  if [ -f $(WORK_HOME)/results/$(PLATFORM)/$(1)/base/$$stage.odb ]; then \
	    TXBF_ODB=$(WORK_HOME)/results/$(PLATFORM)/$(1)/base/$$stage.odb \
	    TXBF_CELLS=$(WORK_HOME)/reports/$(PLATFORM)/$(1)/base/cells.txt \
	    openroad -no_init -exit scripts/cell_counts.tcl > /dev/null || exit 1; \
	  fi; \
	done
	cat $(WORK_HOME)/reports/$(PLATFORM)/$(1)/base/cells.txt
endef

.PHONY: part_cells top_cells
part_cells:
	$(call count_cells,txbf_part)

top_cells:
	$(call count_cells,hull_txbf)

# Slack at one stage, each corner in a session of its own
TIMING_STAGE ?= 3_place

define report_timing
	for corner in slow fast; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl \
	    RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$$corner \
	    TXBF_STAGE=$(TIMING_STAGE) CORNERS=$$corner || exit 1; \
	done
endef

.PHONY: part_timing top_timing
part_timing:
	$(call report_timing,$(PART))

top_timing:
	$(call report_timing,$(TOP))

# Clock insertion delay, skew and SRAM lead of one stage, each corner in a
# session of its own, with the stage's extraction where it has one
CLOCK_STAGE ?= 4_cts

define report_clocks
	for corner in slow typ fast; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner CORNERS=$$corner \
	    TXBF_ODB=$(WORK_HOME)/results/$(PLATFORM)/$(2)/base/$(CLOCK_STAGE).odb \
	    TXBF_SDC=$(WORK_HOME)/results/$(PLATFORM)/$(2)/base/$(CLOCK_STAGE).sdc \
	    TXBF_SPEF=$(wildcard $(WORK_HOME)/results/$(PLATFORM)/$(2)/base/$(CLOCK_STAGE).spef) || exit 1; \
	done
endef

.PHONY: part_clocks top_clocks
part_clocks:
	$(call report_clocks,$(PART),txbf_part)

top_clocks:
	$(call report_clocks,$(TOP),hull_txbf)

# Layout picture of one stage. Where the global route left a congestion
# report, a second picture marks its overflowing cells.
IMAGE_STAGE ?= 3_place
IMAGE_DIR   ?= $(WORK_HOME)/images
PYTHON_EXE  ?= python3

define draw_layout
	mkdir -p $(IMAGE_DIR)
	$(1) run RUN_SCRIPT=$(CURDIR)/scripts/layout_export.tcl RUN_LOG_NAME_STEM=image_$(IMAGE_STAGE) \
	  TXBF_STAGE=$(IMAGE_STAGE) TXBF_IMAGE=$(IMAGE_DIR)/$(2)_$(IMAGE_STAGE)
	$(PYTHON_EXE) scripts/layout_image.py --shapes $(IMAGE_DIR)/$(2)_$(IMAGE_STAGE)_shapes.csv \
	  --output $(IMAGE_DIR)/$(2)_$(IMAGE_STAGE).png
	for report in congestion congestion_probe; do \
	  if [ -f $(WORK_HOME)/reports/$(PLATFORM)/$(2)/base/$$report.rpt ]; then \
	    $(PYTHON_EXE) scripts/layout_image.py --shapes $(IMAGE_DIR)/$(2)_$(IMAGE_STAGE)_shapes.csv \
	      --overflow $(WORK_HOME)/reports/$(PLATFORM)/$(2)/base/$$report.rpt \
	      --output $(IMAGE_DIR)/$(2)_$(IMAGE_STAGE)_$$report.png; \
	  fi; \
	done
endef

# Global route that tolerates overflow, for the congestion map. The router
# writes its report only when some overflow is left, so an old one is removed
# first.
.PHONY: part_route_probe top_route_probe
part_route_probe: part_cts
	rm -f $(WORK_HOME)/reports/$(PLATFORM)/txbf_part/base/congestion_probe.rpt
	$(PART) run RUN_SCRIPT=$(CURDIR)/scripts/route_probe.tcl RUN_LOG_NAME_STEM=route_probe

top_route_probe: top_cts
	rm -f $(WORK_HOME)/reports/$(PLATFORM)/hull_txbf/base/congestion_probe.rpt
	$(TOP) run RUN_SCRIPT=$(CURDIR)/scripts/route_probe.tcl RUN_LOG_NAME_STEM=route_probe

.PHONY: part_image top_image
part_image:
	$(call draw_layout,$(PART),txbf_part)

top_image:
	$(call draw_layout,$(TOP),hull_txbf)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Both levels, the own checks and flat timing, from the built databases
signoff: all
	$(MAKE) signoff_all

clean:
	rm -rf $(WORK_HOME)

# ------------------------------------------------------------------------------
# Own checks and continuous integration
# ------------------------------------------------------------------------------
include mk/antenna.mk
include mk/checks.mk
include mk/elaboration.mk
include mk/netsim.mk
include mk/handoff.mk
include mk/arcs.mk
include mk/lead.mk
include mk/ci.mk
