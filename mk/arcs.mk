# ==============================================================================
# arcs.mk
# Port timing of the top's Liberty models against flat timing
# ==============================================================================

# ------------------------------------------------------------------------------
# Model against flat timing
# ------------------------------------------------------------------------------
# One sta session per corner in the func mode. It times the model of make
# views in a one-instance wrapper and the flat netlist of flat_timing under
# the same port constraints. The flat side follows FLAT_FROM, so by default it
# reads sign-off's netlists and per-corner extraction.
ARC_DIR            ?= build/arcs
ARC_THREADS         = 2
ARC_CORNERS         = slow typ fast
ARC_MODEL_slow     ?= $(VIEWS_DIR)/hull_txbf/hull_txbf_slow.lib
ARC_MODEL_typ      ?= $(VIEWS_DIR)/hull_txbf/hull_txbf_typ.lib
ARC_MODEL_fast     ?= $(VIEWS_DIR)/hull_txbf/hull_txbf_fast.lib
ARC_TOP_NETLIST    ?= $(FLAT_TOP_NETLIST)
ARC_PART_NETLIST   ?= $(FLAT_PART_NETLIST)
ARC_TOP_SPEF_slow  ?= $(FLAT_TOP_SPEF_slow)
ARC_TOP_SPEF_typ   ?= $(FLAT_TOP_SPEF_typ)
ARC_TOP_SPEF_fast  ?= $(FLAT_TOP_SPEF_fast)
ARC_PART_SPEF_slow ?= $(FLAT_PART_SPEF_slow)
ARC_PART_SPEF_typ  ?= $(FLAT_PART_SPEF_typ)
ARC_PART_SPEF_fast ?= $(FLAT_PART_SPEF_fast)

# none compares the arcs as written, sdc times both views with the flow
# SDC's 5% derating
ARC_DERATE         ?= none

# Largest difference of any port, ns. The chip's driver into the model's
# lumped pin load reads later than into the extracted wire that flat timing
# sees, by up to 26 ps on tck at the slow corner. The limit leaves room for
# that and not for a model from another extraction, which differed by up
# to 189 ps.
ARC_LIMIT          ?= 0.040

# Environment of a session: corner, model, folder, top and partition SPEF
arc_session = ARC_CORNER=$(1) ARC_MODEL=$(2) ARC_REPORTS=$(3) ARC_DERATE=$(ARC_DERATE) ARC_LIMIT=$(ARC_LIMIT) \
              ARC_TOP_NETLIST=$(ARC_TOP_NETLIST) ARC_PART_NETLIST=$(ARC_PART_NETLIST) \
              ARC_TOP_SPEF=$(4) ARC_PART_SPEF=$(5) \
              sta -threads $(ARC_THREADS) -no_init -no_splash -exit scripts/arc_compare.tcl

# Every corner runs, whatever failed before it. A session that stops
# without its own ERROR line is reported from its log.
.PHONY: arc_compare
arc_compare:
	$(FLAT_NETLISTS)
	mkdir -p $(ARC_DIR)
	rm -f $(ARC_DIR)/arc_compare.txt
	errors=0; \
	for corner in $(ARC_CORNERS); do \
	  case $$corner in \
	    slow) model=$(ARC_MODEL_slow); top_spef=$(ARC_TOP_SPEF_slow); part_spef=$(ARC_PART_SPEF_slow) ;; \
	    typ)  model=$(ARC_MODEL_typ);  top_spef=$(ARC_TOP_SPEF_typ);  part_spef=$(ARC_PART_SPEF_typ) ;; \
	    fast) model=$(ARC_MODEL_fast); top_spef=$(ARC_TOP_SPEF_fast); part_spef=$(ARC_PART_SPEF_fast) ;; \
	    *)    echo "arc_compare: ERROR: no corner $$corner"; exit 1 ;; \
	  esac; \
	  session=$(ARC_DIR)/$$corner; \
	  rm -rf $$session; \
	  $(call arc_session,$$corner,$$model,$$session,$$top_spef,$$part_spef) > $$session.log 2>&1 || { errors=$$((errors + 1)); grep -h 'arc_compare: ERROR' $$session.log || \
	    { echo "arc_compare: ERROR: the $$corner session stopped, see $$session.log"; tail -n 5 $$session.log; }; }; \
	  grep -h '^arc_compare ' $$session.log >> $(ARC_DIR)/arc_compare.txt; \
	done; \
	cat $(ARC_DIR)/arc_compare.txt; \
	test $$errors -eq 0

# The slow model without the arcs of one code bit must fail with an ERROR
# line that names the bit
ARC_SELF_TEST_DIR = $(ARC_DIR)/self_test
ARC_SELF_TEST_PIN = pulse_code[40]

.PHONY: arc_compare_self_test
arc_compare_self_test:
	rm -rf $(ARC_SELF_TEST_DIR)
	mkdir -p $(ARC_SELF_TEST_DIR)
	tclsh tests/cases/arcs/strip_arcs.tcl $(ARC_MODEL_slow) '$(ARC_SELF_TEST_PIN)' $(ARC_SELF_TEST_DIR)/hull_txbf_slow.lib
	session=$(ARC_SELF_TEST_DIR)/slow; \
	if $(call arc_session,slow,$(ARC_SELF_TEST_DIR)/hull_txbf_slow.lib,$$session,$(ARC_TOP_SPEF_slow),$(ARC_PART_SPEF_slow)) \
	  > $$session.log 2>&1; then \
	  echo "arc_compare self-test: the model without the arcs of $(ARC_SELF_TEST_PIN) passed"; exit 1; \
	fi; \
	grep -F 'arc_compare: ERROR: $(ARC_SELF_TEST_PIN) ' $$session.log || \
	  { echo "arc_compare self-test: the session failed without naming $(ARC_SELF_TEST_PIN)"; tail -n 5 $$session.log; exit 1; }; \
	echo "arc_compare self-test: the model without the arcs of $(ARC_SELF_TEST_PIN) failed"
