# ==============================================================================
# ci.mk
# Steps of the continuous integration run
# ==============================================================================

CI_DIR     = build/ci
CI_SIGNOFF = $(CI_DIR)/signoff
CI_ONLY   ?= lock,design,bench,mutants,coverage
CI_PART_DB = $(PART_RESULTS)/3_place.odb
CI_TOP_V   = $(TOP_RESULTS)/1_2_yosys.v

# The top is synthesized against views of the placed partition, which is as
# far as the partition gets in this run.
CI_ABSTRACT_SOURCE = 3_place

# Steps run in a make of their own, from the file that was read first
CI_MAKEFILE = $(firstword $(MAKEFILE_LIST))

# The bench and the flow run side by side: the bench's build is the longest
# single step, and the two together stay within the machine's memory.
CI_BENCH_LANE = model elaboration xcheck xcheck_self_test bist_order sram_lead_self_test antenna_self_test \
                tm2_spacing_self_test taps_check_self_test signoff_top design_part
CI_FLOW_LANE  = part_place early_part floorplan floorplan_self_test top_synth early_top
CI_STEPS      = $(CI_BENCH_LANE) $(CI_FLOW_LANE)

# ------------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------------
# Every step runs, whatever failed before it, unless it reads a build that
# failed. A step's output goes to its log, and the summary prints the tail of
# each, longer for a failure.
.PHONY: ci ci_lane
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.status; \
	$(MAKE) --no-print-directory -f $(CI_MAKEFILE) ci_lane CI_LANE="$(CI_BENCH_LANE)" & \
	$(MAKE) --no-print-directory -f $(CI_MAKEFILE) ci_lane CI_LANE="$(CI_FLOW_LANE)"; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  status=$$(cat $(CI_DIR)/$$step.status 2> /dev/null || echo "FAILED, no status"); \
	  echo "==== $$step"; \
	  case "$$status" in \
	    passed*) passed=$$((passed + 1)); tail -n 8 $(CI_DIR)/$$step.log ;; \
	    *)       failed=$$((failed + 1)); tail -n 60 $(CI_DIR)/$$step.log ;; \
	  esac; \
	  echo "==== $$step $$status"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# A step that builds what later steps read stops the rest of its lane
CI_BUILDERS = part_place top_synth

ci_lane:
	@blocked=""; \
	for step in $(CI_LANE); do \
	  start=$$(date +%s); \
	  if [ -n "$$blocked" ]; then \
	    echo "not run, since $$blocked failed" > $(CI_DIR)/$$step.log; \
	    result=FAILED; \
	  elif $(MAKE) --no-print-directory -f $(CI_MAKEFILE) ci_$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    result=passed; \
	  else \
	    result=FAILED; \
	    case " $(CI_BUILDERS) " in *" $$step "*) blocked=$$step ;; esac; \
	  fi; \
	  echo "$$result in $$(( $$(date +%s) - start )) s" > $(CI_DIR)/$$step.status; \
	done

# ------------------------------------------------------------------------------
# Model and bench
# ------------------------------------------------------------------------------
.PHONY: ci_model ci_signoff_top ci_design_part
ci_model:
	python3 model/test_model.py > $(CI_DIR)/model.txt 2>&1; status=$$?; \
	cat $(CI_DIR)/model.txt; \
	test $$status -eq 0 && tail -n 1 $(CI_DIR)/model.txt | grep -Eq '^[0-9]+ passed, 0 failed$$'

ci_signoff_top:
	signoff run signoff/hull_txbf.toml --only $(CI_ONLY) --out $(CI_SIGNOFF)/hull_txbf

ci_design_part:
	signoff run signoff/txbf_part.toml --only lock,design --out $(CI_SIGNOFF)/txbf_part

.PHONY: ci_elaboration
ci_elaboration:
	$(MAKE) --no-print-directory elaboration

.PHONY: ci_xcheck ci_xcheck_self_test
ci_xcheck:
	$(MAKE) --no-print-directory xcheck

ci_xcheck_self_test:
	$(MAKE) --no-print-directory xcheck-self-test

.PHONY: ci_bist_order
ci_bist_order:
	$(MAKE) --no-print-directory bist-order

.PHONY: ci_sram_lead_self_test
ci_sram_lead_self_test:
	$(MAKE) --no-print-directory sram-lead-self-test

.PHONY: ci_antenna_self_test
ci_antenna_self_test:
	$(MAKE) --no-print-directory antenna-strict-self-test

.PHONY: ci_tm2_spacing_self_test
ci_tm2_spacing_self_test:
	$(MAKE) --no-print-directory tm2-spacing-self-test

.PHONY: ci_taps_check_self_test
ci_taps_check_self_test:
	$(MAKE) --no-print-directory taps-check-self-test

# ------------------------------------------------------------------------------
# Partition through placement
# ------------------------------------------------------------------------------
.PHONY: ci_part_place ci_early_part ci_floorplan ci_floorplan_self_test
ci_part_place:
	$(MAKE) --no-print-directory part_place

ci_early_part:
	signoff run signoff/txbf_part.toml --early $(CI_PART_DB) --out $(CI_SIGNOFF)/txbf_part_early

ci_floorplan:
	scripts/check_floorplan.py --odb $(CI_PART_DB) --config flow/txbf_part/config.mk \
	  --limits signoff/txbf_part.limits.toml --pending signoff/pending

# Planted wrong settings must each fail the check above
ci_floorplan_self_test:
	scripts/check_floorplan.py --self-test --odb $(CI_PART_DB) --config flow/txbf_part/config.mk \
	  --limits signoff/txbf_part.limits.toml

# ------------------------------------------------------------------------------
# Top synthesis
# ------------------------------------------------------------------------------
.PHONY: ci_top_synth ci_early_top
ci_top_synth:
	$(MAKE) --no-print-directory top_synth PART_ABSTRACT_SOURCE=$(CI_ABSTRACT_SOURCE)

ci_early_top:
	signoff run signoff/hull_txbf.toml --early $(CI_TOP_V) --out $(CI_SIGNOFF)/hull_txbf_early
