# ==============================================================================
# handoff.mk
# Flat timing, hand-off views and the full sign-off run
# ==============================================================================

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# The top and all four partition copies as one netlist in sta, a session for
# each mode and corner. By default it reads the netlists and the per-corner
# extraction that sign-off wrote for each level (capacitance times 1.12 slow
# and 0.88 fast). FLAT_FROM = flow reads netlists written from the flow's
# final databases and its single extraction at both corners instead.
FLAT_DIR        = build/flat
FLAT_THREADS    = 4
FLAT_MODES      = func shift capture
FLAT_CORNERS    = slow fast
FLAT_FROM      ?= signoff
FLAT_PARASITICS ?= spef
FLAT_CLOCKS     ?= propagated
SIGNOFF_OUT     = build/signoff

# The top is its supply tap ECO, whose sign-off folder is hull_txbf_taps
FLAT_TOP_SIGNOFF = $(SIGNOFF_OUT)/hull_txbf_taps

# The flow's own netlists are written again from its final databases with
# their antenna diodes (scripts/flow_netlist.tcl), which its 6_final.v
# leaves out while its SPEF keeps them.
FLOW_NETLIST_DIR = build/flow_netlists

define flow_netlists
	mkdir -p $(FLOW_NETLIST_DIR)
	for level in hull_txbf:$(TAPS_RESULTS) txbf_part:$(PART_ECO_RESULTS); do \
	  name=$${level%%:*}; log=$(FLOW_NETLIST_DIR)/$$name.log; \
	  NETLIST_ODB=$${level#*:}/6_final.odb NETLIST_OUT=$(FLOW_NETLIST_DIR)/$$name.v \
	    openroad -no_init -no_splash -threads 1 -exit scripts/flow_netlist.tcl > $$log 2>&1; \
	  grep -q '^flow_netlist: ' $$log || { echo "flow_netlist: $$name was not written, see $$log"; tail -n 5 $$log; exit 1; }; \
	done
endef

ifeq ($(FLAT_FROM),flow)
FLAT_TOP_NETLIST    ?= $(FLOW_NETLIST_DIR)/hull_txbf.v
FLAT_PART_NETLIST   ?= $(FLOW_NETLIST_DIR)/txbf_part.v
FLAT_NETLISTS        = $(flow_netlists)
FLAT_TOP_SPEF_slow  ?= $(TAPS_RESULTS)/6_final.spef
FLAT_TOP_SPEF_typ   ?= $(TAPS_RESULTS)/6_final.spef
FLAT_TOP_SPEF_fast  ?= $(TAPS_RESULTS)/6_final.spef
FLAT_PART_SPEF_slow ?= $(PART_ECO_RESULTS)/6_final.spef
FLAT_PART_SPEF_typ  ?= $(PART_ECO_RESULTS)/6_final.spef
FLAT_PART_SPEF_fast ?= $(PART_ECO_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_PART_NETLIST   ?= $(SIGNOFF_OUT)/txbf_part/layout/final.v
FLAT_TOP_SPEF_slow  ?= $(FLAT_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_typ   ?= $(FLAT_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
FLAT_TOP_SPEF_fast  ?= $(FLAT_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_PART_SPEF_slow ?= $(SIGNOFF_OUT)/txbf_part/parasitics/slow_1p08V_125C.spef
FLAT_PART_SPEF_typ  ?= $(SIGNOFF_OUT)/txbf_part/parasitics/typ_1p20V_25C.spef
FLAT_PART_SPEF_fast ?= $(SIGNOFF_OUT)/txbf_part/parasitics/fast_1p32V_m40C.spef
endif

FLAT_SESSIONS = $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS)))

# Every session runs, whatever failed before it. The target passes only when
# each session printed its summary line with the verdict PASS.
.PHONY: flat_timing
flat_timing:
	case "$(FLAT_FROM)" in signoff|flow) ;; *) echo "flat_timing: FLAT_FROM is $(FLAT_FROM), not signoff or flow"; exit 1;; esac
	$(FLAT_NETLISTS)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/flat_timing.txt
	errors=0; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in \
	    slow) top_spef=$(FLAT_TOP_SPEF_slow); part_spef=$(FLAT_PART_SPEF_slow) ;; \
	    fast) top_spef=$(FLAT_TOP_SPEF_fast); part_spef=$(FLAT_PART_SPEF_fast) ;; \
	    *)    echo "flat_timing: no corner $$corner"; exit 1 ;; \
	  esac; \
	  for mode in $(FLAT_MODES); do \
	    session=$(FLAT_DIR)/$${mode}_$$corner; \
	    rm -rf $$session; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$$session \
	    FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	    FLAT_TOP_SPEF=$$top_spef FLAT_PART_SPEF=$$part_spef \
	    sta -threads $(FLAT_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	      > $$session.log 2>&1 || { errors=$$((errors + 1)); grep -h 'flat_timing: ERROR' $$session.log || tail -n 5 $$session.log; }; \
	    grep -h '^flat_timing ' $$session.log >> $(FLAT_DIR)/flat_timing.txt || \
	      echo "flat_timing $$mode $$corner did not run, see $$session.log" >> $(FLAT_DIR)/flat_timing.txt; \
	  done; \
	done; \
	passed=$$(grep -c ' PASS$$' $(FLAT_DIR)/flat_timing.txt); \
	echo "flat_timing: $$passed of $(FLAT_SESSIONS) sessions pass" >> $(FLAT_DIR)/flat_timing.txt; \
	cat $(FLAT_DIR)/flat_timing.txt; \
	test $$errors -eq 0 && test $$passed -eq $(FLAT_SESSIONS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each level's filled GDS, abstract, Liberty, netlists and mode constraints,
# with the parasitics, LVS netlist and reports of its sign-off run, the flat
# timing summary and the netlist runs, listed in build/views/MANIFEST.txt.
# Nothing is rebuilt. scripts/views_manifest.py stops the target on a missing
# part or one of another run than the database. It compares each database
# file, abstract and mode SDC with the hashes of sign-off's inputs, each
# netlist with the instances of sign-off's layout export, and each netlist run
# with the netlists recorded in its simulator build. The flat summary and the
# transcripts of make signoff_all record none, so they must be newer than the
# files they read. A set without MANIFEST.txt is not for hand-off.
#
# The top's views come from its supply tap ECO. Its Liberty models are
# written from sign-off's netlists and extraction of each corner, with the
# partitions flat (scripts/timing_model.tcl), so that their arcs are those
# of flat timing. A first session per corner takes the transition that the
# SDC's driving cell gives each input, and the second writes the model with
# those transitions and no driving cell, since write_timing_model counts a
# driving cell's delay into every arc of its input, which the chip's own
# driver then adds again. One session writes one corner, since with several
# corners loaded the fast model would get the slow corner's delays.
VIEWS_DIR      = build/views
VIEWS_CORNERS  = fast typ slow
VIEWS_CHECK    = python3 scripts/views_manifest.py --views $(VIEWS_DIR) --flat-sessions $(FLAT_SESSIONS)
MODEL_DIR      = build/models
MODEL_THREADS  = 4
MODEL_SIGNOFF  = $(SIGNOFF_OUT)/hull_txbf_taps
MODEL_SESSION  = sta -threads $(MODEL_THREADS) -no_init -no_splash -exit scripts/timing_model.tcl

# The abstract's TopMetal2 obstruction keeps clear of each supply tap pin by
# 4.5 um, inside the fill's 4.9 um, down to the VDD row's north edge, so that
# the notch holds no metal but the pin's
VIEWS_PIN_MARGIN = 4.5
VIEWS_PIN_DEPTH  = 18.0

# The partition's abstract must come from its final stage. The flow's log
# of its last abstract session names the database that was loaded.
PART_ABSTRACT_LOG = $(WORK_HOME)/logs/$(PLATFORM)/txbf_part/eco/generate_abstract.log
abstract_from_final = grep -q '^load_design 6_final.odb' $(PART_ABSTRACT_LOG) || \
  { echo "$(1): the partition's abstract is not from 6_final, run 'make part_abstract'"; exit 1; }

# Power-pin netlist of level $(1) from results folder $(2), with every
# physical cell of the database
define power_netlist
	printf 'read_db %s\nwrite_verilog -include_pwr_gnd %s\n' $(2)/6_final.odb $(VIEWS_DIR)/$(1)/$(1)_power.v | \
	  openroad -no_init -no_splash -threads 1 > $(WORK_HOME)/logs/$(PLATFORM)/$(1)/eco/power_netlist.log 2>&1
	test -s $(VIEWS_DIR)/$(1)/$(1)_power.v || { cat $(WORK_HOME)/logs/$(PLATFORM)/$(1)/eco/power_netlist.log; exit 1; }
endef

# The sources are checked once before the top's abstract is written, so
# that a stale or missing part stops the target at once
.PHONY: views
views:
	rm -rf $(VIEWS_DIR)
	$(call abstract_from_final,views)
	$(VIEWS_CHECK) --check

	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  case $$corner in \
	    fast) extraction=fast_1p32V_m40C ;; \
	    typ)  extraction=typ_1p20V_25C ;; \
	    slow) extraction=slow_1p08V_125C ;; \
	    *)    echo "models: no corner $$corner"; exit 1 ;; \
	  esac; \
	  for step in transitions model; do \
	    log=$(MODEL_DIR)/$${corner}_$$step.log; \
	    MODEL_CORNER=$$corner MODEL_STEP=$$step \
	    MODEL_TRANSITIONS=$(MODEL_DIR)/hull_txbf_$${corner}_transitions.txt \
	    MODEL_LIBERTY=$(MODEL_DIR)/hull_txbf_$$corner.lib \
	    MODEL_TOP_NETLIST=$(MODEL_SIGNOFF)/layout/final.v \
	    MODEL_PART_NETLIST=$(SIGNOFF_OUT)/txbf_part/layout/final.v \
	    MODEL_TOP_SPEF=$(MODEL_SIGNOFF)/parasitics/$$extraction.spef \
	    MODEL_PART_SPEF=$(SIGNOFF_OUT)/txbf_part/parasitics/$$extraction.spef \
	      $(MODEL_SESSION) > $$log 2>&1; \
	    grep -q "^timing_model: $$corner $$step written to " $$log || \
	      { echo "models: the $$corner $$step session failed, see $$log"; tail -n 5 $$log; exit 1; }; \
	  done; \
	done
	printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $(TAPS_RESULTS)/6_final.odb $(MODEL_DIR)/hull_txbf.lef | \
	  openroad -no_init -no_splash -threads 1 > $(MODEL_DIR)/abstract.log 2>&1
	test -s $(MODEL_DIR)/hull_txbf.lef || { cat $(MODEL_DIR)/abstract.log; exit 1; }
	python3 scripts/abstract_pin_access.py $(MODEL_DIR)/hull_txbf.lef TopMetal2 $(VIEWS_PIN_MARGIN) $(VIEWS_PIN_DEPTH)
	for corner in $(VIEWS_CORNERS); do \
	  python3 scripts/liberty_supply_pins.py $(MODEL_DIR)/hull_txbf.lef $(MODEL_DIR)/hull_txbf_$$corner.lib || exit 1; \
	done

	mkdir -p $(VIEWS_DIR)/txbf_part $(VIEWS_DIR)/hull_txbf
	$(call power_netlist,txbf_part,$(PART_ECO_RESULTS))
	$(call power_netlist,hull_txbf,$(TAPS_RESULTS))

	$(VIEWS_CHECK)

# ------------------------------------------------------------------------------
# Full sign-off run
# ------------------------------------------------------------------------------
# Sign-off of both levels as built and of the top's supply tap ECO, then the
# project's own checks on the final databases, which are the partition's ECO
# and the top's tap ECO. Every step runs, whatever failed before it. A level
# passes only with the verdict SIGNOFF PASS, and the floorplan check reads no
# pending list here, so an open item fails this run.
SIGNOFF_ALL_DIR = build/signoff_all

FLOORPLAN_PART = scripts/check_floorplan.py --odb $(PART_ECO_RESULTS)/6_final.odb \
                 --config flow/txbf_part/config.mk --limits signoff/txbf_part.limits.toml
FLOORPLAN_TOP  = scripts/check_floorplan.py --odb $(TAPS_RESULTS)/6_final.odb \
                 --config flow/hull_txbf/config.mk --limits signoff/hull_txbf.limits.toml
# Each step's make is named through CHECK_MAKE, since make runs a recipe
# line that names $(MAKE) itself even under 'make -n', and the step would
# then write its log and summary line.
CHECK_MAKE     = $(MAKE) --no-print-directory
FLAT_RUN       = $(CHECK_MAKE) flat_timing FLAT_FROM=signoff FLAT_PARASITICS=spef \
                 FLAT_CLOCKS=propagated

# Step $(1) runs command $(2) into its log and records its result. Each step
# names no $(MAKE), so that 'make -n' starts no sign-off run. The two top
# databases and the own checks run side by side, which saves over an hour,
# after the partition, whose whole run the top's levels check reads. Flat
# timing reads the sign-off runs' netlists and extraction, so it runs last.
signoff_step = echo "==== $(1)"; if ( $(2) ) > $(SIGNOFF_ALL_DIR)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; tail -n 12 $(SIGNOFF_ALL_DIR)/$(1).log; printf '%-16s %s\n' $(1) $$result >> $(SIGNOFF_ALL_DIR)/summary.txt

# Sign-off of level $(1), which passes on its verdict line alone. A release
# build gives SIGNOFF_FLAGS = --release.
SIGNOFF_FLAGS ?=
signoff_level = signoff run $(SIGNOFF_FLAGS) signoff/$(1).toml; tail -n 1 $(SIGNOFF_ALL_DIR)/$(1).log | grep -q '^SIGNOFF PASS'

# The own checks that read the final databases alone, one after another
define own_checks
$(call signoff_step,xcheck,$(CHECK_MAKE) xcheck NETLIST="$(CHECKS_FINAL)"); \
$(call signoff_step,scan_sim,$(CHECK_MAKE) scan-sim NETLIST="$(CHECKS_FINAL)"); \
$(call signoff_step,netlist_sim,$(CHECK_MAKE) netlist-sim NETLIST="$(CHECKS_FINAL)"); \
$(call signoff_step,antenna_strict,$(CHECK_MAKE) antenna-strict); \
$(call signoff_step,taps_check,$(CHECK_MAKE) taps-check); \
$(call signoff_step,supply_tm1,$(CHECK_MAKE) supply-tm1); \
$(call signoff_step,mutant_proofs,$(CHECK_MAKE) mutant-proofs); \
$(call signoff_step,bist_order,$(CHECK_MAKE) bist-order); \
$(call signoff_step,sram_lead,$(CHECK_MAKE) sram-lead-check); \
$(call signoff_step,tm2_spacing,$(CHECK_MAKE) tm2-spacing); \
$(call signoff_step,floorplan_part,$(FLOORPLAN_PART)); \
$(call signoff_step,floorplan_top,$(FLOORPLAN_TOP))
endef

.PHONY: signoff_all
signoff_all:
	$(call abstract_from_final,signoff_all)
	mkdir -p $(SIGNOFF_ALL_DIR)
	rm -f $(SIGNOFF_ALL_DIR)/summary.txt
	$(call signoff_step,txbf_part,$(call signoff_level,txbf_part))
	{ $(call signoff_step,hull_txbf,$(call signoff_level,hull_txbf)); } & \
	{ $(call signoff_step,hull_txbf_taps,$(call signoff_level,hull_txbf_taps)); } & \
	{ $(call own_checks); } & \
	wait
	$(call signoff_step,flat_timing,$(FLAT_RUN))
	cat $(SIGNOFF_ALL_DIR)/summary.txt
	! grep -q " FAILED$$" $(SIGNOFF_ALL_DIR)/summary.txt
