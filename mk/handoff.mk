# ==============================================================================
# handoff.mk
# Flat timing, hand-off views and the full sign-off run
# ==============================================================================

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# The top and all four partition copies as one netlist in sta, a session for
# each mode and corner. By default it reads the netlists and the per-corner
# extraction that sign-off wrote for each level (slow with maximum RC, fast
# with minimum RC). FLAT_FROM = flow reads the flow's final netlists and its
# single extraction at both corners instead.
FLAT_DIR        = build/flat
FLAT_THREADS    = 4
FLAT_MODES      = func shift capture
FLAT_CORNERS    = slow fast
FLAT_FROM      ?= signoff
FLAT_PARASITICS ?= spef
FLAT_CLOCKS     ?= propagated
SIGNOFF_OUT     = build/signoff

ifeq ($(FLAT_FROM),flow)
FLAT_TOP_NETLIST    ?= $(TOP_ECO_RESULTS)/6_final.v
FLAT_PART_NETLIST   ?= $(PART_ECO_RESULTS)/6_final.v
FLAT_TOP_SPEF_slow  ?= $(TOP_ECO_RESULTS)/6_final.spef
FLAT_TOP_SPEF_fast  ?= $(TOP_ECO_RESULTS)/6_final.spef
FLAT_PART_SPEF_slow ?= $(PART_ECO_RESULTS)/6_final.spef
FLAT_PART_SPEF_fast ?= $(PART_ECO_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST    ?= $(SIGNOFF_OUT)/hull_txbf/layout/final.v
FLAT_PART_NETLIST   ?= $(SIGNOFF_OUT)/txbf_part/layout/final.v
FLAT_TOP_SPEF_slow  ?= $(SIGNOFF_OUT)/hull_txbf/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast  ?= $(SIGNOFF_OUT)/hull_txbf/parasitics/fast_1p32V_m40C.spef
FLAT_PART_SPEF_slow ?= $(SIGNOFF_OUT)/txbf_part/parasitics/slow_1p08V_125C.spef
FLAT_PART_SPEF_fast ?= $(SIGNOFF_OUT)/txbf_part/parasitics/fast_1p32V_m40C.spef
endif

FLAT_SESSIONS = $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS)))

# Every session runs, whatever failed before it. The target passes only when
# each session printed its summary line with the verdict PASS.
.PHONY: flat_timing
flat_timing:
	case "$(FLAT_FROM)" in signoff|flow) ;; *) echo "flat_timing: FLAT_FROM is $(FLAT_FROM), not signoff or flow"; exit 1;; esac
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
# Each level's final layout, abstract, timing views, netlists, parasitics and
# constraints. The flow writes a level's Liberty in one session per corner,
# since with several corners loaded the fast view gets the slow corner's
# clock-to-output. Each library gets its corner's name, as the partition's
# do. The parasitics are the flow's own extraction, one for every corner.
VIEWS_DIR     = build/views
VIEWS_CORNERS = fast typ slow

# The partition's abstract must come from its final stage. The flow's log
# of its last abstract session names the database that was loaded.
PART_ABSTRACT_LOG = $(WORK_HOME)/logs/$(PLATFORM)/txbf_part/eco/generate_abstract.log
abstract_from_final = grep -q '^load_design 6_final.odb' $(PART_ABSTRACT_LOG) || \
  { echo "$(1): the partition's abstract is not from 6_final, run 'make part_abstract'"; exit 1; }

# Copy the views of level $(1) from results folder $(2)
define copy_views
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/sdc
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).lef
	for corner in $(VIEWS_CORNERS); do \
	  cp $(2)/$(1)_$$corner.lib $(VIEWS_DIR)/$(1)/$(1)_$$corner.lib || exit 1; \
	done
	cp $(2)/6_final.v $(VIEWS_DIR)/$(1)/$(1).v
	printf 'read_db %s\nwrite_verilog -include_pwr_gnd %s\n' $(2)/6_final.odb $(VIEWS_DIR)/$(1)/$(1)_power.v | \
	  openroad -no_init -no_splash -threads 1 > $(VIEWS_DIR)/$(1)/power_netlist.log 2>&1
	test -s $(VIEWS_DIR)/$(1)/$(1)_power.v || { cat $(VIEWS_DIR)/$(1)/power_netlist.log; exit 1; }
	cp $(2)/6_final.spef $(VIEWS_DIR)/$(1)/$(1).spef
	cp $(2)/6_final.sdc $(VIEWS_DIR)/$(1)/$(1).sdc
	cp constraints/$(1)/*.sdc $(VIEWS_DIR)/$(1)/sdc/
endef

# Both levels are taken as built, from their ECO variants.
.PHONY: views
views:
	$(call abstract_from_final,views)
	for corner in $(VIEWS_CORNERS); do \
	  $(TOP) FLOW_VARIANT=eco do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_final || exit 1; \
	  sed -i "s/^library (hull_txbf)/library (hull_txbf_$$corner)/" $(TOP_ECO_RESULTS)/hull_txbf_$$corner.lib; \
	done
	$(call copy_views,txbf_part,$(PART_ECO_RESULTS))
	$(call copy_views,hull_txbf,$(TOP_ECO_RESULTS))
	ls -l $(VIEWS_DIR)/txbf_part $(VIEWS_DIR)/hull_txbf

# ------------------------------------------------------------------------------
# Full sign-off run
# ------------------------------------------------------------------------------
# Sign-off of both levels as built, then the project's own checks on the
# final netlists. Every step runs, whatever failed before it. A level passes
# only with the verdict SIGNOFF PASS, and the floorplan check reads no
# pending list here, so an open item fails this run.
SIGNOFF_ALL_DIR = build/signoff_all

FLOORPLAN_PART = scripts/check_floorplan.py --odb $(PART_ECO_RESULTS)/6_final.odb \
                 --config flow/txbf_part/config.mk --limits signoff/txbf_part.limits.toml
FLOORPLAN_TOP  = scripts/check_floorplan.py --odb $(TOP_ECO_RESULTS)/6_final.odb \
                 --config flow/hull_txbf/config.mk --limits signoff/hull_txbf.limits.toml
FLAT_RUN       = $(MAKE) --no-print-directory flat_timing FLAT_FROM=signoff FLAT_PARASITICS=spef \
                 FLAT_CLOCKS=propagated

# Step $(1) runs command $(2) into its log and records its result. Each step
# is a recipe line of its own, so that 'make -n' starts no sign-off run.
signoff_step = echo "==== $(1)"; if ( $(2) ) > $(SIGNOFF_ALL_DIR)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; tail -n 12 $(SIGNOFF_ALL_DIR)/$(1).log; printf '%-16s %s\n' $(1) $$result >> $(SIGNOFF_ALL_DIR)/summary.txt

# Sign-off of level $(1), which passes on its verdict line alone. A release
# build gives SIGNOFF_FLAGS = --release.
SIGNOFF_FLAGS ?=
signoff_level = signoff run $(SIGNOFF_FLAGS) signoff/$(1).toml; tail -n 1 $(SIGNOFF_ALL_DIR)/$(1).log | grep -q '^SIGNOFF PASS'

.PHONY: signoff_all
signoff_all:
	$(call abstract_from_final,signoff_all)
	mkdir -p $(SIGNOFF_ALL_DIR)
	rm -f $(SIGNOFF_ALL_DIR)/summary.txt
	$(call signoff_step,txbf_part,$(call signoff_level,txbf_part))
	$(call signoff_step,hull_txbf,$(call signoff_level,hull_txbf))
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck NETLIST="$(CHECKS_FINAL)")
	$(call signoff_step,scan_sim,$(MAKE) --no-print-directory scan-sim NETLIST="$(CHECKS_FINAL)")
	$(call signoff_step,netlist_sim,$(MAKE) --no-print-directory netlist-sim NETLIST="$(CHECKS_FINAL)")
	$(call signoff_step,antenna_strict,$(MAKE) --no-print-directory antenna-strict)
	$(call signoff_step,floorplan_part,$(FLOORPLAN_PART))
	$(call signoff_step,floorplan_top,$(FLOORPLAN_TOP))
	$(call signoff_step,flat_timing,$(FLAT_RUN))
	cat $(SIGNOFF_ALL_DIR)/summary.txt
	! grep -q " FAILED$$" $(SIGNOFF_ALL_DIR)/summary.txt
